#!/usr/bin/env python3
# Netlist cell statistics

import argparse
import re
import sys
from collections import Counter

# Spare cells go by instance name, every other class by master
SPARE_CLASSES = [
    ("spare tie", r"^spare_\w+_tie(lo|hi)$"),
    ("spare", r"^spare_"),
]

CLASSES = [
    ("flip-flop", r"^(DFF|SDF)"),
    ("latch", r"^(DHL|DLL)"),
    ("clock gate", r"^ICG"),
    ("inverter", r"^INV"),
    ("buffer", r"^(BUF|HB)"),
    ("tie", r"^TIE"),
    ("adder", r"^(FA|HA)"),
    ("mux and majority", r"^(MUX|MAJ)"),
    ("xor", r"^X(N)?OR"),
    ("and-or", r"^(A\d|AO|AOI|OA|OAI|O\d)"),
    ("nand and nor", r"^N(AND|OR)"),
    ("and and or", r"^(AND|OR)"),
    ("decap", r"^DECAP"),
    ("fill and tap", r"^(FILLER|TAP)"),
    ("SRAM", r"^fakeram"),
]

THRESHOLDS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT", "_SRAM": "SRAM"}

# Classes left out of the standard cell count and the threshold mix
PHYSICAL = ("SRAM", "decap", "fill and tap")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def cell_class(master, instance=""):
    for name, pattern in SPARE_CLASSES:
        if re.match(pattern, instance):
            return name
    for name, pattern in CLASSES:
        if re.match(pattern, master):
            return name
    return "other"


def threshold(master):
    if not master.endswith(tuple(THRESHOLDS)) or "_ASAP7_" not in master:
        return None
    for suffix in ("_SL", "_SRAM", "_L", "_R"):
        if master.endswith(suffix):
            return THRESHOLDS[suffix]
    return None


def read_instances(path, top):
    """Yield (master, instance) for each instance in the top module."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {m.group(1): m for m in re.finditer(r"\bmodule\s+(\S+?)\s*[(#;]", text)}
    if top not in modules:
        raise SystemExit(f"netlist_stats: module {top} not found in {path}")
    start = modules[top].end()
    end = text.index("endmodule", start)
    for statement in text[start:end].split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement, re.S)
        if match and match.group(1) not in KEYWORDS:
            yield match.group(1), match.group(2).lstrip("\\")


def main():
    parser = argparse.ArgumentParser(description="Cell counts, SLVT share and flip-flops of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--depth", type=int, default=2, help="instance levels by which flip-flops are grouped")
    parser.add_argument("--max-slvt-share", type=float, help="exit 1 if the SLVT share of cells is above this")
    args = parser.parse_args()

    classes = Counter()
    thresholds = Counter()
    flops_by_unit = Counter()
    blocks = Counter()
    for master, instance in read_instances(args.netlist, args.top):
        kind = cell_class(master, instance)
        if kind == "other" and "_ASAP7_" not in master:
            blocks[master] += 1
            continue
        classes[kind] += 1
        vt = threshold(master)
        if vt and kind not in PHYSICAL:
            thresholds[vt] += 1
        if kind == "flip-flop":
            path = [re.sub(r"\[\d+\]", "", level) for level in instance.split(".")[:-1][:args.depth]]
            flops_by_unit[".".join(path) or "(top)"] += 1

    # Count standard cells, leaving out macros, hardened blocks and cells without logic
    cells = sum(count for kind, count in classes.items() if kind not in PHYSICAL)
    print(f"netlist {args.netlist}, top {args.top}")
    print(f"{'class':<20}{'cells':>10}")
    for kind, count in sorted(classes.items(), key=lambda item: -item[1]):
        print(f"{kind:<20}{count:>10}")
    for master, count in sorted(blocks.items()):
        print(f"{'block ' + master:<20}{count:>10}")
    print(f"{'standard cells':<20}{cells:>10}")

    # Report the threshold mix
    for vt in ("LVT", "RVT", "SLVT"):
        share = thresholds[vt] / cells if cells else 0.0
        print(f"{vt + ' cells':<20}{thresholds[vt]:>10}  {100 * share:5.1f}%")

    # Report flip-flops by unit
    flops = classes["flip-flop"]
    print(f"{'flip-flops':<20}{flops:>10}")
    for unit, count in sorted(flops_by_unit.items()):
        print(f"  {unit:<30}{count:>8}")

    slvt_share = thresholds["SLVT"] / cells if cells else 0.0
    if args.max_slvt_share is not None and slvt_share > args.max_slvt_share:
        print(f"FAIL: SLVT share {100 * slvt_share:.1f}% is above {100 * args.max_slvt_share:.1f}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
