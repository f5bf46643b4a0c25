#!/usr/bin/env python3
# Top netlist with one clock gate cut from its clock
import argparse
import re
import sys


def cut_clock(text, gate):
    """Leave the CLK pin of the named clock gate unconnected, and return the new text and the old net."""
    start = re.search(r"\n\s*ICG\w+\s+\\?" + re.escape(gate) + r"\s", text)
    if not start:
        sys.exit(f"flat cut gate: no clock gate {gate}")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    match = re.search(r"\.CLK\(\s*([^)\s]+)\s*\)", statement)
    if not match:
        sys.exit(f"flat cut gate: {gate} has no connected CLK pin")
    statement = statement[:match.start()] + ".CLK()" + statement[match.end():]
    return text[:start.start()] + statement + text[end:], match.group(1)


def main():
    parser = argparse.ArgumentParser(description="Copy a final netlist with the clock input of one clock gate cut.")
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--gate", default="u_req_intake.u_main_gate.u_icg", help="instance name of the clock gate")
    args = parser.parse_args()

    print(f"flat cut gate: reading {args.netlist}")
    with open(args.netlist) as handle:
        text = handle.read()
    text, net = cut_clock(text, args.gate)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"flat cut gate: {args.gate}/CLK taken off {net}, written to {args.output}")


if __name__ == "__main__":
    main()
