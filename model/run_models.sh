#!/bin/bash
# Model check the interlock
set -u

out=${1:-build/model}
source_dir=$(cd "$(dirname "$0")" && pwd)
time_limit=300
mkdir -p "$out"

# install the model checker if missing
if ! command -v rumur > /dev/null 2>&1; then
  echo "model: installing rumur"
  apt-get update -qq && apt-get install -y -qq rumur
  if ! command -v rumur > /dev/null 2>&1; then
    echo "model: FAIL rumur cannot be installed"
    exit 1
  fi
fi
echo "model: $(rumur --version), results in $out"

passed=0
failed=0

# run NAME SOURCE EXPECTED, where EXPECTED is "pass" or text of the failure
run() {
  local name=$1 model=$2 expected=$3
  local log=$out/$name.log
  local started=$SECONDS

  if ! rumur --quiet --threads 4 --output "$out/$name.c" "$model" > "$log" 2>&1 \
     || ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >> "$log" 2>&1; then
    echo "model: $name FAIL does not build, see $log"
    failed=$((failed + 1))
    return
  fi

  # Print every millionth state of the verifier's own progress report.
  echo "model: $name checking, expecting $expected"
  timeout "$time_limit" stdbuf -oL "$out/$name" 2>&1 | tee -a "$log" \
    | awk '/states explored/ { if ($3 >= mark) { print "model:   " $3 " states"; mark += 1000000 } }'
  local status=${PIPESTATUS[0]}
  local seconds=$((SECONDS - started))
  local states
  states=$(awk '/states, .* rules fired/ { print $1 }' "$log" | tail -1)
  local found
  found=$(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')

  if [ "$status" -eq 124 ]; then
    echo "model: $name FAIL did not complete in $time_limit s"
    failed=$((failed + 1))
  elif [ "$expected" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "model: $name PASS, ${states:-?} states in $seconds s"
      passed=$((passed + 1))
    else
      echo "model: $name FAIL (exit $status): ${found:-see $log}"
      grep 'not hit' "$log" | sed 's/^[[:space:]]*/model:   /'
      failed=$((failed + 1))
    fi
  elif [ "$status" -ne 0 ] && grep -q -F "$expected" "$log"; then
    echo "model: $name PASS, fails as intended after ${states:-?} states: $found"
    passed=$((passed + 1))
  else
    echo "model: $name FAIL, the wrong variant was not caught as intended (exit $status): ${found:-no error}"
    failed=$((failed + 1))
  fi
}

# variant MODEL SWITCH EXPECTED: run a copy of MODEL with one wrong-variant switch set
variant() {
  local model=$1 switch=$2 expected=$3
  local copy=$out/${model}_$switch.m
  sed "s/^\( *$switch:\) 0;/\1 1;/" "$source_dir/$model.m" > "$copy"
  if ! grep -q "^ *$switch: 1;" "$copy"; then
    echo "model: ${model}_$switch FAIL, switch not found in $model.m"
    failed=$((failed + 1))
    return
  fi
  run "${model}_$switch" "$copy" "$expected"
}

# check the models as written
run ticket_messages "$source_dir/ticket_messages.m" pass
run bank_pipeline "$source_dir/bank_pipeline.m" pass

# show that every check catches its wrong variant
variant ticket_messages BROKEN_SEVEN_LIMIT 'invariant "count matches the fragments in flight" failed'
variant ticket_messages BROKEN_RETRY_ORDER 'load misses the latest store'
variant ticket_messages BROKEN_STALE_RELEASE 'invariant "count matches the fragments in flight" failed'
variant ticket_messages BROKEN_RELEASE_ORDER 'not the oldest in flight'
variant ticket_messages BROKEN_FULL_QUEUE 'deadlock'
variant ticket_messages BROKEN_OLDEST_RETRY 'lane of the oldest fragment retried'
variant ticket_messages BROKEN_WAKE_UP 'invariant "no lane parked at the head without a wake-up" failed'
variant bank_pipeline BROKEN_HEAD_BYPASS 'invariant "no lane parked with the ticket at head unless woken" failed'
variant bank_pipeline BROKEN_WRITE_MATCH 'invariant "no lane parked with the ticket at head unless woken" failed'
variant bank_pipeline BROKEN_NEW_LANE_STALL 'lane performed ahead of an earlier lane'
variant bank_pipeline BROKEN_OLDEST_FIRST 'lane performed ahead of an earlier lane'
variant bank_pipeline BROKEN_FULL_COUNT 'replay queue overflow'
variant bank_pipeline BROKEN_FLUSH_WRITE 'invariant "no lane parked while MBIST drains" failed'
variant bank_pipeline BROKEN_DRAIN_PARK 'invariant "no lane parked while MBIST drains" failed'

# show the lane order that the specification cannot keep after a retry
variant bank_pipeline STRICT_LANE_ORDER 'lane performed ahead of a lower lane of its request'

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
