#!/usr/bin/env python3
# Decap cell characterization
import argparse
import gzip
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK = Path("/opt/pdk/asap7")

MASTERS = ["DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10"]
LIBERTY_FLAVOUR = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
NOMINAL_SUPPLY = 0.7
CORNER_ORDER = ["typical", "slow", "fast"]
FREQUENCIES = (1e8, 1e9)
SHORT_OHM = 1e-3
MODEL_RESISTANCE_FLOOR = 1e-3
GATE_CURRENTS = ["igs", "igd", "igcs", "igcd", "igbs", "igbd"]

COLUMNS = ["master", "width_um", "height_um", "corner", "temperature_c", "supply", "supply_v",
           "cap_100mhz_ff", "cap_1ghz_ff", "esr_1ghz_ohm", "leakage_pa", "leakage_pw"]

FIGURE = re.compile(r"^figure (\S+) (\S+)$")
SIMULATOR_ERROR = re.compile(r"error|simulation interrupted|singular matrix|timestep too small|"
                             r"iteration limit|stepping failed|no simulations run", re.IGNORECASE)
IGNORED_PARAMETER = re.compile(r"unrecognized parameter \((\w+)\) - ignored")


def report(message):
    print(f"characterize_decap: {message}", flush=True)


def fail(message):
    sys.exit(f"characterize_decap: {message}")


def to_number(text):
    try:
        return float(text)
    except ValueError:
        fail(f"cannot read '{text}' as a resistance")


def read_kit_corners(kit_tcl):
    """Corner names, tags and Liberty groups as the flow reads them."""
    text = kit_tcl.read_text()
    lists = {}
    for name in ("kit_corner_tag", "kit_lib_groups"):
        match = re.search(r"^set %s \{([^}]*)\}" % name, text, re.MULTILINE)
        if not match:
            fail(f"no '{name}' in {kit_tcl}")
        words = match.group(1).split()
        lists[name] = dict(zip(words[0::2], words[1::2]))
    return lists["kit_corner_tag"], lists["kit_lib_groups"]


def read_liberty_conditions(lib_dir, tag, groups, flavours):
    """Temperature and supply of one corner, the same in every Liberty file of the corner."""
    found = {}
    for flavour in flavours:
        for group, date in groups.items():
            base = lib_dir / f"asap7sc7p5t_{group}_{LIBERTY_FLAVOUR[flavour]}_{tag}_nldm_{date}.lib"
            if base.with_name(base.name + ".gz").exists():
                handle = gzip.open(base.with_name(base.name + ".gz"), "rt")
            elif base.exists():
                handle = open(base)
            else:
                fail(f"no Liberty file {base}[.gz]")
            values = {}
            with handle:
                for number, line in enumerate(handle):
                    match = re.match(r"\s*nom_(temperature|voltage)\s*:\s*([-\d.]+)\s*;", line)
                    if match:
                        values[match.group(1)] = float(match.group(2))
                    if len(values) == 2 or number > 400:
                        break
            if len(values) != 2:
                fail(f"no nom_temperature or nom_voltage in {base}")
            found[base.name] = (values["temperature"], values["voltage"])
    if len(set(found.values())) != 1:
        fail(f"the Liberty files of {tag} disagree on temperature and supply: {found}")
    return next(iter(found.values()))


def read_cell_sizes(lef):
    sizes = {}
    master = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def write_cell_netlist(source, target, cells):
    """Copy the extracted subcircuits of the cells, their devices renamed for the OSDI model."""
    devices = {cell: [] for cell in cells}
    lines = []
    keep = None
    inside = None
    with open(source) as handle:
        for line in handle:
            design = re.match(r"^\* Design:\s+(\S+)", line)
            if design:
                keep = design.group(1) if design.group(1) in cells else None
            if not keep:
                continue
            words = line.split()
            if words[:1] == [".subckt"]:
                inside = words[1]
            elif words[:1] == [".ends"]:
                inside = None

            # Prefix N so that ngspice hands the device to the OSDI model, and drop W because
            # BSIM-CMG sets the width by its fin count and rejects W as an unknown parameter
            if inside == keep and words and words[0][0] in "Mm":
                name, drain, gate, source_net, body, model = words[:6]
                parameters = [word for word in words[6:] if not word.startswith("$") and not word.upper().startswith("W=")]
                line = " ".join(["N" + name, drain, gate, source_net, body, model] + parameters) + "\n"
                devices[keep].append((name, gate, model))

            # Replace the extractor's 10 uohm links by 0 V sources, because their 1e5 S conductance
            # swamps the supply current with round-off at the pA level
            elif inside and len(words) >= 4 and words[0][0] in "Rr" and to_number(words[3]) < SHORT_OHM:
                line = f"V{words[0]} {words[1]} {words[2]} 0\n"
            lines.append(line)
    for cell, found in devices.items():
        if not found:
            fail(f"no devices of {cell} in {source}")
    target.write_text("".join(lines))
    return devices


