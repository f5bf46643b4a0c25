#!/usr/bin/env python3
# Top netlist and parasitics with one net named after its driving cell
import argparse
import re
import sys


def find_driver(text, net):
    """Return the instance whose output pin Y drives the net."""
    for match in re.finditer(r"\n\s*(\w+)\s+(\\?\S+)\s*\(([^;]*)\);", text):
        if re.search(r"\.Y\(\s*" + re.escape(net) + r"\s*\)", match.group(3)):
            return match.group(2)
    sys.exit(f"net named as driver: no cell drives {net} from a Y pin")


def rename(text, old, new):
    """Replace every whole-word use of a net name."""
    pattern = re.compile(r"(?<![\w\\/\[])" + re.escape(old) + r"(?![\w\[])")
    result, count = pattern.subn(new, text)
    return result, count


def main():
    parser = argparse.ArgumentParser(description="Rename one net of the top to the name of the cell that drives it.")
    parser.add_argument("netlist")
    parser.add_argument("spefs", nargs="+")
    parser.add_argument("--net", default="spine_clock_entry_out", help="net to rename")
    args = parser.parse_args()

    print(f"net named as driver: reading {args.netlist}")
    with open(args.netlist) as handle:
        text = handle.read()
    driver = find_driver(text, args.net)
    text, count = rename(text, args.net, driver)
    with open(args.netlist, "w") as handle:
        handle.write(text)
    print(f"net named as driver: {args.net} renamed {driver} at {count} places in {args.netlist}")

    for spef in args.spefs:
        with open(spef) as handle:
            text = handle.read()
        text, count = rename(text, args.net, driver)
        if count == 0:
            sys.exit(f"net named as driver: {args.net} not found in {spef}")
        with open(spef, "w") as handle:
            handle.write(text)
        print(f"net named as driver: {args.net} renamed {driver} at {count} places in {spef}")


if __name__ == "__main__":
    main()
