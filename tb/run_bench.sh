#!/usr/bin/env bash
# Build and run the top-level testbench

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${BENCH_RTL:-$root/rtl}
work=${BENCH_WORK:-/var/cache/caldera/work/tb/bench}
period_ns=${BENCH_PERIOD_NS:-1}
only=${1:-}

mkdir -p "$work/logs"

# Collect the sources in dependency order
files=()
for pattern in "$rtl"/common/*.sv "$rtl"/bank/*.sv "$rtl"/spine/*.sv "$rtl"/caldera_lsu.sv \
               "$root"/tb/models/*.sv "$root"/tb/lsu_ref_model.sv "$root"/tb/caldera_lsu_tb.sv; do
  if [ ! -e "$pattern" ]; then
    echo "missing source: $pattern"
    exit 2
  fi
  files+=("$pattern")
done

# Build
echo "building the testbench in $work"
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
       --timescale 1ns/1ps -j 4 --top-module caldera_lsu_tb \
       -Mdir "$work/obj" "${files[@]}" > "$work/logs/build.log" 2>&1; then
  grep -E "%Error" "$work/logs/build.log" | head -20
  echo "build failed, see $work/logs/build.log"
  exit 2
fi
echo "built in $(( $(date +%s) - start )) s"

# Run every line of runs.txt from the project root
failed=0
total=0
start=$(date +%s)
cd "$root"
while IFS= read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  if [ -n "$only" ] && [[ "$name" != *"$only"* ]]; then
    continue
  fi
  total=$((total + 1))
  log="$work/logs/$name.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$work/obj/Vcaldera_lsu_tb" $plusargs "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  body=$(sed -E '/^- (.*: Verilog \$finish|S i m u l a t i o n)/,$d' "$log")
  last=$(echo "$body" | tail -n 1)
  verdict=PASS
  if [ "$last" != "BENCH PASS" ] || echo "$body" | grep -qE "BENCH FAIL|%Error|Assertion failed"; then
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-24s %s  %5.1f s  exit %d\n' "$name" "$verdict" "$seconds" "$status"
  echo "$body" | grep -E "^FIGURE" | sed 's/^/    /'
  if [ "$verdict" = FAIL ]; then
    echo "$body" | grep -E "ERROR|watchdog|too few" | head -8 | sed 's/^/    /'
  fi
done < "$root/tb/runs.txt"

echo "$((total - failed)) of $total runs passed in $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ] && [ "$total" -gt 0 ]
