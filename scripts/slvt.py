#!/usr/bin/env python3
import argparse
import collections
import re
import sys

KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def masters(path):
    counts = collections.Counter()
    with open(path) as source:
        if path.endswith(".def"):
            inside = False
            for line in source:
                if line.startswith("COMPONENTS "):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    match = DEF_COMPONENT.match(line)
                    if match:
                        counts[match.group(2)] += 1
        else:
            for line in source:
                match = VERILOG_INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                    counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, percent")
    parser.add_argument("levels", nargs="+", help="LEVEL=NETLIST_OR_DEF")
    options = parser.parse_args()

    # CELLS BY LEVEL
    levels = {}
    names = [entry.partition("=")[0] for entry in options.levels]
    for entry in options.levels:
        name, _, path = entry.partition("=")
        try:
            counts = masters(path)
        except OSError as error:
            print(f"slvt: FAIL cannot read {path}: {error.strerror}")
            return 1
        cells = slvt = 0
        for master, count in counts.items():
            match = KIT_CELL.match(master)
            if match and not PHYSICAL.match(master):
                cells += count
                if match.group(2) == "SL":
                    slvt += count
        children = {master: count for master, count in counts.items() if master in names}
        levels[name] = {"cells": cells, "slvt": slvt, "children": children}
        if cells == 0:
            print(f"slvt {name}: FAIL no kit cells found in {path}")
            return 1

    # ALL LEVELS
    # Each level counts once for every instance of it in the level above.
    def total(name, depth=0):
        if depth > len(levels):
            raise RecursionError(name)
        level = levels[name]
        cells, slvt = level["cells"], level["slvt"]
        for child, count in level["children"].items():
            child_cells, child_slvt = total(child, depth + 1)
            cells += count * child_cells
            slvt += count * child_slvt
        return cells, slvt

    instantiated = {child for level in levels.values() for child in level["children"]}
    tops = [name for name in levels if name not in instantiated]

    failed = False
    rows = [(name, level["cells"], level["slvt"]) for name, level in levels.items()]
    if len(levels) > 1:
        cells = sum(total(top)[0] for top in tops)
        slvt = sum(total(top)[1] for top in tops)
        rows.append(("all levels", cells, slvt))
    for name, cells, slvt in rows:
        share = 100.0 * slvt / cells
        verdict = "PASS" if share <= options.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"slvt {name}: {verdict} {share:.1f}% SLVT ({slvt} of {cells} cells, limit {options.limit:g}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