def write_deck(path, cell, devices, corner, temperature, supply, models, netlist):
    probes = []
    for name, gate, model in devices:
        vector = name.lower()
        current = " + ".join(f"@n.xcell.n{vector}[{part}]" for part in GATE_CURRENTS)
        probes.append(f"let gate_{vector} = v(xcell.{gate.lower()})\n"
                      f"let current_{vector} = {current}\n"
                      f"echo \"figure gate_{name} $&gate_{vector}\"\n"
                      f"echo \"figure current_{name} $&current_{vector}\"\n")
    low, high = FREQUENCIES
    path.write_text(
        f"{cell} decap at {corner}, {temperature:g} C, {supply:.2f} V\n"
        f".include {models}\n"
        f".include {netlist}\n"
        f".temp {temperature:g}\n"
        f"vdd vdd 0 dc {supply:.3f} ac 1\n"
        f"xcell 0 vdd {cell}\n"
        f".control\n"
        f"op\n"
        f"let supply_current = -i(vdd)\n"
        f"echo \"figure supply_current $&supply_current\"\n"
        f"{''.join(probes)}"
        f"ac dec 1 {low:g} {high:g}\n"
        f"let admittance = -i(vdd)\n"
        f"let cap = imag(admittance) / (2 * pi * real(frequency))\n"
        f"let impedance = 1 / admittance\n"
        f"let cap_low = real(cap[0])\n"
        f"let cap_high = real(cap[1])\n"
        f"let esr_high = real(impedance[1])\n"
        f"echo \"figure cap_low $&cap_low\"\n"
        f"echo \"figure cap_high $&cap_high\"\n"
        f"echo \"figure esr_high $&esr_high\"\n"
        f".endc\n"
        f".end\n")


def run_deck(ngspice, deck, ignored):
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    result = subprocess.run([ngspice, "-b", deck.name], cwd=deck.parent, capture_output=True, text=True, env=environment)
    output = result.stdout + result.stderr
    log = deck.with_suffix(".log")
    log.write_text(output)
    if result.returncode != 0:
        fail(f"ngspice exited {result.returncode} on {deck}, see {log}")
    figures = {}
    for line in output.splitlines():
        ignored.update(IGNORED_PARAMETER.findall(line))
        if SIMULATOR_ERROR.search(line):
            fail(f"ngspice reported '{line.strip()}' on {deck}, see {log}")
        match = FIGURE.match(line.strip())
        if match:
            try:
                figures[match.group(1)] = float(match.group(2))
            except ValueError:
                fail(f"unparsed figure '{line.strip()}' in {log}")
    return figures


def check_figures(figures, devices, supply, deck):
    """Demand every figure and a bias that makes the cell a capacitor, and sum the leakage."""
    log = deck.with_suffix(".log")
    expected = ["supply_current", "cap_low", "cap_high", "esr_high"]
    for name, gate, model in devices:
        expected += [f"gate_{name}", f"current_{name}"]
    missing = [name for name in expected if name not in figures]
    if missing:
        fail(f"no {', '.join(missing)} in {log}")
    for name, value in figures.items():
        if not math.isfinite(value):
            fail(f"{name} is {value} in {log}")

    # Check that the tie devices hold every gate at a rail, then sum the gate tunnelling of the
    # devices whose gate and channel sit at opposite rails, each a path from VDD to VSS
    leakage = 0.0
    for name, gate, model in devices:
        voltage = figures[f"gate_{name}"]
        if abs(voltage - supply) <= 0.02 * supply:
            current = figures[f"current_{name}"]
        elif abs(voltage) <= 0.02 * supply:
            current = -figures[f"current_{name}"]
        else:
            fail(f"{name} ({model}) gate at {voltage:.4g} V, at neither rail, in {log}")
        if current < -1e-15:
            fail(f"{name} ({model}) gate current {current:.4g} A flows against the supply in {log}")
        leakage += current

    # The supply branch carries round-off from each device's two internal source and drain
    # nodes, one step of the supply voltage across the model's 1 mohm floor for each, so it
    # confirms the sum instead of giving the figure
    step = math.ulp(supply) / MODEL_RESISTANCE_FLOOR
    allowed = 2 * len(devices) * step + 0.02 * leakage
    if abs(figures["supply_current"] - leakage) > allowed:
        fail(f"supply current {figures['supply_current']:.4g} A against {leakage:.4g} A of gate current "
             f"(at most {allowed:.3g} A apart) in {log}")

    if figures["cap_low"] <= 0 or figures["esr_high"] <= 0:
        fail(f"non-positive capacitance or resistance in {log}")
    if abs(figures["cap_high"] / figures["cap_low"] - 1) > 0.05:
        fail(f"capacitance moves more than 5% from 100 MHz to 1 GHz in {log}")
    return leakage


