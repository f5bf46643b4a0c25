#!/usr/bin/env python3
# Hand-off documents against the built design
import argparse
import collections
import fnmatch
import os
import pathlib
import re
import sys
import tomllib

LITERAL = re.compile(r"^(\d+)?'([bdhoBDHO])([0-9a-fA-F_]+)$")
# A sign-off configuration that reads a mode's constraints, with the mode's name there and the grade in MHz
Reader = collections.namedtuple("Reader", "name config mode grade")


class Findings:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
            print(f"handoff docs: MISMATCH {message}")
        return condition


# Tables of reStructuredText

def heading_at(lines, index):
    """Tell whether a line is a section title, underlined on the next line."""
    if index + 1 >= len(lines) or not lines[index].strip():
        return False
    underline = lines[index + 1].strip()
    return len(underline) >= len(lines[index].strip()) and re.fullmatch(r"([=\-~^])\1*", underline) is not None


def simple_table(lines, heading):
    """Return the first simple table of a section as rows of column texts, keyed by the header."""
    start = next((index + 2 for index in range(len(lines)) if heading_at(lines, index)
                  and lines[index].strip() == heading), None)
    if start is None:
        raise ValueError(f"no section '{heading}'")
    borders = []
    for index in range(start, len(lines)):
        if re.fullmatch(r"=+( +=+)+", lines[index].rstrip()):
            borders.append(index)
            if len(borders) == 3:
                break
        elif not borders and heading_at(lines, index):
            break
    if len(borders) < 3:
        raise ValueError(f"no table in section '{heading}'")
    starts = [match.start() for match in re.finditer(r"=+", lines[borders[0]])]
    ends = starts[1:] + [None]

    def cells(line):
        return [line[begin:end].strip() for begin, end in zip(starts, ends)]

    header = [""] * len(starts)
    for line in lines[borders[0] + 1:borders[1]]:
        header = [f"{old} {new}".strip() for old, new in zip(header, cells(line))]
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        texts = cells(line)
        if texts[0] or not rows:
            rows.append(texts)
        else:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], texts)]
    return [dict(zip(header, row)) for row in rows]


def section_text(lines, heading):
    """Return the prose of one section, joined into one line."""
    start = next((index + 2 for index in range(len(lines)) if heading_at(lines, index)
                  and lines[index].strip() == heading), None)
    if start is None:
        raise ValueError(f"no section '{heading}'")
    end = next((index for index in range(start, len(lines)) if heading_at(lines, index)), len(lines))
    return " ".join(" ".join(lines[start:end]).split())


def literal(text):
    return text.replace("``", "").strip()


