#!/usr/bin/env python3
import argparse
import collections
import csv
import gzip
import json
import os
import re
import shlex
import statistics
import subprocess
import sys
import tempfile

LANE = "ndp_rdlane"
TOP = "tianguis_ndp"
KIT_LIBS = ("SEQ_{vt}_{corner}_nldm_220123.lib", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
            "AO_{vt}_{corner}_nldm_211120.lib.gz", "OA_{vt}_{corner}_nldm_211120.lib.gz",
            "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz")
SRAM_LIBS = ("fakeregfile_128x64.lib", "fakeram_256x64.lib")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
HOLD_CELL = re.compile(r"^HB\d")
BUFFER_CELL = re.compile(r"^(BUF|INV|HB)")
# Storage registers by release: one array until 1.2, then a register in each gated entry.
STORAGE = re.compile(r"(^|\.)u_fifo\.(storage_q|g_entry\\?\[\d+\\?\]\.word_q)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
LANE_NOTE = re.compile(r"^each (\S+) counts with the ([\d.]+) mW of its own run$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ]+|\[\d+:\d+\]|[.(){},]")
POWER_TOTAL = re.compile(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
ANNOTATION = re.compile(r"^\s*(input|unannotated)\s+(\d+)\s*$")


class Failure(Exception):
    pass


def opened(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


# LIBERTY
# Area, pin directions, and whether a cell stores state or gates a clock. Bus pins of the SRAMs
# keep their bus name.
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        with opened(path) as source:
            for line in source:
                if "(" in line:
                    match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                    if match:
                        cell = cells.setdefault(match.group(1), {"area": 0.0, "pins": {}, "state": False, "gate": False})
                        pin = None
                        continue
                    match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', line)
                    if match and cell is not None:
                        pin = match.group(1)
                        continue
                    if re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line) and cell is not None:
                        cell["state"] = True
                        continue
                if cell is None:
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin is not None:
                    cell["pins"][pin] = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if match and pin is None:
                    cell["area"] = float(match.group(1))
                    continue
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cell["gate"] = True
    return cells


def kit_libraries(lib_dir, corner):
    paths = [os.path.join(lib_dir, "asap7sc7p5t_" + name.format(vt=vt, corner=corner))
             for vt in ("LVT", "RVT", "SLVT") for name in KIT_LIBS]
    for path in paths:
        if not os.access(path, os.R_OK):
            raise Failure(f"cannot read {path}")
    return paths


# NETLISTS
# One flat module a file, as the layout writes it: named connections, bus pins as concatenations.
def read_netlist(path):
    with opened(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.S)
    module = None
    ports = {}
    instances = {}
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head == "module":
            module = tokens[1]
        elif head in ("input", "output", "inout"):
            width = [token for token in tokens[1:] if token.startswith("[")]
            names = [token for token in tokens[1:] if token not in (",",) and not token.startswith("[")]
            bits = None
            if width:
                high, low = map(int, width[0][1:-1].split(":"))
                bits = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
            for name in names:
                ports[name] = (head, [f"{name}[{bit}]" for bit in bits] if bits is not None else [name])
        elif head in ("wire", "endmodule"):
            continue
        elif len(tokens) > 2 and tokens[2] == "(":
            master, name = tokens[0], tokens[1].lstrip("\\")
            pins = {}
            index = 3
            while index < len(tokens):
                if tokens[index] != ".":
                    index += 1
                    continue
                pin = tokens[index + 1]
                depth = 0
                nets = []
                index += 2
                while index < len(tokens):
                    token = tokens[index]
                    if token in "({":
                        depth += 1
                    elif token in ")}":
                        depth -= 1
                        if depth == 0:
                            break
                    elif token != ",":
                        nets.append(token.lstrip("\\"))
                    index += 1
                pins[pin] = nets
                index += 1
            instances[name] = (master, pins)
        else:
            raise Failure(f"{path}: unparsed statement '{statement.strip()[:80]}'")
    if module is None or not instances:
        raise Failure(f"{path}: no module with instances")
    return {"module": module, "ports": ports, "instances": instances}


def connect(netlist, liberty, blocks):
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for name, (master, pins) in netlist["instances"].items():
        if master in liberty:
            directions = liberty[master]["pins"]
        elif master in blocks:
            directions = blocks[master]
        else:
            raise Failure(f"{netlist['module']}: no Liberty or netlist for {master} ({name})")
        for pin, nets in pins.items():
            if pin not in directions:
                raise Failure(f"{netlist['module']}: {master} has no pin {pin}")
            for net in nets:
                if re.match(r"\d+'", net):
                    continue
                (drivers if directions[pin] == "output" else loads)[net].append((name, pin))
    for port, (direction, bits) in netlist["ports"].items():
        for net in bits:
            (drivers if direction == "input" else loads)[net].append((None, port))
    netlist["drivers"], netlist["loads"] = drivers, loads


def stops(netlist, liberty, name):
    master = netlist["instances"][name][0]
    return master not in liberty or liberty[master]["state"] or not liberty[master]["pins"]


def outputs(netlist, liberty, name):
    master, pins = netlist["instances"][name]
    return [net for pin, nets in pins.items() if liberty[master]["pins"].get(pin) == "output" for net in nets]


def inputs(netlist, liberty, name):
    master, pins = netlist["instances"][name]
    return [net for pin, nets in pins.items() if liberty[master]["pins"].get(pin) == "input" for net in nets]


# Cells between registers: forward from nets to the register or block pins they reach, or back to
# the pins that drive them.
def forward(netlist, liberty, nets):
    seen, reached = set(), set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        for name, pin in netlist["loads"].get(net, []):
            if name is None:
                continue
            if stops(netlist, liberty, name):
                reached.add((name, pin))
            elif name not in seen:
                seen.add(name)
                pending.extend(outputs(netlist, liberty, name))
    return seen, reached


def backward(netlist, liberty, nets):
    seen = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        for name, pin in netlist["drivers"].get(net, []):
            if name is None or stops(netlist, liberty, name) or name in seen:
                continue
            seen.add(name)
            pending.extend(inputs(netlist, liberty, name))
    return seen


def port_nets(netlist, pattern):
    return [net for port, (direction, bits) in netlist["ports"].items() if re.match(pattern, port) for net in bits]


def instance_nets(netlist, names, pattern):
    nets = []
    for name in names:
        for pin, connected in netlist["instances"][name][1].items():
            if re.match(pattern, pin):
                nets.extend(connected)
    return nets


# LEVEL FIGURES
def clock_tree(netlist, liberty, ports):
    cells, _ = forward(netlist, liberty, port_nets(netlist, ports))
    counts = collections.Counter()
    for name in cells:
        master = netlist["instances"][name][0]
        if liberty[master]["gate"]:
            counts["gates"] += 1
        elif BUFFER_CELL.match(master):
            counts["buffers"] += 1
        else:
            counts["other"] += 1
    for name, (master, _) in netlist["instances"].items():
        if master in liberty and liberty[master]["gate"] and name not in cells:
            counts["gates elsewhere"] += 1
    return counts


def hold_cells(netlist, liberty, phy_ports, phy_ends, storage):
    held = {name for name, (master, _) in netlist["instances"].items() if HOLD_CELL.match(master)}
    ports_in = {net for direction, bits in netlist["ports"].values() if direction == "input" for net in bits}
    ports_out = {net for direction, bits in netlist["ports"].values() if direction == "output" for net in bits}
    at_ports = {name for name in held if set(inputs(netlist, liberty, name)) & ports_in
                or set(outputs(netlist, liberty, name)) & ports_out}

    # PHY inputs
    ahead, reached = forward(netlist, liberty, port_nets(netlist, phy_ports))
    ends = phy_ends(reached)
    on_phy = held & ahead & backward(netlist, liberty, ends)

    # Capture to storage
    captures = sorted({name for name, pin in reached if netlist["instances"][name][0] in liberty})
    on_storage = set()
    if storage:
        registers = [name for name in netlist["instances"] if STORAGE.search(name)]
        if not captures or not registers:
            raise Failure(f"{netlist['module']}: {len(captures)} capture and {len(registers)} storage registers")
        after, _ = forward(netlist, liberty, [net for name in captures for net in outputs(netlist, liberty, name)])
        on_storage = held & after & backward(netlist, liberty, instance_nets(netlist, registers, r"^D$"))
    return {"all": len(held), "ports": len(at_ports), "phy": len(on_phy), "storage": len(on_storage) if storage else None,
            "elsewhere": len(held - on_phy - on_storage), "captures": len(captures)}


def read_activity(path):
    activity = {}
    with opened(path) as source:
        for line in source:
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                raise Failure(f"{path}: unparsed line '{line.strip()[:80]}'")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def read_instances(path):
    with opened(path) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
    if not rows or not needed <= set(rows[0]):
        raise Failure(f"{path}: no instance table with {', '.join(sorted(needed))}")
    for row in rows:
        for column in needed - {"instance", "cell"}:
            row[column] = float(row[column])
    return rows


def read_report(path):
    with opened(path) as source:
        try:
            report = json.load(source)
        except ValueError as error:
            raise Failure(f"{path}: {error}")
    figures = report.get("figures", {})
    for key in ("power_mw", "leakage_power_mw", "placed_cells", "cell_area_um2"):
        if key not in figures:
            raise Failure(f"{path}: no figure {key}")
    power = report.get("checks", {}).get("power")
    if not power:
        raise Failure(f"{path}: no power check")
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    corner = re.search(r"corner (\w+)$", total[0]) if total else None
    if not corner:
        raise Failure(f"{path}: the power check names no corner")
    return {"figures": figures, "notes": power.get("notes", []), "corner": corner.group(1), "verdict": report.get("verdict")}


# POWER AT A CORNER
# As sign-off measures it: the layout's cells at the corner's Liberty, the extraction, the ports'
# loads, and every pin's activity from the workload run. No clock is defined, since the timer would
# run an ungated clock at the SDC's rate in place of the activity that was simulated.
POWER_SCRIPT = """namespace eval ::so {{}}
if {{[catch {{
    foreach lib {{{libs}}} {{
        read_liberty $lib
    }}
    read_verilog {{{netlist}}}
    link_design {module}
    read_spef {{{spef}}}
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    source {{{ports}}}
    source {{{activity}}}
    report_activity_annotation
    report_power -digits 6
}} message]}} {{
    puts "POWER FAIL $message"
    exit 1
}}
puts "POWER DONE"
"""


def corner_power(timer, libs, netlist, module, spef, ports, activity, log):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "power.tcl")
        with open(script, "w") as out:
            out.write(POWER_SCRIPT.format(libs=" ".join(libs), netlist=netlist, module=module, spef=spef,
                                          ports=ports, activity=activity))
        try:
            result = subprocess.run(shlex.split(timer) + [script], capture_output=True, text=True, timeout=1800)
        except FileNotFoundError:
            raise Failure(f"no timer '{timer}'")
        except subprocess.TimeoutExpired:
            raise Failure(f"the power run of {module} timed out")
    if log:
        with open(log, "w") as out:
            out.write(result.stdout + result.stderr)
    text = result.stdout
    total = [POWER_TOTAL.match(line) for line in text.splitlines() if POWER_TOTAL.match(line)]
    counts = dict((match.group(1), int(match.group(2))) for line in text.splitlines() if (match := ANNOTATION.match(line)))
    if result.returncode != 0 or "POWER DONE" not in text or len(total) != 1 or set(counts) != {"input", "unannotated"}:
        failed = [line for line in text.splitlines() if line.startswith("POWER FAIL") or line.startswith("Error")]
        raise Failure(f"the power run of {module} failed: {failed[0] if failed else 'no total or annotation line'}")
    if counts["unannotated"]:
        raise Failure(f"{counts['unannotated']} of {counts['input']} pins of {module} have no activity")
    leakage, watts = (float(value) for value in total[0].groups()[2:])
    return {"total_mw": watts * 1e3, "leakage_mw": leakage * 1e3}


# RELEASE
def release(name, build, options):
    signoff = os.path.join(build, "signoff")
    files = {}
    for level in (LANE, TOP):
        for key, part in (("report", "report.json"), ("instances", "power/instances.tsv"),
                          ("activity", "activity/activity.tcl"), ("netlist", "layout/final.v")):
            files[level, key] = os.path.join(signoff, level, part)
    files[LANE, "ports"] = os.path.join(signoff, LANE, "power/ports.sdc")
    for path in files.values():
        if not os.access(path, os.R_OK):
            raise Failure(f"cannot read {path}")
    reports = {level: read_report(files[level, "report"]) for level in (LANE, TOP)}
    corners = (reports[LANE]["corner"], options.corner)
    for corner in corners:
        files[LANE, corner] = os.path.join(signoff, LANE, f"parasitics/{corner}.spef")
        if not os.access(files[LANE, corner], os.R_OK):
            raise Failure(f"cannot read {files[LANE, corner]}")

    liberty = read_liberty(kit_libraries(options.lib_dir, "TT") + [os.path.join(options.lib_dir, lib) for lib in SRAM_LIBS])
    tables = {level: read_instances(files[level, "instances"]) for level in (LANE, TOP)}
    lane = read_netlist(files[LANE, "netlist"])
    top = read_netlist(files[TOP, "netlist"])
    if lane["module"] != LANE or top["module"] != TOP:
        raise Failure(f"the netlists hold {lane['module']} and {top['module']}")
    block = {port: direction for port, (direction, _) in lane["ports"].items()}
    connect(lane, liberty, {})
    connect(top, liberty, {LANE: block})
    copies = sorted(name for name, (master, _) in top["instances"].items() if master == LANE)
    if not copies:
        raise Failure(f"{TOP} holds no {LANE}")

    # Cells
    figures = {}
    for level, netlist in ((LANE, lane), (TOP, top)):
        rows = tables[level]
        physical = sum(1 for row in rows if PHYSICAL.match(row["cell"]))
        kit = [row for row in rows if "_ASAP7_" in row["cell"] and not PHYSICAL.match(row["cell"])]
        macros = len(rows) - physical - len(kit)
        listed = {name for name, (master, _) in netlist["instances"].items()}
        if len(listed) != len(kit) + macros:
            raise Failure(f"{level}: {len(listed)} instances in the netlist, {len(kit) + macros} in the power table")
        if len(kit) != reports[level]["figures"]["placed_cells"]:
            raise Failure(f"{level}: {len(kit)} logic cells, sign-off counts {reports[level]['figures']['placed_cells']}")
        area = sum(liberty[row["cell"]]["area"] for row in kit)
        figures[level] = {"placed": len(rows), "logic": len(kit), "macros": macros, "area": area,
                          "leakage": sum(row["leakage_w"] for row in rows) * 1e3,
                          "table": sum(row["total_w"] for row in rows) * 1e3}

    # Clock trees
    figures[LANE]["rclk"] = clock_tree(lane, liberty, r"^rclk$")
    figures[TOP]["rclk"] = clock_tree(top, liberty, r"^rclk\d+$")

    # Hold cells
    figures[LANE]["hold"] = hold_cells(lane, liberty, r"^phy_", lambda reached: [
        net for name, pin in reached for net in lane["instances"][name][1][pin]], True)
    figures[TOP]["hold"] = hold_cells(top, liberty, r"^rd\d+_(data|valid)", lambda reached: [
        net for name, pin in reached if name in copies and pin.startswith("phy_") for net in top["instances"][name][1][pin]],
        False)

    # Activity
    activity = read_activity(files[LANE, "activity"])
    if "rclk" not in activity:
        raise Failure(f"{files[LANE, 'activity']}: no activity for rclk")
    clocks = [toggles for pin, (toggles, _) in activity.items() if STORAGE.search(pin) and pin.endswith(".CLK")]
    if not clocks or not activity["rclk"][0]:
        raise Failure(f"{files[LANE, 'activity']}: no storage clock pins, or rclk stands still")
    figures[LANE]["storage_clock"] = statistics.mean(clocks) / activity["rclk"][0]
    figures[LANE]["storage_pins"] = len(clocks)
    top_activity = read_activity(files[TOP, "activity"])
    seen_inputs = {}
    for copy in copies:
        rclk = top_activity.get(f"{copy}.rclk", (0, 0))[0]
        phy = [toggles for pin, (toggles, _) in top_activity.items() if pin.startswith(f"{copy}.phy_")]
        if not rclk or not phy:
            raise Failure(f"{files[TOP, 'activity']}: no rclk or phy_ activity at {copy}")
        seen_inputs[copy] = statistics.mean(phy) / rclk
    phy = [toggles for pin, (toggles, _) in activity.items() if pin.startswith("phy_")]
    figures[LANE]["phy_inputs"] = statistics.mean(phy) / activity["rclk"][0]
    counted = None
    flat_bench = os.path.join(signoff, LANE, "activity/flat.sv")
    if os.access(flat_bench, os.R_OK):
        with opened(flat_bench) as source:
            found = re.search(r'so_here = \$sformatf\("%m"\) == "([^"]+)"', source.read())
        counted = found.group(1).rsplit(".", 1)[-1] if found else None

    # Sign-off's power
    lane_mw = reports[LANE]["figures"]["power_mw"]
    notes = [match.groups() for note in reports[TOP]["notes"] if (match := LANE_NOTE.match(note))]
    noted = dict(notes)
    if LANE not in noted:
        raise Failure(f"{files[TOP, 'report']}: no note on how {LANE} counts")
    if abs(float(noted[LANE]) - lane_mw) > 0.0005 * max(lane_mw, 1):
        raise Failure(f"the top counts {LANE} at {noted[LANE]} mW, its own run gives {lane_mw:.4g} mW")
    in_table = {row["instance"]: row["total_w"] for row in tables[TOP] if row["instance"] in copies}
    if set(in_table) != set(copies):
        raise Failure(f"{files[TOP, 'instances']}: not every lane copy is listed")
    top_mw = reports[TOP]["figures"]["power_mw"]
    added_lanes = len(copies) * lane_mw
    remainder = top_mw - figures[TOP]["table"] - added_lanes

    # Power at the specification's corner, with the method checked at sign-off's corner first
    measured = {}
    for corner in corners:
        log = os.path.join(options.logs, f"{name}_{LANE}_{corner}.log") if options.logs else None
        measured[corner] = corner_power(options.timer, kit_libraries(options.lib_dir, corner), files[LANE, "netlist"],
                                        LANE, files[LANE, corner], files[LANE, "ports"], files[LANE, "activity"], log)
    check = measured[reports[LANE]["corner"]]["total_mw"]
    if abs(check - lane_mw) > 0.005 * lane_mw:
        raise Failure(f"the timer gives {check:.4f} mW at {reports[LANE]['corner']}, sign-off {lane_mw:.4f} mW")

    # TABLE
    count = len(copies)
    lane_figures, top_figures = figures[LANE], figures[TOP]

    def both(lane_value, top_value):
        return None if lane_value is None or top_value is None else top_value + count * lane_value

    rows = [
        ("placed cells (fill and tap included)", lane_figures["placed"], top_figures["placed"]),
        ("logic cells (fill and tap left out)", lane_figures["logic"], top_figures["logic"]),
        ("macros", 0, top_figures["macros"]),
        ("cell area, um2", lane_figures["area"], top_figures["area"]),
        ("rclk tree buffers", lane_figures["rclk"]["buffers"], top_figures["rclk"]["buffers"]),
        ("rclk clock gates", lane_figures["rclk"]["gates"], top_figures["rclk"]["gates"]),
        ("rclk multiplexers and other cells", lane_figures["rclk"]["other"], top_figures["rclk"]["other"]),
        ("clock gates off rclk", lane_figures["rclk"]["gates elsewhere"], top_figures["rclk"]["gates elsewhere"]),
        ("hold-delay cells (HB)", lane_figures["hold"]["all"], top_figures["hold"]["all"]),
        ("  of them port buffers sized to HB", lane_figures["hold"]["ports"], top_figures["hold"]["ports"]),
        ("  on PHY inputs", lane_figures["hold"]["phy"], top_figures["hold"]["phy"]),
        ("  on capture-to-storage paths", lane_figures["hold"]["storage"], top_figures["hold"]["storage"]),
        ("  elsewhere", lane_figures["hold"]["elsewhere"], top_figures["hold"]["elsewhere"]),
        (f"leakage, mW ({reports[LANE]['corner']}, instance table)", lane_figures["leakage"], top_figures["leakage"]),
        (f"total power, mW (sign-off, {reports[TOP]['corner']})", lane_mw, top_mw - added_lanes),
        (f"total power, mW ({options.corner}, same activity)", measured[options.corner]["total_mw"], None),
        (f"leakage, mW ({options.corner})", measured[options.corner]["leakage_mw"], None),
        ("storage CLK toggles per rclk toggle", lane_figures["storage_clock"], None),
    ]
    columns = [*copies, "top alone", f"top, {count} lanes"]
    width = max(len(label) for label, _, _ in rows) + 8

    def cell(value):
        if value is None:
            return "-"
        if isinstance(value, int):
            return str(value)
        return f"{value:.4f}" if abs(value) < 10 else f"{value:.2f}"

    print(f"lane power {name} ({build}): sign-off verdicts {LANE} {reports[LANE]['verdict']}, {TOP} {reports[TOP]['verdict']}")
    print(f"{'':{width}}" + "".join(f"{column:>16}" for column in columns))
    for label, lane_value, top_value in rows:
        if label.startswith("total power, mW (sign-off"):
            total = top_mw
        elif label == "macros":
            total = top_value - count
        else:
            total = both(lane_value, top_value)
        print(f"{label:{width}}" + "".join(f"{cell(value):>16}" for value in [*([lane_value] * count), top_value, total]))
    print(f"{'PHY input toggles per rclk toggle, top run':{width}}" + "".join(f"{cell(seen_inputs[copy]):>16}" for copy in copies)
          + f"{'-':>16}{'-':>16}")
    run = f"counts {counted}" if counted else "names no copy that it counts"
    print(f"lane power {name}: the lane's activity run {run} ({figures[LANE]['phy_inputs']:.4f} PHY input toggles per rclk "
          f"toggle), and each copy at the top takes its figures; the top's run gives each copy's inputs as in the last row")
    print(f"lane power {name}: the top's table gives {', '.join(copies)} "
          f"{' and '.join(f'{in_table[copy] * 1e3:g}' for copy in copies)} mW; sign-off adds {lane_mw:.4f} mW for each "
          f"(its note: each {LANE} counts with the {noted[LANE]} mW of its own run), and {remainder:.4f} mW beyond the table "
          f"and the lanes (the other macros' stated power); {figures[TOP]['table']:.4f} + {added_lanes:.4f} + "
          f"{remainder:.4f} = {top_mw:.4f} mW")
    print(f"lane power {name}: the top's leakage, {reports[TOP]['figures']['leakage_power_mw']:.4f} mW, is its table's alone; "
          f"the timer reproduces the lane's {reports[LANE]['corner']} total to {check:.4f} mW")
    print(f"lane power {name}: PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--timer", default="sta -no_init -exit", help="command that runs a Tcl script")
    parser.add_argument("--corner", default="SS", help="the corner of the second power figure")
    parser.add_argument("--logs", help="folder for the timer's logs")
    parser.add_argument("releases", nargs="+", help="NAME=BUILD_FOLDER")
    options = parser.parse_args()
    if options.logs:
        os.makedirs(options.logs, exist_ok=True)
    failed = False
    for entry in options.releases:
        name, _, build = entry.rpartition("=")
        name = name or os.path.basename(os.path.normpath(build))
        try:
            release(name, build, options)
        except Failure as error:
            print(f"lane power {name}: FAIL {error}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
