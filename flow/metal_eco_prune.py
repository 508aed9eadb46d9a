"""Wiring kept by the metal-only stage: pruning of cut pins' branches and splicing of tap branches."""

import collections
import json
import re
import sys

import networkx

# Wiring that a metal-only change may remove or add, by layer
LOWER_METALS = {"M1", "M2", "M3"}
LOWER_CUTS = {"V1", "V2"}

STATEMENT = re.compile(
    r"^      (\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \)"
    r"(?: \( (\*|-?\d+) (\*|-?\d+) \)| RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)| ([^\s;]\S*))?"
    r"(?: ([^\s;]\S*))?\s*( ;)?\n?$")
PIN = re.compile(r"\( (\S+) (\S+) \)")


def fail(message):
    sys.exit(f"metal eco: {message}")


def read_geometry(path):
    geometry = {"layers": {}, "vias": collections.defaultdict(list), "via_cuts": {}, "nets": {}, "pins": []}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "units":
                geometry["units"] = int(fields[1])
            elif kind == "layer":
                geometry["layers"][fields[1]] = {"type": fields[2], "width": int(fields[3])}
            elif kind == "via":
                geometry["vias"][fields[1]].append((fields[2], *map(int, fields[3:7])))
            elif kind == "viacut":
                geometry["via_cuts"][fields[1]] = fields[2]
            elif kind == "net":
                geometry["nets"][fields[1]] = {}
            elif kind == "pin":
                net, state, inst, pin, layer = fields[1:6]
                geometry["pins"].append((net, state, inst, pin, layer, tuple(map(int, fields[6:10]))))
            else:
                fail(f"unknown line in {path}: {line.strip()}")
    return geometry


def net_records(text, names):
    """Records of the named nets in a DEF's NETS section, as written."""
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS\n", start)
    if start < 0 or end < 0:
        fail("the DEF has no NETS section")
    records = {}
    for match in re.finditer(r"^    - (\S+)", text[start:end], re.M):
        if match.group(1) in names:
            first = start + match.start()
            last = text.find("\n    - ", first + 1)
            records[match.group(1)] = text[first + 0:(last if 0 <= last < end else end) + 1]
    return records


def split_record(record):
    """Header (name, pins and properties) and the routing statements of a net record."""
    lines = record.splitlines(keepends=True)
    for index, line in enumerate(lines):
        if line.startswith("      + ROUTED "):
            return "".join(lines[:index]), lines[index:]
    return record, []


def parse_statement(line, geometry):
    match = STATEMENT.match(line)
    if not match:
        fail(f"unparsed routing statement: {line.rstrip()}")
    keyword, layer, x, y, x2, y2, rx1, ry1, rx2, ry2, via, tail, _ = match.groups()
    x, y = int(x), int(y)
    if layer not in geometry["layers"]:
        fail(f"unknown layer in {line.rstrip()}")
    element = {"line": line, "layer": layer, "length": 0, "shapes": []}
    if x2 is not None:
        end_x = x if x2 == "*" else int(x2)
        end_y = y if y2 == "*" else int(y2)
        half = geometry["layers"][layer]["width"] // 2
        element.update(kind="segment", length=abs(end_x - x) + abs(end_y - y))
        element["shapes"].append((layer, min(x, end_x) - half, min(y, end_y) - half,
                                  max(x, end_x) + half, max(y, end_y) + half))
        via = tail
    elif rx1 is not None:
        element.update(kind="patch")
        element["shapes"].append((layer, x + int(rx1), y + int(ry1), x + int(rx2), y + int(ry2)))
    elif tail is not None:
        fail(f"unparsed routing statement: {line.rstrip()}")
    else:
        element.update(kind="via")
    if via is not None:
        if via not in geometry["vias"]:
            fail(f"unknown via {via} in {line.rstrip()}")
        if element["kind"] == "segment":
            fail(f"a path that ends on a via is not expected here: {line.rstrip()}")
        element["via"] = via
        for box_layer, x1, y1, x2_, y2_ in geometry["vias"][via]:
            element["shapes"].append((box_layer, x + x1, y + y1, x + x2_, y + y2_))
    element["lower"] = (element["via"] in geometry["via_cuts"] and geometry["via_cuts"][element["via"]] in LOWER_CUTS
                        if "via" in element else layer in LOWER_METALS)
    return element


