#!/usr/bin/env python3
# Cell models of every threshold flavour
import argparse
import re
import sys

FLAVOURS = ("R", "L", "SL")
PHYSICAL = ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6",
            "DECAPx10")
EDGE_FLOP = re.compile(r"^(S?)DFF?([HL])(Q|QN)?x\w+_ASAP7_75t_R$")


def edge_flop(name):
    """Write a flip-flop as a process with a nonblocking update, or return None for other cells."""
    match = EDGE_FLOP.match(name)
    if not match:
        return None
    scan, edge, output = match.groups()
    clock = "posedge" if edge == "H" else "negedge"
    if scan:
        return (f"module {name} (QN, D, SE, SI, CLK);\n  output reg QN;\n  input D, SE, SI, CLK;\n"
                f"  always @({clock} CLK) QN <= ~(SE ? SI : D);\nendmodule\n")
    if output == "Q":
        return (f"module {name} (Q, D, CLK);\n  output reg Q;\n  input D, CLK;\n"
                f"  always @({clock} CLK) Q <= D;\nendmodule\n")
    return (f"module {name} (QN, D, CLK);\n  output reg QN;\n  input D, CLK;\n"
            f"  always @({clock} CLK) QN <= ~D;\nendmodule\n")


def split_blocks(text):
    """Yield (kind, name, text) for each module and primitive of a model file."""
    pattern = re.compile(r"^(module|primitive)\s+(\w+)(.*?)^end\1\b[^\n]*\n", re.M | re.S)
    for match in pattern.finditer(text):
        yield match.group(1), match.group(2), match.group(0)


def main():
    parser = argparse.ArgumentParser(description="Write the kit's RVT cell models once for each threshold flavour.")
    parser.add_argument("models", nargs="+", help="RVT model files of the kit")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--edge-flops", action="store_true",
                        help="model flip-flops with nonblocking updates, so that a clock tree of zero-delay "
                             "buffers cannot race the data")
    args = parser.parse_args()

    primitives = {}
    modules = {}
    for path in args.models:
        with open(path) as handle:
            text = handle.read()
        for kind, name, block in split_blocks(text):
            if kind == "primitive":
                primitives.setdefault(name, block)
            elif name.endswith("_ASAP7_75t_R"):
                if args.edge_flops and edge_flop(name):
                    block = edge_flop(name)
                modules.setdefault(name, block)

    # Refuse an input that gave nothing, since the netlist would then fail later with a worse message
    if not modules or not primitives:
        sys.exit(f"check_cell_models: found {len(modules)} cells and {len(primitives)} primitives in {args.models}")

    with open(args.output, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for block in primitives.values():
            out.write(block)
        for flavour in FLAVOURS:
            for name, block in modules.items():
                out.write("`celldefine\n")
                out.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, block))
                out.write("`endcelldefine\n")

            # Give the physical-only cells of a layout netlist an empty body
            for cell in PHYSICAL:
                out.write(f"module {cell}_ASAP7_75t_{flavour};\nendmodule\n")
    print(f"cell models: {len(modules)} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives, in {args.output}")


if __name__ == "__main__":
    main()
