#!/usr/bin/env python3
import argparse
import re
import sys

ARC_TABLES = {
    "rising_edge": ("cell_rise", "cell_fall", "rise_transition", "fall_transition"),
    "setup_rising": ("rise_constraint", "fall_constraint"),
    "hold_rising": ("rise_constraint", "fall_constraint"),
    "min_clock_tree_path": ("cell_rise", "cell_fall"),
    "max_clock_tree_path": ("cell_rise", "cell_fall"),
}

PIN_START = re.compile(r'^    pin\("(.+)"\) \{$')
TABLE_START = re.compile(r'^        (\w+)\((\w+)\) \{$')


class ModelError(Exception):
    pass


def read_pins(lines):
    """Yield (pin name, first line, last line) of every pin group of the cell."""
    index = 0
    while index < len(lines):
        match = PIN_START.match(lines[index])
        if not match:
            index += 1
            continue
        start = index
        while lines[index] != "    }":
            index += 1
            if index == len(lines):
                raise ModelError(f"pin {match.group(1)} is never closed")
        yield match.group(1), start, index
        index += 1


def read_timings(lines, start, end):
    """Yield (first line, last line, attributes) of each timing group between start and end."""
    index = start
    while index < end:
        if lines[index] != "      timing() {":
            index += 1
            continue
        first = index
        attributes = {}
        while lines[index] != "      }":
            match = re.match(r'^        (\w+) : "?([^";]*)"?;$', lines[index])
            if match:
                attributes[match.group(1)] = match.group(2)
            index += 1
            if index >= end:
                raise ModelError(f"timing group at line {first + 1} is never closed")
        yield first, index, attributes
        index += 1


def direction_of(lines, start, end):
    for line in lines[start:end]:
        match = re.match(r"^      direction : (\w+);$", line)
        if match:
            return match.group(1)
    raise ModelError(f"pin at line {start + 1} has no direction")


def plan(model, out):
    lines = open(model).read().split("\n")
    out.write("# port\tdirection\tclock pins\n")
    for name, start, end in read_pins(lines):
        related = set()
        for _, _, attributes in read_timings(lines, start, end):
            kind = attributes.get("timing_type")
            if kind in ("setup_rising", "hold_rising", "rising_edge") and "related_pin" in attributes:
                related.add(attributes["related_pin"])
        if related:
            out.write(f"{name}\t{direction_of(lines, start, end)}\t{' '.join(sorted(related))}\n")