def touching(first, second):
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])


def build_graph(elements, pins):
    """Same-layer shapes that touch are joined, and so are shapes and the pins they land on."""
    graph = networkx.Graph()
    graph.add_nodes_from(range(len(elements)))
    by_layer = collections.defaultdict(list)
    for index, element in enumerate(elements):
        for shape in element["shapes"]:
            by_layer[shape[0]].append((shape, index))
    for pin, shapes in pins.items():
        graph.add_node(pin)
        for shape in shapes:
            by_layer[shape[0]].append((shape, pin))
    for items in by_layer.values():
        items.sort(key=lambda item: item[0][1])
        for position, (shape, owner) in enumerate(items):
            for other_shape, other in items[position + 1:]:
                if other_shape[1] > shape[3]:
                    break
                if owner != other and touching(shape, other_shape):
                    graph.add_edge(owner, other)
    return graph


def steiner_nodes(graph, terminals):
    """Nodes on some path between terminals, found on the block-cut tree of each component."""
    kept = set()
    for component in networkx.connected_components(graph):
        component_terminals = terminals & component
        if not component_terminals:
            continue
        if len(component) == 1:
            kept |= component
            continue
        subgraph = graph.subgraph(component)
        blocks = [set(block) for block in networkx.biconnected_components(subgraph)]
        cuts = set(networkx.articulation_points(subgraph))
        tree = networkx.Graph()
        marked = set()
        for index, block in enumerate(blocks):
            tree.add_node(("block", index))
            for node in block & cuts:
                tree.add_edge(("block", index), ("cut", node))
            for node in (block & component_terminals) - cuts:
                marked.add(("block", index))
        marked |= {("cut", node) for node in component_terminals & cuts}
        leaves = [node for node in tree if tree.degree(node) <= 1 and node not in marked]
        while leaves:
            leaf = leaves.pop()
            if leaf not in tree:
                continue
            neighbours = list(tree.neighbors(leaf))
            tree.remove_node(leaf)
            leaves += [node for node in neighbours if tree.degree(node) <= 1 and node not in marked]
        for kind, value in tree:
            kept |= blocks[value] if kind == "block" else {value}
    return kept


def lengths(elements, units):
    by_layer = collections.Counter()
    for element in elements:
        if element["kind"] == "segment":
            by_layer[element["layer"]] += element["length"]
    return {layer: length / units for layer, length in sorted(by_layer.items()) if length}


def format_lengths(by_layer):
    return " ".join(f"{layer}:{length:.2f}" for layer, length in by_layer.items()) or "-"


def held_shape_lines(elements, geometry):
    """Statements on V3 and above, without their ROUTED, NEW and closing marks."""
    held = collections.Counter()
    for element in elements:
        if not element["lower"]:
            held[re.sub(r"^      (\+ ROUTED|NEW) | ?;?\n?$", "", element["line"]).rstrip()] += 1
    return held


def write_statements(header, lines):
    """A net record from its header and statements, with the ROUTED and closing marks moved."""
    header = re.sub(r" ;\n$", "\n", header)
    if not lines:
        return header.rstrip("\n") + " ;\n"
    body = [re.sub(r" ;\n?$", "\n", line if line.endswith("\n") else line + "\n") for line in lines]
    body = [re.sub(r"^      \+ ROUTED ", "      NEW ", line) for line in body]
    body[0] = re.sub(r"^      NEW ", "      + ROUTED ", body[0])
    last = body[-1].rstrip("\n")
    body[-1] = last + (" ;\n" if not last.endswith(" ") else ";\n")
    header = header if header.endswith("\n") else header + "\n"
    return header + "".join(body)


