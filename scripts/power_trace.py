#!/usr/bin/env python3
import argparse
import collections
import gzip
import hashlib
import json
import os
import re
import statistics
import sys
import tomllib

TOP = "tianguis_ndp"
UNIT = re.compile(r"^(u_\w+)(?:[./]|$)")
ENABLE_REGISTER = re.compile(r"\$_[A-Z]*DFF[A-Z]*E_")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
# The loop at the end of each part of sign-off's activity script, which applies what was set.
ACTIVITY_LOOP = {
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
}
LANE_NOTE = re.compile(r"^each (\S+) counts with the ([\d.]+) mW of its own run$")
CLOCK_LINE = re.compile(r"^create_clock -name (\S+) -period (\S+) \[get_ports \{?([^}\]]+)\}?\]$")
CASE_LINE = re.compile(r"^set_case_analysis ([01]) \[get_ports \{?([^}\]]+)\}?\]$")
RUN_CLOCK = re.compile(r"^SIGNOFF clock (\S+) (\S+) (\d+)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ]+|\[\d+:\d+\]|[.(){},]")
MIN_GROUP = 8
BUDGET_UNITS = ("u_bank_table", "u_psum", "u_issue", "u_regs", "u_opq", "u_snoop", "u_merge", "u_slot_pred")
# Bank state registers of the bank table: name, bits per bank.
BANK_STATE = (("act_timer_q", 10), ("rd_timer_q", 9), ("pre_timer_q", 9), ("open_q", 1), ("known_q", 1),
              ("act_by_block_q", 1), ("pre_by_block_q", 1), ("row_q", 18), ("seq_q", 2))
BANKS = 64


class Failure(Exception):
    pass