def read_figures(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            sweep, step, port, figure, edge, value = line.rstrip("\n").split("\t")
            figures[(sweep, int(step), port, figure, edge)] = float(value)
    return figures


def values_text(rows):
    text = ",\\\n".join('"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in rows)
    return f" values({text});"


def write(model, figures_path, slews, loads, out_path):
    lines = open(model).read().split("\n")
    figures = read_figures(figures_path)
    steps = range(len(slews))

    def figure(sweep, step, port, name, edge):
        key = (sweep, step, port, name, edge)
        if key not in figures:
            raise ModelError(f"no figure {name} {edge} of {port} at {sweep} step {step}")
        return figures[key]

    # Two terms: the port's slew or load at the clock's first slew, and the clock's slew at the
    # port's first point, both counted from the shared first point.
    def joined(port, name, edge):
        base = figure("ports", 0, port, name, edge)
        return [[figure("ports", column, port, name, edge) + figure("clock", row, port, name, edge) - base
                 for column in steps] for row in steps]

    swept = {key[2] for key in figures}

    # A table whose figure the sweep never gives (hold on a port that the constraints leave out of
    # hold) keeps the written values.
    def timed(kind, table, port, early, edge):
        if kind in ("setup_rising", "hold_rising"):
            name = "setup" if kind == "setup_rising" else "hold"
        elif kind == "rising_edge":
            name = "min" if early else "max"
        else:
            return True
        return ("ports", 0, port, name, edge) in figures
    replaced = {}
    counts = {"arcs": 0, "tables": 0, "left": 0, "untimed": 0}
    for pin, start, end in read_pins(lines):
        for first, last, attributes in read_timings(lines, start, end):
            kind = attributes.get("timing_type")
            if kind not in ARC_TABLES:
                continue
            if pin not in swept:
                counts["left"] += 1
                continue
            early = "sdf_cond" in attributes
            counts["arcs"] += 1
            index = first
            while index < last:
                match = TABLE_START.match(lines[index])
                if not match or match.group(1) not in ARC_TABLES[kind]:
                    index += 1
                    continue
                table = match.group(1)
                close = index
                while lines[close] != "        }":
                    close += 1
                edge = "rise" if table.startswith(("cell_rise", "rise_")) else "fall"
                if not timed(kind, table, pin, early, edge):
                    counts["untimed"] += 1
                    index = close + 1
                    continue
                if kind in ("setup_rising", "hold_rising"):
                    template = "views_checks"
                    rows = joined(pin, "setup" if kind == "setup_rising" else "hold", edge)
                elif kind == "rising_edge" and table.startswith("cell_"):
                    template = "views_outputs"
                    rows = joined(pin, "min" if early else "max", edge)
                elif kind == "rising_edge":
                    template = "views_loads"
                    rows = [[figure("ports", step, pin, "slew_min" if early else "slew_max", edge) for step in steps]]
                else:
                    template = "views_slews"
                    name = "insertion_min" if kind == "min_clock_tree_path" else "insertion_max"
                    rows = [[figure("clock", step, pin, name, edge) for step in steps]]
                replaced[index] = (close, [f"        {table}({template}) {{", values_text(rows), "        }"])
                counts["tables"] += 1
                index = close + 1

    text_slews = ",".join(f"{value:g}" for value in slews)
    text_loads = ",".join(f"{value:g}" for value in loads)
    templates = [
        "  lu_table_template(views_outputs) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f'    index_1("{text_slews}");',
        f'    index_2("{text_loads}");',
        "  }",
        "  lu_table_template(views_checks) {",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        f'    index_1("{text_slews}");',
        f'    index_2("{text_slews}");',
        "  }",
        "  lu_table_template(views_loads) {",
        "    variable_1 : total_output_net_capacitance;",
        f'    index_1("{text_loads}");',
        "  }",
        "  lu_table_template(views_slews) {",
        "    variable_1 : input_net_transition;",
        f'    index_1("{text_slews}");',
        "  }",
    ]
    first_template = next(i for i, line in enumerate(lines) if line.startswith("  lu_table_template("))

    written = []
    index = 0
    while index < len(lines):
        if index == first_template:
            written.extend(templates)
        if index in replaced:
            close, new_lines = replaced[index]
            written.extend(new_lines)
            index = close + 1
            continue
        written.append(lines[index])
        index += 1
    if written[0].startswith("/* generated-by"):
        written.insert(1, "/* Port and clock-tree arcs retimed by flow/views_timing.tcl and flow/views_liberty.py. */")
    with open(out_path, "w") as stream:
        stream.write("\n".join(written))
    return counts


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    plan_parser = commands.add_parser("plan")
    plan_parser.add_argument("model")
    plan_parser.add_argument("--out", required=True)
    write_parser = commands.add_parser("write")
    write_parser.add_argument("model")
    write_parser.add_argument("figures")
    write_parser.add_argument("--slews", required=True)
    write_parser.add_argument("--loads", required=True)
    write_parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "plan":
            with open(arguments.out, "w") as out:
                plan(arguments.model, out)
        else:
            slews = [float(value) for value in arguments.slews.split()]
            loads = [float(value) for value in arguments.loads.split()]
            counts = write(arguments.model, arguments.figures, slews, loads, arguments.out)
            print(f"views liberty: {counts['tables']} tables of {counts['arcs']} arcs retimed into {arguments.out}, "
                  f"{counts['left']} arcs of unswept pins and {counts['untimed']} untimed tables left as written")
    except (ModelError, OSError, StopIteration) as error:
        print(f"views liberty: FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
