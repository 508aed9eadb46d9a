#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition", "fall_transition")


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""


# PARSER
def tokens(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    for number, line in enumerate(text.split("\n"), 1):
        for match in TOKEN.finditer(line):
            yield match.group(0), number


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == word[-1] == '"' else word


def parse(text):
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise LibertyError("unexpected end of file")
        position += 1
        return stream[position - 1]

    def peek():
        return stream[position][0] if position < len(stream) else None

    def body(group):
        while True:
            word, line = take()
            if word == "}":
                return
            if word in "(){}:;,":
                raise LibertyError(f"line {line}: unexpected '{word}'")
            mark, _ = take()
            if mark == ":":
                value = []
                while peek() not in (";", "}", None):
                    value.append(take()[0])
                if peek() == ";":
                    take()
                if not value:
                    raise LibertyError(f"line {line}: attribute {word} has no value")
                group.attributes[word] = unquote(" ".join(value))
            elif mark == "(":
                args = []
                while True:
                    item, item_line = take()
                    if item == ")":
                        break
                    if item != ",":
                        args.append(unquote(item))
                if peek() == "{":
                    take()
                    child = Group(word, args, line)
                    body(child)
                    group.groups.append(child)
                else:
                    if peek() == ";":
                        take()
                    group.complex.setdefault(word, []).append(args)
            else:
                raise LibertyError(f"line {line}: '{word}' is followed by '{mark}'")

    word, line = take()
    if word != "library" or take()[0] != "(":
        raise LibertyError(f"line {line}: the file does not start with a library group")
    name = unquote(take()[0])
    if take()[0] != ")" or take()[0] != "{":
        raise LibertyError(f"line {line}: malformed library group")
    library = Group("library", [name], line)
    body(library)
    if position != len(stream):
        raise LibertyError(f"line {stream[position][1]}: text after the library group")
    return library


def numbers(args, where):
    try:
        return [float(value) for arg in args for value in arg.split(",") if value.strip()]
    except ValueError:
        raise LibertyError(f"{where}: a value is not a number")


# TABLES
class Table:
    def __init__(self, group, templates):
        where = f"line {group.line}"
        self.variables = []
        self.indices = []
        if group.name() != "scalar":
            template = templates.get(group.name())
            if template is None:
                raise LibertyError(f"{where}: unknown template {group.name()}")
            for number in (1, 2, 3):
                variable = template.attributes.get(f"variable_{number}")
                if variable is None:
                    break
                index = group.complex.get(f"index_{number}", template.complex.get(f"index_{number}"))
                if not index:
                    raise LibertyError(f"{where}: no index_{number} for {variable}")
                self.variables.append(variable)
                self.indices.append(numbers(index[0], where))
        rows = group.complex.get("values")
        if not rows:
            raise LibertyError(f"{where}: {group.kind} has no values")
        self.values = [numbers([row], where) for row in rows[0]]
        shape = [len(index) for index in self.indices]
        if len(shape) > 2:
            raise LibertyError(f"{where}: tables of three variables are not read")
        if len(shape) == 0:
            expected = (1, 1)
        elif len(shape) == 1:
            expected = (1, shape[0])
        else:
            expected = (shape[0], shape[1])
        if len(self.values) != expected[0] or any(len(row) != expected[1] for row in self.values):
            raise LibertyError(f"{where}: {group.kind} holds {len(self.values)} x {len(self.values[0])} values, "
                               f"its index {expected[0]} x {expected[1]}")

    def lookup(self, point):
        if not self.variables:
            return self.values[0][0]
        for variable in self.variables:
            if variable not in point:
                raise LibertyError(f"no figure for the table variable {variable}")
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values[0], point[self.variables[0]])
        column = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indices[0], column, point[self.variables[0]])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[at], index[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (x - x0) / (x1 - x0)


# LIBERTY ARCS
def arcs(path):
    with open(path) as source:
        library = parse(source.read())
    templates = {group.name(): group for group in library.groups if group.kind.endswith("_template")}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells in the library, not one")

    pins = {}

    def collect(group):
        for child in group.groups:
            if child.kind == "bus":
                collect(child)
            elif child.kind == "pin":
                pins[child.name()] = child
    collect(cells[0])

    # Every table is read, so that a damaged one anywhere fails.
    found = {}
    for name, pin in pins.items():
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            tables = {table.kind: Table(table, templates) for table in timing.groups if table.kind in TABLES}
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            early = "sdf_cond" in timing.attributes
            checks = {"setup_rising": ["setup"], "hold_rising": ["hold"],
                      "rising_edge": ["min"] if early else ["max", "min"]}.get(kind, [])
            for check in checks:
                for edge in ("rise", "fall"):
                    table = tables.get(f"{edge}_constraint" if check in ("setup", "hold") else f"cell_{edge}")
                    if table is None:
                        continue
                    key = (name, check, edge, related)
                    # The early group, where there is one, stands for the earliest delays.
                    if check == "min" and early:
                        found[key] = [table]
                    elif check == "min" and key in found:
                        continue
                    else:
                        found.setdefault(key, []).append(table)
    return pins, found


# FLAT FIGURES
def figures(path):
    rows = []
    ports = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9:
                raise LibertyError(f"{path} line {number}: {len(fields)} fields, not 9")
            port, direction, check, edge, value, related, related_slew, port_slew, load = fields
            ports[port] = direction
            if check == "-":
                continue
            try:
                point = {"value": float(value), "related_slew": float(related_slew)}
                point["port_slew"] = float(port_slew) if port_slew != "-" else None
                point["load"] = float(load) if load != "-" else None
            except ValueError:
                raise LibertyError(f"{path} line {number}: a figure is not a number")
            rows.append((port, direction, check, edge, related, point))
    return ports, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True, help="port groups, as glob patterns")
    parser.add_argument("liberty")
    parser.add_argument("flat", help="figures from libcheck.tcl")
    options = parser.parse_args()
    patterns = options.ports.split()

    try:
        pins, found = arcs(options.liberty)
        ports, rows = figures(options.flat)
    except (LibertyError, OSError) as error:
        print(f"libcheck: FAIL cannot read: {error}")
        return 1

    problems = []
    groups = {pattern: sorted(port for port in ports if fnmatch.fnmatchcase(port, pattern)) for pattern in patterns}
    for pattern, members in groups.items():
        if not members:
            problems.append(f"no port of the flat timing matches {pattern}")
        for name in sorted(pin for pin in pins if fnmatch.fnmatchcase(pin, pattern)):
            if name not in ports:
                problems.append(f"{name} is in the Liberty but not in the flat timing")
    for port in sorted(ports):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns) and port not in pins:
            problems.append(f"cannot find port {port} in the Liberty")

    # COMPARISON
    # The difference is the Liberty's value less the flat one, with each table read at the slews
    # and the load that flat timing saw.
    compared = set()
    worst = {}
    for port, direction, check, edge, related, point in rows:
        if port not in pins:
            continue
        pattern = next(pattern for pattern in patterns if fnmatch.fnmatchcase(port, pattern))
        tables = found.get((port, check, edge, related))
        if not tables:
            problems.append(f"{port}: flat timing has {check} {edge} from {related}, the Liberty no such arc")
            continue
        compared.add((port, check, edge, related))
        where = {"related_pin_transition": point["related_slew"], "input_net_transition": point["related_slew"]}
        if point["port_slew"] is not None:
            where["constrained_pin_transition"] = point["port_slew"]
        if point["load"] is not None:
            where["total_output_net_capacitance"] = point["load"]
        try:
            values = [table.lookup(where) for table in tables]
        except LibertyError as error:
            problems.append(f"{port} {check} {edge}: {error}")
            continue
        value = min(values) if check == "min" else max(values)
        difference = value - point["value"]
        key = (pattern, check)
        if key not in worst or abs(difference) > abs(worst[key][0]):
            worst[key] = (difference, port, edge, value, point["value"])
    for key in sorted(found):
        port, check, edge, related = key
        if port in ports and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns) and key not in compared:
            problems.append(f"{port}: the Liberty has {check} {edge} from {related}, flat timing no such path")

    untimed = [port for port, direction in ports.items()
               if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)
               and not any(row[0] == port for row in rows)
               and not any(key[0] == port for key in found)]

    # REPORT
    overall = None
    for pattern in patterns:
        checks = [key for key in worst if key[0] == pattern]
        for key in sorted(checks, key=lambda key: ("setup", "hold", "max", "min").index(key[1])):
            difference, port, edge, value, flat = worst[key]
            print(f"libcheck {pattern} {key[1]}: largest difference {difference:+.1f} ps at {port} {edge} "
                  f"(Liberty {value:.1f} ps, flat {flat:.1f} ps)")
            if overall is None or abs(difference) > abs(overall[0]):
                overall = (difference, port, key[1], edge)
    if untimed:
        print(f"libcheck: note: {len(untimed)} ports without any timed path, in flat timing and in the Liberty alike: "
              f"{' '.join(sorted(untimed))}")
    for problem in problems:
        print(f"libcheck: {problem}")
    if problems or overall is None:
        print(f"libcheck: FAIL {len(problems)} problems")
        return 1
    print(f"libcheck: largest difference {overall[0]:+.1f} ps at {overall[1]} ({overall[2]} {overall[3]})")
    print(f"libcheck: PASS {len(compared)} arcs of {len(ports)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