def trim_branch(lines, kept_lines):
    """Branch segments with the stretch that runs along a kept segment of the layer taken off."""
    kept = []
    for line in kept_lines:
        match = STATEMENT.match(line)
        if match.group(5) is not None:
            kept.append(segment_points(match))
    trimmed = []
    for line in lines:
        match = STATEMENT.match(line)
        if match.group(5) is None:
            trimmed.append(line)
            continue
        layer, (x1, y1), (x2, y2) = segment_points(match)
        axis = 0 if y1 == y2 else 1
        low, high = sorted(((x1, y1)[axis], (x2, y2)[axis]))
        for kept_layer, start, end in kept:
            if kept_layer != layer or start[1 - axis] != (x1, y1)[1 - axis] or start[axis] == end[axis] and axis == 0 and start[1] != end[1]:
                continue
            kept_low, kept_high = sorted((start[axis], end[axis]))
            if (start[1 - axis] == end[1 - axis]) and kept_low < high and low < kept_high:
                if low < kept_low:
                    high = kept_low
                elif high > kept_high:
                    low = kept_high
                else:
                    low = high
        if low == high and (x1, y1) != (x2, y2):
            continue
        point = lambda value: (value, y1) if axis == 0 else (x1, value)
        (a_x, a_y), (b_x, b_y) = point(low), point(high)
        text = f"( {b_x} * )" if axis == 0 else f"( * {b_y} )"
        trimmed.append(f"{line[:STATEMENT.match(line).start(3) - 2]}( {a_x} {a_y} ) {text}\n")
    return trimmed


def segment_points(match):
    x, y = int(match.group(3)), int(match.group(4))
    end_x = x if match.group(5) == "*" else int(match.group(5))
    end_y = y if match.group(6) == "*" else int(match.group(6))
    return match.group(2), (x, y), (end_x, end_y)


def edit_header(header, cut, added):
    for inst, pin in cut:
        header, count = re.subn(re.escape(f"( {inst} {pin} )") + r"( |\n      )", "", header, count=1)
        if not count:
            fail(f"pin {inst} {pin} is not in the record of its base net")
    if added:
        tokens = "".join(f"( {inst} {pin} ) " for inst, pin in added)
        position = header.rfind(" + USE ")
        if position < 0:
            fail("net record without USE")
        header = header[:position + 1] + tokens + header[position + 1:]
    return header