def ngspice_version(ngspice):
    result = subprocess.run([ngspice, "--version"], capture_output=True, text=True)
    match = re.search(r"ngspice-(\S+)", result.stdout)
    if not match:
        fail(f"cannot read the version of {ngspice}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description="Characterize the kit's decap cells with ngspice.")
    parser.add_argument("--flavours", nargs="+", default=["R", "L", "SL"], choices=sorted(LIBERTY_FLAVOUR))
    parser.add_argument("--netlists", type=Path, default=PDK / "netlist", help="folder of the extracted cell netlists")
    parser.add_argument("--models", type=Path, default=PDK / "models" / "ngspice")
    parser.add_argument("--osdi", type=Path, default=PDK / "models" / "osdi" / "bsimcmg.osdi")
    parser.add_argument("--lefs", type=Path, default=FLOW_HOME / "platforms" / "asap7" / "lef")
    parser.add_argument("--liberty", type=Path, default=FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM")
    parser.add_argument("--kit", type=Path, default=ROOT / "flow" / "common" / "kit.tcl")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "decap_cells", help="folder for decks and logs")
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("-o", "--output", type=Path, default=ROOT / "scripts" / "decap_cells.csv")
    args = parser.parse_args()

    for path in (args.netlists, args.models, args.osdi, args.lefs, args.liberty, args.kit):
        if not path.exists():
            fail(f"{path} is missing")
    version = ngspice_version(args.ngspice)
    report(f"ngspice {version}, netlists in {args.netlists}")

    # Read the corners from the flow and their conditions from Liberty
    corner_tags, lib_groups = read_kit_corners(args.kit)
    cases = []
    for corner in CORNER_ORDER:
        if corner not in corner_tags:
            fail(f"no corner '{corner}' in {args.kit}")
        tag = corner_tags[corner]
        temperature, supply = read_liberty_conditions(args.liberty, tag, lib_groups, args.flavours)
        report(f"{corner} ({tag}) at {temperature:g} C, {supply:.2f} V in Liberty")
        cases.append((tag, temperature, "corner", supply))
        if abs(supply - NOMINAL_SUPPLY) > 1e-6:
            cases.append((tag, temperature, "nominal", NOMINAL_SUPPLY))

    # Copy each flavour's cells to the work folder, ready for the OSDI model
    args.work.mkdir(parents=True, exist_ok=True)
    (args.work / ".spiceinit").write_text(f"osdi {args.osdi}\n")
    cells = []
    for flavour in args.flavours:
        lef = args.lefs / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
        source = args.netlists / f"asap7sc7p5t_28_{flavour}.sp"
        for path in (lef, source):
            if not path.is_file():
                fail(f"{path} is missing")
        sizes = read_cell_sizes(lef)
        names = [f"{master}_ASAP7_75t_{flavour}" for master in MASTERS]
        for name in names:
            if name not in sizes:
                fail(f"no SIZE of {name} in {lef}")
        netlist = args.work / f"decap_cells_{flavour}.sp"
        devices = write_cell_netlist(source, netlist, names)
        report(f"{len(names)} subcircuits of {source.name} copied to {netlist}")
        cells += [(name, sizes[name], devices[name], netlist) for name in names]

    # Simulate every cell at every case
    rows = []
    ignored = set()
    for cell, (width, height), devices, netlist in cells:
        for tag, temperature, basis, supply in cases:
            label = f"{supply:.2f}".replace(".", "p")
            deck = args.work / f"{cell}_{tag}_{label}V.cir"
            models = args.models / f"7nm_{tag}.pm"
            write_deck(deck, cell, devices, tag, temperature, supply, models, netlist)
            figures = run_deck(args.ngspice, deck, ignored)
            leakage = check_figures(figures, devices, supply, deck)
            row = {
                "master": cell,
                "width_um": f"{width:g}",
                "height_um": f"{height:g}",
                "corner": tag,
                "temperature_c": f"{temperature:g}",
                "supply": basis,
                "supply_v": f"{supply:.2f}",
                "cap_100mhz_ff": f"{figures['cap_low'] * 1e15:.4f}",
                "cap_1ghz_ff": f"{figures['cap_high'] * 1e15:.4f}",
                "esr_1ghz_ohm": f"{figures['esr_high']:.0f}",
                "leakage_pa": f"{leakage * 1e12:.3f}",
                "leakage_pw": f"{leakage * supply * 1e12:.3f}",
            }
            rows.append(row)
            report(f"{cell} {tag} {supply:.2f} V: {row['cap_100mhz_ff']} fF, "
                   f"{row['leakage_pa']} pA, {row['esr_1ghz_ohm']} ohm")
    if ignored:
        report(f"note that the OSDI model ignores the cards' {', '.join(sorted(ignored))}")

    # Write the table
    lines = [
        "# Generated by scripts/characterize_decap.py; regenerate with: python3 scripts/characterize_decap.py",
        f"# ngspice {version}, extracted netlists asap7sc7p5t_28_<flavour>.sp, models 7nm_<corner>.pm, {args.osdi.name}",
        ",".join(COLUMNS),
    ]
    lines += [",".join(row[column] for column in COLUMNS) for row in rows]
    args.output.write_text("\n".join(lines) + "\n")
    report(f"{len(rows)} rows written to {args.output}")


if __name__ == "__main__":
    main()
