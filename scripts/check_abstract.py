#!/usr/bin/env python3
"""Hold a level's abstract to a released one: outline, pins in order, and each pin's direction, use and shapes.

The reference is a text table written by --write from a released LEF: a line "SIZE W H", then for each pin in LEF
order a line "PIN NAME DIRECTION USE" followed by its shapes as "RECT LAYER X1 Y1 X2 Y2". Obstructions are not
compared, since the layout inside the outline may change. A missing file, an unparsed LEF line or any difference fails.
"""

import argparse
import sys


def parse_lef(path, macro):
    size = None
    pins = []
    in_macro = False
    pin = None
    layer = None
    depth = 0
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            words = raw.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if not in_macro:
                if words[:2] == ["MACRO", macro]:
                    in_macro = True
                continue
            if pin is None:
                if words[0] == "SIZE":
                    size = (words[1], words[3])
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": "", "use": "", "shapes": []}
                elif words[:2] == ["END", macro]:
                    in_macro = False
                continue
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "PORT":
                depth += 1
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) < 6:
                    raise SystemExit(f"abstract: {path}:{number}: unparsed line: {raw.strip()}")
                pin["shapes"].append(("RECT", layer, *words[1:5]))
            elif words[0] == "END" and len(words) >= 2 and words[1] == pin["name"]:
                pins.append(pin)
                pin = None
                layer = None
            elif words[0] == "END":
                depth -= 1
            elif words[0] in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA"):
                continue
            else:
                raise SystemExit(f"abstract: {path}:{number}: unparsed line: {raw.strip()}")
    if size is None or not pins:
        raise SystemExit(f"abstract: {path} has no macro {macro} with a size and pins")
    return size, pins


def table(size, pins):
    lines = [f"SIZE {size[0]} {size[1]}"]
    for pin in pins:
        lines.append(f"PIN {pin['name']} {pin['direction']} {pin['use']}")
        lines.extend(" ".join(shape) for shape in pin["shapes"])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--reference", required=True, help="table of the released abstract")
    parser.add_argument("--write", metavar="HEADER", help="write the reference from the LEF instead, with this comment")
    args = parser.parse_args()

    print(f"abstract: reading {args.lef}")
    lines = table(*parse_lef(args.lef, args.macro))

    if args.write is not None:
        with open(args.reference, "w") as stream:
            for comment in args.write.split("\\n"):
                stream.write(f"# {comment}\n")
            stream.write("\n".join(lines) + "\n")
        print(f"abstract: {len(lines)} lines written to {args.reference}")
        return 0

    with open(args.reference) as stream:
        reference = [line.rstrip("\n") for line in stream if line.strip() and not line.startswith("#")]
    differences = 0
    for index in range(max(len(lines), len(reference))):
        built = lines[index] if index < len(lines) else "(none)"
        released = reference[index] if index < len(reference) else "(none)"
        if built != released:
            differences += 1
            if differences <= 20:
                print(f"abstract: line {index + 1}: built '{built}', released '{released}'")
    pins = sum(line.startswith("PIN ") for line in lines)
    if differences:
        print(f"ABSTRACT FAIL {args.macro}: {differences} of {len(reference)} lines differ from the released abstract")
        return 1
    print(f"ABSTRACT PASS {args.macro}: size, {pins} pins in order and their shapes as released")
    return 0


if __name__ == "__main__":
    sys.exit(main())