def prune(arguments):
    base_def, geometry_path, out = arguments
    geometry = read_geometry(geometry_path)
    units = geometry["units"]
    with open(base_def) as channel:
        records = net_records(channel.read(), set(geometry["nets"]))
    pins = collections.defaultdict(lambda: collections.defaultdict(dict))
    for net, state, inst, pin, layer, box in geometry["pins"]:
        pins[net][state].setdefault((inst, pin), []).append((layer, *box))

    results = {}
    refresh = []
    refresh_table = {}
    stub_boxes = []
    held = open(f"{out}/metal_eco_held.txt", "w")
    for net in geometry["nets"]:
        if net not in records:
            fail(f"{net} has no record in the base DEF")
        header, lines = split_record(records[net])
        elements = [parse_statement(line, geometry) for line in lines]
        kept_pins = pins[net]["kept"]
        cut_pins = pins[net]["cut"]
        graph = build_graph(elements, kept_pins)
        pin_nodes = set(kept_pins)

        # Pruning spreads from the cut pins. An item goes when it is on M1 to M3 or V1 to V2, lands on
        # no kept pin and leaves the kept pins and the wiring above M3 connected as before. Patches
        # go only with every item that they touch.
        upper = {index for index, element in enumerate(elements) if not element["lower"]}
        terminals = pin_nodes | upper
        cut_graph = build_graph(elements, cut_pins)
        removed = set()
        under_vias = set()
        queue = collections.deque(sorted({node for pin in cut_pins for node in cut_graph.neighbors(pin)
                                          if isinstance(node, int)}))
        while queue:
            index = queue.popleft()
            element = elements[index]
            if index in removed or not element["lower"] or element["kind"] == "patch":
                continue
            if any(not isinstance(node, int) for node in graph.neighbors(index)):
                continue
            # The M3 wire under a via that stays keeps that via clear of the minimum area on M3.
            if element["layer"] == "M3" and "via" not in element and any(
                    not elements[node]["lower"] for node in graph.neighbors(index) if isinstance(node, int)):
                under_vias.add(index)
                continue
            live = graph.subgraph([node for node in graph if node not in removed])
            before = [component & terminals for component in networkx.connected_components(live)
                      if index in component][0]
            after = live.subgraph([node for node in live if node != index])
            parts = [component for component in networkx.connected_components(after) if component & before]
            if len(parts) > 1:
                continue
            removed.add(index)
            queue.extend(node for node in graph.neighbors(index) if isinstance(node, int) and node not in removed)
        for index, element in enumerate(elements):
            if element["kind"] == "patch" and element["lower"] and all(
                    node in removed for node in graph.neighbors(index) if isinstance(node, int)):
                if any(isinstance(node, int) for node in graph.neighbors(index)):
                    removed.add(index)
        kept_items = [index for index in range(len(elements)) if index not in removed]

        # A via that goes while the metal above it stays leaves its upper enclosure as a patch, so
        # that the kept layer keeps the shape it had.
        upper_metal = {"V1": "M2", "V2": "M3"}
        for index in sorted(removed):
            element = elements[index]
            if "via" not in element:
                continue
            layer = upper_metal[geometry["via_cuts"][element["via"]]]
            box = [shape for shape in element["shapes"] if shape[0] == layer][0]
            if any(node not in removed and isinstance(node, int) and any(
                    touching(box, shape) for shape in elements[node]["shapes"]) for node in graph.neighbors(index)):
                x, y = map(int, STATEMENT.match(element["line"]).group(3, 4))
                line = f"      NEW {layer} ( {x} {y} ) RECT ( {box[1] - x} {box[2] - y} {box[3] - x} {box[4] - y} ) \n"
                elements.append(parse_statement(line, geometry))
                kept_items.append(len(elements) - 1)
                graph.add_node(len(elements) - 1)
                for node in list(graph.neighbors(index)):
                    if node not in removed:
                        graph.add_edge(len(elements) - 1, node)
        remaining = [elements[index] for index in kept_items]

        for index in removed:
            if not elements[index]["lower"]:
                fail(f"{net}: pruning reached {elements[index]['line'].strip()}")
        for (inst, pin), shapes in cut_pins.items():
            for element in remaining:
                if any(touching(shape, pin_shape) for shape in element["shapes"] for pin_shape in shapes):
                    fail(f"{net}: kept wiring still lands on the cut pin {inst}/{pin}: {element['line'].strip()}")
        after = graph.subgraph(kept_items + list(pin_nodes))
        components = list(networkx.connected_components(after))
        with_pins = [component for component in components if component & pin_nodes]
        if len(with_pins) > 1 or any(not component & pin_nodes for component in components):
            fail(f"{net}: the kept wiring falls into {len(components)} parts, {len(with_pins)} of them with pins,"
                 " because the base wiring passed through a cut pin")

        stubs = []
        serving = steiner_nodes(after, pin_nodes)
        for component in list(networkx.connected_components(after.subgraph(set(kept_items) - serving))) + [
                {index} for index in under_vias & serving]:
            stub = [elements[index] for index in component]
            if (any(not element["lower"] for element in stub) or component & under_vias) and any(
                    node in removed for index in component for node in graph.neighbors(index)):
                cuts = sorted({geometry["via_cuts"].get(element["via"], element["via"]) for element in stub if "via" in element})
                stubs.append(",".join(cuts + [f"{layer}:{length:.3f}" for layer, length in lengths(stub, units).items()]))
                shapes = [shape for element in stub for shape in element["shapes"]]
                stub_boxes.append(f"{net} {min(shape[1] for shape in shapes)} {min(shape[2] for shape in shapes)}"
                                  f" {max(shape[3] for shape in shapes)} {max(shape[4] for shape in shapes)}\n")

        # Session target of the branches: a piece of the kept M2 or M3 wiring nearest to the new pins
        added = pins[net]["added"]
        target = None
        if added:
            points = [((shapes[0][1] + shapes[0][3]) / 2, (shapes[0][2] + shapes[0][4]) / 2) for shapes in added.values()]
            centre_x = sum(point[0] for point in points) / len(points)
            centre_y = sum(point[1] for point in points) / len(points)
            # An end point that no other kept segment on the layer shares comes first, so that the
            # branch meets the kept wire end to end instead of running along it.
            ends = collections.Counter()
            for element in remaining:
                if element["kind"] == "segment" and element["layer"] in ("M2", "M3"):
                    match = STATEMENT.match(element["line"])
                    x, y = int(match.group(3)), int(match.group(4))
                    end_x = x if match.group(5) == "*" else int(match.group(5))
                    end_y = y if match.group(6) == "*" else int(match.group(6))
                    ends[(element["layer"], x, y)] += 1
                    ends[(element["layer"], end_x, end_y)] += 1
            # Nor one beside a kept pin, which the session takes off the net: a branch ending there
            # would short to the pin's shapes or crowd its access.
            keep_off = units // 5
            pin_boxes = [shape for shapes in kept_pins.values() for shape in shapes]
            candidates = []
            for (layer, x, y), count in ends.items():
                if any(box[1] - keep_off <= x <= box[3] + keep_off and box[2] - keep_off <= y <= box[4] + keep_off
                       for box in pin_boxes):
                    continue
                half = geometry["layers"][layer]["width"] // 2
                penalty = 0 if count == 1 else units
                candidates.append((abs(x - centre_x) + abs(y - centre_y) + penalty,
                                   (layer, x - half, y - half, x + half, y + half)))
            if not candidates:
                # The cut took all of its wiring, which lay on M1 to M3 alone: routed afresh.
                if any(not element["lower"] for element in remaining):
                    fail(f"{net}: no kept wiring on M2 or M3 to join the new pins to")
                refresh.append(net)
                refresh_table[net] = {"pins_before": len(kept_pins) + len(cut_pins),
                                      "base": format_lengths(lengths(elements, units))}
                print(f"metal eco: {net} keeps no wiring on M2 or M3 after the cut, routed afresh,"
                      f" base {format_lengths(lengths(elements, units))} um")
                continue
            target = min(candidates)[1]

        for index in kept_items:
            element = elements[index]
            place = "pin" if any(not isinstance(node, int) for node in graph.neighbors(index)) else "free"
            if "via" in element:
                x, y = STATEMENT.match(element["line"]).group(3, 4)
                held.write(f"{net} {place} via {element['via']} {x} {y}\n")
            else:
                held.write(f"{net} {place} box {' '.join(map(str, element['shapes'][0]))}\n")
        header = edit_header(header, sorted(cut_pins), sorted(added))
        results[net] = {
            "header": header,
            "lines": [element["line"] for element in remaining],
            "pins_before": len(kept_pins) + len(cut_pins),
            "pins_after": len(kept_pins) + len(added),
            "cut": len(cut_pins),
            "added": len(added),
            "base": lengths(elements, units),
            "pruned": lengths([elements[index] for index in removed], units),
            "pruned_items": len(removed),
            "stubs": stubs,
            "target": list(target) if target else None,
            "held": held_shape_lines(elements, geometry),
        }
        print(f"metal eco: {net} keeps {len(remaining)} of {len(elements)} routing items, pruned"
              f" {format_lengths(results[net]['pruned'])} um, stubs {' '.join(stubs) or 'none'}")
    held.close()
    with open(f"{out}/metal_eco_stubs.txt", "w") as channel:
        channel.write("".join(stub_boxes))
    with open(f"{out}/metal_eco_refresh.json", "w") as channel:
        json.dump(refresh_table, channel)
    with open(f"{out}/metal_eco_refresh.txt", "w") as channel:
        channel.write("".join(f"{net}\n" for net in refresh))
    with open(f"{out}/metal_eco_targets.txt", "w") as channel:
        for net, result in results.items():
            if result["target"]:
                channel.write(f"{net} {' '.join(map(str, result['target']))}\n")
    with open(f"{out}/metal_eco_pruned.json", "w") as channel:
        json.dump(results, channel)


