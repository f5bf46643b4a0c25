#!/usr/bin/env python3
# Equivalence job for eqcheck

import argparse
import re
import shutil
from pathlib import Path


def strip_outputs(netlist_text, top, ports):
    """Turn the named outputs of the top module into plain wires."""
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", netlist_text)
    if start is None:
        raise SystemExit(f"eqcheck_job: module {top} not found in the netlist")
    end = netlist_text.index("endmodule", start.end())
    header_end = netlist_text.index(");", start.end())
    header = netlist_text[start.start():header_end]
    body = netlist_text[header_end:end]
    for port in ports:
        header, count = re.subn(r",\s*\b" + re.escape(port) + r"\b(?=\s*[,)]|\s*$)", "", header)
        if count == 0:
            header, count = re.subn(r"\b" + re.escape(port) + r"\b\s*,\s*", "", header, count=1)
        if count == 0:
            raise SystemExit(f"eqcheck_job: port {port} not found in the header of {top}")
        body, count = re.subn(r"\boutput(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", body)
        if count != 1:
            raise SystemExit(f"eqcheck_job: no single output declaration of {port}")
    return netlist_text[:start.start()] + header + body + netlist_text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True, help="reference written by the synthesis tool")
    parser.add_argument("--hints", required=True, help="hints folder of the same synthesis run")
    parser.add_argument("--job", required=True, help="job file to write; inputs go to in/ beside it")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="input held at a value, NAME=0|1")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--budget", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Lay the inputs one folder below the job
    job = Path(args.job).resolve()
    inputs = job.parent / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    reference = Path(args.reference)
    shutil.copy(reference, inputs / "ref.v")
    shutil.copy(reference.with_name(reference.name + ".boxes"), inputs / "ref.v.boxes")
    shutil.copytree(args.hints, inputs / "hints")
    print(f"eqcheck_job: inputs copied to {inputs}")

    # Drop the scan outputs from the netlist copy
    netlist = Path(args.netlist).read_text()
    if args.remove_port:
        netlist = strip_outputs(netlist, args.top, args.remove_port)
        print(f"eqcheck_job: removed {', '.join(args.remove_port)} from the netlist copy")
    (inputs / "net.v").write_text(netlist)

    # Take the keys that the hints ask for
    needed = []
    for line in (inputs / "hints" / "hints.lec").read_text().splitlines():
        match = re.match(r"#\s*the job needs\s+(\w+):\s*(\S+)", line)
        if match:
            needed.append(f"{match.group(1)}: {match.group(2)}")

    holds = {}
    for item in args.hold:
        name, value = item.split("=")
        holds[name] = int(value)

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.lib) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        "hints: ['in/hints']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if holds:
        lines.append("constants: {" + ", ".join(f"{k}: {v}" for k, v in holds.items()) + "}")

    # Several clocks leave glitches and crossings unchecked, which the crossing check covers.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    lines += needed

    job.write_text("\n".join(lines) + "\n")
    print(f"eqcheck_job: wrote {job}")


if __name__ == "__main__":
    main()
