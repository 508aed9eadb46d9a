#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import numpy as np

SPARE_NAME = re.compile(r"^spare_(\d+)_(?:(tie)|([A-Za-z0-9]+)_(\d+))$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_BUFFER = re.compile(r"^(BUF|INV)x")
# Repair buffers scan_en and the scan hops with pairs of inverters as well as buffers and hold cells.
SCAN_BUFFER = re.compile(r"^(BUFx|INVx|HB\dx)")
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
HALO = re.compile(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)")
RECT = re.compile(r"RECT\s*(?:MASK\s+\d+\s*)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
METAL_NET = re.compile(r"^u_regs\.metal_revision\[(\d+)\]$")
METAL_TIE = re.compile(r"^u_regs\.u_metal_rev\.g_bit\[(\d+)\]\.g_(low|high)\.u_(low|high)$")


class CheckError(Exception):
    pass


# LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = self.height = 0.0
        self.pins = {}
        self.uses = {}

    def inputs(self):
        return sorted(pin for pin, direction in self.pins.items()
                      if direction == "INPUT" and self.uses.get(pin) not in ("POWER", "GROUND"))

    def outputs(self):
        return sorted(pin for pin, direction in self.pins.items() if direction == "OUTPUT")


class Library:
    def __init__(self):
        self.macros = {}
        self.sites = {}
        self.layers = {}
        self.vias = {}


def read_lefs(paths):
    library = Library()
    for path in paths:
        try:
            source = open(path)
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        with source:
            read_lef(source, library)
    return library


def read_lef(source, library):
    macro = pin = site = layer = via = None
    via_layer = None
    for line in source:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "PROPERTYDEFINITIONS":
            skip_section(source, "END PROPERTYDEFINITIONS")
        elif macro is not None:
            if pin is not None:
                if key == "DIRECTION":
                    macro.pins[pin] = words[1]
                elif key == "USE":
                    macro.uses[pin] = words[1]
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
            elif key == "CLASS":
                macro.kind = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE":
                macro.width, macro.height = float(words[1]), float(words[3])
            elif key == "PIN":
                pin = words[1]
                macro.pins.setdefault(pin, "INPUT")
            elif key == "END" and len(words) > 1 and words[1] == macro.name:
                library.macros[macro.name] = macro
                macro = None
        elif site is not None:
            if key == "SIZE":
                library.sites[site] = (float(words[1]), float(words[3]))
            elif key == "END":
                site = None
        elif layer is not None:
            if key == "WIDTH" and layer not in library.layers:
                library.layers[layer] = float(words[1])
            elif key == "END" and len(words) > 1 and words[1] == layer:
                layer = None
        elif via is not None:
            if key == "LAYER":
                via_layer = words[1]
            elif key == "RECT" and via_layer:
                corners = [float(word) for word in words[1:5]]
                library.vias[via].append((via_layer, corners))
            elif key == "END" and len(words) > 1 and words[1] == via:
                via = None
        elif key == "MACRO":
            macro = Macro(words[1])
        elif key == "SITE":
            site = words[1]
        elif key == "LAYER" and len(words) == 2:
            layer = words[1]
        elif key == "VIA" and len(words) >= 2:
            via = words[1]
            via_layer = None
            library.vias[via] = []


# DEF
class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient", "halo")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = 0
        self.orient = "N"
        self.halo = None


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = ""
        self.dbu = 1000
        self.rows = []
        self.components = {}
        self.ports = {}
        self.blockages = []
        self.net_pins = {}
        self.pin_net = {}

    def box(self, component, library):
        macro = library.macros[component.master]
        width = round(macro.width * self.dbu)
        height = round(macro.height * self.dbu)
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component.x, component.y, component.x + width, component.y + height


def statements(source, first):
    # Yields each statement of a section with its text joined, up to the END line.
    text = first
    for line in source:
        stripped = line.strip()
        if not text and stripped.startswith("END "):
            return
        text = f"{text} {stripped}" if text else stripped
        if stripped.endswith(";"):
            yield text
            text = ""


def read_def(path, connections=True):
    layout = Layout(path)
    try:
        source = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with source:
        for line in source:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "DESIGN":
                layout.design = words[1]
            elif key == "UNITS":
                layout.dbu = int(words[3])
            elif key == "ROW":
                # ROW name site x y orient DO columns BY rows STEP dx dy
                layout.rows.append((words[2], int(words[3]), int(words[4]), words[5], int(words[7]),
                                    int(words[9]), int(words[11]), int(words[12])))
            elif key == "COMPONENTS":
                read_components(source, layout)
            elif key == "PINS":
                for text in statements(source, ""):
                    fields = text.split()
                    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
                    layout.ports[fields[1]] = direction.group(1) if direction else "INOUT"
            elif key == "BLOCKAGES":
                for text in statements(source, ""):
                    if text.startswith("- PLACEMENT"):
                        layout.blockages.extend(tuple(int(value) for value in rect) for rect in RECT.findall(text))
            elif key == "SPECIALNETS":
                skip_section(source, "END SPECIALNETS")
            elif key == "NETS":
                if connections:
                    read_connections(source, layout)
                else:
                    skip_section(source, "END NETS")
    if not layout.components:
        raise CheckError(f"{path} has no COMPONENTS section")
    if connections and not layout.net_pins:
        raise CheckError(f"{path} has no NETS section")
    if not layout.rows:
        raise CheckError(f"{path} has no rows")
    return layout


def skip_section(source, end):
    for line in source:
        if line.strip().startswith(end):
            return


def read_components(source, layout):
    for text in statements(source, ""):
        fields = text.split()
        if len(fields) < 3 or fields[0] != "-":
            raise CheckError(f"{layout.path}: cannot read component '{text[:80]}'")
        component = Component(fields[1], fields[2])
        placement = PLACEMENT.search(text)
        if placement:
            component.status = placement.group(1)
            if placement.group(2) is not None:
                component.x, component.y = int(placement.group(2)), int(placement.group(3))
                component.orient = placement.group(4)
        halo = HALO.search(text)
        if halo:
            component.halo = tuple(int(value) for value in halo.groups())
        layout.components[component.name] = component


def read_connections(source, layout):
    # Routing lines are skipped; only each net's pins are kept.
    name = None
    pins = None
    for number, line in enumerate(source, 1):
        stripped = line.strip()
        if name is None:
            if stripped.startswith("END NETS"):
                return
            if not stripped.startswith("- "):
                if stripped:
                    raise CheckError(f"{layout.path}: cannot read NETS line {number}: '{stripped[:80]}'")
                continue
            fields = stripped.split(None, 2)
            name = fields[1]
            pins = []
            layout.net_pins[name] = pins
            stripped = fields[2] if len(fields) > 2 else ""
            header = True
        if header and not stripped.startswith(("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "NEW")):
            head, _, tail = stripped.partition("+")
            for instance, pin in PAIR.findall(head):
                if instance != "*":
                    pins.append((instance, pin))
                    layout.pin_net[(instance, pin)] = name
            if tail and "ROUTED" in tail:
                header = False
        else:
            header = False
            if not stripped.startswith(("+", "NEW", ";")) and stripped:
                raise CheckError(f"{layout.path}: cannot read NETS line {number}: '{stripped[:80]}'")
        if stripped.endswith(";"):
            name = None
    raise CheckError(f"{layout.path}: NETS section without its END")


# SETTINGS
def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth, start = 1, index + 1
            index += 1
            while index < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            if depth:
                raise ValueError("open brace")
            words.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def read_settings(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    try:
        start = next(number for number, line in enumerate(lines) if line.strip() == "# SPARE CELLS")
    except StopIteration:
        raise CheckError(f"{path} has no SPARE CELLS section")
    values = {}
    pending = ""
    for number in range(start + 1, len(lines)):
        line = lines[number].strip()
        if not pending and re.match(r"^#\s*[A-Z][A-Z0-9 ,/-]*$", line):
            break
        if not pending and (not line or line.startswith("#")):
            continue
        statement = f"{pending} {line}" if pending else line
        code = re.sub(r";\s*#.*$", "", statement)
        if code.count("{") > code.count("}"):
            pending = statement
            continue
        pending = ""
        try:
            words = tcl_words(code)
        except ValueError:
            words = []
        if len(words) != 3 or words[0] != "set":
            raise CheckError(f"{path} line {number + 1}: cannot read '{line}'")
        values[words[1]] = words[2]
    if pending:
        raise CheckError(f"{path}: unclosed brace in the SPARE CELLS section")
    for name in ("spare_cells", "spare_tie", "spare_spacing"):
        if name not in values:
            raise CheckError(f"{path}: SPARE CELLS section sets no {name}")
    words = values["spare_cells"].split()
    if not words or len(words) % 3:
        raise CheckError(f"{path}: spare_cells is not a list of master, kind and count")
    kinds = {}
    for master, kind, count in zip(words[0::3], words[1::3], words[2::3]):
        if not re.match(r"^[A-Za-z0-9]+$", kind) or kind == "tie" or kind in kinds:
            raise CheckError(f"{path}: spare_cells kind '{kind}' is not a new plain name")
        if not count.isdigit() or int(count) < 1:
            raise CheckError(f"{path}: spare_cells count '{count}' of {kind}")
        kinds[kind] = (master, int(count))
    try:
        spacing = float(values["spare_spacing"])
    except ValueError:
        raise CheckError(f"{path}: spare_spacing '{values['spare_spacing']}' is not a number")
    return kinds, values["spare_tie"], spacing, values.get("spare_clock", "core_clk")


# SPARE RULES
class Netlist:
    def __init__(self, layout, library):
        self.layout = layout
        self.library = library

    def master(self, instance):
        return self.library.macros.get(self.layout.components[instance].master)

    def drives(self, instance, pin):
        if instance == "PIN":
            return self.layout.ports.get(pin) == "INPUT"
        macro = self.master(instance)
        return macro is not None and macro.pins.get(pin) == "OUTPUT"

    def driver(self, net):
        drivers = [pair for pair in self.layout.net_pins.get(net, ()) if self.drives(*pair)]
        return drivers[0] if len(drivers) == 1 else None

    def trace_back(self, net, through):
        # Follows a net's driver back through single-input cells whose master matches through, and
        # counts the inverters passed.
        seen = set()
        inversions = 0
        while net not in seen:
            seen.add(net)
            pair = self.driver(net)
            if pair is None or pair[0] == "PIN":
                return pair, inversions
            macro = self.master(pair[0])
            inputs = macro.inputs()
            if not through.match(macro.name) or len(inputs) != 1:
                return pair, inversions
            inversions += macro.name.startswith("INV")
            net = self.layout.pin_net.get((pair[0], inputs[0]))
            if net is None:
                return pair, inversions
        return None, inversions

    def reaches_forward(self, net, accept):
        queue, seen = [net], {net}
        while queue:
            net = queue.pop()
            for instance, pin in self.layout.net_pins.get(net, ()):
                if accept(instance, pin):
                    return True
                if instance == "PIN":
                    continue
                macro = self.master(instance)
                if macro and SCAN_BUFFER.match(macro.name) and pin in macro.inputs():
                    for output in macro.outputs():
                        following = self.layout.pin_net.get((instance, output))
                        if following and following not in seen:
                            seen.add(following)
                            queue.append(following)
        return False

    def describe(self, pair):
        if pair is None:
            return "no single driver"
        if pair[0] == "PIN":
            return f"port {pair[1]}"
        return f"{pair[0]}/{pair[1]} ({self.layout.components[pair[0]].master})"


def check_gate(netlist, name, tie_net, edited=()):
    faults = []
    macro = netlist.master(name)
    for pin in macro.inputs():
        if pin in edited:
            continue
        net = netlist.layout.pin_net.get((name, pin))
        if net is None:
            faults.append(f"input {pin} open")
        elif net != tie_net:
            faults.append(f"input {pin} on {net}, not {tie_net}")
    for pin in macro.outputs():
        net = netlist.layout.pin_net.get((name, pin))
        if net is not None and pin not in edited:
            faults.append(f"output {pin} on net {net}")
    return faults


def check_tie(netlist, name, group, tie_net):
    macro = netlist.master(name)
    outputs = macro.outputs()
    if len(outputs) != 1:
        return [f"master {macro.name} has {len(outputs)} outputs"]
    net = netlist.layout.pin_net.get((name, outputs[0]))
    if net != tie_net:
        return [f"output {outputs[0]} on {net or 'no net'}, not {tie_net}"]
    faults = []
    for instance, pin in netlist.layout.net_pins[net]:
        match = SPARE_NAME.match(instance)
        if instance != name and (match is None or int(match.group(1)) != group):
            faults.append(f"{tie_net} also reaches {instance}/{pin}, outside group {group}")
    return faults


def is_scan_input(netlist, instance, pin, flop):
    if instance == "PIN":
        return pin.startswith("scan_out")
    if instance == flop:
        return False
    macro = netlist.master(instance)
    if macro is None:
        return False
    if macro.kind.startswith("BLOCK"):
        return pin.startswith("scan_in")
    return pin == "SI" and "QN" in macro.pins


def check_flop(netlist, name, group, tie_net, clock, clock_mux, edited=()):
    faults = []
    pin_net = netlist.layout.pin_net
    macro = netlist.master(name)
    for pin in ("D", "CLK", "SE", "SI", "QN"):
        if pin not in macro.pins:
            return [f"master {macro.name} has no pin {pin}"]

    # DATA
    if "D" not in edited and pin_net.get((name, "D")) != tie_net:
        faults.append(f"D on {pin_net.get((name, 'D')) or 'no net'}, not {tie_net}")

    # CLOCK
    net = pin_net.get((name, "CLK"))
    if "CLK" in edited:
        pass
    elif net is None:
        faults.append("CLK open")
    else:
        source, _ = netlist.trace_back(net, CLOCK_BUFFER)
        verdict = clock_source(netlist, source, clock, clock_mux)
        if verdict:
            faults.append(f"CLK on {net}: {verdict}")

    # SCAN ENABLE
    net = pin_net.get((name, "SE"))
    if "SE" in edited:
        pass
    elif net is None:
        faults.append("SE open")
    else:
        source, inversions = netlist.trace_back(net, SCAN_BUFFER)
        if source != ("PIN", "scan_en"):
            faults.append(f"SE on {net}, driven from {netlist.describe(source)}, not scan_en")
        elif inversions % 2:
            faults.append(f"SE on {net}, scan_en through {inversions} inverters")

    # SCAN CHAIN
    net = pin_net.get((name, "SI"))
    source = netlist.trace_back(net, SCAN_BUFFER)[0] if net else None
    if "SI" in edited:
        pass
    elif net is None:
        faults.append("SI open")
    elif not scan_output(netlist, source, name):
        faults.append(f"SI on {net}, driven from {netlist.describe(source)}, not a scan output")
    net = pin_net.get((name, "QN"))
    if "QN" in edited:
        pass
    elif net is None:
        faults.append("QN open")
    elif not netlist.reaches_forward(net, lambda instance, pin: is_scan_input(netlist, instance, pin, name)):
        faults.append(f"QN on {net} reaches no scan input or scan_out port")
    return faults


def scan_output(netlist, source, flop):
    if source is None:
        return False
    instance, pin = source
    if instance == "PIN":
        return pin.startswith("scan_in")
    if instance == flop:
        return False
    macro = netlist.master(instance)
    if macro.kind.startswith("BLOCK"):
        return pin.startswith("scan_out")
    return pin == "QN" and "SI" in macro.pins


def clock_source(netlist, source, clock, clock_mux):
    if source == ("PIN", clock):
        return ""
    if source is None or source[0] == "PIN":
        return f"driven from {netlist.describe(source)}, not {clock}"
    macro = netlist.master(source[0])
    if macro.name.startswith("ICG"):
        return f"below clock gate {source[0]}"
    if macro.name == clock_mux:
        for pin in macro.inputs():
            net = netlist.layout.pin_net.get((source[0], pin))
            if net and netlist.trace_back(net, CLOCK_BUFFER)[0] == ("PIN", clock):
                return ""
    return f"driven from {netlist.describe(source)}, not {clock}"


# SITES
def worst_site(layout, library, centres, limit):
    # Each site is judged at its centre. Sites under a macro, a block or a placement blockage are left out.
    obstacles = list(layout.blockages)
    for component in layout.components.values():
        macro = library.macros[component.master]
        if not macro.kind.startswith("CORE") and component.status != "UNPLACED":
            left, bottom, right, top = layout.box(component, library)
            if component.halo:
                left -= component.halo[0]
                bottom -= component.halo[1]
                right += component.halo[2]
                top += component.halo[3]
            obstacles.append((left, bottom, right, top))
    obstacles = np.array(obstacles, dtype=np.int64).reshape(-1, 4)
    centre_x = np.array([centre[0] for centre in centres])[:, None]
    centre_y = np.array([centre[1] for centre in centres])[:, None]
    worst = (-1.0, 0.0, 0.0)
    sites = beyond = 0
    for site, x, y, orient, columns, count, step_x, step_y in layout.rows:
        if site not in library.sites:
            raise CheckError(f"site {site} of the rows is in no LEF read")
        width, height = (round(size * layout.dbu) for size in library.sites[site])
        for index in range(count):
            left = x + np.arange(columns, dtype=np.int64) * step_x
            bottom = y + index * step_y
            keep = np.ones(columns, dtype=bool)
            near = obstacles[(obstacles[:, 1] < bottom + height) & (obstacles[:, 3] > bottom)]
            for obstacle in near:
                keep &= ~((left < obstacle[2]) & (left + width > obstacle[0]))
            if not keep.any():
                continue
            site_x = left[keep] + width / 2.0
            site_y = bottom + height / 2.0
            distance = (np.abs(site_x[None, :] - centre_x) + np.abs(site_y - centre_y)).min(axis=0)
            sites += len(distance)
            beyond += int((distance > limit).sum())
            far = int(distance.argmax())
            if distance[far] > worst[0]:
                worst = (float(distance[far]), float(site_x[far]), site_y)
    return worst, sites, beyond


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--dont-touch", required=True, help="instance and flag per line, from the database")
    parser.add_argument("--metal-revision", type=int, default=0, help="bits of the metal revision field")
    parser.add_argument("--edits", help="metal-only edit list, instance, pin and net per line")
    options = parser.parse_args()
    try:
        return run(options)
    except CheckError as error:
        print(f"spares {options.level}: FAIL {error}")
        return 1


def read_dont_touch(path):
    flags = {}
    try:
        with open(path) as source:
            for number, line in enumerate(source, 1):
                words = line.split()
                if len(words) != 2 or words[1] not in ("0", "1"):
                    raise CheckError(f"{path} line {number}: cannot read '{line.strip()}'")
                flags[words[0]] = words[1] == "1"
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    return flags


# EDIT LIST
def read_edits(path):
    edits = {}
    try:
        source = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with source:
        for number, line in enumerate(source, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 3:
                raise CheckError(f"{path} line {number}: cannot read '{line.strip()}'")
            instance, pin, net = words
            if (instance, pin) in edits:
                raise CheckError(f"{path} line {number}: {instance}/{pin} is named twice")
            edits[(instance, pin)] = None if net == "-" else net
    if not edits:
        raise CheckError(f"{path} names no pin")
    return edits


def check_edits(layout, library, edits):
    # The list spells names without DEF escapes, and each pin must be on exactly the net that it gives.
    names = {name.replace("\\", ""): name for name in layout.components}
    faults = collections.defaultdict(list)
    edited = collections.defaultdict(set)
    for (instance, pin), net in edits.items():
        name = names.get(instance)
        if name is None:
            faults[instance].append(f"named by the edit list, not in {layout.path}")
            continue
        edited[name].add(pin)
        if pin not in library.macros[layout.components[name].master].pins:
            faults[name].append(f"{layout.components[name].master} has no pin {pin}, which the edit list names")
            continue
        found = layout.pin_net.get((name, pin))
        found = found.replace("\\", "") if found else None
        if found != net:
            faults[name].append(f"{pin} on {found or 'no net'}, the edit list gives {net or 'no net'}")
    return edited, faults


def run(options):
    level = options.level
    kinds, tie_master, spacing, clock = read_settings(options.settings)
    clock_mux = settings_value(options.settings, "clock_mux_cell")
    library = read_lefs(options.lef)
    for master, _ in list(kinds.values()) + [(tie_master, 0)]:
        if master not in library.macros:
            raise CheckError(f"spare master {master} is in no LEF read")
    dont_touch = read_dont_touch(options.dont_touch)
    layout = read_def(options.def_path)
    for component in layout.components.values():
        if component.master not in library.macros:
            raise CheckError(f"{options.def_path}: master {component.master} of {component.name} is in no LEF read")
    netlist = Netlist(layout, library)
    dbu = layout.dbu
    edits = read_edits(options.edits) if options.edits else {}
    edited, edit_faults = check_edits(layout, library, edits) if edits else ({}, {})

    # GROUPS
    groups = collections.defaultdict(dict)
    faults = collections.defaultdict(list)
    for name in sorted(layout.components):
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match is None:
            faults[name].append("name is not spare_<group>_<kind>_<index> or spare_<group>_tie")
            continue
        group = int(match.group(1))
        kind = match.group(2) or match.group(3)
        if kind == "tie":
            groups[group][("tie", 0)] = name
            expected = tie_master
        elif kind not in kinds:
            faults[name].append(f"kind {kind} is not in spare_cells")
            continue
        else:
            index = int(match.group(4))
            expected, count = kinds[kind]
            if index >= count:
                faults[name].append(f"index {index}, but spare_cells gives a group {count} {kind}")
                continue
            groups[group][(kind, index)] = name
        if layout.components[name].master != expected:
            faults[name].append(f"master {layout.components[name].master}, spare_cells asks for {expected}")

    # RULES
    # A taken spare is judged by the edit list on the pins that it names and by its kind's rule on the
    # rest. Its dont_touch flag is not judged, because the metal-only stage may clear it.
    taken = {name for cells in groups.values() for (kind, _), name in cells.items() if kind != "tie" and name in edited}
    for group, cells in groups.items():
        tie_net = f"spare_{group}_tie_net"
        for (kind, _), name in cells.items():
            if faults[name]:
                continue
            pins = edited.get(name, set())
            if kind == "tie":
                faults[name].extend(check_tie(netlist, name, group, tie_net))
            elif kind == "flop":
                faults[name].extend(check_flop(netlist, name, group, tie_net, clock, clock_mux, pins))
            else:
                faults[name].extend(check_gate(netlist, name, tie_net, pins))
            if kind != "flop" and name not in taken:
                if name not in dont_touch:
                    faults[name].append("not in the database")
                elif not dont_touch[name]:
                    faults[name].append("not dont_touch in the database")
    spare_set = {name for cells in groups.values() for name in cells.values()}
    other_faults = {}
    for name, texts in edit_faults.items():
        if name in spare_set:
            faults[name].extend(texts)
        else:
            other_faults[name] = texts

    # COMPLETE GROUPS
    # A group with a taken cell is no longer complete. It still counts for the spacing before the change.
    complete = {}
    changed = {}
    missing = {}
    wanted = [("tie", 0)] + [(kind, index) for kind, (_, count) in kinds.items() for index in range(count)]
    for group in sorted(groups):
        cells = groups[group]
        absent = [f"{kind}_{index}" if kind != "tie" else "tie" for kind, index in wanted if (kind, index) not in cells]
        broken = [name for name in cells.values() if faults[name]]
        if absent or broken:
            missing[group] = absent
            continue
        centres = []
        for name in cells.values():
            left, bottom, right, top = layout.box(layout.components[name], library)
            centres.append(((left + right) / 2.0, (bottom + top) / 2.0))
        centre = tuple(sum(values) / len(values) for values in zip(*centres))
        if any(name in taken for name in cells.values()):
            changed[group] = centre
        else:
            complete[group] = centre

    # REPORT
    spare_names = [name for cells in groups.values() for name in cells.values()]
    by_kind = collections.Counter(kind for cells in groups.values() for kind, _ in cells)
    spare_area = sum(area(layout, library, name) for name in spare_names)
    cell_area = sum(area(layout, library, name) for name, component in layout.components.items()
                    if library.macros[component.master].kind.startswith("CORE") and not PHYSICAL.match(component.master))
    failures = []
    for name in sorted(faults):
        for fault in faults[name]:
            print(f"spares {level}: FAIL {name}: {fault}")
    broken = sum(1 for name in faults if faults[name])
    if broken:
        failures.append(f"{broken} broken spare {'cell' if broken == 1 else 'cells'}")
    for group in sorted(missing):
        text = f"missing {', '.join(missing[group])}" if missing[group] else "holds a broken spare"
        print(f"spares {level}: FAIL group {group} incomplete: {text}")
    if missing:
        failures.append(f"{len(missing)} of {len(groups)} groups incomplete")
    for name in sorted(other_faults):
        for fault in other_faults[name]:
            print(f"spares {level}: FAIL {name}: {fault}")
    if other_faults:
        failures.append(f"{len(other_faults)} edited cells other than spares not as the edit list gives them")
    if edits:
        changed_text = ", ".join(str(group) for group in sorted(changed)) or "none"
        print(f"spares {level}: note: edit list {options.edits}: {len(edits)} pins, {len(taken)} spare cells taken, "
              f"groups changed: {changed_text}")
    kinds_text = ", ".join(f"{kind} {by_kind[kind]}" for kind in list(kinds) + ["tie"])
    print(f"spares {level}: note: {len(groups)} groups, {len(complete)} complete; cells by kind: {kinds_text}")
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    print(f"spares {level}: note: spare cell area {spare_area:,.2f} um2, {share:.2f}% of {cell_area:,.2f} um2 "
          "of standard cells (fill, decap and taps left out)")

    # METAL REVISION
    if options.metal_revision:
        faulty = check_metal_revision(netlist, options.metal_revision, level, edits)
        if faulty:
            failures.append(f"{faulty} of {options.metal_revision} metal revision bits without their tie pair")

    if not groups:
        failures.insert(0, "no spare group")
        worst = None
    elif not complete and not changed:
        failures.append("no complete spare group")
        worst = None
    else:
        before = list(complete.values()) + list(changed.values())
        (distance, site_x, site_y), sites, beyond = worst_site(layout, library, before, spacing * dbu)
        distance /= dbu
        worst = f"worst site {distance:.1f} um from a group (limit {spacing:g} um) at ({site_x / dbu:.3f}, {site_y / dbu:.3f})"
        if edits:
            worst = f"{worst} before the change"
        print(f"spares {level}: note: {sites:,} sites, {beyond:,} of them beyond spare_spacing")
        if distance > spacing:
            failures.append(f"{beyond:,} sites farther than spare_spacing from a complete group, {worst}")

    # SPACING AFTER THE CHANGE
    # A figure for the record, never a failure: the groups left complete against every site.
    if edits and complete:
        (distance, site_x, site_y), _, beyond = worst_site(layout, library, list(complete.values()), spacing * dbu)
        distance /= dbu
        verdict = "met" if distance <= spacing else f"not met at {beyond:,} sites"
        print(f"spares {level}: figure: spacing after the change: worst {distance:.1f} um at ({site_x / dbu:.3f}, "
              f"{site_y / dbu:.3f}), {len(complete)} of {len(groups)} groups complete; spare_spacing {spacing:g} um {verdict}")
    elif edits:
        print(f"spares {level}: figure: spacing after the change: no complete group left, of {len(groups)}")
    if failures:
        print(f"spares {level}: FAIL {'; '.join(failures)}")
        return 1
    taken_text = f", {len(taken)} taken by the edit list" if edits else ""
    print(f"spares {level}: PASS {len(complete)} groups, {len(spare_names):,} spare cells{taken_text}, {worst}")
    return 0


def settings_value(path, name):
    with open(path) as source:
        for line in source:
            match = re.match(rf"^set\s+{name}\s+(\S+)", line)
            if match:
                return match.group(1)
    return None


def area(layout, library, name):
    macro = library.macros[layout.components[name].master]
    return macro.width * macro.height


def check_metal_revision(netlist, bits, level, edits):
    layout = netlist.layout
    ties = collections.defaultdict(list)
    for name in layout.components:
        match = METAL_TIE.match(name.replace("\\", ""))
        if match:
            ties[int(match.group(1))].append(name)
    nets = {}
    for net in layout.net_pins:
        match = METAL_NET.match(net.replace("\\", ""))
        if match:
            nets[int(match.group(1))] = net
    # A bit whose net the edit list names must be driven from the pin that the list puts on it.
    listed = {}
    for (instance, pin), net in edits.items():
        match = METAL_NET.match(net or "")
        if match and METAL_TIE.match(instance):
            listed[int(match.group(1))] = (instance, pin)
    row_height = round(next(iter(netlist.library.sites.values()))[1] * layout.dbu)
    faulty = 0
    value = 0
    for bit in range(bits):
        text, high = metal_bit(netlist, bit, nets.get(bit), ties[bit], row_height, listed.get(bit))
        value |= high << bit
        if text.startswith("bit"):
            print(f"spares {level}: note: metal revision {text}")
        else:
            faulty += 1
            print(f"spares {level}: FAIL metal revision bit {bit}: {text}")
    if edits and not faulty:
        print(f"spares {level}: note: metal revision reads 0x{value:0{(bits + 3) // 4}X}, "
              f"bits named by the edit list: {', '.join(str(bit) for bit in sorted(listed)) or 'none'}")
    return faulty


# A metal-only change moves the bit's net to the pair's other tie. Legalization moves the pair apart
# by a few sites, and the check allows it up to this distance between centres.
TIE_PAIR_UM = 3.0


def metal_bit(netlist, bit, net, ties, row_height, listed=None):
    layout = netlist.layout
    tie_kind = {"low": "TIELO", "high": "TIEHI"}
    if net is None:
        return f"no net u_regs.metal_revision[{bit}]", 0
    driver = netlist.driver(net)
    match = METAL_TIE.match(driver[0].replace("\\", "")) if driver and driver[0] != "PIN" else None
    if match is None or int(match.group(1)) != bit:
        return f"{net} driven from {netlist.describe(driver)}", 0
    if listed and (driver[0].replace("\\", ""), driver[1]) != listed:
        return f"{net} driven from {netlist.describe(driver)}, the edit list gives {listed[0]}/{listed[1]}", 0
    used = match.group(3)
    other = "high" if used == "low" else "low"
    if not layout.components[driver[0]].master.startswith(tie_kind[used]):
        return f"{driver[0]} is a {layout.components[driver[0]].master}", 0
    partners = [name for name in ties if name != driver[0]
                and layout.components[name].master.startswith(tie_kind[other])]
    if len(partners) != 1:
        return f"{len(partners)} {tie_kind[other]} cells in g_bit[{bit}], not one", 0
    first = layout.box(layout.components[driver[0]], netlist.library)
    second = layout.box(layout.components[partners[0]], netlist.library)
    rows_apart = round(abs(first[1] - second[1]) / row_height)
    distance = (abs(first[0] + first[2] - second[0] - second[2])
                + abs(first[1] + first[3] - second[1] - second[3])) / 2.0 / layout.dbu
    text = f"u_{used} to u_{other} {distance:.2f} um between centres, {rows_apart} rows apart"
    if distance > TIE_PAIR_UM:
        return f"{text} (limit {TIE_PAIR_UM:g} um)", 0
    return f"bit {bit}: {text}", int(used == "high")


if __name__ == "__main__":
    sys.exit(main())