# RTL

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def rtl_modules(rtl_dir):
    """Map each module name to its source text without comments."""
    modules = {}
    for path in sorted(pathlib.Path(rtl_dir).rglob("*.sv")):
        text = strip_comments(path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            modules[match.group(1)] = match.group(2)
    return modules


def number(text, params=None):
    text = text.strip()
    match = LITERAL.match(text)
    if match:
        base = {"b": 2, "d": 10, "h": 16, "o": 8}[match.group(2).lower()]
        return int(match.group(3).replace("_", ""), base), int(match.group(1)) if match.group(1) else None
    if text.isdigit():
        return int(text), None
    if params and text in params:
        return params[text]
    raise ValueError(f"not a constant: {text}")


def parameters(body):
    params = {}
    for match in re.finditer(r"\blocalparam\s+(?:logic\s*)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*=\s*([^;]+);", body):
        value, width = number(match.group(4))
        if match.group(1):
            width = int(match.group(1)) - int(match.group(2)) + 1
        params[match.group(3)] = (value, width)
    return params


def widths(body):
    """Declared width of every signal and port of a module."""
    found = {}
    for match in re.finditer(r"\b(?:input|output|inout)?\s*logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", body):
        found[match.group(3)] = int(match.group(1)) - int(match.group(2)) + 1 if match.group(1) else 1
    return found


def split_top(text, separator=","):
    parts, depth, current = [], 0, ""
    for char in text:
        depth += char in "({["
        depth -= char in ")}]"
        if char == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    return parts + [current]


def expression_bits(text, params, signal_widths):
    """List what drives each bit of an expression, least significant first."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}") and not re.match(r"^\{\s*\d+\s*\{", text):
        bits = []
        for part in reversed(split_top(text[1:-1])):
            bits += expression_bits(part, params, signal_widths)
        return bits
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", text)
    if match:
        return [(match.group(1), index) for index in range(int(match.group(3)), int(match.group(2)) + 1)]
    match = re.fullmatch(r"(\w+)\[(\d+)\]", text)
    if match:
        return [(match.group(1), int(match.group(2)))]
    if LITERAL.match(text) or text in params:
        value, width = number(text, params)
        return [("const", (value >> index) & 1) for index in range(width)]
    if re.fullmatch(r"\w+", text):
        width = signal_widths.get(text, 1)
        return [(text, index if width > 1 else None) for index in range(width)]
    return [(" ".join(text.split()), None)]


def instances(body, module_type):
    """Instances of one module type, each with its port connections."""
    found = {}
    for match in re.finditer(rf"\b{module_type}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\((.*?)\);", body, flags=re.S):
        found[match.group(1)] = {port: " ".join(net.split())
                                 for port, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(2))}
    return found


def index_of(net, name):
    match = re.fullmatch(rf"{name}\[(\d+)\]", net)
    return int(match.group(1)) if match else None


def slice_of(net, name):
    match = re.fullmatch(rf"{name}\[(\d+):(\d+)\]", net)
    return (int(match.group(2)), int(match.group(1))) if match else None


# Layout and netlists

def def_components(path, masters):
    """Components of a DEF whose master is one of masters."""
    found = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                inside = words[:1] == ["COMPONENTS"]
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                return found
            if len(words) >= 3 and words[0] == "-" and words[2] in masters:
                found[words[1].replace("\\", "")] = words[2]
    raise ValueError(f"no COMPONENTS section in {path}")


def netlist_instances(path, masters):
    """Instances of the named masters in a Verilog netlist."""
    found = {}
    pattern = re.compile(r"^\s*(" + "|".join(map(re.escape, masters)) + r")\s+(\\\S+|\w+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                found[match.group(2).lstrip("\\")] = match.group(1)
    return found


def netlist_ports(path, module):
    """Direction of every port of one module of a netlist, by base name."""
    directions = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"\s*module\s+{module}\b", line) is not None
                continue
            if line.strip().startswith("endmodule"):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;", line)
            if match:
                directions[match.group(2).lstrip("\\")] = match.group(1)
    if not directions:
        raise ValueError(f"no ports of {module} in {path}")
    return directions


def layout_name(names, path):
    """Find a hierarchical name in a flat layout, whose hierarchy may be joined with '.' or '/'."""
    for candidate in (".".join(path), "/".join(path)):
        if candidate in names:
            return candidate
    return None


# Constraints

def sdc_port_delays(path):
    """Port delays of an SDC written by the timer: {(port, input|output, min|max): {ps}}."""
    delays = {}
    pattern = re.compile(r"^set_(input|output)_delay\s+(\S+)\s.*?-(min|max)\b.*\[get_ports \{([^}]*)\}\]\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            for port in match.group(4).split():
                base = re.sub(r"\[\d+\]$", "", port.lstrip("\\"))
                delays.setdefault((base, match.group(1), match.group(3)), set()).add(round(float(match.group(2)), 3))
    if not delays:
        raise ValueError(f"no port delays in {path}")
    return delays


def merge(into, other, source):
    """Add one configuration to another as the sign-off does: tables merge, arrays of tables follow each other."""
    for key, value in other.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value, source)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        elif key in into and into[key] != value:
            raise ValueError(f"{source}: {key} is already set, to another value, by an included file")
        else:
            into[key] = value
    return into


def load_signoff(path, root):
    """Read a sign-off configuration with its included files."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.pop("include", [])
    merged = {}
    for include in [includes] if isinstance(includes, str) else includes:
        merge(merged, load_signoff(pathlib.Path(root) / include, root), path)
    return merge(merged, config, path)


def grade_of(mode):
    """Speed grade in MHz that a mode's name ends with, or None for a mode that every grade shares."""
    match = re.search(r"_(\d+)$", mode)
    return int(match.group(1)) if match else None


def applies(entry, mode):
    return "modes" not in entry or mode in entry["modes"]


def toml_budgets(config, port, direction, mode):
    """Budgets of one port in one mode from [[timing.port]], as {(min|max): {ps}}."""
    found = {"min": set(), "max": set()}
    for entry in config["timing"]["port"]:
        if not applies(entry, mode) or not fnmatch.fnmatchcase(port, entry["name"]):
            continue
        # Take a share of clk, as the documents do. The sign-off takes it of the delay's own clock, which differs
        # only for the top's ring chain ends (ring_clk).
        if f"{direction}_ns" in entry:
            low, high = (value * 1000 for value in entry[f"{direction}_ns"])
        elif f"{direction}_pct" in entry:
            period, _ = clock(config, "clk", mode)
            low, high = (value * period / 100 for value in entry[f"{direction}_pct"])
        else:
            continue
        found["min"].add(round(low, 3))
        found["max"].add(round(high, 3))
    return found


def clock(config, name, mode):
    for entry in config["timing"]["clock"]:
        if entry["name"] == name and applies(entry, mode):
            return round(entry["period_ns"] * 1000, 3), round(entry["uncertainty_ns"][1] * 1000, 3)
    raise ValueError(f"no clock {name} in mode {mode}")


# Macro-to-BIST map

def macro_of(modules):
    """Master and instance name of the macro inside tile_ram, the one instance of no RTL module."""
    found = [(master, name) for master, name in re.findall(r"\b(\w+)\s+(\w+)\s*\(\s*\.", modules["tile_ram"])
             if master not in modules]
    if len(found) != 1:
        raise ValueError(f"tile_ram holds {len(found)} instances of no RTL module, not one macro")
    return found[0]


def check_macro_map(interface, modules, layout, findings):
    print("handoff docs: macro-to-BIST map")
    rows = simple_table(interface, "Macro-to-BIST map")
    registers = simple_table(interface, "Ring registers")
    top, bank, ring = modules["caldera_lsu"], modules["lsu_bank"], modules["reg_ring"]

    # Trace each macro's fail flag from its collar through the MBIST controller to the ring register that reads it
    macro_master, leaf = macro_of(modules)
    collars = instances(bank, "bist_collar")
    rams = instances(bank, "tile_ram")
    banks = instances(top, "lsu_bank")
    findings.expect(re.search(r"\bmbist_fail\s*<=\s*bist_fail\s*;", modules["mbist_ctrl"]) is not None,
                    "mbist_ctrl does not load mbist_fail from bist_fail as a whole")
    for module, connections in (("mbist_ctrl", ("bist_fail", "mbist_fail")), ("reg_ring", ("mbist_fail",))):
        for name, ports in instances(top, module).items():
            for port in connections:
                findings.expect(ports.get(port) == port, f"{name}.{port} is not joined to {port} in caldera_lsu")
    params = parameters(ring)
    ring_widths = widths(ring)
    read_bits = {}
    for name, expression in re.findall(r"\b(CORE_\w+)\s*:\s*read_data\s*=\s*([^;]+);", ring):
        for position, driver in enumerate(expression_bits(expression, params, ring_widths)):
            if driver[0] == "mbist_fail":
                read_bits[driver[1]] = (name, position)
    doc_registers = [row["Name"] for row in registers]

    expected = {}
    for bank_name, bank_ports in banks.items():
        fail_slice = slice_of(bank_ports.get("bist_fail", ""), "bist_fail")
        bank_number = re.search(r"(\d+)$", bank_name)
        if not findings.expect(fail_slice and bank_number, f"{bank_name}: bist_fail not traced in caldera_lsu"):
            continue
        for ram_name, ram_ports in rams.items():
            ram_index = index_of(ram_ports.get("ce_in", ""), "ram_ce")
            collar = next((ports for ports in collars.values()
                           if index_of(ports.get("ce_in", ""), "ram_ce") == ram_index), None)
            if not findings.expect(collar is not None, f"{ram_name}: no collar drives it in lsu_bank"):
                continue
            sample = index_of(collar.get("func_ce", ""), "macro_ce")
            half = slice_of(collar.get("func_wdata", ""), "macro_wdata")
            flag = index_of(collar.get("bist_fail", ""), "bist_fail")
            macro = fail_slice[0] + flag
            register, position = read_bits.get(macro, ("none", None))
            label = next((name.rsplit("_", 1)[-1] for name in doc_registers
                          if register.startswith("CORE_") and name.endswith(register[5:])), register)
            expected[macro] = {
                "Bank": str(int(bank_number.group(1))),
                "Sample": str(sample),
                "Half": str(half[0] // (half[1] - half[0] + 1)),
                "Instance": f"{bank_name}/{ram_name}/{leaf}",
                "Fail bit": f"{label}[{position}]",
            }

    # Compare each row with the RTL
    documented = set()
    for row in rows:
        macro = int(row["n"])
        documented.add(macro)
        rtl = expected.get(macro)
        if not findings.expect(rtl is not None, f"macro {macro}: no such fail flag in the RTL"):
            continue
        for column, value in rtl.items():
            findings.expect(literal(row[column]) == value,
                            f"macro {macro}: {column} is {literal(row[column])} in the document, {value} in the RTL")
    findings.expect(documented == set(expected),
                    f"macros in the RTL but not in the map: {sorted(set(expected) - documented)}")

    # Find each instance in the final layout and netlists of both levels
    for source, (top_names, bank_names) in layout.items():
        used = set()
        for row in rows:
            path = literal(row["Instance"]).split("/")
            findings.expect(top_names.get(path[0]) == "lsu_bank",
                            f"macro {row['n']}: {path[0]} is no lsu_bank in the top {source}")
            inner = layout_name(bank_names, path[1:])
            if findings.expect(inner is not None, f"macro {row['n']}: {'/'.join(path[1:])} "
                               f"is not in the bank {source}"):
                findings.expect(bank_names[inner] == macro_master,
                                f"macro {row['n']}: {inner} is a {bank_names[inner]}, not a {macro_master}")
                used.add((path[0], inner))
        placed = {(bank_name, inner) for bank_name in top_names for inner in bank_names}
        findings.expect(placed <= used, f"macros of the {source}s missing from the map: "
                        f"{sorted('/'.join(pair) for pair in placed - used)}")
    print(f"handoff docs: {len(rows)} macros in the map, {len(expected)} traced in the RTL")


# Ring register map

RING_READS = {
    "the core is in reset": lambda driver: driver == ("core_in_reset", None),
    "running": lambda driver: driver == ("mbist_running", None),
    "done": lambda driver: driver == ("mbist_done", None),
    "a macro failed": lambda driver: driver[1] is None and driver[0].startswith("mbist_fail"),
    "start ignored": lambda driver: driver == ("start_ignored_q", None),
}
RING_WRITES = {
    "start MBIST": "mbist_start",
}


def check_ring_registers(interface, modules, findings):
    print("handoff docs: ring register map")
    rows = simple_table(interface, "Ring registers")
    ring, top = modules["reg_ring"], modules["caldera_lsu"]
    for name, ports in instances(top, "reg_ring").items():
        for port in ("order_error", "order_error_clear"):
            findings.expect(ports.get(port) == port, f"{name}.{port} is not joined to {port} in caldera_lsu")
    params = parameters(ring)
    ring_widths = widths(ring)

    # Decode the addresses as the ring node does
    registers = {}
    for name, expression in re.findall(r"access_addr_q\s*==\s*(ADDR_\w+)\s*\)\s*begin\s*ring_register\s*=\s*([^;]+);",
                                       ring):
        registers[name[5:]] = {"address": params[name][0], "read": expression, "writes": []}
    bounds = re.search(r"core_register\s*=\s*\(access_addr_q\s*>=\s*(\w+)\)\s*&\s*\(access_addr_q\s*<=\s*(\w+)\)",
                       ring)
    loop = next((match for match in re.finditer(r"bit_index\s*<\s*(\d+)\s*;[^)]*\)\s*begin(.*?)\bend\b", ring, flags=re.S)
                 if "access_addr_q[bit_index]" in match.group(2)), None)
    if not findings.expect(bounds and loop, "reg_ring: the core register range or its address bits were not found"):
        return
    low, high = params[bounds.group(1)][0], params[bounds.group(2)][0]
    mask = (1 << int(loop.group(1))) - 1
    for name, expression in re.findall(r"\b(CORE_\w+)\s*:\s*read_data\s*=\s*([^;]+);", ring):
        addresses = [address for address in range(low, high + 1) if address & mask == params[name][0]]
        findings.expect(len(addresses) == 1, f"{name} decodes to {len(addresses)} addresses")
        registers[name[5:]] = {"address": addresses[0] if addresses else None, "read": expression, "writes": []}
    for statement in re.findall(r"(\w+)\s*<=([^;]*core_write_sync[^;]*);", ring):
        target, expression = statement
        decoded = re.search(r"core_addr_sync\s*==\s*(CORE_\w+)", expression)
        if decoded:
            data = re.search(r"core_wdata_sync(\[(\d+)\])?", expression)
            bit = int(data.group(2)) if data and data.group(2) else None
            registers[decoded.group(1)[5:]]["writes"].append((target, bit))

    # Pair each documented register with one decoded in the RTL
    documented = set()
    for row in rows:
        name = row["Name"]
        matches = [key for key in registers if name == key or name.endswith("_" + key)]
        if not findings.expect(len(matches) == 1, f"register {name}: {len(matches)} matches in reg_ring"):
            continue
        rtl = registers[matches[0]]
        documented.add(matches[0])
        address = int(row["Address"], 16)
        decoded = "none" if rtl["address"] is None else f"0x{rtl['address']:02X}"
        findings.expect(address == rtl["address"], f"register {name}: address 0x{address:02X} in the document, "
                        f"{decoded} in the RTL")
        findings.expect(("W" in row["Access"]) == bool(rtl["writes"]),
                        f"register {name}: access {row['Access']} in the document, "
                        f"{'writable' if rtl['writes'] else 'read only'} in the RTL")
        bits = expression_bits(rtl["read"], params, ring_widths)
        if all(driver[0] == "const" for driver in bits):
            value = sum(driver[1] << index for index, driver in enumerate(bits))
            findings.expect(int(row["Reset"], 16) == value,
                            f"register {name}: constant {row['Reset']} in the document, {value:04X} in the RTL")
        check_register_bits(name, row["Contents"], bits, rtl["writes"], top, findings)
    findings.expect(documented == set(registers),
                    f"registers decoded in the RTL but not documented: {sorted(set(registers) - documented)}")
    print(f"handoff docs: {len(rows)} registers in the map, {len(registers)} decoded in the RTL")


def check_register_bits(name, contents, bits, writes, top, findings):
    """Hold every bit position that the document names to the register's read and write logic."""
    contents = literal(contents)
    claimed = 0
    write_part, _, read_part = contents.rpartition("Read:") if "Read:" in contents else ("", "", contents)
    for position, phrase in re.findall(r"write bit (\d+) as 1: ([^.]+)", write_part):
        claimed += 1
        target = RING_WRITES.get(phrase.strip())
        findings.expect((target, int(position)) in writes,
                        f"register {name}: write bit {position} ({phrase.strip()}) is not decoded to {target}")
    for position, phrase in re.findall(r"bit (\d+):? ([a-z ]+?)(?=,|\.|$| since| \()", read_part):
        claimed += 1
        test = RING_READS.get(phrase.strip())
        position = int(position)
        findings.expect(test is not None and position < len(bits) and test(bits[position]),
                        f"register {name}: bit {position} ({phrase.strip()}) is "
                        f"{bits[position][0] if position < len(bits) else 'missing'} in the RTL")
    for first, last, offset in re.findall(r"fail flag of macros (\d+) to (\d+), bit n(?: - (\d+))?", contents):
        claimed += 1
        for macro in range(int(first), int(last) + 1):
            position = macro - int(offset or 0)
            findings.expect(position < len(bits) and bits[position] == ("mbist_fail", macro),
                            f"register {name}: bit {position} is not the fail flag of macro {macro}")
    if re.search(r"bit b: bank b\b", contents):
        claimed += 1
        banks = instances(top, "lsu_bank")
        for bank_name, ports in banks.items():
            number_match = re.search(r"(\d+)$", bank_name)
            bank = int(number_match.group(1)) if number_match else len(bits)
            flag = index_of(ports.get("order_error", ""), "order_error")
            clear = index_of(ports.get("order_error_clear", ""), "order_error_clear")
            findings.expect(flag is not None and bank < len(bits) and bits[bank] == ("order_error", flag),
                            f"register {name}: bit {bank} is not the error flag of {bank_name}")
            findings.expect(clear == bank and ("order_error_clear", None) in writes,
                            f"register {name}: writing bit {bank} does not clear {bank_name}")
    findings.expect(claimed == len(re.findall(r"\bbit\b", contents)),
                    f"register {name}: a bit statement that this check cannot read: {contents}")


# Port budgets

def first(found):
    """Name the first port of a mismatch with its minimum and maximum delay."""
    if not found:
        return ""
    port, values = next(iter(found.items()))
    return f"{port} at " + " and ".join(f"{value:g}" for value in values) + " ps"


def ghz(grades):
    return " and ".join(f"{grade / 1000:.1f}" for grade in sorted(grades)) + " GHz" if grades else "no grade"


def check_budgets(budgets, readers, sdcs, ports, findings):
    print("handoff docs: port budgets")
    rows = simple_table(budgets, "Split of the cycle")
    text = section_text(budgets, "Split of the cycle")

    # One spine budget column for each grade of the bank's configurations
    columns = {}
    for header in rows[0] if rows else {}:
        match = re.fullmatch(r"Spine budget (\d+\.\d+) GHz", header)
        if match:
            columns[round(float(match.group(1)) * 1000)] = header
    grades = {reader.grade: reader for pairs in readers["lsu_bank"].values() for reader in pairs}
    if not findings.expect(rows and set(columns) == set(grades),
                           f"'Split of the cycle' has spine budgets at {ghz(columns)}, the sign-off "
                           f"configurations of lsu_bank at {ghz(grades)}"):
        return

    # A mode that both grades share, such as shift, takes the budgets of the grade that the document names
    shared = re.search(r"[Ss]hift mode\b[^.]*?\b(\d+\.\d+) GHz budgets", text)
    shared_grade = round(float(shared.group(1)) * 1000) if shared else None
    view_grades = {view: grade_of(view) or shared_grade for view in sdcs["lsu_bank"]}
    if not findings.expect(all(grade in columns for grade in view_grades.values()),
                           "the budgets of shift mode in 'Split of the cycle' cannot be read"):
        return

    covered = set()
    for row in rows:
        group, direction = literal(row["Group"]), {"in": "input", "out": "output"}[row["Dir"]]
        share = int(row["Bank share"].split()[0])
        spine = {grade: int(row[header].split()[0]) for grade, header in columns.items()}
        for grade, reader in grades.items():
            period, uncertainty = clock(reader.config, "clk", "func")
            findings.expect(spine[grade] + share == period - uncertainty,
                            f"{group} {row['Dir']} at {grade / 1000:.1f} GHz: {spine[grade]} + {share} ps is not "
                            f"the {period - uncertainty:g} ps to share")
        matched = [port for port, kind in ports["lsu_bank"].items()
                   if kind == direction and fnmatch.fnmatchcase(port, group)]
        if not findings.expect(matched, f"{group} {row['Dir']}: no such {direction} of lsu_bank"):
            continue
        covered.update(matched)
        for view, delays in sdcs["lsu_bank"].items():
            expected = spine[view_grades[view]]
            constrained = {}
            for port in matched:
                if delays.get((port, direction, "max")) != {expected} or delays.get((port, direction, "min")) != {0}:
                    constrained[port] = sorted(delays.get((port, direction, "min"), set()) |
                                               delays.get((port, direction, "max"), set()))
            findings.expect(not constrained, f"{group} {row['Dir']} in {view}: {expected} ps in the document, but the "
                            f"{view} constraints give {len(constrained)} ports other delays, {first(constrained)}")
            for reader in readers["lsu_bank"][view]:
                budget, configured = spine[reader.grade], {}
                for port in matched:
                    found = toml_budgets(reader.config, port, direction, reader.mode)
                    if found["max"] != {budget} or found["min"] != {0}:
                        configured[port] = sorted(found["min"] | found["max"])
                findings.expect(not configured, f"{group} {row['Dir']} in {view}: {budget} ps in the document, but "
                                f"{reader.name} gives {len(configured)} ports other budgets in mode {reader.mode}, "
                                f"{first(configured)}")

    # Every budgeted port but the scan ends belongs to a row
    budgeted = {port for delays in sdcs["lsu_bank"].values() for (port, _, _) in delays}
    missing = sorted(port for port in budgeted - covered if not port.startswith("scan_"))
    findings.expect(not missing, f"ports of lsu_bank with a budget but no row: {missing}")

    # Scan ends at a share of the clock period
    text = section_text(budgets, "Scan ports")
    bank_share = re.search(r"timed in every mode at (\d+)% of the clock period", text)
    stated = re.search(r"([\d,]+) ps at the (\d+) ns shift clock", text)
    at_grade = {round(float(speed) * 1000): float(figure.replace(",", ""))
                for figure, speed in re.findall(r"([\d,.]+) ps at (\d+\.\d+) GHz", text)}
    top_share = re.search(r"top level times its own scan ports at (\d+)% of the period", text)
    if not findings.expect(bank_share and stated and set(at_grade) == set(grades) and top_share,
                           "the scan budgets in 'Scan ports' cannot be read"):
        return
    for grade, reader in grades.items():
        shift_period, _ = clock(reader.config, "clk", "shift")
        findings.expect(int(stated.group(2)) * 1000 == shift_period,
                        f"the shift clock is {shift_period:g} ps in {reader.name}")
        for figure, mode, name in ((float(stated.group(1).replace(",", "")), "shift", "the shift clock"),
                                   (at_grade[grade], "func", f"{grade / 1000:.1f} GHz")):
            period, _ = clock(reader.config, "clk", mode)
            findings.expect(figure == round(int(bank_share.group(1)) * period / 100, 3),
                            f"scan budget of {figure:g} ps at {name} is not {bank_share.group(1)}% of {period:g} ps")
    for block, share in (("lsu_bank", bank_share), ("caldera_lsu", top_share)):
        for view, delays in sdcs[block].items():
            for reader in readers[block][view]:
                budget = round(int(share.group(1)) * clock(reader.config, "clk", reader.mode)[0] / 100, 3)
                for port, direction in ports[block].items():
                    if not fnmatch.fnmatchcase(port, "scan_in*" if direction == "input" else "scan_out*"):
                        continue
                    findings.expect(toml_budgets(reader.config, port, direction, reader.mode)["max"] == {budget},
                                    f"{block} {port} in {view}: not {budget:g} ps in {reader.name}")
                    findings.expect(delays.get((port, direction, "max")) == {budget},
                                    f"{block} {port} in {view}: {sorted(delays.get((port, direction, 'max'), []))} "
                                    f"ps in the constraints, {budget:g} ps in the document")
    print(f"handoff docs: {len(rows)} budget rows at {len(columns)} grades over {len(covered)} bank ports, "
          f"scan ends of both levels")


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off documents to the RTL, layout and constraints.")
    parser.add_argument("--root", default=".", help="project root, for the RTL and the sign-off includes")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--budgets", default="doc/budgets.rst")
    parser.add_argument("--build", required=True, help="build folder with final/ and views/ of both levels")
    parser.add_argument("--modes", nargs="+", required=True,
                        help="modes of the SDC views, a grade in MHz after those that differ by grade (func_1100)")
    parser.add_argument("--signoff-config", nargs="+", required=True, type=pathlib.Path,
                        help="sign-off configurations of both levels at every grade")
    args = parser.parse_args()

    root = pathlib.Path(args.root)
    build = pathlib.Path(args.build)
    findings = Findings()
    try:
        interface = pathlib.Path(args.interface).read_text().splitlines()
        budgets = pathlib.Path(args.budgets).read_text().splitlines()
        print(f"handoff docs: documents {args.interface} and {args.budgets}")
        modules = rtl_modules(root / "rtl")
        for needed in ("caldera_lsu", "lsu_bank", "tile_ram", "reg_ring", "mbist_ctrl"):
            if needed not in modules:
                raise ValueError(f"no module {needed} under {root / 'rtl'}")

        # Read the built design of both levels
        macro_master, _ = macro_of(modules)
        layout = {}
        for kind, reader, extension in (("DEF", def_components, "def"), ("netlist", netlist_instances, "v")):
            top = build / "caldera_lsu" / "final" / f"caldera_lsu.{extension}"
            bank = build / "lsu_bank" / "final" / f"lsu_bank.{extension}"
            print(f"handoff docs: reading {top} and {bank}")
            layout[kind] = (reader(top, {"lsu_bank"}), reader(bank, {macro_master}))
        configs = {}
        for path in args.signoff_config:
            name = os.path.relpath(path, root)
            print(f"handoff docs: reading {name}")
            configs[name] = load_signoff(path, root)

        # Pair each view with the configurations that read its constraints, and each configuration with its grade
        sdcs, ports, modes = {}, {}, {}
        for block in ("lsu_bank", "caldera_lsu"):
            ports[block] = netlist_ports(build / block / "final" / f"{block}.v", block)
            sdcs[block], modes[block] = {}, {}
            for mode in args.modes:
                path = build / block / "views" / f"{block}_{mode}.sdc"
                print(f"handoff docs: reading {path}")
                sdcs[block][mode] = sdc_port_delays(path)
                source = f"constraints/{block}/{mode}.sdc"
                modes[block][mode] = [(name, entry["name"]) for name, config in configs.items()
                                      for entry in config.get("mode", []) if source in entry.get("sdc", [])]
                if not modes[block][mode]:
                    raise ValueError(f"no sign-off configuration reads {source}")
        grades = {}
        for block in modes:
            for mode, pairs in modes[block].items():
                for name, _ in pairs:
                    grades.setdefault(name, set()).update({grade_of(mode)} - {None})
        for name, found in grades.items():
            if len(found) != 1:
                raise ValueError(f"{name} reads the constraints of grades {sorted(found)}, not of one")
        readers = {block: {mode: [Reader(name, configs[name], signoff_mode, *grades[name])
                                  for name, signoff_mode in pairs] for mode, pairs in modes[block].items()}
                   for block in modes}
        for block in readers:
            for mode, pairs in readers[block].items():
                print(f"handoff docs: {block}_{mode}.sdc is " +
                      ", ".join(f"{reader.mode} of {reader.name}" for reader in pairs))

        check_macro_map(interface, modules, layout, findings)
        check_ring_registers(interface, modules, findings)
        check_budgets(budgets, readers, sdcs, ports, findings)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"handoff docs: cannot run: {error}")
        print("HANDOFF DOCS FAIL")
        sys.exit(1)

    print(f"handoff docs: {findings.passes} items agree, {len(findings.failures)} disagree")
    if findings.failures:
        print("HANDOFF DOCS FAIL")
        sys.exit(1)
    print("HANDOFF DOCS PASS")


if __name__ == "__main__":
    main()
