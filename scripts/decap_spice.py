#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys

CELLS = ["DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10"]
FLAVOURS = ["R", "L", "SL"]
CORNERS = {"TT": (0.70, 25.0), "SS": (0.63, 100.0)}
FREQUENCIES = {"100M": 1e8, "1G": 1e9}
TABLE_FREQUENCY = "1G"
EPSILON_0 = 8.854e-12
RAIL_TOLERANCE = 0.01


class Failure(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


# KIT NETLIST
def read_subcircuits(path):
    subcircuits = {}
    current = None
    for line in read_text(path).splitlines():
        if line.startswith("+"):
            if current is not None and current[1]:
                current[1][-1] += " " + line[1:]
            continue
        if not line.strip() or line.startswith("*"):
            continue
        words = line.split()
        keyword = words[0].lower()
        if keyword == ".subckt":
            current = (words[1], [line])
        elif keyword == ".ends":
            if current is not None:
                current[1].append(".ends")
                subcircuits[current[0]] = current[1]
            current = None
        elif current is not None:
            current[1].append(line)
    return subcircuits


# The simulator takes the BSIM-CMG devices as N elements, and the model has no W parameter.
# Extraction coordinates follow a '$' and are dropped with it.
def run_time_copy(name, subcircuits, netlist):
    order = []
    pending = [name]
    while pending:
        subcircuit = pending.pop()
        if subcircuit in order:
            continue
        if subcircuit not in subcircuits:
            raise Failure(f"no subcircuit {subcircuit} in {netlist}")
        order.append(subcircuit)
        for line in subcircuits[subcircuit][1:]:
            if line[0] in "xX":
                pending.append(re.sub(r"\s\$.*", "", line).split()[-1])

    devices = []
    lines = []
    for subcircuit in reversed(order):
        for line in subcircuits[subcircuit]:
            line = re.sub(r"\s\$.*", "", line).rstrip()
            if line[0] in "mM":
                if subcircuit != name:
                    raise Failure(f"{name}: devices inside {subcircuit} are not handled")
                words = [word for word in line.split() if not word.lower().startswith("w=")]
                words[0] = "N" + words[0]
                parameters = dict(word.lower().split("=", 1) for word in words[6:])
                devices.append((words[5], float(parameters["nfin"]), float(parameters["l"]), words[1:4], words[0]))
                line = " ".join(words)
            lines.append(line)
    return "\n".join(lines) + "\n", devices


def filler_stand_in(name):
    return f".subckt {name} VSS VDD\n.ends\n", []


# CELL SIZES
def read_sizes(path):
    sizes = {}
    macro = None
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def model_parameters(text, model):
    match = re.search(r"^\.model\s+" + model + r"\s.*?(?=^\.model|\Z)", text, re.M | re.S | re.I)
    if not match:
        raise Failure(f"no model {model} in the model file")
    values = {}
    for key, value in re.findall(r"(\w+)\s*=\s*([-+0-9.eE]+)", match.group(0)):
        values[key.lower()] = float(value)
    return values


# SIMULATION
# Each tie device starts on, with its gate at the opposite rail. Without this guess the operating
# point of DECAPx2 at SS did not converge.
def node_guesses(devices, voltage):
    guesses = {}
    for model, _, _, (drain, gate, source), _ in devices:
        on_level = voltage if model.lower().startswith("nmos") else 0.0
        guesses[gate] = on_level
        for node in (drain, source):
            guesses.setdefault(node, voltage - on_level)
    return " ".join(f"v(xcell.{node.lower()})={level:g}" for node, level in sorted(guesses.items())
                    if node.upper() not in ("VDD", "VSS"))


def write_deck(path, title, model_file, cell_file, cell, devices, voltage, temperature):
    lines = [
        title,
        f".include {model_file}",
        f".include {cell_file}",
        f".temp {temperature}",
        f"vdd vdd 0 dc {voltage} ac 1",
        f"xcell 0 vdd {cell}",
    ]
    if devices:
        lines.append(".nodeset " + node_guesses(devices, voltage))
    lines += [
        ".control",
        "set numdgt=8",
        "op",
        "print all",
        "let supply = -i(vdd)",
        'echo "measure supply_a $&supply"',
    ]
    # The supply branch current carries solver noise of a few picoamperes, as large as the leakage
    # itself on some cells. Leakage is taken instead as the sum of the devices' gate, GIDL and
    # junction currents, every one of which flows from rail to rail in a tie-off decap.
    if devices:
        lines.append("let leakage = 0")
        for device in devices:
            instance = f"@n.xcell.{device[4].lower()}"
            lines.append("let leakage = leakage + " + " + ".join(
                f"abs({instance}[{current}])" for current in ("igtot", "igidl", "igisl", "ijsb", "ijdb")))
    else:
        lines.append("let leakage = supply")
    lines.append('echo "measure leakage_a $&leakage"')
    for label, frequency in FREQUENCIES.items():
        lines += [
            f"ac lin 1 {frequency:g} {frequency:g}",
            f"let cap = imag(-i(vdd)) / (2 * pi * {frequency:g})",
            f'echo "measure cap_{label}_f $&cap"',
        ]
    lines += [".endc", ".end"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(deck, folder, voltage, timeout):
    log = deck[:-3] + ".log"
    try:
        result = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=folder,
                                capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise Failure("ngspice is not on PATH")
    except subprocess.TimeoutExpired:
        raise Failure(f"{deck}: ngspice timed out after {timeout} s")
    output = result.stdout + result.stderr
    with open(log, "w") as handle:
        handle.write(output)

    output_lines = [line.strip() for line in output.splitlines()]
    errors = [" / ".join(output_lines[index:index + 3]) for index, line in enumerate(output_lines)
              if re.match(r"error", line, re.I)]
    measures = {}
    nodes = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "measure":
            try:
                measures[words[1]] = float(words[2])
            except ValueError:
                raise Failure(f"{log}: unparsed measurement '{line.strip()}'")
        elif len(words) == 3 and words[1] == "=" and words[0].startswith("xcell."):
            nodes[words[0]] = float(words[2])
    wanted = ["supply_a", "leakage_a"] + [f"cap_{label}_f" for label in FREQUENCIES]
    missing = [name for name in wanted if name not in measures]
    if result.returncode != 0 or errors or missing:
        reason = errors[0] if errors else f"exit {result.returncode}, missing {' '.join(missing) or 'nothing'}"
        raise Failure(f"{log}: no measurement ({reason})")

    # The tie devices hold their gates at the rails only in the intended operating point.
    for node, value in nodes.items():
        if min(abs(value), abs(value - voltage)) > RAIL_TOLERANCE:
            raise Failure(f"{log}: operating point off the rails at {node} = {value:.4f} V")
    return {name: value + 0.0 for name, value in measures.items()}


def oxide_estimate(devices, models):
    total = 0.0
    for model, fins, length, _, _ in devices:
        values = model_parameters(models, model)
        fin_width = 2 * values["hfin"] + values["tfin"]
        oxide = 3.9 * EPSILON_0 / values["eot"]
        total += fins * length * fin_width * oxide
    return total


def number(value):
    return f"{value:.4g}" if value is not None else "n/a"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for decks and logs")
    parser.add_argument("--table", required=True, help="table to write")
    parser.add_argument("--cells", nargs="+", default=CELLS)
    parser.add_argument("--flavours", nargs="+", default=FLAVOURS)
    parser.add_argument("--filler", default="FILLER_ASAP7_75t_R")
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", ""), "asap7"))
    parser.add_argument("--models", help="folder of the ngspice model cards (default: the PDK's)")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--check-cell", default="DECAPx10_ASAP7_75t_R")
    parser.add_argument("--timeout", type=float, default=120)
    arguments = parser.parse_args()
    models_dir = arguments.models or os.path.join(arguments.pdk, "models/ngspice")

    try:
        os.makedirs(arguments.out, exist_ok=True)
        osdi = os.path.join(arguments.pdk, "models/osdi/bsimcmg.osdi")
        if not os.path.isfile(osdi):
            raise Failure(f"cannot read {osdi}")
        with open(os.path.join(arguments.out, ".spiceinit"), "w") as handle:
            handle.write(f"osdi {osdi}\n")
        model_text = {corner: read_text(os.path.join(models_dir, f"7nm_{corner}.pm")) for corner in CORNERS}

        jobs = []
        for flavour in arguments.flavours:
            netlist = os.path.join(arguments.pdk, f"netlist/asap7sc7p5t_28_{flavour}.sp")
            subcircuits = read_subcircuits(netlist)
            sizes = read_sizes(os.path.join(arguments.lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
            for cell in arguments.cells:
                name = f"{cell}_ASAP7_75t_{flavour}"
                jobs.append((name, flavour, sizes, run_time_copy(name, subcircuits, netlist)))

        # The kit's netlists have no filler. Its LEF view shows only the two rails, so it is run as an
        # empty subcircuit to see the deck and the measurement give zero.
        if arguments.filler:
            sizes = read_sizes(os.path.join(arguments.lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"))
            jobs.append((arguments.filler, "R", sizes, filler_stand_in(arguments.filler)))

        rows = []
        for name, flavour, sizes, (text, devices) in jobs:
            if name not in sizes:
                raise Failure(f"no MACRO {name} in the {flavour} LEF")
            width, height = sizes[name]
            cell_file = os.path.join(arguments.out, f"{name}.sp")
            with open(cell_file, "w") as handle:
                handle.write(text)
            if not devices and name != arguments.filler:
                raise Failure(f"{name}: no devices in its subcircuit")

            for corner, (voltage, temperature) in CORNERS.items():
                deck = os.path.join(arguments.out, f"{name}_{corner}.sp")
                model_file = os.path.join(models_dir, f"7nm_{corner}.pm")
                write_deck(deck, f"* {name} {corner}", model_file, os.path.basename(cell_file), name,
                           devices, voltage, temperature)
                measures = simulate(deck, arguments.out, voltage, arguments.timeout)
                capacitance = {label: measures[f"cap_{label}_f"] * 1e15 for label in FREQUENCIES}
                leakage = measures["leakage_a"] * voltage * 1e9
                if devices and (min(capacitance.values()) <= 0 or leakage <= 0):
                    raise Failure(f"{deck}: a decap cell without capacitance or leakage")
                table_cap = capacitance[TABLE_FREQUENCY]
                rows.append({
                    "cell": name, "flavour": flavour, "corner": corner,
                    "width_um": width, "area_um2": width * height,
                    "cap_fF": table_cap, "cap_fF_per_um2": table_cap / (width * height),
                    "leakage_nW": leakage,
                    "leakage_nW_per_fF": leakage / table_cap if table_cap > 0 else None,
                    "cap_fF_100M": capacitance["100M"], "cap_fF_1G": capacitance["1G"],
                    "supply_nW": measures["supply_a"] * voltage * 1e9,
                })
                if name == arguments.check_cell:
                    estimate = oxide_estimate(devices, model_text[corner]) * 1e15
                    fins = sum(device[1] for device in devices)
                    print(f"decap spice: {name} {corner} gate oxide estimate {estimate:.3f} fF "
                          f"({fins:g} fins), AC {capacitance['100M']:.3f} fF at 100 MHz, "
                          f"ratio {capacitance['100M'] / estimate:.2f}")

    except Failure as failure:
        print(f"decap spice: FAIL {failure}")
        return 1

    # OUTPUT
    columns = ["cell", "flavour", "corner", "width_um", "area_um2", "cap_fF", "cap_fF_per_um2",
               "leakage_nW", "leakage_nW_per_fF"]
    frequency = "1 GHz" if TABLE_FREQUENCY == "1G" else "100 MHz"
    with open(arguments.table, "w") as handle:
        handle.write(f"# Generated by scripts/decap_spice.py with 'make decap-spice'; cap_fF is the AC "
                     f"capacitance between VDD and VSS at {frequency}, leakage_nW the DC leakage power "
                     f"at the supply voltage\n")
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(row[column] if isinstance(row[column], str) else number(row[column])
                                   for column in columns) + "\n")

    with open(os.path.join(arguments.out, "details.tsv"), "w") as handle:
        handle.write("cell\tcorner\tcap_fF_100MHz\tcap_fF_1GHz\tleakage_nW\tsupply_branch_nW\n")
        for row in rows:
            handle.write(f"{row['cell']}\t{row['corner']}\t{number(row['cap_fF_100M'])}\t"
                         f"{number(row['cap_fF_1G'])}\t{number(row['leakage_nW'])}\t"
                         f"{number(row['supply_nW'])}\n")
    print(f"decap spice: PASS {len(rows)} runs, table {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
