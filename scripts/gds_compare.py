"""Masks that changed between two GDS files of one top, layer by layer."""
import argparse
import collections
import sys

import klayout.db as db

MASKS = {
    (19, 0): "M1", (21, 0): "V1", (20, 0): "M2", (25, 0): "V2", (30, 0): "M3", (35, 0): "V3", (40, 0): "M4",
    (45, 0): "V4", (50, 0): "M5", (55, 0): "V5", (60, 0): "M6", (65, 0): "V6", (70, 0): "M7", (75, 0): "V7",
    (80, 0): "M8", (85, 0): "V8", (90, 0): "M9", (95, 0): "V9",
}


def layer_name(layout, index):
    info = layout.get_info(index)
    return MASKS.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


def cell_layers(layout):
    """Every layer that each cell draws on, its children's included."""
    own = {}
    for cell in layout.each_cell():
        own[cell.cell_index()] = {layer_name(layout, index) for index in layout.layer_indexes()
                                  if not cell.shapes(index).is_empty()}
    drawn = {}
    for index in layout.each_cell_bottom_up():
        layers = set(own[index])
        for child in layout.cell(index).each_child_cell():
            layers |= drawn[child]
        drawn[index] = layers
    return drawn


def cell_content(layout, cell):
    content = []
    for index in sorted(layout.layer_indexes(), key=lambda index: layer_name(layout, index)):
        shapes = sorted(str(shape.polygon) for shape in cell.shapes(index).each() if shape.polygon is not None)
        if shapes:
            content.append((layer_name(layout, index), shapes))
    children = sorted((layout.cell(inst.cell_index).name, str(inst.trans)) for inst in cell.each_inst())
    return content, children


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow", required=True, help="comma-separated masks that may change, e.g. M1,V1,M2,V2,M3")
    arguments = parser.parse_args()
    allowed = set(arguments.allow.split(","))

    layouts = []
    for path in (arguments.base, arguments.changed):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    base, changed = layouts
    base_top, changed_top = base.cell(arguments.top), changed.cell(arguments.top)
    if base_top is None or changed_top is None:
        print(f"gds compare: FAIL no cell {arguments.top} in both files")
        return 1
    masks = collections.Counter()

    # TOP CELL SHAPES
    indexes = collections.defaultdict(lambda: [None, None])
    for side, layout in enumerate(layouts):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            indexes[(info.layer, info.datatype)][side] = index
    for key in sorted(indexes):
        base_index, changed_index = indexes[key]
        name = MASKS.get(key, f"{key[0]}/{key[1]}")
        base_region = db.Region(base_top.shapes(base_index)) if base_index is not None else db.Region()
        changed_region = db.Region(changed_top.shapes(changed_index)) if changed_index is not None else db.Region()
        difference = base_region ^ changed_region
        if not difference.is_empty():
            masks[name] += difference.count()
            print(f"top shapes {name}: {difference.count()} polygons differ, {difference.area() / 1e6:.3f} um2"
                  f" (base {base_region.count()} shapes, changed {changed_region.count()})")

    # CELLS
    # A cell of both files must draw the same shapes and place the same children.
    base_cells = {cell.name: cell for cell in base.each_cell()}
    changed_cells = {cell.name: cell for cell in changed.each_cell()}
    base_drawn, changed_drawn = cell_layers(base), cell_layers(changed)
    for name in sorted(set(base_cells) | set(changed_cells)):
        if name == arguments.top:
            continue
        if name not in base_cells or name not in changed_cells:
            side = changed_cells.get(name) or base_cells.get(name)
            drawn = (changed_drawn if name in changed_cells else base_drawn)[side.cell_index()]
            masks.update({layer: 1 for layer in drawn})
            print(f"cell {name}: only in the {'changed' if name in changed_cells else 'base'} file, draws {sorted(drawn)}")
        elif cell_content(base, base_cells[name]) != cell_content(changed, changed_cells[name]):
            drawn = base_drawn[base_cells[name].cell_index()] | changed_drawn[changed_cells[name].cell_index()]
            masks.update({layer: 1 for layer in drawn})
            print(f"cell {name}: drawn otherwise, draws {sorted(drawn)}")

    # INSTANCES IN THE TOP
    # Vias are cells of their own in the stream, so a changed via shows here with its cut layer.
    def instances(layout, top):
        counter = collections.Counter()
        for inst in top.each_inst():
            counter[(layout.cell(inst.cell_index).name, str(inst.trans))] += 1
        return counter

    base_instances, changed_instances = instances(base, base_top), instances(changed, changed_top)
    gone, new = base_instances - changed_instances, changed_instances - base_instances
    by_cell = collections.defaultdict(lambda: [0, 0])
    for (name, _), count in gone.items():
        by_cell[name][0] += count
    for (name, _), count in new.items():
        by_cell[name][1] += count
    for name, (gone_count, new_count) in sorted(by_cell.items()):
        cell = changed_cells.get(name) or base_cells[name]
        drawn = (changed_drawn if name in changed_cells else base_drawn)[cell.cell_index()]
        for layer in drawn:
            masks[layer] += gone_count + new_count
        print(f"instances of {name}: {gone_count} gone, {new_count} new, draws {sorted(drawn)}")
    print(f"instances: {sum(base_instances.values())} in the base, {sum(changed_instances.values())} changed,"
          f" {sum(gone.values())} gone, {sum(new.values())} new")

    outside = sorted(layer for layer in masks if layer not in allowed)
    summary = ", ".join(f"{layer} {count}" for layer, count in sorted(masks.items())) or "none"
    if outside:
        print(f"gds compare: FAIL masks changed outside {arguments.allow}: {', '.join(outside)} (changes by mask: {summary})")
        return 1
    print(f"gds compare: PASS masks changed: {', '.join(sorted(masks)) or 'none'} (changes by mask: {summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
