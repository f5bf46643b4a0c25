#!/usr/bin/env python3
# SLVT share of the standard cells
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def count_components(path):
    """Count the standard cells of a DEF by threshold flavour, and the other components."""
    counts = {"R": 0, "L": 0, "SL": 0}
    other = 0
    declared = None
    seen = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "COMPONENTS":
                    declared = int(words[1])
                    inside = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            if words[0] != "-":
                continue
            seen += 1
            master = words[2]
            match = FLAVOUR.search(master)
            if match and not PHYSICAL.match(master):
                counts[match.group(1)] += 1
            else:
                other += 1
    if declared is None:
        sys.exit(f"slvt: no COMPONENTS section in {path}")
    if seen != declared:
        sys.exit(f"slvt: {path} declares {declared} components but lists {seen}")
    return counts, other


def main():
    parser = argparse.ArgumentParser(description="Hold the SLVT share of a placed design to its limit.")
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    print(f"slvt: reading {args.def_file}")
    counts, other = count_components(args.def_file)
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"slvt: no standard cells in {args.def_file}")

    # Report the mix, then judge it
    share = 100.0 * counts["SL"] / total
    print(f"slvt: {total} standard cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}; "
          f"{other} macros, blocks and physical cells not counted")
    print(f"slvt: SLVT share {share:.1f}%, limit {args.limit:.1f}%")
    if share > args.limit:
        print("SLVT FAIL")
        sys.exit(1)
    print("SLVT PASS")


if __name__ == "__main__":
    main()
