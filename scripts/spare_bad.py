#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_")
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def spare_components(path):
    groups = collections.defaultdict(dict)
    corner = None
    with open(path) as source:
        for line in source:
            if line.startswith("ROW "):
                words = line.split()
                point = (int(words[3]), int(words[4]))
                corner = point if corner is None else (min(corner[0], point[0]), min(corner[1], point[1]))
            elif line.startswith("COMPONENTS"):
                for line in source:
                    if line.startswith("END COMPONENTS"):
                        break
                    words = line.split()
                    match = SPARE.match(words[1])
                    place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)", line)
                    if match and place:
                        groups[int(match.group(1))][words[1]] = (words[2], int(place.group(1)), int(place.group(2)))
                break
    if not groups:
        sys.exit(f"spare_bad: no spare cell in {path}")
    return groups, corner


def open_input(groups):
    # The first gate of the lowest group, by name, loses its first input on the tie net.
    group = min(groups)
    for name in sorted(groups[group]):
        if name.endswith("_tie") or "_flop_" in name:
            continue
        return name, group
    sys.exit(f"spare_bad: group {group} has no spare gate")


def rewrite(path, out, drop_components, drop_pairs, drop_nets, add_pairs=None):
    add_pairs = add_pairs or {}
    removed_pairs = 0
    with open(path) as source, open(out, "w") as sink:
        section = None
        dropping = False
        for line in source:
            stripped = line.strip()
            if line.startswith(("COMPONENTS ", "NETS ")):
                section, count = line.split()[:2]
                dropped = len(drop_components) if section == "COMPONENTS" else len(drop_nets)
                line = f"{section} {int(count) - dropped} ;\n"
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and stripped.startswith("- "):
                if stripped.split()[1] in drop_components:
                    continue
            elif section == "NETS":
                net = stripped.split()[1] if stripped.startswith("- ") else None
                if net:
                    dropping = net in drop_nets
                if dropping:
                    if stripped.endswith(";"):
                        dropping = False
                    continue
                if "(" in line and not stripped.startswith(("NEW", "+ ROUTED")):
                    def keep(match):
                        nonlocal removed_pairs
                        if (match.group(1), match.group(2)) in drop_pairs or match.group(1) in drop_components:
                            removed_pairs += 1
                            return ""
                        return match.group(0)
                    line = PAIR.sub(keep, line)
                if net in add_pairs:
                    start = line.index(net) + len(net)
                    line = line[:start] + "".join(f" ( {instance} {pin} )" for instance, pin in add_pairs[net]) + line[start:]
            sink.write(line)
    return removed_pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["open-input", "no-group", "taken-wiring"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--expect", required=True, help="written with the pattern that the check's log must hold")
    parser.add_argument("--edits", help="edit list of the DEF, for taken-wiring")
    options = parser.parse_args()
    groups, corner = spare_components(options.def_path)

    if options.case == "taken-wiring":
        if not options.edits:
            sys.exit("spare_bad: taken-wiring needs --edits")
        name, pin, net = taken_input(options.edits)
        group = SPARE.match(name).group(1)
        tie_net = f"spare_{group}_tie_net"
        removed = rewrite(options.def_path, options.out, set(), {(name, pin)}, set(), {tie_net: [(name, pin)]})
        if removed != 1:
            sys.exit(f"spare_bad: {name}/{pin} not found on {net}")
        print(f"spare_bad: {name}/{pin} moved from {net} back to {tie_net}")
        with open(options.expect, "w") as sink:
            sink.write(f"^spares {options.level}: FAIL {name}: {pin} on {tie_net}, the edit list gives {re.escape(net)}$\n")
        return 0

    if options.case == "open-input":
        name, group = open_input(groups)
        pin = first_tie_pin(options.def_path, f"spare_{group}_tie_net", name)
        removed = rewrite(options.def_path, options.out, set(), {(name, pin)}, set())
        if removed != 1:
            sys.exit(f"spare_bad: {name}/{pin} not found on spare_{group}_tie_net")
        print(f"spare_bad: {name}/{pin} taken off spare_{group}_tie_net")
        expected = f"^spares {options.level}: FAIL {name}: input {pin} open$"
        with open(options.expect, "w") as sink:
            sink.write(expected + "\n")
        return 0

    # The group nearest the lower left corner of the rows is taken out with its tie net, and its pins
    # come off every other net.
    def reach(group):
        cells = groups[group].values()
        x = sum(cell[1] for cell in cells) / len(cells)
        y = sum(cell[2] for cell in cells) / len(cells)
        return abs(x - corner[0]) + abs(y - corner[1]), group
    group = min(reach(group) for group in groups)[1]
    names = set(groups[group])
    removed = rewrite(options.def_path, options.out, names, set(), {f"spare_{group}_tie_net"})
    print(f"spare_bad: group {group} taken out, {len(names)} cells and {removed} of their pins on other nets")
    with open(options.expect, "w") as sink:
        sink.write(f"^spares {options.level}: FAIL .*[0-9,]+ sites farther than spare_spacing from a complete group\n")
    return 0


def taken_input(path):
    # The first input of a taken spare gate in the list. ASAP7 gates drive Y.
    with open(path) as source:
        for line in source:
            words = line.split("#", 1)[0].split()
            if len(words) == 3 and SPARE.match(words[0]) and "_flop_" not in words[0] \
                    and not words[0].endswith("_tie") and words[1] != "Y" and words[2] != "-":
                return words
    sys.exit(f"spare_bad: {path} takes no spare gate input")


def first_tie_pin(path, net, instance):
    with open(path) as source:
        for line in source:
            if line.startswith("NETS "):
                break
        inside = False
        for line in source:
            stripped = line.strip()
            if stripped.startswith("- "):
                inside = stripped.split()[1] == net
            if inside:
                for name, pin in PAIR.findall(stripped):
                    if name == instance:
                        return pin
                if stripped.endswith(";"):
                    break
    sys.exit(f"spare_bad: {instance} has no pin on {net}")


if __name__ == "__main__":
    sys.exit(main())
