#!/usr/bin/env python3
# Decap figures of a placed level
import argparse
import csv
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FIGURE_COLUMNS = ["width_um", "height_um", "temperature_c", "supply_v", "cap_100mhz_ff", "leakage_pw"]
PLACED = {"PLACED", "FIXED", "COVER"}


def fail(message):
    print(f"decap: {message}", flush=True)
    print("DECAP REPORT FAIL")
    sys.exit(1)


def read_table(path):
    """Area of each master and its capacitance and leakage at each corner."""
    if not path.is_file():
        fail(f"no cell table {path}")
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(lines)
    missing = [column for column in ["master", "corner", "supply"] + FIGURE_COLUMNS if column not in (reader.fieldnames or [])]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    cells = {}
    cases = []
    for number, row in enumerate(reader, start=2):
        try:
            figures = {column: float(row[column]) for column in FIGURE_COLUMNS}
        except (TypeError, ValueError):
            fail(f"{path} row {number} has an unreadable figure: {row}")
        case = (row["corner"], figures["temperature_c"], row["supply"], figures["supply_v"])
        if case not in cases:
            cases.append(case)
        cell = cells.setdefault(row["master"], {"area": figures["width_um"] * figures["height_um"], "cases": {}})
        cell["cases"][case] = figures
    if not cells:
        fail(f"{path} holds no cells")
    for master, cell in cells.items():
        if set(cell["cases"]) != set(cases):
            fail(f"{path} does not give {master} at every corner")
    return cells, cases


def read_components(path):
    """Design name and the (instance, master, placed) of every component of a DEF."""
    design = None
    declared = None
    components = []
    statement = []
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "DESIGN" and len(words) >= 2:
                    design = words[1]
                elif words[0] == "COMPONENTS":
                    if len(words) < 2 or not words[1].isdigit():
                        fail(f"{path} line {number}: cannot read '{line.strip()}'")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"] and not statement:
                inside = False
                break

            # Collect one component, which may run over several lines, up to its semicolon
            statement += words
            if not statement[-1].endswith(";"):
                continue
            if statement[0] != "-" or len(statement) < 4:
                fail(f"{path} line {number}: cannot read the component '{' '.join(statement)}'")
            placed = any(word in PLACED for word in statement[3:])
            components.append((statement[1], statement[2], placed))
            statement = []
    if design is None:
        fail(f"{path} has no DESIGN statement")
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if inside:
        fail(f"{path} ends inside its COMPONENTS section")
    if len(components) != declared:
        fail(f"{path} declares {declared} components but lists {len(components)}")
    return design, components


def main():
    parser = argparse.ArgumentParser(description="Count the decap cells of a placed level and total their capacitance and leakage.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--table", type=Path, default=ROOT / "scripts" / "decap_cells.csv")
    args = parser.parse_args()

    print(f"decap: reading {args.def_file}", flush=True)
    if not args.def_file.is_file():
        fail(f"no DEF file {args.def_file}")
    cells, cases = read_table(args.table)
    design, components = read_components(args.def_file)

    # Count the decaps, and refuse any master the table does not hold
    decaps = Counter(master for name, master, placed in components if master.startswith("DECAP") and placed)
    unplaced = sum(1 for name, master, placed in components if master.startswith("DECAP") and not placed)
    unknown = sorted(master for master in decaps if master not in cells)
    if unknown:
        fail(f"{args.def_file} places {', '.join(unknown)}, not characterized in {args.table}")
    if not decaps:
        fail(f"{args.def_file} places no decap cells")
    blocks = [(name, master) for name, master, placed in components if (ROOT / "designs" / f"{master}.json").is_file()]

    # Report count and area by master
    total = sum(decaps.values())
    print(f"decap: {design}, {len(components)} components, {total} decap cells")
    if unplaced:
        print(f"decap: {unplaced} decap components are not placed and not counted")
    print(f"{'master':24s} {'count':>8s} {'area um2':>12s}")
    area = 0.0
    for master in sorted(decaps, key=lambda master: (-cells[master]["area"], master)):
        master_area = decaps[master] * cells[master]["area"]
        area += master_area
        print(f"{master:24s} {decaps[master]:8d} {master_area:12.2f}")
    print(f"{'total':24s} {total:8d} {area:12.2f}")

    # Report capacitance and leakage at each corner
    print()
    print(f"{'corner':8s} {'temp C':>7s} {'supply V':>9s} {'supply':>8s} {'capacitance nF':>15s} {'leakage uW':>11s}")
    for case in cases:
        corner, temperature, basis, supply = case
        capacitance = sum(count * cells[master]["cases"][case]["cap_100mhz_ff"] for master, count in decaps.items()) * 1e-6
        leakage = sum(count * cells[master]["cases"][case]["leakage_pw"] for master, count in decaps.items()) * 1e-6
        print(f"{corner:8s} {temperature:7g} {supply:9.2f} {basis:>8s} {capacitance:15.4g} {leakage:11.4g}")

    if blocks:
        names = ", ".join(name for name, master in blocks)
        masters = ", ".join(sorted({master for name, master in blocks}))
        verb = "is a hardened block" if len(blocks) == 1 else "are hardened blocks"
        print()
        print(f"decap: {names} ({masters}) {verb} whose own decap is in the figures of {masters}, not in these")
    print("DECAP REPORT DONE")


if __name__ == "__main__":
    main()
