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
CHECKS = {"setup_rising": ["setup"], "hold_rising": ["hold"],
          "min_clock_tree_path": ["insertion_min"], "max_clock_tree_path": ["insertion_max"]}
# Which way an arc errs for the chip: +1 where a larger Liberty value is the safe side.
SAFE_SIDE = {"setup": 1, "hold": 1, "max": 1, "min": -1}
CHECK_NAMES = {"setup": "setup", "hold": "hold", "max": "latest output", "min": "earliest output"}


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
            # A clock tree arc has no related pin; it belongs to the clock pin that holds it.
            related = timing.attributes.get("related_pin", name)
            early = "sdf_cond" in timing.attributes
            checks = CHECKS.get(kind) or {"rising_edge": ["min"] if early else ["max", "min"]}.get(kind, [])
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
    clocks = {name for name, pin in pins.items() if pin.attributes.get("clock") == "true"}
    directions = {name: pin.attributes.get("direction", "") for name, pin in pins.items()}
    return directions, clocks, found


# FLAT FIGURES
FIELDS = 10


def figures(path, instances):
    rows = []
    ports = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != FIELDS:
                raise LibertyError(f"{path} line {number}: {len(fields)} fields, not {FIELDS}")
            port, direction, check, edge, value, related, related_slew, port_slew, load, register = fields
            instance = ""
            if instances:
                instance, _, port = port.partition("/")
                if instance not in instances or not port:
                    raise LibertyError(f"{path} line {number}: {fields[0]} is not a pin of {' or '.join(instances)}")
            ports.setdefault(instance, {})[port] = direction
            if check == "-":
                continue
            try:
                point = {"value": float(value), "related_slew": float(related_slew)}
                point["port_slew"] = float(port_slew) if port_slew != "-" else None
                point["load"] = float(load) if load != "-" else None
            except ValueError:
                raise LibertyError(f"{path} line {number}: a figure is not a number")
            rows.append((instance, port, check, edge, related, point, register))
    for instance in instances:
        if instance not in ports:
            raise LibertyError(f"{path}: no pin of {instance}")
    return ports, rows


def lookup(tables, check, point):
    where = {"related_pin_transition": point["related_slew"], "input_net_transition": point["related_slew"]}
    if point["port_slew"] is not None:
        where["constrained_pin_transition"] = point["port_slew"]
    if point["load"] is not None:
        where["total_output_net_capacitance"] = point["load"]
    values = [table.lookup(where) for table in tables]
    return min(values) if check in ("min", "insertion_min") else max(values)


def signed(value):
    return f"{round(value, 1) + 0.0:+.1f}"


