#!/usr/bin/env python3
import argparse
import bisect
import collections
import re
import sys

from spare_check import CheckError, read_def, read_lefs, statements

DECAP_MASTER = re.compile(r"^DECAPx\w*_ASAP7_75t_(R|L|SL)$")
DECAP_NAME = re.compile(r"^decap_\d+$")
ROUTE_START = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "NEW ")
CHECKED_LAYERS = ("M1", "V1")


class Decaps:
    # Boxes by row, each row's boxes sorted by their left edge, for a quick search.
    def __init__(self, boxes):
        rows = collections.defaultdict(list)
        for name, (left, bottom, right, top) in boxes.items():
            rows[(bottom, top)].append((left, right, name))
        self.keys = sorted(rows)
        self.bottoms = [key[0] for key in self.keys]
        self.height = max((top - bottom for bottom, top in self.keys), default=0)
        self.rows = {}
        for key in self.keys:
            entries = sorted(rows[key])
            reach, furthest = [], None
            for left, right, _ in entries:
                furthest = right if furthest is None else max(furthest, right)
                reach.append(furthest)
            self.rows[key] = ([entry[0] for entry in entries], reach, entries)

    def touching(self, left, bottom, right, top):
        found = []
        start = bisect.bisect_left(self.bottoms, bottom - self.height)
        stop = bisect.bisect_right(self.bottoms, top)
        for key in self.keys[start:stop]:
            if key[1] < bottom or key[0] > top:
                continue
            lefts, reach, entries = self.rows[key]
            index = bisect.bisect_right(lefts, right) - 1
            while index >= 0 and reach[index] >= left:
                if entries[index][1] >= left:
                    found.append(entries[index][2])
                index -= 1
        return found


# VIAS
def lef_vias(library, dbu):
    vias = {}
    for name, rects in library.vias.items():
        vias[name] = [(layer, tuple(round(value * dbu) for value in corners)) for layer, corners in rects]
    return vias


def def_vias(path, vias):
    # Vias of the DEF's own VIAS section, either as rectangles or from a via rule's parameters.
    with open(path) as source:
        for line in source:
            if line.startswith("VIAS "):
                break
            if line.startswith(("COMPONENTS ", "NETS ")):
                return
        for text in statements(source, ""):
            fields = text.split()
            name = fields[1]
            if "+ VIARULE" in text:
                vias[name] = rule_via(text)
            else:
                shapes = re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)\s+(?:\+\s*MASK\s+\d+\s+)?"
                                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if "POLYGON" in text or not shapes:
                    raise CheckError(f"{path}: cannot read via {name}")
                vias[name] = [(layer, tuple(int(value) for value in corners)) for layer, *corners in shapes]


