#!/usr/bin/env python3
# Scan chains of a stitched netlist
import argparse
import re
import sys

CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}


def plain(name):
    """Drop the escape of an identifier."""
    return name[1:] if name.startswith("\\") else name


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def expand(module, tokens):
    """Turn one connection expression into a list of bit names, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits += expand(module, part)
                part = []
                continue
            depth += token == "{"
            depth -= token == "}"
            part.append(token)
        return bits + expand(module, part)
    if "'" in tokens[0]:
        width, value = tokens[0].split("'")
        digits = value[1:].replace("_", "")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        if any(c in "xXzZ" for c in digits):
            return ["1'bx"] * int(width)
        number = int(digits, base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
    name = plain(tokens[0])
    if len(tokens) >= 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) >= 6 and tokens[1] == "[" and tokens[3] == ":":
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = TOKEN.findall(strip_comments(handle.read()))
        index = 0
        module = None
        while index < len(tokens):
            token = tokens[index]
            end = tokens.index(";", index) if ";" in tokens[index:index + 100000] else len(tokens)
            if token == "module":
                module = Module(plain(tokens[index + 1]))
                modules[module.name] = module
            elif token == "endmodule":
                module = None
                index += 1
                continue
            elif module is None:
                pass
            elif token in ("input", "output", "inout", "wire"):
                statement = tokens[index + 1:end]
                bounds = None
                if statement and statement[0] == "[":
                    bounds = (int(statement[1]), int(statement[3]))
                    statement = statement[5:]
                for name in statement:
                    if name == ",":
                        continue
                    name = plain(name)
                    if bounds:
                        module.ranges[name] = bounds
                    if token != "wire":
                        module.directions[name] = token
                        module.ports.append(name)
            elif token == "assign":
                statement = tokens[index + 1:end]
                equal = statement.index("=")
                left = expand(module, statement[:equal])
                right = expand(module, statement[equal + 1:])
                for target, source in zip(left, right):
                    module.aliases[target] = source
            else:
                module.instances.append(parse_instance(module, tokens[index:end]))
            index = end + 1
    return modules


def parse_instance(module, statement):
    master = plain(statement[0])
    position = 1
    if statement[position] == "#":
        depth = 0
        while True:
            position += 1
            depth += statement[position] == "("
            depth -= statement[position] == ")"
            if depth == 0:
                break
        position += 1
    name = plain(statement[position])
    pins = {}
    position += 2
    while position < len(statement):
        if statement[position] == ".":
            pin = plain(statement[position + 1])
            depth = 0
            start = position + 3
            position += 2
            while True:
                depth += statement[position] == "("
                depth -= statement[position] == ")"
                if depth == 0:
                    break
                position += 1
            pins[pin] = expand(module, statement[start:position])
        position += 1
    return master, name, pins


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.cache = {}

    def resolve(self, module, net):
        seen = 0
        while net in module.aliases and seen < 1000:
            net = module.aliases[net]
            seen += 1
        return net

    def driver_table(self, module):
        """Map each net to the instance pin that drives it."""
        if module.name not in self.drivers:
            table = {}
            for master, name, pins in module.instances:
                child = self.modules.get(master)
                for pin, bits in pins.items():
                    if child:
                        if child.directions.get(pin) != "output":
                            continue
                        width = len(expand(child, [pin]))
                        names = expand(child, [pin]) if width > 1 else [pin]
                    elif pin in CELL_OUTPUTS:
                        names = [pin]
                    else:
                        continue
                    for child_bit, net in zip(names, bits):
                        table[self.resolve(module, net)] = (master, name, child_bit, pins)
            self.drivers[module.name] = table
        return self.drivers[module.name]

    def trace(self, module, net):
        """Follow a chain backwards from a net to an input port; return (port bit, flops, inverted, first flop)."""
        key = (module.name, net)
        if key in self.cache:
            return self.cache[key]
        flops = 0
        inverted = 0
        first = ""
        table = self.driver_table(module)
        for _ in range(100000):
            net = self.resolve(module, net)
            port = net.split("[")[0]
            if module.directions.get(port) == "input":
                result = (net, flops, inverted, first)
                self.cache[key] = result
                return result
            if net not in table:
                raise ValueError(f"{module.name}: net {net} has no driver")
            master, name, pin, pins = table[net]
            if master.startswith("SDF"):
                flops += 1
                inverted ^= pin == "QN"
                first = name
                net = pins["SI"][0]
            elif master.startswith(("BUF", "HB")):
                net = pins["A"][0]
            elif master.startswith(("INV", "CKINV")):
                inverted ^= 1
                net = pins["A"][0]
            elif master in self.modules:
                child = self.modules[master]
                child_port, child_flops, child_inverted, child_first = self.trace(child, pin)
                flops += child_flops
                inverted ^= child_inverted
                first = f"{name}/{child_first}" if child_first else first
                port_name = child_port.split("[")[0]
                offset = expand(child, [port_name]).index(child_port)
                net = pins[port_name][offset]
            else:
                raise ValueError(f"{module.name}: net {net} is driven by {master} {name}/{pin}")
        raise ValueError(f"{module.name}: no end found from {net}")


def write_wrapper(path, module, chains, clocks, resets):
    lines = ["// Scan ports of the netlist under test", f"`define SCAN_CHAINS {chains}", "", "module scan_dut (", "  input  logic clk,",
             "  input  logic scan_en,", "  input  logic scan_mode,",
             f"  input  logic [{chains - 1}:0] scan_in,", f"  output logic [{chains - 1}:0] scan_out", ");", ""]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in ("scan_en", "scan_mode", "scan_in", "scan_out"):
            source = port
        elif port in clocks:
            source = "clk"
        elif port in resets:
            source = "'1"
        elif direction == "input":
            source = "'0"
        else:
            source = ""
        connections.append(f"    .{port} ({source})")
    lines.append(f"  {module.name} u_dut (")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def read_report(path):
    """Read the chain lengths that the flow printed, as 'scan: chain lengths N N ...'."""
    with open(path) as handle:
        for line in handle:
            match = re.match(r"scan: chain lengths ((?:\d+\s*)+)$", line.strip())
            if match:
                return [int(word) for word in match.group(1).split()]
    return None


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a stitched netlist.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=int, default=300)
    parser.add_argument("--chains", help="first:count of the chains that the flow stitched, e.g. 64:32")
    parser.add_argument("--report", help="flow log whose 'scan: chain lengths' line the lengths must match")
    parser.add_argument("--report-first", type=int, default=0, help="first chain of that line")
    parser.add_argument("--clocks", nargs="*", default=["clk"])
    parser.add_argument("--resets", nargs="*", default=["rst_n"])
    parser.add_argument("--table", required=True, help="chain table for the testbench")
    parser.add_argument("--wrapper", required=True, help="wrapper module for the testbench")
    args = parser.parse_args()

    modules = parse(args.netlists)
    if args.top not in modules:
        sys.exit(f"scan chains: no module {args.top} in {args.netlists}")
    top = modules[args.top]
    if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
        sys.exit(f"scan chains: {args.top} has no scan_in and scan_out buses")
    total = top.ranges["scan_out"][0] + 1
    first, count = 0, total
    if args.chains:
        first, count = (int(word) for word in args.chains.split(":"))
    print(f"scan chains: tracing chains {first} to {first + count - 1} of {args.top} in {len(modules)} modules")

    # Trace every chain from its output port back to its input port
    tracer = Tracer(modules)
    failures = 0
    rows = []
    for chain in range(first, first + count):
        try:
            port, flops, inverted, head = tracer.trace(top, f"scan_out[{chain}]")
        except ValueError as error:
            print(f"scan chains: chain {chain} is broken: {error}")
            failures += 1
            rows.append((chain, 0, 0))
            continue
        if port != f"scan_in[{chain}]":
            print(f"scan chains: chain {chain} starts at {port}, not scan_in[{chain}]")
            failures += 1
        if flops == 0 or flops > args.limit:
            print(f"scan chains: chain {chain} holds {flops} flops, outside 1 to {args.limit}")
            failures += 1
        rows.append((chain, flops, inverted))
        print(f"scan chains: chain {chain}: {flops} flops, {'inverting' if inverted else 'not inverting'}, first {head}")

    # Compare with the lengths that the stitching printed
    if args.report:
        lengths = read_report(args.report)
        traced = [flops for chain, flops, _ in rows if chain >= args.report_first]
        if lengths is not None:
            traced = traced[:len(lengths)]
        if lengths is None:
            print(f"scan chains: no chain lengths in {args.report}")
            failures += 1
        elif lengths != traced:
            print(f"scan chains: the flow stitched {lengths}, the netlist holds {traced}")
            failures += 1
        else:
            print(f"scan chains: lengths agree with {args.report}")

    with open(args.table, "w") as handle:
        for chain, flops, inverted in rows:
            handle.write(f"{chain:04x}_{flops:04x}_{inverted:x}\n")
    write_wrapper(args.wrapper, top, total, set(args.clocks), set(args.resets))
    print(f"scan chains: {len(rows)} chains, longest {max(flops for _, flops, _ in rows)} flops, "
          f"{failures} faults; table in {args.table}")
    if failures:
        print("SCAN CHAINS FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