def where(instance, port):
    return f"{instance}/{port}" if instance else port


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True, help="level and corner, for the report")
    parser.add_argument("--ports", required=True, help="port groups, as glob patterns")
    parser.add_argument("--instances", default="", help="instances of the Liberty's cell in the flat figures")
    parser.add_argument("--margin", type=float, default=2.0, help="optimism allowed, ps")
    parser.add_argument("--pessimism-note", type=float, default=62.5, help="pessimism noted above this, ps")
    parser.add_argument("--listed", type=int, default=8, help="failing arcs listed per group")
    parser.add_argument("--used", help="figures of the top timed on this Liberty, from libcheck_used.tcl")
    parser.add_argument("liberty")
    parser.add_argument("flat", help="figures from libcheck.tcl")
    options = parser.parse_args()
    patterns = options.ports.split()
    instances = options.instances.split()
    label = f"libcheck {options.label}"

    try:
        directions, clocks, found = arcs(options.liberty)
        ports, rows = figures(options.flat, instances)
        used = {}
        if options.used:
            for instance, port, check, edge, related, point, register in figures(options.used, instances)[1]:
                used[(instance, port, check, edge)] = point
            if not used:
                raise LibertyError(f"{options.used} holds no figures")
    except (LibertyError, OSError) as error:
        print(f"{label}: FAIL cannot read: {error}")
        return 1

    def grouped(port):
        return next((pattern for pattern in patterns if fnmatch.fnmatchcase(port, pattern)), None)

    # NAMES
    # Every pin of the flat design must be in the Liberty with its direction, and the other way round.
    problems = []
    notes = []
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(port, pattern) for members in ports.values() for port in members):
            problems.append(f"no port of the flat timing matches {pattern}")
    for instance, members in sorted(ports.items()):
        for port in sorted(members):
            if port not in directions:
                problems.append(f"cannot find port {where(instance, port)} in the Liberty")
            elif directions[port] != members[port]:
                problems.append(f"{where(instance, port)} is {members[port]} in flat timing, "
                                f"{directions[port]} in the Liberty")
        for port in sorted(set(directions) - set(members)):
            problems.append(f"{port} is in the Liberty but not in the flat timing{' of ' + instance if instance else ''}")

    # COMPARISON
    # A difference is the Liberty's value less the flat one, with each table read at the slews and
    # the load that flat timing saw. Optimism is that difference taken the chip's unsafe way.
    compared = set()

    def liberty_value(key, arc, point, instance):
        """The Liberty's value at a flat point of the arc (port, check, edge, related pin), or None
        with the problem noted."""
        port, check, edge = key[:3]
        tables = found.get(key)
        if not tables:
            problems.append(f"{where(instance, port)}: flat timing has {arc}, the Liberty no such arc")
            return None
        compared.add((instance,) + key)
        try:
            return lookup(tables, check, point)
        except LibertyError as error:
            problems.append(f"{where(instance, port)} {check} {edge}: {error}")
            return None
    results = []
    insertions = {}
    for instance, port, check, edge, related, point, register in rows:
        if port not in directions:
            continue
        # With the top timed on the Liberty, a lane output is judged by its arrival at the top's loads,
        # since a table read at the net's whole capacitance would leave out the wire's resistance, and
        # the lane's insertion is counted from the arrival at its clock pin.
        if used and (check in ("max", "min") or check.startswith("insertion_")):
            continue
        if used and check.startswith("load_"):
            side = check[5:]
            other = used.get((instance, port, check, edge))
            if other is None:
                problems.append(f"{where(instance, port)} {side} {edge}: no arrival at the top's loads with the Liberty")
                continue
            pattern = grouped(port)
            if pattern is None:
                continue
            for key in found:
                if key[0] == port and key[1] == side and key[2] == edge:
                    compared.add((instance,) + key)
            optimism = (point["value"] - other["value"]) * SAFE_SIDE[side]
            results.append((pattern, side, optimism, instance, port, edge, other["value"], point["value"], register))
            continue
        if used and check.startswith("sink_"):
            side = check[5:]
            at_pin = used.get((instance, port, f"pin_{side}", edge))
            if at_pin is None:
                problems.append(f"{where(instance, port)}: no {side} {edge} arrival at the clock pin with the Liberty")
                continue
            check = f"insertion_{side}"
            point = {"value": point["value"] - at_pin["value"], "related_slew": at_pin["related_slew"],
                     "port_slew": None, "load": None}
        if check.startswith("own_"):
            insertions.setdefault((instance, port, check[4:], edge), {})["own"] = (point["value"], register)
            continue
        if check.startswith("insertion_"):
            if port not in clocks:
                problems.append(f"{where(instance, port)} carries a clock in flat timing, the Liberty no clock pin")
            value = liberty_value((port, check, edge, port), f"{check} {edge}", point, instance)
            if value is None:
                continue
            insertions.setdefault((instance, port, check, edge), {}).update(
                liberty=value, flat=point["value"], register=register)
            continue
        pattern = grouped(port)
        if pattern is None:
            continue
        value = liberty_value((port, check, edge, related), f"{check} {edge} from {related}", point, instance)
        if value is None:
            continue
        optimism = (point["value"] - value) * SAFE_SIDE[check]
        results.append((pattern, check, optimism, instance, port, edge, value, point["value"], register))

    # Within the top every arc meets the same constraints as flat timing. A lane's arc can be left
    # untimed by the top around it, so there it is only noted.
    uncovered = []
    for instance in sorted(ports):
        for key in sorted(found):
            port, check, edge, related = key
            if port not in ports[instance] or (instance,) + key in compared:
                continue
            if check.startswith("insertion_"):
                problems.append(f"the Liberty has {check} {edge} at {port}, flat timing no register behind "
                                f"{where(instance, port)}")
            elif grouped(port):
                uncovered.append(f"{where(instance, port)} {check} {edge} from {related}")
    if instances:
        if uncovered:
            notes.append(f"{len(uncovered)} Liberty arcs without a timed path in the top: {' '.join(uncovered[:8])}"
                         f"{' ...' if len(uncovered) > 8 else ''}")
    else:
        problems += [f"the Liberty has {arc}, flat timing no such path" for arc in uncovered]

    untimed = sorted(where(instance, port) for instance, members in ports.items() for port in members
                     if grouped(port)
                     and not any(row[0] == instance and row[1] == port for row in rows)
                     and not any(key[0] == port for key in found))

    # REPORT
    failing = [result for result in results if result[2] > options.margin]
    for pattern in patterns:
        for check in ("setup", "hold", "max", "min"):
            group = [result for result in results if result[0] == pattern and result[1] == check]
            if not group:
                continue
            worst = max(group, key=lambda result: result[2])
            best = min(group, key=lambda result: result[2])
            bad = sorted((result for result in group if result[2] > options.margin), key=lambda result: -result[2])
            # Where every arc errs the same way, the other end of the range is the smallest error.
            for name, result in (("optimism", worst), ("pessimism", best)):
                _, _, optimism, instance, port, edge, value, flat, register = result
                amount = optimism if name == "optimism" else -optimism
                if amount < 0:
                    name, amount = f"smallest {'pessimism' if name == 'optimism' else 'optimism'}", -amount
                else:
                    name = f"largest {name}"
                print(f"{label}: {pattern} {CHECK_NAMES[check]}: {name} {amount:.1f} ps at "
                      f"{where(instance, port)} {edge} (Liberty {value:.1f} ps, flat {flat:.1f} ps)")
            if bad:
                print(f"{label}: {pattern} {CHECK_NAMES[check]}: {len(bad)} of {len(group)} arcs optimistic "
                      f"by more than {options.margin:.1f} ps")
            for _, _, optimism, instance, port, edge, value, flat, register in bad[:options.listed]:
                print(f"{label}:     {where(instance, port)} {edge}: Liberty {value:.1f} ps, flat {flat:.1f} ps, "
                      f"optimistic by {optimism:.1f} ps ({register})")

    # INSERTION
    # The chip balances its tree against the insertion that includes the lanes' registers, so that
    # is the one compared; the top's own registers are shown beside it.
    insertion_failing = []
    insertion_worst = None
    for key in sorted(insertions):
        instance, port, check, edge = key
        figures_at = insertions[key]
        if "liberty" not in figures_at:
            continue
        difference = figures_at["liberty"] - figures_at["flat"]
        if instances:
            scope = "over the lane's registers"
        elif "own" in figures_at:
            scope = f"over all registers, the lanes' included (compared); {figures_at['own'][0]:.1f} ps over its own"
        else:
            scope = "over all registers, the lanes' included (compared); none of its own"
        verdict = "off by more than" if abs(difference) > options.margin else "within"
        print(f"{label}: insertion {where(instance, port)} {check[10:]} {edge}: Liberty {figures_at['liberty']:.1f} ps, "
              f"flat {figures_at['flat']:.1f} ps {scope}; {signed(difference)} ps, {verdict} "
              f"{options.margin:.1f} ps ({figures_at['register']})")
        if abs(difference) > options.margin:
            insertion_failing.append(key)
        if insertion_worst is None or abs(difference) > abs(insertion_worst[0]):
            insertion_worst = (difference, key, figures_at)

    if untimed:
        notes.append(f"{len(untimed)} ports without any timed path, in flat timing and in the Liberty alike: "
                     f"{' '.join(untimed)}")
    pessimism = min(results, key=lambda result: result[2]) if results else None
    if pessimism is not None and -pessimism[2] > options.pessimism_note:
        notes.append(f"pessimism {-pessimism[2]:.1f} ps at {where(pessimism[3], pessimism[4])} {pessimism[1]} "
                     f"{pessimism[5]}, more than {options.pessimism_note:.1f} ps")
    for note in notes:
        print(f"{label}: note: {note}")
    for problem in problems:
        print(f"{label}: {problem}")
    if not results:
        problems.append("no arc compared")
    if insertion_worst is None:
        problems.append("no clock insertion compared")

    # SUMMARY
    summary = [f"{len(results)} arcs compared", f"{len(failing)} optimistic by more than {options.margin:.1f} ps"]
    if results:
        worst = max(results, key=lambda result: result[2])
        summary.append(f"worst optimism {signed(worst[2])} ps at {where(worst[3], worst[4])} {worst[1]} {worst[5]}")
        summary.append(f"worst pessimism {signed(-pessimism[2])} ps at {where(pessimism[3], pessimism[4])} "
                       f"{pessimism[1]} {pessimism[5]}")
    if insertion_worst is not None:
        difference, (instance, port, check, edge), figures_at = insertion_worst
        summary.append(f"insertion {len(insertion_failing)} of {sum('liberty' in value for value in insertions.values())} "
                       f"off by more than {options.margin:.1f} ps, worst {signed(difference)} ps at "
                       f"{where(instance, port)} {check[10:]} {edge} (Liberty {figures_at['liberty']:.1f}, "
                       f"flat {figures_at['flat']:.1f})")
    if problems:
        summary.append(f"{len(problems)} problems")
    verdict = "FAIL" if problems or failing or insertion_failing else "PASS"
    print(f"{label}: {verdict} {', '.join(summary)}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