def splice(arguments):
    """Final records of the changed nets and the per-net table."""
    geometry_path, session_def, branch_names, routed_names, out = arguments
    geometry = read_geometry(geometry_path)
    units = geometry["units"]
    with open(f"{out}/metal_eco_pruned.json") as channel:
        results = json.load(channel)
    branches = dict(pair.split("=") for pair in branch_names.split()) if branch_names else {}
    routed = routed_names.split()
    with open(f"{out}/metal_eco_refresh.json") as channel:
        refreshed_table = json.load(channel)
    refreshed = {net: entry["pins_before"] for net, entry in refreshed_table.items()}
    refreshed_base = {net: entry["base"] for net, entry in refreshed_table.items()}
    with open(session_def) as channel:
        session = net_records(channel.read(), set(branches.values()) | set(routed))

    records = {}
    rows = []
    for net in routed:
        header, lines = split_record(session[net])
        elements = [parse_statement(line, geometry) for line in lines]
        held = held_shape_lines(elements, geometry)
        if held:
            fail(f"{net}: new wiring on V3 or above: {next(iter(held))}")
        records[net] = session[net]
        kind = "new"
        if net in refreshed:
            kind = "tap+cut"
        rows.append([net, kind, "fresh", refreshed.get(net, 0), len(PIN.findall(header)), refreshed_base.get(net, "-"),
                     format_lengths(lengths(elements, units)),
                     0, f"{sum(lengths(elements, units).values()):.2f}", "-", "-"])
    for net, result in results.items():
        branch_lines = []
        if net in branches:
            header, branch_lines = split_record(session[branches[net]])
            if not branch_lines:
                fail(f"{net}: the branch net {branches[net]} has no wiring")
            branch_lines = trim_branch(branch_lines, result["lines"])
        branch_elements = [parse_statement(line, geometry) for line in branch_lines]
        if held_shape_lines(branch_elements, geometry):
            fail(f"{net}: a branch has wiring on V3 or above")
        record = write_statements(result["header"], result["lines"] + branch_lines)
        elements = [parse_statement(line, geometry) for line in split_record(record)[1]]
        if held_shape_lines(elements, geometry) != collections.Counter(result["held"]):
            fail(f"{net}: its shapes on V3 and above differ from the base")
        records[net] = record
        kind = "+".join(name for name, count in (("tap", result["added"]), ("cut", result["cut"])) if count)
        branch = lengths(branch_elements, units)
        rows.append([net, kind, "kept", result["pins_before"], result["pins_after"], format_lengths(result["base"]),
                     format_lengths(lengths(elements, units)), result["added"], f"{sum(branch.values()):.2f}",
                     format_lengths(result["pruned"]), " ".join(result["stubs"]) or "-"])

    with open(f"{out}/metal_eco_records.def", "w") as channel:
        channel.write(f"\nNETS {len(records)} ;\n{''.join(records.values())}END NETS\n")
    columns = ["net", "kind", "wiring", "pins_before", "pins_after", "base_um", "after_um", "branches", "branch_um",
               "pruned_um", "stubs"]
    with open(f"{out}/reports/metal_eco_nets.tsv", "w") as channel:
        for row in [columns] + rows:
            channel.write("\t".join(map(str, row)) + "\n")
    for row in rows:
        print("metal eco: " + ", ".join(f"{name} {value}" for name, value in zip(columns, row)))


if __name__ == "__main__":
    {"prune": prune, "splice": splice}[sys.argv[1]](sys.argv[2:])
