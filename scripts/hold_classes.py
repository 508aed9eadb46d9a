#!/usr/bin/env python3
import argparse
import collections
import statistics
import sys

RUNS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
COLUMNS = ["cell", "master", "corner", "slack", "without_cell", "without_chain", "end_kind", "start_kind",
           "start", "end", "launch", "data", "capture_clock", "hold_time", "uncertainty", "late_capture",
           "chain_cells", "start_gate", "end_gate"]


def read_rows(folder):
    rows = {}
    for mode in ("func", "shift"):
        path = f"{folder}/{mode}.tsv"
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            sys.exit(f"hold classes: FAIL cannot read {path}: {error}")
        for number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"hold classes: FAIL {path} line {number}: {len(fields)} fields, not {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            if row["slack"] == "-":
                sys.exit(f"hold classes: FAIL {path} line {number}: no hold path through {row['cell']}")
            rows[(row["cell"], mode, row["corner"])] = row
    cells = sorted({key[0] for key in rows})
    for cell in cells:
        for run in RUNS:
            if (cell, *run) not in rows:
                sys.exit(f"hold classes: FAIL {folder}: no row for {cell} in {run[0]} at {run[1]}")
    if not cells:
        sys.exit(f"hold classes: FAIL {folder}: no hold-delay cell rows")
    return cells, rows


def class_of(row):
    end = row["end_kind"]
    start = row["start_kind"]
    if end.startswith("sram "):
        _, macro, group = end.split(" ", 2)
        return f"SRAM {macro}, {group}"
    if end == "register SI":
        if start != "register":
            return f"scan input from {start}"
        if row["start_gate"] != row["end_gate"]:
            return "scan hop, change of clock-gate branch"
        return "scan hop, same branch"
    if end == "register D":
        return f"register D from {start}" if start != "register" else "register D from a register"
    if end == "lane input":
        return f"lane input from {start}"
    if end == "output port":
        return f"output port from {start}"
    return f"{end} from {start}"


def cause_of(name, rows):
    if name.startswith("SRAM"):
        return "SRAM hold time"
    if name.startswith("lane input from port rd"):
        return "lane pin hold"
    if " port " in f" {name} ":
        return "port budget"
    late = statistics.median(float(row["late_capture"]) for row in rows)
    hold = statistics.median(float(row["hold_time"]) for row in rows)
    return "clock skew" if late > hold else "short path"


def margin_of(row, mode, margins):
    if mode == "shift" and row["start_kind"].startswith("port "):
        return margins["shift port"]
    return margins[mode]


def needed_cells(ends, rows, margins):
    # Cells that each path keeps when the others go, largest first, against the margin of every run
    kept = collections.Counter()
    for cells in ends.values():
        left = {run: min(float(rows[(cell, *run)]["slack"]) for cell in cells) for run in RUNS}
        delays = {cell: {run: float(rows[(cell, *run)]["slack"]) - float(rows[(cell, *run)]["without_cell"])
                         for run in RUNS} for cell in cells}
        for cell in sorted(cells, key=lambda cell: -max(delays[cell].values())):
            if all(left[run] - delays[cell][run] >= margin_of(rows[(cell, *run)], run[0], margins) for run in RUNS):
                for run in RUNS:
                    left[run] -= delays[cell][run]
            else:
                kept[cell] += 1
    return kept


def classify(folder, margins):
    cells, rows = read_rows(folder)
    ends = collections.defaultdict(list)
    for cell in cells:
        ends[rows[(cell, "func", "fast")]["end"]].append(cell)
    kept = needed_cells(ends, rows, margins)
    table = collections.OrderedDict()
    for cell in cells:
        name = class_of(rows[(cell, "func", "fast")])
        entry = table.setdefault(name, {"cells": [], "kept": 0, "runs": collections.Counter()})
        entry["cells"].append(cell)
        entry["kept"] += kept[cell]
        for mode, corner in RUNS:
            row = rows[(cell, mode, corner)]
            if float(row["without_cell"]) < margin_of(row, mode, margins):
                entry["runs"][f"{mode} {'SS' if corner == 'slow' else 'FF'}"] += 1
    return cells, rows, table


def summary(name, entry, rows):
    fast = [rows[(cell, "func", "fast")] for cell in entry["cells"]]
    bought = statistics.median(float(row["slack"]) - float(row["without_cell"]) for row in fast)
    worst_with = min(min(float(rows[(cell, *run)]["slack"]) for run in RUNS) for cell in entry["cells"])
    worst_without = min(min(float(rows[(cell, *run)]["without_chain"]) for run in RUNS) for cell in entry["cells"])
    late = statistics.median(float(row["late_capture"]) for row in fast)
    late = "-" if " port " in f" {name} " else f"{late:.1f}"
    hold = statistics.median(float(row["hold_time"]) for row in fast)
    runs = ", ".join(f"{run} {count}" for run, count in entry["runs"].most_common()) or "none"
    return [name, str(len(entry["cells"])), str(entry["kept"]), runs, f"{bought:.1f}", f"{worst_with:.1f}",
            f"{worst_without:.1f}", late, f"{hold:.1f}", cause_of(name, fast)]


def print_table(header, body):
    widths = [max(len(str(line[index])) for line in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(item).ljust(width) for item, width in zip(header, widths)))
    print(rule)
    for line in body:
        print("  ".join(str(item).ljust(width) for item, width in zip(line, widths)))
    print(rule)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER with func.tsv and shift.tsv; the first is the base")
    parser.add_argument("--func-margin", type=float, required=True)
    parser.add_argument("--shift-margin", type=float, required=True)
    parser.add_argument("--shift-port-margin", type=float, help="shift-mode paths from input ports")
    args = parser.parse_args()
    margins = {"func": args.func_margin, "shift": args.shift_margin,
               "shift port": args.shift_margin if args.shift_port_margin is None else args.shift_port_margin}
    results = []
    for item in args.runs:
        name, _, folder = item.partition("=")
        if not folder:
            sys.exit(f"hold classes: FAIL '{item}' is no NAME=FOLDER")
        results.append((name, *classify(folder, margins)))

    for name, cells, rows, table in results:
        print(f"\n{name}: {len(cells)} hold-delay cells, {sum(entry['kept'] for entry in table.values())} of them "
              f"needed against {margins['func']:g} ps (func), {margins['shift']:g} ps (shift) and "
              f"{margins['shift port']:g} ps (shift, from input ports)\n")
        header = ["class", "cells", "needed", "needed alone at", "buys FF", "worst with", "worst without",
                  "late capture FF", "hold time FF", "cause"]
        body = [summary(key, entry, rows) for key, entry in
                sorted(table.items(), key=lambda item: -len(item[1]["cells"]))]
        print_table(header, body)

    if len(results) > 1:
        names = [result[0] for result in results]
        keys = []
        for result in results:
            keys += [key for key in result[3] if key not in keys]
        body = []
        for key in keys:
            body.append([key] + [str(len(result[3][key]["cells"])) if key in result[3] else "0" for result in results])
        body.append(["all"] + [str(len(result[1])) for result in results])
        print()
        print_table(["class"] + names, body)
    print(f"\nhold classes: {' '.join(f'{result[0]} {len(result[1])}' for result in results)} hold-delay cells")


if __name__ == "__main__":
    main()