def rule_via(text):
    def numbers(key, count):
        match = re.search(rf"\+\s*{key}" + r"\s+(-?\d+)" * count, text)
        return [int(value) for value in match.groups()] if match else None
    layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
    cut_width, cut_height = numbers("CUTSIZE", 2)
    space_x, space_y = numbers("CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
    rows, columns = numbers("ROWCOL", 2) or [1, 1]
    origin_x, origin_y = numbers("ORIGIN", 2) or [0, 0]
    offsets = numbers("OFFSET", 4) or [0, 0, 0, 0]
    if "+ PATTERN" in text:
        raise CheckError(f"via rule with a cut pattern: '{text[:80]}'")
    half_width = (columns * cut_width + (columns - 1) * space_x) / 2.0
    half_height = (rows * cut_height + (rows - 1) * space_y) / 2.0

    def box(grow_x, grow_y, shift_x, shift_y):
        x, y = origin_x + shift_x, origin_y + shift_y
        return (round(x - half_width - grow_x), round(y - half_height - grow_y),
                round(x + half_width + grow_x), round(y + half_height + grow_y))
    # The cut layer stands as the box around its whole array of cuts.
    return [(layers.group(1), box(bottom_x, bottom_y, offsets[0], offsets[1])),
            (layers.group(2), box(0, 0, 0, 0)),
            (layers.group(3), box(top_x, top_y, offsets[2], offsets[3]))]


# ROUTED SHAPES
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
TOKEN = re.compile(r"\(\s*[^)]*\)|[^\s()]+")


def route_shapes(path, vias, widths):
    # Every M1 and V1 shape of the signal and clock nets: M1 wires and patches, and the V1 cuts and
    # M1 enclosures of each via that holds V1. A net's use can follow its routing, so its shapes are
    # kept until its statement ends.
    checked_vias = {name for name, shapes in vias.items() if any(layer in CHECKED_LAYERS for layer, _ in shapes)}
    wanted = re.compile(r"\bM1\b|\bV1\b" + "".join(rf"|\b{re.escape(name)}\b" for name in sorted(checked_vias)))
    shapes = []
    lines = 0
    with open(path) as source:
        for line in source:
            if line.startswith("NETS "):
                break
        net = None
        for number, line in enumerate(source, 1):
            stripped = line.strip()
            if stripped.startswith("END NETS"):
                return shapes, lines
            if stripped.startswith("- "):
                net = stripped.split()[1]
                use = "SIGNAL"
                pending = []
            elif stripped.startswith(ROUTE_START):
                lines += 1
                if wanted.search(stripped):
                    route_line(stripped, net, vias, widths, pending, path)
            elif stripped and not stripped.startswith(("(", "+ ", ";")):
                raise CheckError(f"{path}: cannot read NETS line {number}: '{stripped[:80]}'")
            match = re.search(r"\+\s*USE\s+(\w+)", stripped) if "USE" in stripped else None
            if match:
                use = match.group(1)
            if stripped.endswith(";") and net is not None:
                if use not in ("POWER", "GROUND"):
                    shapes.extend(pending)
                net = None
    raise CheckError(f"{path}: no END NETS")


def route_line(text, net, vias, widths, shapes, path):
    tokens = TOKEN.findall(text.rstrip(";"))
    if tokens[0] == "+":
        tokens = tokens[2:]
    else:
        tokens = tokens[1:]
    layer = tokens[0]
    index = 1
    while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        index += 1 if tokens[index] == "TAPER" else 2
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token.startswith("("):
            match = POINT.fullmatch(token)
            if match is None:
                raise CheckError(f"{path}: cannot read point {token} of net {net}")
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            extension = int(match.group(3)) if match.group(3) else None
            point = (x, y, extension)
            if last is not None and layer == "M1":
                shapes.append((net, "M1 wire", wire_box(last, point, widths["M1"])))
            last = point
            index += 1
        elif token == "RECT":
            match = re.fullmatch(r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", tokens[index + 1])
            if match is None:
                raise CheckError(f"{path}: cannot read RECT of net {net}")
            if layer == "M1":
                left, bottom, right, top = (int(value) for value in match.groups())
                shapes.append((net, "M1 patch", (last[0] + left, last[1] + bottom, last[0] + right, last[1] + top)))
            index += 2
        elif token == "VIRTUAL":
            last = None
            index += 1
        elif token == "MASK":
            index += 2
        elif token in vias:
            if last is None:
                raise CheckError(f"{path}: via {token} of net {net} has no point")
            if index + 1 < len(tokens) and tokens[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                if tokens[index + 1] != "N":
                    raise CheckError(f"{path}: turned via {token} of net {net}")
                index += 1
            for via_layer, (left, bottom, right, top) in vias[token]:
                if via_layer in CHECKED_LAYERS:
                    box = (last[0] + left, last[1] + bottom, last[0] + right, last[1] + top)
                    shapes.append((net, f"{token} {via_layer}", box))
            index += 1
        else:
            raise CheckError(f"{path}: cannot read '{token}' in the routing of net {net}")


def wire_box(start, end, width):
    half = width // 2
    start_extension = half if start[2] is None else start[2]
    end_extension = half if end[2] is None else end[2]
    if start[1] == end[1]:
        (low, low_extension), (high, high_extension) = sorted([(start[0], start_extension), (end[0], end_extension)])
        return (low - low_extension, start[1] - half, high + high_extension, start[1] + half)
    if start[0] != end[0]:
        raise CheckError(f"diagonal wire from {start[:2]} to {end[:2]}")
    (low, low_extension), (high, high_extension) = sorted([(start[1], start_extension), (end[1], end_extension)])
    return (start[0] - half, low - low_extension, start[0] + half, high + high_extension)


# CHECK
def decap_cells(layout, library, faults):
    cells = {}
    for name, component in layout.components.items():
        is_decap = DECAP_MASTER.match(component.master) is not None
        if is_decap and library.macros[component.master].kind != "CORE SPACER":
            faults.append(f"{name}: master {component.master} is not a CORE SPACER in the LEF")
        if is_decap and not DECAP_NAME.match(name):
            faults.append(f"{name}: decap master {component.master} under a name other than decap_<n>")
        elif DECAP_NAME.match(name) and not is_decap:
            faults.append(f"{name}: master {component.master} is not a decap")
        if is_decap:
            cells[name] = component
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--routed", required=True, help="DEF written right after detailed routing")
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", action="append", default=[])
    options = parser.parse_args()
    try:
        return run(options)
    except CheckError as error:
        print(f"decaps {options.level}: FAIL {error}")
        return 1


def run(options):
    level = options.level
    library = read_lefs(options.lef)
    routed = read_def(options.routed, connections=False)
    final = read_def(options.final, connections=False)
    for layout in (routed, final):
        for component in layout.components.values():
            if component.master not in library.macros:
                raise CheckError(f"{layout.path}: master {component.master} is in no LEF read")
    dbu = final.dbu
    if "M1" not in library.layers:
        raise CheckError("no width for M1 in the LEFs read")
    widths = {"M1": round(library.layers["M1"] * dbu)}
    faults = []

    # PLACEMENT AGAINST THE ROUTED DEF
    before = decap_cells(routed, library, faults)
    after = decap_cells(final, library, faults)
    for name in sorted(before, key=natural):
        old = before[name]
        new = after.get(name)
        if old.status != "FIXED":
            faults.append(f"{name}: {old.status} in routed.def, not FIXED")
        if new is None:
            faults.append(f"{name}: in routed.def, not in final.def")
            continue
        if new.master != old.master:
            faults.append(f"{name}: master {old.master} in routed.def, {new.master} in final.def")
        if (new.x, new.y, new.orient) != (old.x, old.y, old.orient):
            faults.append(f"{name}: moved from ({old.x / dbu:.3f}, {old.y / dbu:.3f}) {old.orient} "
                          f"to ({new.x / dbu:.3f}, {new.y / dbu:.3f}) {new.orient}")
        if new.status != "FIXED":
            faults.append(f"{name}: {new.status} in final.def, not FIXED")
    for name in sorted(set(after) - set(before), key=natural):
        faults.append(f"{name}: in final.def, not in routed.def")
    if not before:
        faults.append(f"no decap cell in {options.routed}")

    # ROUTED SHAPES OVER DECAP
    vias = lef_vias(library, dbu)
    def_vias(options.final, vias)
    boxes = {name: final.box(component, library) for name, component in after.items()}
    index = Decaps(boxes)
    shapes, route_lines = route_shapes(options.final, vias, widths)
    over = 0
    for net, kind, box in shapes:
        for name in index.touching(*box):
            over += 1
            left, bottom, right, top = (value / dbu for value in box)
            faults.append(f"{name}: {kind} of net {net} at ({left:.3f}, {bottom:.3f}) ({right:.3f}, {top:.3f}) "
                          "touches its box")

    # REPORT
    by_master = collections.Counter(component.master for component in after.values())
    area = sum(library.macros[master].width * library.macros[master].height * count for master, count in by_master.items())
    masters = ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())) or "none"
    print(f"decaps {level}: note: decap cells by master: {masters}")
    print(f"decaps {level}: note: {len(shapes):,} M1 and V1 shapes of signal and clock nets against "
          f"{len(after):,} decap boxes, {route_lines:,} routing lines read")
    for fault in faults:
        print(f"decaps {level}: FAIL {fault}")
    counts = f"{len(after):,} decap cells in final.def, {len(before):,} in routed.def, {area:,.2f} um2"
    if faults:
        noun = "fault" if len(faults) == 1 else "faults"
        print(f"decaps {level}: FAIL {len(faults)} {noun} ({over} shapes over decap); {counts}")
        return 1
    print(f"decaps {level}: PASS {counts}, no M1 or V1 shape of a signal or clock net on a decap")
    return 0


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


if __name__ == "__main__":
    sys.exit(main())