def opened(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def need(*paths):
    for path in paths:
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            raise Failure(f"cannot read {path}")


# LIBERTY FUNCTIONS
# Boolean functions as Liberty writes them: ! and ' invert, ^ before * (or a space) before +.
def parse_function(text, where):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'^*&+|()01]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Failure(f"{where}: unparsed function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            operand = primary()
            node = ("not", operand)
        elif token == "(":
            node = either()
            if take() != ")":
                raise Failure(f"{where}: unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise Failure(f"{where}: unparsed function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&", "!", "(") or (peek() and re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        raise Failure(f"{where}: unparsed function '{text}'")
    return tree


# LIBERTY
# Pin directions and functions, the registers' state and clock, and the clock gates' pins. A bus keeps
# its name. Cells without signal pins are fill and taps.
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        group = None
        depth = 0
        cell_depth = pin_depth = group_depth = -1
        with opened(path) as source:
            for line in source:
                opens, closes = line.count("{"), line.count("}")
                if opens:
                    match = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
                    if match:
                        kind, name = match.groups()
                        if kind == "cell":
                            cell = cells.setdefault(name, {"pins": {}, "state": None, "latch": False, "source": path})
                            cell_depth, pin = depth, None
                        elif kind in ("pin", "bus") and cell is not None and depth == cell_depth + 1:
                            pin = cell["pins"].setdefault(name, {"direction": None, "function": None})
                            pin_depth = depth
                        elif kind in ("ff", "latch", "statetable") and cell is not None and depth == cell_depth + 1:
                            group = kind
                            group_depth = depth
                            if kind == "ff":
                                state = [part.strip() for part in name.split(",")]
                                cell["state"] = {"names": state, "clocked_on": None, "next_state": None}
                            else:
                                cell["latch"] = True
                depth += opens - closes
                if closes:
                    if cell is not None and depth <= cell_depth:
                        cell = pin = group = None
                    elif pin is not None and depth <= pin_depth:
                        pin = None
                    elif group is not None and depth <= group_depth:
                        group = None
                if cell is None or ":" not in line:
                    continue
                match = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                if not match:
                    continue
                key, value = match.group(1), match.group(2).strip()
                if group == "ff" and key in ("clocked_on", "next_state"):
                    cell["state"][key] = value
                elif pin is not None and depth == pin_depth + 1:
                    if key == "direction":
                        pin["direction"] = value
                    elif key == "function":
                        pin["function"] = value
                    elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                        pin["gate_role"] = key[len("clock_gate_"):-len("_pin")]
                elif pin is None and group is None and depth == cell_depth + 1 and key == "clock_gating_integrated_cell":
                    cell["gate_kind"] = value
    for name, cell in cells.items():
        cell["pins"] = {pin: data for pin, data in cell["pins"].items() if data["direction"] in ("input", "output", "inout")}
        cell["gate"] = {data["gate_role"]: pin for pin, data in cell["pins"].items() if data.get("gate_role")}
        where = f"{cell['source']}: {name}"
        for pin, data in cell["pins"].items():
            data["tree"] = parse_function(data["function"], f"{where}/{pin}") if data["function"] else None
        if cell["state"]:
            if not cell["state"]["clocked_on"] or not cell["state"]["next_state"]:
                raise Failure(f"{where}: a register without clocked_on or next_state")
            cell["state"]["clock"] = cell["state"]["clocked_on"].strip("!() ")
            cell["state"]["tree"] = parse_function(cell["state"]["next_state"], f"{where}/next_state")
        inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
        outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
        cell["kind"] = "combinational"
        if not cell["pins"]:
            cell["kind"] = "physical"
        elif cell.get("gate_kind"):
            cell["kind"] = "gate"
        elif cell["state"]:
            cell["kind"] = "register"
        elif cell["latch"]:
            cell["kind"] = "latch"
        elif len(inputs) == 1 and len(outputs) == 1:
            tree = cell["pins"][outputs[0]]["tree"]
            if tree == ("var", inputs[0]):
                cell["kind"] = "buffer"
            elif tree == ("not", ("var", inputs[0])):
                cell["kind"] = "inverter"
        if cell["kind"] == "combinational" and any(cell["pins"][pin]["tree"] is None for pin in outputs):
            cell["kind"] = "macro"
    return cells


# NETLIST
# One flat module, as the layout writes it: named connections, bus pins as concatenations.
def read_netlist(path):
    with opened(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.S)
    module = None
    ports = {}
    instances = {}
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            if statement.strip():
                raise Failure(f"{path}: unparsed statement '{statement.strip()[:80]}'")
            continue
        head = tokens[0]
        if head == "module":
            module = tokens[1]
        elif head in ("input", "output", "inout"):
            width = [token for token in tokens[1:] if token.startswith("[")]
            names = [token for token in tokens[1:] if token != "," and not token.startswith("[")]
            bits = None
            if width:
                high, low = map(int, width[0][1:-1].split(":"))
                bits = range(high, low - 1, -1) if high >= low else range(high, low + 1)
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


class Design:
    def __init__(self, netlist, liberty):
        self.ports = netlist["ports"]
        self.instances = netlist["instances"]
        self.liberty = liberty
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if master not in liberty:
                raise Failure(f"{netlist['module']}: no Liberty for {master} ({name})")
            directions = liberty[master]["pins"]
            for pin, nets in pins.items():
                if pin not in directions:
                    raise Failure(f"{netlist['module']}: {master} has no pin {pin} ({name})")
                for net in nets:
                    if re.match(r"\d+'", net):
                        continue
                    if directions[pin]["direction"] == "output":
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        for port, (direction, bits) in self.ports.items():
            for net in bits:
                if direction == "input":
                    self.drivers[net] = (None, port)
                else:
                    self.loads[net].append((None, port))

    def cell(self, name):
        return self.liberty[self.instances[name][0]]

    def kind(self, name):
        return self.cell(name)["kind"]

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def pins_of(self, name, direction):
        cell = self.cell(name)
        return [(pin, nets[0]) for pin, nets in self.instances[name][1].items()
                if cell["pins"][pin]["direction"] == direction and len(nets) == 1]

    # The net behind buffers and inverters, and whether it arrives inverted.
    def root(self, net):
        inverted = False
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            name, pin = self.drivers[net]
            if name is None or self.kind(name) not in ("buffer", "inverter"):
                break
            inverted ^= self.kind(name) == "inverter"
            net = self.pins_of(name, "input")[0][1]
        return net, inverted

    # Nets held by the mode's case analysis on ports, and tie cells.
    def constants(self, cases):
        found = {}
        for net, (name, pin) in self.drivers.items():
            if name is None:
                if pin in cases:
                    found[net] = cases[pin]
                continue
            tree = self.cell(name)["pins"][pin]["tree"]
            if tree is not None and tree[0] == "const":
                found[net] = tree[1]
        pending = list(found)
        while pending:
            net = pending.pop()
            for load, pin in self.loads.get(net, []):
                if load is not None and self.kind(load) in ("buffer", "inverter"):
                    for _, out in self.pins_of(load, "output"):
                        if out not in found:
                            found[out] = found[net] != (self.kind(load) == "inverter")
                            pending.append(out)
        return found

    def driver_text(self, net):
        name, pin = self.drivers.get(net, (None, None))
        if name is None:
            return f"port {pin}" if pin else f"undriven {net}"
        return f"{name}/{pin}"

    def activity_key(self, net):
        name, pin = self.drivers.get(net, (None, None))
        if name is None:
            return pin
        return f"{name}.{pin}"


# CLOCK NETWORK
# Forward from each clock port through every cell that passes the clock on, to the register and
# macro pins that take it. A clock gate passes it from its clock pin only.
def clock_network(design, clock_ports):
    network, sinks, stray = set(), [], []
    pending = list(clock_ports)
    for port in clock_ports:
        if port not in design.drivers:
            raise Failure(f"clock port {port} is not in the netlist")
    seen_nets = set()
    while pending:
        net = pending.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for name, pin in design.loads.get(net, []):
            if name is None:
                continue
            cell = design.cell(name)
            kind = cell["kind"]
            if kind == "register":
                (sinks if pin == cell["state"]["clock"] else stray).append((name, pin))
            elif kind in ("macro", "latch"):
                sinks.append((name, pin))
            elif kind == "gate":
                if cell["pins"][pin].get("gate_role") != "clock":
                    stray.append((name, pin))
                    continue
                network.add(name)
                pending.extend(net for _, net in design.pins_of(name, "output"))
            else:
                network.add(name)
                pending.extend(net for _, net in design.pins_of(name, "output"))
    return network, sinks, stray


def clock_gate_of(design, register):
    clock = design.cell(register)["state"]["clock"]
    net = design.net(register, clock)
    while net in design.drivers:
        name, pin = design.drivers[net]
        if name is None:
            return None
        kind = design.kind(name)
        if kind == "gate":
            return name
        if kind not in ("buffer", "inverter"):
            return None
        net = design.pins_of(name, "input")[0][1]
    return None


# UNITS
# A cell named after its RTL unit belongs to it. Any other cell belongs to the one unit that all it
# drives belongs to, traced forward through other such cells; if it drives several, to none.
def assign_units(design):
    units = {}
    for name in design.instances:
        match = UNIT.match(name)
        if match:
            units[name] = frozenset([match.group(1)])
    state = {}
    for start in design.instances:
        if start in units or start in state:
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                found = set()
                for _, net in design.pins_of(name, "output"):
                    for load, pin in design.loads.get(net, []):
                        if load is None:
                            found.add("ports")
                        else:
                            found |= units.get(load, frozenset())
                units[name] = frozenset(found)
                state[name] = "done"
                continue
            if state.get(name) == "open":
                continue
            state[name] = "open"
            stack.append((name, True))
            for _, net in design.pins_of(name, "output"):
                for load, _ in design.loads.get(net, []):
                    if load is not None and load not in units and state.get(load) is None:
                        stack.append((load, False))
    return {name: (next(iter(found)) if len(found) == 1 else "tree/repair") for name, found in units.items()}


# INPUT FILES
def read_instances(path):
    rows = []
    with opened(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise Failure(f"{path}: header is '{' '.join(header)}', not '{' '.join(expected)}'")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(expected):
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}: unparsed line {number} '{line.strip()[:80]}'")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise Failure(f"{path}: line {number}: the parts do not add up to the total")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    with opened(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text or text in ACTIVITY_LOOP:
                continue
            match = ACTIVITY.match(text)
            if not match:
                raise Failure(f"{path}: unparsed line {number} '{text[:80]}'")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def read_report(path):
    with opened(path) as source:
        try:
            report = json.load(source)
        except ValueError as error:
            raise Failure(f"{path}: {error}")
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        raise Failure(f"{path}: no passed power check")
    figures = power.get("figures", {})
    needed = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw")
    for key in needed:
        if not isinstance(figures.get(key, {}).get("value"), (int, float)):
            raise Failure(f"{path}: no figure {key}")
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    run = re.search(r"on the run (\S+), mode (\w+), corner (\w+)$", total[0]) if total else None
    if not run:
        raise Failure(f"{path}: the power check names no run, mode or corner")
    lanes = {}
    for note in power.get("notes", []):
        match = LANE_NOTE.match(note)
        if match:
            lanes[match.group(1)] = float(match.group(2))
    return {"figures": {key: figures[key]["value"] for key in needed}, "run": run.groups(), "lanes": lanes,
            "verdict": report.get("verdict"), "release": report.get("release"), "inputs": report.get("inputs", {})}


def read_mode(mode_sdc, run_log):
    clocks, cases = {}, {}
    with opened(mode_sdc) as source:
        for line in source:
            if line.startswith("create_clock"):
                match = CLOCK_LINE.match(line.strip())
                if not match:
                    raise Failure(f"{mode_sdc}: unparsed clock '{line.strip()[:80]}'")
                clocks[match.group(3)] = float(match.group(2))
            elif line.startswith("set_case_analysis"):
                match = CASE_LINE.match(line.strip())
                if not match:
                    raise Failure(f"{mode_sdc}: unparsed case '{line.strip()[:80]}'")
                cases[match.group(2)] = match.group(1) == "1"
    with opened(run_log) as source:
        for line in source:
            match = RUN_CLOCK.match(line.strip())
            if match:
                clocks.setdefault(match.group(1), float(match.group(2)))
    if not clocks:
        raise Failure(f"{mode_sdc}: no clock")
    return clocks, cases


def read_setting(path, name):
    with opened(path) as source:
        for line in source:
            match = re.match(rf"^set {name} (\{{[^}}]*\}}|\S+)", line)
            if match:
                return match.group(1).strip("{}").split()
    raise Failure(f"{path}: no setting {name}")


def read_macro_power(config):
    seen, pending, found = set(), [config], {}
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        need(path)
        with open(path, "rb") as source:
            try:
                data = tomllib.load(source)
            except tomllib.TOMLDecodeError as error:
                raise Failure(f"{path}: {error}")
        found.update(data.get("power", {}).get("macro_mw", {}))
        if "include" in data:
            pending.extend(data["include"] if isinstance(data["include"], list) else [data["include"]])
    return found


def read_libraries(power_script):
    with opened(power_script) as source:
        text = source.read()
    match = re.search(r'^set ::so::libs \[list ((?:"[^"]*"\s*)+)\]$', text, re.M)
    if not match:
        raise Failure(f"{power_script}: no library list")
    return re.findall(r'"([^"]*)"', match.group(1))


def read_table(path, columns):
    rows = []
    with opened(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != columns:
            raise Failure(f"{path}: header is '{' '.join(header)}', not '{' '.join(columns)}'")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise Failure(f"{path}: unparsed line {number} '{line.strip()[:80]}'")
            rows.append(dict(zip(columns, fields)))
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except ValueError:
        raise Failure(f"{path}: '{row[key]}' in column {key} is no number")




# ENABLES
# The cells on the paths from a register's own output back round to its data pin form the
# multiplexer; their other inputs are its leaves. Over the leaves and the register's state, as truth
# tables, the register loads wherever it would not keep its state for both values of that state;
# that function is its enable. The net that carries the enable, or its complement, is the one that
# selects hold over load.
LOOP_DEPTH = 8
MAX_LEAVES = 16
SUPPORT_LEVELS = 3


def variable_table(index, count):
    width = 1 << index
    table = ((1 << width) - 1) << width
    size = width * 2
    while size < (1 << count):
        table |= table << size
        size *= 2
    return table


def table_of(tree, values, full):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return full if tree[1] else 0
    if kind == "not":
        return full & ~table_of(tree[1], values, full)
    left, right = table_of(tree[1], values, full), table_of(tree[2], values, full)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def depends(table, index, count, full):
    variable = variable_table(index, count)
    return ((table & ~variable & full) << (1 << index)) != (table & variable)


def register_enable(design, register, constants):
    cell = design.cell(register)
    clock = cell["state"]["clock"]
    names = cell["state"]["names"]
    own = {net: pin for pin, net in design.pins_of(register, "output")}
    inputs = {pin: design.root(net) for pin, net in design.pins_of(register, "input") if pin != clock}

    def fanin_of(net):
        name, pin = design.drivers.get(net, (None, None))
        if name is None or design.kind(name) != "combinational" or net in constants or net in own:
            return None
        return design.cell(name)["pins"][pin]["tree"], [(pin_name, design.root(pin_net))
                                                        for pin_name, pin_net in design.pins_of(name, "input")]

    # The loop back to the register's own output
    loop = {}

    def on_loop(net, depth):
        if net in own:
            return True
        if net in loop:
            return loop[net] is not None
        loop[net] = None
        found = fanin_of(net) if depth < LOOP_DEPTH else None
        if found and any([on_loop(root, depth + 1) for _, (root, _) in found[1]]):
            loop[net] = found
            return True
        return False

    data = [pin for pin, (root, _) in inputs.items() if on_loop(root, 0)]
    if len(data) != 1:
        return None, "no multiplexer back to the register's own output" if not data else "several data pins loop back"
    nodes = {net: found for net, found in loop.items() if found is not None}

    # Where the enable rests on several leaves, those leaves are opened up to meet their common nets.
    for _ in range(SUPPORT_LEVELS + 1):
        result = enable_tables(cell, names, own, inputs, nodes, constants)
        if isinstance(result, str):
            return None, result
        enable, tables, leaves, support, full = result
        matching = [net for net in list(nodes) + leaves if tables[net] in (enable, full & ~enable)]
        if matching or len(support) < 2:
            break
        opened = {net: fanin_of(net) for net in support}
        opened = {net: found for net, found in opened.items() if found}
        extra = {root for found in opened.values() for _, (root, _) in found[1]} - set(leaves) - set(nodes)
        if not opened or len(leaves) - len(opened) + len(extra) > MAX_LEAVES:
            break
        nodes.update(opened)
    places = [leaves.index(net) + 1 for net in support]
    pattern = "".join(str(enable >> sum(((value >> bit) & 1) << place for bit, place in enumerate(places)) & 1)
                      for value in range(1 << len(places)))
    found = {"net": None, "active_high": None, "support": support, "pattern": pattern, "key": (support, pattern)}
    if matching:
        active_high = tables[matching[0]] == enable
        found.update(net=matching[0], active_high=active_high, key=(matching[0], active_high))
    return found, None


def enable_tables(cell, names, own, inputs, nodes, constants):
    leaves = []
    for tree, fanin in nodes.values():
        for _, (root, _) in fanin:
            if root not in nodes and root not in own and root not in constants and root not in leaves:
                leaves.append(root)
    for pin, (root, _) in inputs.items():
        if root not in nodes and root not in own and root not in constants and root not in leaves:
            leaves.append(root)
    if len(leaves) > MAX_LEAVES:
        return f"{len(leaves)} leaves"

    # Truth tables: the state first, then the leaves
    count = len(leaves) + 1
    full = (1 << (1 << count)) - 1
    state = variable_table(0, count)
    tables = {net: variable_table(index + 1, count) for index, net in enumerate(leaves)}
    stored = {names[0]: state}
    if len(names) > 1:
        stored[names[1]] = full & ~state
    for net, pin in own.items():
        tables[net] = table_of(cell["pins"][pin]["tree"], stored, full)

    def table(net):
        if net not in tables:
            if net in constants:
                tables[net] = full if constants[net] else 0
            else:
                tree, fanin = nodes[net]
                values = {pin: table(root) ^ (full if flipped else 0) for pin, (root, flipped) in fanin}
                tables[net] = table_of(tree, values, full)
        return tables[net]

    for net in nodes:
        table(net)
    values = {pin: table(root) ^ (full if flipped else 0) for pin, (root, flipped) in inputs.items()}
    values.update(stored)
    next_state = table_of(cell["state"]["tree"], values, full)
    keeps = full & ~(next_state ^ state)
    kept = (keeps & ~state & full) & ((keeps & state) >> 1)
    enable = full & ~(kept | (kept << 1))
    if enable == 0:
        return "never loads"
    if enable == full:
        return "loads in every cycle"
    support = tuple(net for index, net in enumerate(leaves) if depends(enable, index + 1, count, full))
    return enable, tables, leaves, support, full


# DESIGN TERMS
# Signals that would form an enable where the netlist has none, by unit: the latest arrival over the
# pins that match, or at the loads of a port.
TERMS = (
    ("u_bank_table", "host hit flags, registered (hit_act_q, hit_col_q, hit_close_q QN)",
     r"^u_bank_table\.hit_(act|col|close)_q\[\d+\]\$\w+/QN$"),
    ("u_bank_table", "block command own_valid, own_bank (u_issue registers, QN)",
     r"^u_issue\.own_(valid|bank\[\d+\])\$\w+/QN$"),
    ("u_bank_table", "own-bank decode at each bank (the seq_q enables)", r"enable:^u_bank_table\.seq_q\["),
    ("u_bank_table", "host or own ACT to each bank (the row_q enables)", r"enable:^u_bank_table\.row_q\["),
    ("u_bank_table", "snoop fan-out to the 64 banks (hit flag D pins)",
     r"^u_bank_table\.hit_\w+_q\[\d+\]\$\w+/D$"),
    ("u_bank_table", "bank timers, any bit (act, rd, pre timer QN)",
     r"^u_bank_table\.(act|rd|pre)_timer_q\[\d+\]\$\w+/QN$"),
    ("u_slot_pred", "column and write flags of the snoop decode (u_snoop cl_col, cl_wr QN)",
     r"^u_snoop\.cl_(col|wr)\[\d+\]\$\w+/QN$"),
    ("u_slot_pred", "column and write run counters (QN)", r"^u_slot_pred\.(column|write)_run_q\[\d+\]\$\w+/QN$"),
    ("u_slot_pred", "column run counters' own enables (load or count)", r"enable:^u_slot_pred\.column_run_q\["),
    ("u_snoop", "snoop valid (port snp_valid, at its loads)", "port:snp_valid"),
    ("u_snoop", "snoop word register (word_q QN)", r"^u_snoop\.word_q\[\d+\]\$\w+/QN$"),
)


def read_arrivals(path):
    arrivals = {}
    with opened(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["pin", "max_rise_ps", "max_fall_ps"]:
            raise Failure(f"{path}: header is '{' '.join(header)}'")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 3:
                    raise ValueError
                rise, fall = (float(value.replace("INF", "inf")) for value in fields[1:])
            except ValueError:
                raise Failure(f"{path}: unparsed line {number} '{line.strip()[:80]}'")
            arrivals[fields[0]] = (rise, fall)
    if not arrivals:
        raise Failure(f"{path}: no pins")
    return arrivals


# The rising edge at a clock pin, since every register and gate here takes that edge; the later of
# the two at any other pin.
def pin_arrival(arrivals, name, pin, path, clock=False):
    key = f"{name}/{pin}"
    if key not in arrivals:
        raise Failure(f"{path}: no arrival at {key}")
    rise, fall = arrivals[key]
    return rise if clock else max(rise, fall)


def mw(watts):
    return watts * 1e3


def table_text(header, rows, align=None):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    align = align or ["<"] + [">"] * (len(header) - 1)
    lines = ["  ".join(f"{str(item):{side}{width}}" for item, side, width in zip(header, align, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines.extend("  ".join(f"{str(item):{side}{width}}" for item, side, width in zip(row, align, widths)).rstrip()
                 for row in rows)
    return "\n".join(lines)


def share(value):
    return f"{100 * value:.1f}%"


def trace(options):
    level = os.path.join(options.signoff, options.top)
    files = {
        "instances": options.instances or os.path.join(level, "power/instances.tsv"),
        "power": os.path.join(level, "power/power.tcl"),
        "mode": os.path.join(level, "power/mode.sdc"),
        "groups": os.path.join(level, "power/clocks.log"),
        "activity": options.activity or os.path.join(level, "activity/activity.tcl"),
        "run": os.path.join(level, "activity/run.log"),
        "report": os.path.join(level, "report.json"),
        "netlist": os.path.join(level, "layout/final.v"),
        "clock_pins": os.path.join(options.work, "clock_pins.tsv"),
        "arrivals": os.path.join(options.work, "arrivals.tsv"),
        "gates": os.path.join(options.work, "gates.tsv"),
        "config": options.config,
        "settings": options.settings,
    }
    # The two large tables first, so that a bad line in either is told before anything else is read.
    need(files["instances"])
    rows = read_instances(files["instances"])
    need(files["activity"])
    activity = read_activity(files["activity"])
    need(*files.values())
    report = read_report(files["report"])

    # The sign-off run must be of this build's layout.
    layout = os.path.join(options.build, options.top, "final.def")
    need(layout)
    digest = hashlib.sha256()
    with open(layout, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    signed = report["inputs"].get(f"build/{options.top}/final.def")
    if digest.hexdigest() != signed:
        raise Failure(f"{files['report']} was not run on {layout}")
    report = read_report(files["report"])
    clocks, cases = read_mode(files["mode"], files["run"])
    macro_mw = read_macro_power(files["config"])
    hold_cells = set(read_setting(files["settings"], "hold_cells"))
    margin_ps = float(read_setting(files["settings"], "repair_setup_margin")[0])
    liberty = read_liberty(read_libraries(files["power"]))
    design = Design(read_netlist(files["netlist"]), liberty)
    constants = design.constants(cases)
    out = []

    def say(text=""):
        out.append(text)

    run, mode, corner = report["run"]
    figures = report["figures"]
    say(f"power trace {options.top}: {options.build}, sign-off run of {options.signoff} ({report['verdict']}"
        f"{', release' if report['release'] else ''}), workload {run}, mode {mode}, corner {corner}")

    # POWER SPLIT
    # A hardened block counts at the power of its own sign-off run, which the note gives rounded.
    lanes = {}
    for cell, noted in report["lanes"].items():
        path = os.path.join(options.signoff, cell, "report.json")
        need(path)
        own = read_report(path)["figures"]["power_mw"]
        if abs(own - noted) > 0.0005 * noted:
            raise Failure(f"{path}: power_mw {own:.4f}, the top's note {noted}")
        lanes[cell] = own
    parts = collections.Counter()
    power = {}
    kinds = {}
    for name, cell, internal, switching, leakage, total in rows:
        power[name] = (internal, switching, leakage, total)
        if name not in design.instances:
            if cell in liberty or total != 0:
                raise Failure(f"{files['instances']}: {name} ({cell}) is not in the netlist")
            kinds[name] = "physical"
        elif cell in lanes:
            kinds[name] = "lane"
        elif liberty[cell]["kind"] == "macro":
            kinds[name] = "sram"
        elif liberty[cell]["kind"] == "physical":
            kinds[name] = "physical"
        else:
            kinds[name] = "cell"
        parts[kinds[name]] += total
    missing = set(design.instances) - set(power)
    if missing:
        raise Failure(f"{files['instances']}: {len(missing)} instances of the netlist are not listed, "
                      f"such as {sorted(missing)[0]}")
    copies = collections.Counter(design.instances[name][0] for name, kind in kinds.items() if kind in ("sram", "lane"))
    added = {cell: macro_mw[cell] * count for cell, count in copies.items() if cell in macro_mw}
    lane_mw = {cell: lanes[cell] * count for cell, count in copies.items() if cell in lanes}
    unknown = [cell for cell in copies if cell not in macro_mw and cell not in lanes and kinds and
               not any(liberty[cell]["pins"][pin]["direction"] for pin in liberty[cell]["pins"])]
    if unknown:
        raise Failure(f"no power for {', '.join(unknown)}")
    table_mw = mw(sum(parts.values()))
    total_mw = table_mw + sum(added.values()) + sum(lane_mw.values())
    if abs(total_mw - figures["power_mw"]) > 1e-6 * figures["power_mw"]:
        raise Failure(f"the table, the added macro power and the lanes give {total_mw:.6f} mW, "
                      f"sign-off {figures['power_mw']:.6f} mW")
    sums = [mw(sum(row[index] for row in rows)) for index in (2, 3, 4)]
    for value, key in zip(sums, ("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        if abs(value - figures[key]) > 1e-6 * max(1e-9, figures[key]):
            raise Failure(f"the table's {key} is {value:.6f}, sign-off {figures[key]:.6f}")
    sram_rows = {name: power[name][3] for name, kind in kinds.items() if kind == "sram"}
    macro_group = mw(sum(sram_rows.values())) + sum(added.values()) + sum(lane_mw.values())
    if abs(macro_group - figures["macro_power_mw"]) > 1e-6 * figures["macro_power_mw"]:
        raise Failure(f"the macros give {macro_group:.6f} mW, sign-off's macro group {figures['macro_power_mw']:.6f} mW")

    say()
    say("TOP POWER AT TT")
    split = [
        ("cells of the top (fill and taps aside)", mw(parts["cell"]),
         f"{sum(1 for kind in kinds.values() if kind == 'cell')} instances"),
        ("SRAM rows of the instance table", mw(parts["sram"]),
         ", ".join(f"{cell} x{copies[cell]}" for cell in sorted(copies) if cell not in lanes)),
        ("SRAM power that sign-off adds (power.macro_mw)", sum(added.values()),
         ", ".join(f"{cell} {macro_mw[cell]} mW x{copies[cell]}" for cell in sorted(added))),
        ("read lanes, each at its own run", sum(lane_mw.values()),
         ", ".join(f"{cell} {lanes[cell]:.4f} mW x{copies[cell]}" for cell in sorted(lane_mw))),
        ("fill and taps", mw(parts["physical"]), f"{sum(1 for kind in kinds.values() if kind == 'physical')} instances"),
        ("total", total_mw, f"sign-off power_mw {figures['power_mw']:.3f}"),
    ]
    say(table_text(["part", "mW", "share", "note"],
                   [(label, f"{value:.3f}", share(value / total_mw), note) for label, value, note in split],
                   ["<", ">", ">", "<"]))
    say(f"the instance table adds up to {table_mw:.3f} mW (internal {sums[0]:.3f}, switching {sums[1]:.3f}, "
        f"leakage {sums[2]:.3f}), as sign-off's internal, switching and leakage figures")
    say(f"sign-off's macro group, {figures['macro_power_mw']:.3f} mW, is the SRAM rows, the added SRAM power and the lanes")

    # CELL GROUPS
    network, sinks, stray = clock_network(design, [port for port in clocks if port in design.ports])
    if stray:
        raise Failure(f"a clock reaches {stray[0][0]}/{stray[0][1]}, which is no clock pin")
    units = assign_units(design)
    registers = [name for name in design.instances if design.kind(name) == "register"]
    group_of = {}
    for name, kind in kinds.items():
        if kind != "cell":
            continue
        cell_kind = design.kind(name)
        master = design.instances[name][0]
        if name in network:
            group_of[name] = {"gate": "clock gates", "buffer": "clock buffers and inverters",
                              "inverter": "clock buffers and inverters"}.get(cell_kind, "clock multiplexers")
        elif cell_kind == "register":
            group_of[name] = "registers"
        elif master in hold_cells:
            group_of[name] = "hold-delay cells"
        else:
            group_of[name] = "combinational"
    clock_pins = {}
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "clock_toggles"]
    for row in read_table(files["clock_pins"], columns):
        clock_pins[row["instance"]] = number(row, "internal_w", files["clock_pins"])
    if set(clock_pins) != set(registers):
        raise Failure(f"{files['clock_pins']}: {len(clock_pins)} registers, the netlist {len(registers)}")
    for name, watts in clock_pins.items():
        if watts > power[name][0] * (1 + 1e-6) + 1e-12:
            raise Failure(f"{files['clock_pins']}: {name} draws more at its clock pin than in all")
    group_names = ["clock buffers and inverters", "clock gates", "clock multiplexers", "registers", "hold-delay cells",
                   "combinational"]
    group_mw = collections.Counter()
    group_count = collections.Counter()
    for name, group in group_of.items():
        group_mw[group] += mw(power[name][3])
        group_count[group] += 1
    clock_pin_mw = mw(sum(clock_pins.values()))
    cells_mw = mw(parts["cell"])
    say()
    say("CELLS BY GROUP")
    rows_out = []
    for group in group_names:
        rows_out.append((group, group_count[group], f"{group_mw[group]:.3f}", share(group_mw[group] / cells_mw)))
        if group == "registers":
            rows_out.append(("  of which internal power at the clock pins", "", f"{clock_pin_mw:.3f}",
                             share(clock_pin_mw / cells_mw)))
    rows_out.append(("cells of the top", sum(group_count.values()), f"{cells_mw:.3f}", "100.0%"))
    say(table_text(["group", "cells", "mW", "share"], rows_out))
    with opened(files["groups"]) as source:
        signoff_groups = dict((name, group) for group, name in re.findall(r"^GROUP (\w+) (\S+)$", source.read(), re.M))
    if not signoff_groups:
        raise Failure(f"{files['groups']}: no GROUP lines")
    clock_cells = {name for name, group in signoff_groups.items() if group == "clock"}
    ours = {name for name, group in group_of.items() if group.startswith("clock")}
    say(f"clock network: {len(ours)} cells traced forward from {', '.join(sorted(clocks))} to {len(sinks)} clock pins; "
        f"sign-off's clock group {len(clock_cells)} cells ({figures['clock_power_mw']:.3f} mW), "
        f"{len(ours ^ clock_cells)} cells differ" + "".join(
            f"; {name} ({design.instances[name][0] if name in design.instances else '?'}) only in "
            f"{'this trace' if name in ours else 'sign-off'}" for name in sorted(ours ^ clock_cells)[:3]))
    say(f"sign-off's groups: clock {figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, "
        f"combinational {figures['combinational_power_mw']:.3f} mW")

    say()
    say("CELLS BY UNIT (mW)")
    lane_units = {name for name, kind in kinds.items() if kind == "lane"}
    unit_mw = collections.defaultdict(collections.Counter)
    for name, group in group_of.items():
        unit_mw[units[name]][group] += mw(power[name][3])
    for name, watts in clock_pins.items():
        unit_mw[units[name]]["clock pins"] += mw(watts)
    order = sorted(unit_mw, key=lambda unit: -sum(value for key, value in unit_mw[unit].items() if key != "clock pins"))
    rows_out = []
    for unit in order:
        values = unit_mw[unit]
        total = sum(value for key, value in values.items() if key != "clock pins")
        network_mw = values["clock buffers and inverters"] + values["clock gates"] + values["clock multiplexers"]
        rows_out.append((f"top cells at {unit}'s pins" if unit in lane_units else unit, f"{network_mw:.3f}",
                         f"{values['registers']:.3f}", f"{values['clock pins']:.3f}", f"{values['combinational']:.3f}",
                         f"{values['hold-delay cells']:.3f}", f"{total:.3f}"))
    say(table_text(["unit", "clock network", "registers", "(clock pins)", "combinational", "hold-delay", "total"], rows_out))
    say("cells not named after a unit count in the unit that all their loads belong to, else in tree/repair; "
        "the register's clock-pin power is part of its registers column")

    # CLOCK PIN ACTIVITY
    reference = activity.get("core_clk")
    if not reference or reference[0] <= 0:
        raise Failure(f"{files['activity']}: no activity of core_clk")
    cycle_rate = reference[0] / 2
    ratios = []
    for name in registers:
        key = f"{name}.{design.cell(name)['state']['clock']}"
        if key not in activity:
            raise Failure(f"{files['activity']}: no activity at {key}")
        ratios.append(activity[key][0] / reference[0])
    gated = sum(1 for ratio in ratios if ratio < 0.99)
    say()
    say(f"register clock pins: {statistics.mean(ratios):.3f} toggles per core_clk toggle, averaged over the top's "
        f"{len(ratios)} registers; {gated} of them toggle less than 0.99 as often")


    # CLOCK GATES OF THE TOP, MEASURED AT SS
    arrivals = read_arrivals(files["arrivals"])

    def clock_arrival(register):
        return pin_arrival(arrivals, register, design.cell(register)["state"]["clock"], files["arrivals"], clock=True)
    gates_table = {row["gate"]: row for row in read_table(files["gates"], ["gate", "cell", "slack_ps", "setup_ps",
                                                                           "uncertainty_ps", "pessimism_ps", "period_ps"])}
    gates = sorted(name for name in design.instances if design.kind(name) == "gate" and kinds.get(name) == "cell")
    if set(gates) != set(gates_table):
        raise Failure(f"{files['gates']}: {len(gates_table)} clock gates, the netlist {len(gates)}")
    behind = collections.defaultdict(list)
    for name in registers:
        gate = clock_gate_of(design, name)
        if gate:
            behind[gate].append(name)
    measured = []
    for gate in gates:
        roles = design.cell(gate)["gate"]
        if not behind[gate]:
            raise Failure(f"clock gate {gate} drives no register")
        clock_in = pin_arrival(arrivals, gate, roles["clock"], files["arrivals"], clock=True)
        clock_out = pin_arrival(arrivals, gate, roles["out"], files["arrivals"], clock=True)
        enable_in = pin_arrival(arrivals, gate, roles["enable"], files["arrivals"])
        leaves = [clock_arrival(name) for name in behind[gate]]
        row = gates_table[gate]
        period, setup, uncertainty, slack = (number(row, key, files["gates"]) for key in
                                             ("period_ps", "setup_ps", "uncertainty_ps", "slack_ps"))
        measured.append({"gate": gate, "unit": units[gate], "registers": len(behind[gate]), "delay": clock_out - clock_in,
                         "below": statistics.mean(leaves) - clock_out, "setup": setup, "uncertainty": uncertainty,
                         "slack": slack, "estimate": period + clock_in - setup - uncertainty - enable_in,
                         "power": mw(power[gate][3]), "period": period})
    period = measured[0]["period"]
    if any(gate["period"] != period for gate in measured):
        raise Failure(f"{files['gates']}: the gates' checks give several periods")
    gate_delay = statistics.mean(gate["delay"] for gate in measured)
    below = statistics.mean(gate["below"] for gate in measured)
    setup = statistics.mean(gate["setup"] for gate in measured)
    uncertainty = max(gate["uncertainty"] for gate in measured)
    gate_mw = statistics.mean(gate["power"] for gate in measured)
    say()
    say(f"CLOCK GATES OF THE TOP (SS, func; late arrivals in ps)")
    by_unit = collections.defaultdict(list)
    for gate in measured:
        by_unit[gate["unit"]].append(gate)
    say(table_text(["unit", "gates", "registers", "gate delay", "below gate", "ENA setup", "enable slack", "power mW"],
                   [(unit, len(found), sum(gate["registers"] for gate in found),
                     f"{statistics.mean(gate['delay'] for gate in found):.1f}",
                     f"{statistics.mean(gate['below'] for gate in found):.1f}",
                     f"{statistics.mean(gate['setup'] for gate in found):.1f}",
                     f"{min(gate['slack'] for gate in found):.1f}",
                     f"{statistics.mean(gate['power'] for gate in found):.4f}") for unit, found in sorted(by_unit.items())]))
    offsets = [gate["slack"] - gate["estimate"] for gate in measured]
    say(f"mean over {len(measured)} gates: gate delay {gate_delay:.1f} ps, tree below the gate {below:.1f} ps, "
        f"setup {setup:.1f} ps (up to {max(gate['setup'] for gate in measured):.1f}), uncertainty {uncertainty:.1f} ps, "
        f"power {gate_mw:.4f} mW a gate")
    say(f"the timer's enable slack less the estimate from these arrivals: {min(offsets):+.1f} to {max(offsets):+.1f} ps "
        f"(reconvergence credit and early capture clock, which the budgets below leave out)")

    def budget(clock_arrival):
        return period + clock_arrival - gate_delay - below - setup - uncertainty - margin_ps

    say(f"budget: an enable must arrive by period {period:.0f} + registers' clock arrival - gate delay - tree below "
        f"- setup - uncertainty - repair margin {margin_ps:.0f} ps")

    # UNITS AND ENABLE GROUPS
    enables, unresolved = {}, collections.Counter()
    for name in registers:
        if units[name] in lanes or not ENABLE_REGISTER.search(name):
            continue
        found, reason = register_enable(design, name, constants)
        if found:
            enables[name] = found
        else:
            unresolved[reason] += 1

    def net_activity(net):
        key = design.activity_key(net)
        if key not in activity:
            raise Failure(f"{files['activity']}: no activity at {key}")
        return activity[key]

    def net_arrival(net):
        name, pin = design.drivers.get(net, (None, None))
        if name is None:
            pins = [f"{load}/{load_pin}" for load, load_pin in design.loads.get(net, []) if load is not None]
            values = [max(arrivals[key]) for key in pins if key in arrivals]
            if not values:
                raise Failure(f"{files['arrivals']}: no arrival at the loads of port {pin}")
            return max(values)
        return pin_arrival(arrivals, name, pin, files["arrivals"])

    def load_share(found):
        if found["net"]:
            toggles, duty = net_activity(found["net"])
            return (duty if found["active_high"] else 1 - duty), toggles / cycle_rate, False
        # No net carries the enable: its leaves are taken as independent.
        duties = [net_activity(net)[1] for net in found["support"]]
        total = 0.0
        for value, bit in enumerate(found["pattern"]):
            if bit == "1":
                chance = 1.0
                for index, duty in enumerate(duties):
                    chance *= duty if (value >> index) & 1 else 1 - duty
                total += chance
        return total, None, True

    def register_names(names):
        counted = collections.Counter(re.sub(r"\[\d+\]", "[]", name.split("$")[0]) for name in names)
        text = ", ".join(f"{base.split('.', 1)[-1]} {count}" for base, count in counted.most_common(2))
        return text + (f", +{len(counted) - 2} more" if len(counted) > 2 else "")

    groups = collections.defaultdict(list)
    for name, found in enables.items():
        groups[units[name], found["key"]].append(name)
    listed = []
    for (unit, key), names in groups.items():
        if len(names) < MIN_GROUP:
            continue
        found = enables[names[0]]
        active, toggles, estimated = load_share(found)
        clock = min(clock_arrival(name) for name in names)
        enable_arrival = net_arrival(found["net"]) if found["net"] else max(net_arrival(net) for net in found["support"])
        required = budget(clock)
        clock_mw = mw(sum(clock_pins[name] for name in names))
        listed.append({"unit": unit, "names": names, "found": found, "active": active, "toggles": toggles,
                       "estimated": estimated, "clock_arrival": clock, "enable_arrival": enable_arrival,
                       "required": required, "slack": required - enable_arrival, "clock_mw": clock_mw,
                       "saving": clock_mw * (1 - active) - gate_mw})
    listed.sort(key=lambda group: (group["unit"], -len(group["names"])))

    say()
    say("REGISTERS BY UNIT")
    rows_out = []
    unit_names = sorted({units[name] for name in registers if units[name] not in lanes})
    for unit in unit_names:
        members = [name for name in registers if units[name] == unit]
        enabled = [name for name in members if ENABLE_REGISTER.search(name)]
        in_groups = sum(len(group["names"]) for group in listed if group["unit"] == unit)
        rows_out.append((unit, len(members), sum(1 for name in members if clock_gate_of(design, name)), len(enabled),
                         sum(1 for name in enabled if name in enables and enables[name]["net"]),
                         sum(1 for group in listed if group["unit"] == unit), in_groups,
                         f"{mw(sum(clock_pins[name] for name in members)):.3f}"))
    say(table_text(["unit", "registers", "behind a gate", "with enable", "enable on one net", f"groups of {MIN_GROUP}+",
                    "in those", "clock pins mW"], rows_out))
    say(f"enable registers whose multiplexer was not resolved: {sum(unresolved.values())} "
        f"({', '.join(f'{reason}: {count}' for reason, count in unresolved.most_common())})")

    say()
    say(f"ENABLE GROUPS OF {MIN_GROUP} OR MORE REGISTERS (activity: share of cycles that load; times in ps at SS)")
    # Groups of the same registers (one per bank, slice or lane) share a line: their count, their
    # flops together, the mean activity, the sums of power and the worst slack.
    alike = collections.defaultdict(list)
    for group in listed:
        alike[group["unit"], register_names(group["names"])].append(group)
    rows_out = []
    for (unit, names), members in alike.items():
        found = members[0]["found"]
        if found["net"]:
            net = f"{design.driver_text(found['net'])} ({'high' if found['active_high'] else 'low'})"
        else:
            net = "no one net: " + " ".join(design.driver_text(leaf) for leaf in found["support"])
        if len(members) > 1:
            net = f"{len(members)} nets, such as {net}"
        activities = [group["active"] for group in members]
        active = f"{100 * statistics.mean(activities):.2f}%" + (" est." if members[0]["estimated"] else "")
        if len(members) > 1:
            active += f" ({100 * min(activities):.2f} to {100 * max(activities):.2f})"
        worst = min(members, key=lambda group: group["slack"])
        rows_out.append((unit, names + (f" x{len(members)}" if len(members) > 1 else ""),
                         sum(len(group["names"]) for group in members), net, active,
                         f"{sum(group['clock_mw'] for group in members):.4f}",
                         f"{sum(group['saving'] for group in members):.4f}", f"{worst['clock_arrival']:.1f}",
                         f"{worst['enable_arrival']:.1f}", f"{worst['required']:.1f}", f"{worst['slack']:.1f}"))
    say(table_text(["unit", "registers", "flops", "enable net (load when)", "activity", "clock pins mW", "saving mW",
                    "clock", "enable", "required", "slack"], rows_out, ["<", "<", ">", "<"] + [">"] * 7))
    say("times of the group with the least slack; registers: the two most frequent, with their bits in the group")
    say("saving: clock-pin power times the share of cycles that hold, less one gate's power")

    # BANK TABLE
    by_base = {name.split("$")[0]: name for name in registers}

    def output_changes(name):
        key = f"{name}.{design.pins_of(name, 'output')[0][0]}"
        if key not in activity:
            raise Failure(f"{files['activity']}: no activity at {key}")
        return activity[key][0] / cycle_rate

    bank_rows = []
    bank_flops = {}
    for bank in range(BANKS):
        names = []
        for base, width in BANK_STATE:
            for bit in range(width):
                key = f"u_bank_table.{base}[{bank * width + bit}]"
                if key not in by_base:
                    # Release 1.4 keeps each bank's state in a generate block of its own.
                    field = base.removesuffix("_q")
                    key = f"u_bank_table.g_bank[{bank}].{field}" + (f"[{bit}]" if width > 1 else "")
                if key not in by_base:
                    raise Failure(f"no register {key} for bank {bank}")
                names.append(by_base[key])
        bank_flops[bank] = names
        changes = [output_changes(name) for name in names]
        starts = [sum(width for _, width in BANK_STATE[:index]) for index in range(4)]
        timers = [output_changes(names[starts[index]]) for index in range(3)]
        # A timer that counts down flips bit 0 in every cycle in which any of its bits changes, so
        # bit 0 stands for the whole timer; only a load can change it without bit 0.
        others = changes[starts[3]:]
        bank_rows.append({"low": max(changes), "middle": min(1.0, sum(timers) + sum(others)), "high": min(1.0, sum(changes)),
                          "timers": timers, "clock_mw": mw(sum(clock_pins[name] for name in names))})
    low = statistics.mean(row["low"] for row in bank_rows)
    middle = statistics.mean(row["middle"] for row in bank_rows)
    high = statistics.mean(row["high"] for row in bank_rows)
    per_bank_mw = statistics.mean(row["clock_mw"] for row in bank_rows)
    timer_rates = [statistics.mean(row["timers"][index] for row in bank_rows) for index in range(3)]
    bank_clock = min(clock_arrival(name) for names in bank_flops.values() for name in names)
    say()
    say("BANK TABLE STATE (act, rd, pre timers, open, known, act_by_block, pre_by_block, row, seq: "
        f"{len(bank_flops[0])} registers a bank)")
    say(f"share of cycles in which a bank's state changes, mean over {BANKS} banks, from each register's output toggles "
        f"per cycle: at least {share(low)} (its most active register); at most about {share(middle)} (each timer by its "
        f"bit 0, the other registers apart); at most {share(high)} (every register apart)")
    say(f"timer bit 0 toggles per cycle (a counting timer flips it every cycle): act {timer_rates[0]:.3f}, "
        f"rd {timer_rates[1]:.3f}, pre {timer_rates[2]:.3f}")
    say(f"clock pins of one bank's registers: {per_bank_mw:.4f} mW; a gate a bank saves "
        f"{BANKS * (per_bank_mw * (1 - middle) - gate_mw):.3f} mW over {BANKS} banks at the middle share "
        f"({BANKS * (per_bank_mw * (1 - high) - gate_mw):.3f} to "
        f"{BANKS * (per_bank_mw * (1 - low) - gate_mw):.3f} at the others), "
        f"the row and seq groups above included")

    say()
    say("ENABLE TERMS WITHOUT AN ENABLE IN THE NETLIST (SS, ps)")
    rows_out = []
    terms = []
    for unit, label, pattern in TERMS:
        if pattern.startswith("enable:"):
            chosen = [found for name, found in enables.items() if re.match(pattern.split(":", 1)[1], name)]
            if not chosen:
                # A netlist whose registers are already gated has no such enable; the row says so.
                rows_out.append((unit, label, "none", "-", "-", "not in this netlist"))
                continue
            arrival = max(net_arrival(found["net"]) if found["net"] else max(net_arrival(net) for net in found["support"])
                          for found in chosen)
        elif pattern.startswith("port:"):
            port = pattern.split(":", 1)[1]
            if port not in design.drivers:
                raise Failure(f"no port {port}")
            arrival = net_arrival(port)
        else:
            values = [max(value) for key, value in arrivals.items() if re.match(pattern, key)]
            if not values:
                rows_out.append((unit, label, "none", "-", "-", "not in this netlist"))
                continue
            arrival = max(values)
        members = [name for name in registers if units[name] == unit]
        clock = bank_clock if unit == "u_bank_table" else min(clock_arrival(name) for name in members)
        required = budget(clock)
        rows_out.append((unit, label, f"{arrival:.1f}", f"{clock:.1f}", f"{required:.1f}", f"{required - arrival:.1f}"))
        terms.append((unit, label, required - arrival))
    say(table_text(["unit", "term", "arrival", "clock", "required", "slack"], rows_out, ["<", "<", ">", ">", ">", ">"]))

    say()
    say("BUDGET BY UNIT (least slack of an enable at a new gate, SS, ps)")
    rows_out = []
    for unit in BUDGET_UNITS:
        own_groups = [group for group in listed if group["unit"] == unit]
        own_terms = [term for term in terms if term[0] == unit]
        worst_group = min(own_groups, key=lambda group: group["slack"]) if own_groups else None
        worst_term = min(own_terms, key=lambda term: term[2]) if own_terms else None
        misses = sum(1 for group in own_groups if group["slack"] < 0) + sum(1 for term in own_terms if term[2] < 0)
        rows_out.append((unit, len(own_groups),
                         f"{worst_group['slack']:.1f} {register_names(worst_group['names'])}" if worst_group else "-",
                         len(own_terms), f"{worst_term[2]:.1f} {worst_term[1]}" if worst_term else "-", misses))
    say(table_text(["unit", f"groups {MIN_GROUP}+", "least slack, group", "terms", "least slack, term", "miss"], rows_out,
                   ["<", ">", "<", ">", "<", ">"]))

    say()
    say(f"FREE-RUNNING REGISTER ARRAYS OF {MIN_GROUP} OR MORE (no enable; share of cycles in which any bit changes)")
    arrays = collections.defaultdict(list)
    for name in registers:
        if units[name] in lanes or name in enables or ENABLE_REGISTER.search(name) or clock_gate_of(design, name):
            continue
        arrays[units[name], re.sub(r"\[\d+\]", "[]", name.split("$")[0])].append(name)
    rows_out = []
    for (unit, base), names in arrays.items():
        if len(names) < MIN_GROUP:
            continue
        changes = [output_changes(name) for name in names]
        clock_mw = mw(sum(clock_pins[name] for name in names))
        most = min(1.0, sum(changes))
        rows_out.append((unit, base.split(".", 1)[1], len(names), f"{clock_mw:.4f}", share(max(changes)),
                         share(most), f"{clock_mw * (1 - most) - gate_mw:.4f}"))
    rows_out.sort(key=lambda row: -float(row[3]))
    say(table_text(["unit", "register", "flops", "clock pins mW", "at least", "at most", "saving mW"],
                   rows_out[:options.arrays], ["<", "<", ">", ">", ">", ">", ">"]))
    say(f"{len(rows_out)} arrays, the {min(len(rows_out), options.arrays)} with the most clock-pin power shown; saving: "
        f"one gate an array whose enable is on whenever a bit changes, at the 'at most' share")

    # TOTALS
    say()
    say("SAVING OF THE ENABLE GROUPS BY UNIT (groups that meet the budget and save more than their gate)")
    rows_out = []
    for unit in sorted({group["unit"] for group in listed}):
        chosen = [group for group in listed if group["unit"] == unit and group["slack"] >= 0 and group["saving"] > 0]
        rows_out.append((unit, len(chosen), sum(len(group["names"]) for group in chosen),
                         f"{sum(group['clock_mw'] for group in chosen):.3f}",
                         f"{sum(group['saving'] for group in chosen):.3f}"))
    say(table_text(["unit", "groups", "flops", "clock pins mW", "saving mW"], rows_out))
    met = [group for group in listed if group["slack"] >= 0]
    worth = [group for group in met if group["saving"] > 0]
    outside = [group for group in worth if group["unit"] != "u_bank_table"]
    say()
    say(f"groups of {MIN_GROUP}+: {len(listed)} with {sum(len(group['names']) for group in listed)} registers, "
        f"{mw(sum(clock_pins[name] for group in listed for name in group['names'])):.3f} mW at their clock pins; "
        f"{len(met)} meet the budget, {len(listed) - len(met)} miss it; {len(worth)} save more than their gate, "
        f"{sum(group['saving'] for group in worth):.3f} mW together, {sum(group['saving'] for group in outside):.3f} mW "
        f"outside the bank table")
    say(f"power trace: PASS {len(rows)} instances, {len(registers)} registers, {len(measured)} clock gates traced")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="build folder")
    parser.add_argument("signoff", help="its sign-off folder")
    parser.add_argument("--work", required=True, help="folder of the timer's tables (clock_pins, arrivals, gates)")
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--config", default=f"signoff/{TOP}.toml")
    parser.add_argument("--settings", default=f"flow/settings/{TOP}.tcl")
    parser.add_argument("--instances", help="instance table in place of sign-off's")
    parser.add_argument("--activity", help="activity script in place of sign-off's")
    parser.add_argument("--arrays", type=int, default=25, help="free-running arrays shown")
    parser.add_argument("--out", help="file for the tables")
    options = parser.parse_args()
    try:
        text = trace(options)
    except Failure as error:
        print(f"power trace: FAIL {error}")
        return 1
    if options.out:
        os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
        with open(options.out, "w") as out:
            out.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
