#!/usr/bin/env python3
# Layout DEF with one fault planted in its spare cells
import argparse
import re
import sys

FAULTS = {
    "removed": "spare_0_nand2_1 taken out",
    "placed": "spare_0_nand2_1 left PLACED instead of FIXED",
    "untied": "spare_0_nor2_0/B taken off its tie net",
    "loaded": "spare_0_inv_0/Y driving the D pin of a register",
    "clocked": "spare_0_sdff_0/CLK moved onto a register's clock net",
    "moved": "every cell of cluster 1 moved onto cluster 0",
}


def sections(text):
    """Return the spans of the COMPONENTS and NETS sections."""
    spans = {}
    for name in ("COMPONENTS", "NETS"):
        start = re.search(rf"^{name} (\d+) ;", text, re.M)
        end = re.search(rf"^END {name}", text, re.M)
        if not start or not end:
            sys.exit(f"spare faults: no {name} section")
        spans[name] = (start.start(), end.end())
    return spans


def edit_section(text, name, edit):
    start, end = sections(text)[name]
    return text[:start] + edit(text[start:end]) + text[end:]


def recount(text, name, change):
    return re.sub(rf"^{name} (\d+) ;", lambda match: f"{name} {int(match.group(1)) + change} ;", text, count=1, flags=re.M)


def drop_pin(nets, instance, pin):
    pattern = rf"\( {re.escape(instance)} {pin} \) ?"
    if not re.search(pattern, nets):
        sys.exit(f"spare faults: no pin {instance}/{pin}")
    return re.sub(pattern, "", nets, count=1)


def plant(text, fault):
    if fault == "removed":
        text = edit_section(text, "COMPONENTS", lambda part: re.sub(r"^ *- spare_0_nand2_1 .*\n", "", part, count=1, flags=re.M))
        text = edit_section(text, "NETS", lambda part: re.sub(r"\( spare_0_nand2_1 \w+ \) ?", "", part))
        return recount(text, "COMPONENTS", -1)
    if fault == "placed":
        return edit_section(text, "COMPONENTS", lambda part: re.sub(
            r"^( *- spare_0_nand2_1 \S+ \+ )FIXED", r"\1PLACED", part, count=1, flags=re.M))
    if fault == "untied":
        return edit_section(text, "NETS", lambda part: drop_pin(part, "spare_0_nor2_0", "B"))
    if fault == "loaded":
        nets = text[slice(*sections(text)["NETS"])]
        register = re.search(r"\( ((?!spare_)\S+\$_DFF_P_) D \)", nets)
        if not register:
            sys.exit("spare faults: no register D pin")
        name = register.group(1)
        text = edit_section(text, "NETS", lambda part: drop_pin(part, name, "D").replace(
            "END NETS", f"    - spare_fault_load ( spare_0_inv_0 Y ) ( {name} D ) + USE SIGNAL ;\nEND NETS"))
        return recount(text, "NETS", 1)
    if fault == "clocked":
        def move_clock(part):
            part = drop_pin(part, "spare_0_sdff_0", "CLK")
            clock = re.search(r"\( (?!spare_)\S+ CLK \)", part)
            if not clock:
                sys.exit("spare faults: no register clock pin")
            return part[:clock.end()] + " ( spare_0_sdff_0 CLK )" + part[clock.end():]
        return edit_section(text, "NETS", move_clock)
    if fault == "moved":
        def move_cluster(part):
            places = dict(re.findall(r"^ *- spare_0_(\w+) \S+ \+ FIXED (\( -?\d+ -?\d+ \) \w+)", part, re.M))
            if not places:
                sys.exit("spare faults: no fixed cell of cluster 0")
            return re.sub(r"^( *- spare_1_(\w+) \S+ \+ FIXED )\( -?\d+ -?\d+ \) \w+",
                          lambda match: match.group(1) + places[match.group(2)], part, flags=re.M)
        return edit_section(text, "COMPONENTS", move_cluster)
    raise ValueError(fault)


def main():
    parser = argparse.ArgumentParser(description="Copy a layout DEF with one fault planted in its spare cells.")
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    args = parser.parse_args()

    print(f"spare faults: reading {args.def_file}")
    with open(args.def_file) as handle:
        text = handle.read()
    changed = plant(text, args.fault)
    if changed == text:
        sys.exit(f"spare faults: {args.fault} changed nothing")
    with open(args.output, "w") as handle:
        handle.write(changed)
    print(f"spare faults: {FAULTS[args.fault]}, written to {args.output}")


if __name__ == "__main__":
    main()
