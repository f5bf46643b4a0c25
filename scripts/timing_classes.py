#!/usr/bin/env python3
"""Table of the flat design's setup ends by class, from the lists that flat_timing.tcl writes (timing_classes.tcl).

For each class: the count of ends under the bar, their total negative slack, and the worst path with its logic
levels (buffers and inverters among them), its routed wire from the final DEFs of both levels and the clock
arrivals at launch (late) and capture (early). Fails on a missing or unparsed line, or a net of a worst path that
neither DEF routes.
"""
import argparse
import re
import sys
from collections import OrderedDict


def read_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline()
        if not header.startswith("# setup ends under"):
            raise ValueError(f"{path}: no header line")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: expected 4 fields, found {len(fields)}")
            rows.append((fields[0], float(fields[1]), fields[2], fields[3]))
    return header[2:].strip(), rows


def read_paths(path):
    paths = OrderedDict()
    current = None
    keys = ("class", "slack", "start", "end", "levels", "buffers", "launch_clock", "capture_clock", "nets")
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if not line:
            continue
        key, _, value = line.partition("\t")
        if key == "class":
            current = {"class": value}
            paths[value] = current
        elif key in keys and current is not None:
            current[key] = value
        elif key == "report" and current is not None:
            while index < len(lines) and lines[index] != "end of class":
                index += 1
            index += 1
            missing = [name for name in keys if name not in current]
            if missing:
                raise ValueError(f"{path}: class {current['class']} lacks {', '.join(missing)}")
            current = None
        else:
            raise ValueError(f"{path}: unparsed line {line[:80]!r}")
    return paths


def def_name(name):
    """A net's name as a DEF writes it, with the bus brackets of escaped names kept."""
    return name.replace("\\", "")


def routed_lengths(def_path, wanted):
    """Routed length in um of each wanted net of a DEF, from its wiring statements."""
    lengths = {}
    unit = None
    in_nets = False
    name = None
    total = 0
    last = None
    with open(def_path) as handle:
        for line in handle:
            if unit is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    unit = int(match.group(1))
                continue
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                candidate = def_name(stripped[2:].split()[0])
                name = candidate if candidate in wanted else None
                total = 0
                last = None
                routing = False
            if name is None:
                continue
            # The connections come first; points count from the first wiring statement on
            wiring = re.search(r"\+ (ROUTED|FIXED|COVER)\b|\bNEW\b", stripped)
            if wiring:
                routing = True
                last = None
                stripped = stripped[wiring.start():]
            if not routing:
                if stripped.endswith(";"):
                    lengths[name] = 0.0
                    name = None
                continue
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", stripped):
                if last is None:
                    if x == "*" or y == "*":
                        raise ValueError(f"{def_path}: net {name} starts a wire with *")
                    point = (int(x), int(y))
                else:
                    point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    total += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
            if stripped.endswith(";"):
                lengths[name] = total / unit
                name = None
    if unit is None:
        raise ValueError(f"{def_path}: no UNITS DISTANCE line")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    try:
        header, rows = read_table(args.table)
        paths = read_paths(args.table + ".paths")
        classes = OrderedDict()
        for klass, slack, _start, _end in rows:
            entry = classes.setdefault(klass, {"count": 0, "tns": 0.0, "worst": slack})
            entry["count"] += 1
            entry["tns"] += min(slack, 0.0)
            entry["worst"] = min(entry["worst"], slack)
        if set(classes) != set(paths):
            raise ValueError(f"classes {sorted(set(classes) ^ set(paths))} lack a worst path or ends")

        # Split the worst paths' nets by level: a bank's nets carry its instance name
        top_nets, bank_nets = set(), set()
        for path in paths.values():
            for net in path["nets"].split():
                match = re.match(r"(u_bank\d+)/(.*)$", net)
                (bank_nets.add(def_name(match.group(2))) if match else top_nets.add(def_name(net)))
        top_lengths = routed_lengths(args.top_def, top_nets)
        bank_lengths = routed_lengths(args.bank_def, bank_nets)
        unrouted = sorted((top_nets - set(top_lengths)) | (bank_nets - set(bank_lengths)))
        if unrouted:
            raise ValueError(f"{len(unrouted)} nets of worst paths are in neither DEF, first {unrouted[0]}")
    except (OSError, ValueError) as error:
        print(f"timing classes: error: {error}")
        print("TIMING CLASSES FAIL")
        return 1

    print(f"Setup ends by class, {args.title} ({header})")
    print(f"{'class':32} {'ends':>6} {'TNS ps':>10} {'worst ps':>9} {'levels':>7} {'buf/inv':>7} {'wire um':>8} "
          f"{'launch ps':>9} {'capture ps':>10}  worst path")
    for klass, entry in sorted(classes.items(), key=lambda item: item[1]["worst"]):
        path = paths[klass]
        wire = 0.0
        for net in path["nets"].split():
            match = re.match(r"(u_bank\d+)/(.*)$", net)
            wire += bank_lengths[def_name(match.group(2))] if match else top_lengths[def_name(net)]
        print(f"{klass:32} {entry['count']:6d} {entry['tns']:10.1f} {entry['worst']:9.1f} {path['levels']:>7} "
              f"{path['buffers']:>7} {wire:8.1f} {path['launch_clock'] or '-':>9} {path['capture_clock'] or '-':>10}  "
              f"{path['start']} -> {path['end']}")
    print(f"{sum(entry['count'] for entry in classes.values())} ends in {len(classes)} classes")
    print("TIMING CLASSES DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
