#!/usr/bin/env python3
# Enable mutants of the gated units' clock gates, run on the unit comparison and the top-level bench.
import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys


def split_or(expression):
    """Terms of a top-level ||, or None where the parentheses do not balance."""
    terms, depth, start, index = [], 0, 0, 0
    while index < len(expression):
        char = expression[index]
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
            if depth < 0:
                return None
        elif depth == 0 and expression.startswith("||", index):
            terms.append(expression[start:index].strip())
            start = index + 2
            index += 1
        index += 1
    if depth != 0:
        return None
    terms.append(expression[start:].strip())
    return terms


def enable_span(text, start):
    """Start and end of the expression inside .enable( ... ) from start on."""
    match = re.compile(r"\.enable\s*\(").search(text, start)
    if not match:
        return None
    depth, index = 1, match.end()
    while index < len(text) and depth:
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        index += 1
    return match.end(), index - 1


def gates(text):
    """Each ndp_clk_gate instance of a unit: its name, line and the span of its enable."""
    found = []
    for match in re.finditer(r"^\s*ndp_clk_gate\s+(\w+)\s*\(", text, re.MULTILINE):
        span = enable_span(text, match.end())
        if span is None:
            sys.exit(f"gate_mutants: {match.group(1)} has no enable")
        closing = text.find(");", match.end())
        if span[1] > closing:
            sys.exit(f"gate_mutants: enable of {match.group(1)} not inside its instance")
        line = text.count("\n", 0, match.start(1)) + 1
        found.append((match.group(1), line, span))
    return found


def mutants(unit, text):
    found = []
    for instance, line, (begin, end) in gates(text):
        expression = " ".join(text[begin:end].split())
        terms = split_or(expression)
        if terms is None or any(not term for term in terms):
            sys.exit(f"gate_mutants: cannot read the enable of {unit} {instance}: {expression}")
        reset = [term for term in terms if re.fullmatch(r"!\s*rst_n", term)]
        changes = []
        if len(terms) > 1:
            for index, term in enumerate(terms):
                rest = terms[:index] + terms[index + 1:]
                alone = len(rest) == 1 and rest[0] in reset
                changes.append((f"drop {term}" + (" (reset term alone)" if alone else ""), " || ".join(rest)))
        if reset and len(terms) > 2:
            changes.append(("reset term alone", reset[0]))
        if not reset:
            changes.append(("reset term alone", None))
        for change, new in changes:
            mutated = None if new is None else text[:begin] + new + text[end:]
            found.append({"unit": unit, "gate": f"{instance} (line {line})", "enable": expression,
                          "change": change, "text": mutated})
    return found


def make(arguments, log):
    with open(log, "w") as handle:
        return subprocess.run(arguments, stdout=handle, stderr=subprocess.STDOUT).returncode


def closing(path, pattern):
    lines = [line.strip() for line in pathlib.Path(path).read_text(errors="replace").splitlines()
             if re.search(pattern, line)] if pathlib.Path(path).exists() else []
    return lines[-1] if lines else "no closing line"


def run_unit(options, cpu, unit, source, work):
    """The unit's comparison at the top's parameters: caught, survived or error."""
    work.mkdir(parents=True, exist_ok=True)
    status = work / f"{unit}.status"
    make(options.make + [f"BUILD={options.build}", f"CPUS={cpu}", f"GATING_DIR={work}",
                         f"GATING_CYCLES={options.cycles}"]
         + ([f"GATING_SOURCE={source}"] if source else []) + [str(status)], work / "make.log")
    line = closing(work / f"{unit}.log", r"passed, [0-9]+ failed")
    if not status.exists() or line == "no closing line":
        return "error", line
    return ("survived" if status.read_text().strip() == "pass" else "caught"), line


def run_bench(options, cpu, rtl_files, runs, work):
    """The sign-off list of the top-level bench, in order, up to the first run that fails."""
    work.mkdir(parents=True, exist_ok=True)
    for run in runs:
        status = work / f"{run}.status"
        make(options.make + [f"BUILD={options.build}", f"CPUS={cpu}", f"BENCH_DIR={work}",
                             f"RTL_FILES={' '.join(rtl_files)}", str(status)], work / f"{run}.make.log")
        if not status.exists():
            return "error", f"{run}: no status"
        if status.read_text().strip() != "pass":
            log = (work / f"{run}.log").read_text(errors="replace") if (work / f"{run}.log").exists() else ""
            if "BENCH" not in log:
                return "error", f"{run}: " + closing(work / f"{run}.log", r"error|ERROR")
            return "caught", f"{run}: " + closing(work / f"{run}.log", r"^BENCH (PASS|FAIL)|FAIL|ERROR")
    return "survived", f"{len(runs)} runs passed"


def unit_benches(options):
    """Each unit bench: its name, top, list option and list, from the make include."""
    listing = subprocess.run(options.make + [f"BUILD={options.build}", "unit-list"], capture_output=True, text=True)
    if listing.returncode != 0:
        sys.exit(f"gate_mutants: make unit-list failed: {listing.stderr.strip()}")
    benches = []
    for line in listing.stdout.splitlines():
        fields = line.split()
        if len(fields) != 4 or fields[2] not in ("-f", "-F"):
            sys.exit(f"gate_mutants: cannot read the unit bench line: {line}")
        benches.append({"name": fields[0], "top": fields[1], "option": fields[2], "list": pathlib.Path(fields[3])})
    if not benches:
        sys.exit("gate_mutants: make unit-list named no bench")
    return benches


def bench_list(bench, unit, source):
    """The bench's file list with the mutant in place of rtl/<unit>.sv, or None where it has no such line."""
    lines, found = [], False
    for line in bench["list"].read_text().splitlines():
        entry = line.strip()
        if entry and not entry.startswith(("+", "-", "$", "#", "/")) and bench["option"] == "-F":
            entry = str((bench["list"].parent / entry).resolve().relative_to(pathlib.Path.cwd()))
        if entry == f"rtl/{unit}.sv":
            entry, found = str(pathlib.Path(source).resolve()), True
        lines.append(entry)
    return "\n".join(lines) + "\n" if found else None


def run_unit_benches(options, cpu, benches, unit, source, work):
    """Every unit bench that reads the unit, on the mutant: caught, survived or error."""
    work.mkdir(parents=True, exist_ok=True)
    caught, passed, errors = [], [], []
    for bench in benches:
        text = bench_list(bench, unit, source)
        if text is None:
            continue
        files = work / f"{bench['name']}.f"
        files.write_text(text)
        status = work / f"{bench['name']}.status"
        make(options.make + [f"BUILD={options.build}", f"CPUS={cpu}", f"UNIT_DIR={work}",
                             f"UNIT_SECONDS={options.unit_seconds}", f"UNIT_FILES_{bench['name']}=-f {files}",
                             str(status)], work / f"{bench['name']}.make.log")
        log = work / f"{bench['name']}.log"
        line = closing(log, r"passed, [0-9]+ failed")
        if not status.exists() or line == "no closing line":
            errors.append(f"{bench['name']}: no closing line")
        elif status.read_text().strip() == "pass":
            passed.append(bench["name"])
        elif re.search(r"passed, [1-9][0-9]* failed$", line):
            caught.append(f"{bench['name']}: {line}")
        else:
            errors.append(f"{bench['name']}: {line}")
    if caught:
        return "caught", "; ".join(caught + errors)
    if errors:
        return "error", "; ".join(errors)
    if not passed:
        return "none", "no unit bench reads the unit"
    return "survived", f"{len(passed)} benches passed"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("units", nargs="+")
    parser.add_argument("--build", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cpus", default="8,9", help="one run on each of these cores at a time")
    parser.add_argument("--cycles", default="20000")
    parser.add_argument("--make", default="make")
    parser.add_argument("--runs", default="", help="entries of the sign-off list by number, all when empty")
    parser.add_argument("--mutants", default="", help="mutants by name (m07 m107), all when empty")
    parser.add_argument("--no-bench", action="store_true", help="leave the top-level bench out")
    parser.add_argument("--unit-seconds", default="120", help="time limit of a unit bench on a mutant")
    args = parser.parse_args()
    args.make = args.make.split() + ["--no-print-directory"]
    work = pathlib.Path(args.work)
    if "-" in args.cpus:
        low, high = (int(value) for value in args.cpus.split("-"))
        cpus = [str(value) for value in range(low, high + 1)]
    else:
        cpus = args.cpus.split(",")

    rtl_files = [line.strip() for line in pathlib.Path("rtl/files.f").read_text().splitlines()
                 if line.strip() and not line.strip().startswith("#")]
    plusargs = json.loads(pathlib.Path("design.json").read_text())["bench"]["plusargs"]
    numbers = [int(number) for number in args.runs.split()] or list(range(1, len(plusargs) + 1))
    if any(number < 1 or number > len(plusargs) for number in numbers):
        sys.exit(f"gate_mutants: the sign-off list has {len(plusargs)} entries")
    runs = [f"list_{number}" for number in numbers]

    table = []
    for unit in args.units:
        table += mutants(unit, pathlib.Path(f"rtl/{unit}.sv").read_text())
    if not any(entry["text"] for entry in table):
        sys.exit("gate_mutants: no clock gate found in the units")
    benches = unit_benches(args)
    chosen = args.mutants.replace(",", " ").split()
    known = [f"m{number:02d}" for number in range(1, len(table) + 1)]
    if any(name not in known for name in chosen):
        sys.exit(f"gate_mutants: no mutant named {' '.join(name for name in chosen if name not in known)}")

    # MUTANT SOURCES
    for number, entry in enumerate(table, 1):
        entry["name"] = f"m{number:02d}"
        if entry["text"] is None:
            continue
        folder = work / entry["name"]
        folder.mkdir(parents=True, exist_ok=True)
        source = folder / f"{entry['unit']}.sv"
        source.write_text(entry["text"])
        entry["source"] = str(source)
        entry["rtl"] = [str(source) if pathlib.Path(file).name == source.name else file for file in rtl_files]

    # RUNS
    # The unmodified units first: a baseline that fails makes every verdict void.
    def baseline(cpu):
        results = [run_unit(args, cpu, unit, None, work / "baseline" / "unit") for unit in args.units]
        results.append(run_bench(args, cpu, rtl_files, runs, work / "baseline" / "bench")
                       if not args.no_bench else ("survived", "not run"))
        for unit in args.units:
            results.append(run_unit_benches(args, cpu, benches, unit, f"rtl/{unit}.sv",
                                            work / "baseline" / "benches" / unit))
        return results

    def one(entry, cpu):
        folder = work / entry["name"]
        entry["unit_result"] = run_unit(args, cpu, entry["unit"], entry["source"], folder / "unit")
        entry["bench_result"] = (run_bench(args, cpu, entry["rtl"], runs, folder / "bench")
                                 if not args.no_bench else ("not run", "left out"))
        entry["benches_result"] = run_unit_benches(args, cpu, benches, entry["unit"], entry["source"],
                                                   folder / "benches")
        return entry

    base = baseline(cpus[0])
    base_ok = all(result[0] in ("survived", "none") for result in base)

    pending = [entry for entry in table if entry["text"] is not None and (not chosen or entry["name"] in chosen)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(cpus)) as pool:
        futures = []
        for index, entry in enumerate(pending):
            futures.append(pool.submit(one, entry, cpus[index % len(cpus)]))
        for future in futures:
            entry = future.result()
            print(f"{entry['name']} {entry['unit']} {entry['gate']} {entry['change']}: unit {entry['unit_result'][0]}, "
                  f"bench {entry['bench_result'][0]}, unit benches {entry['benches_result'][0]}", flush=True)

    # TABLE
    lines = ["Clock gate enable mutants against release 1.3 (unit comparison), the top-level bench",
             f"(sign-off list entries {' '.join(run[5:] for run in runs)} of {len(plusargs)}, stopped at the "
             "first failure" + (", left out" if args.no_bench else "") + ") and the unit benches that read the unit.",
             "Mutants run: " + (" ".join(chosen) if chosen else "all") + ".", ""]
    lines.append("baseline, no mutant: " + ("every run passes" if base_ok else "FAIL, verdicts void"))
    for unit, result in zip(args.units + ["bench"] + [f"{unit} unit benches" for unit in args.units], base):
        lines.append(f"  {unit}: {result[1]}")
    lines.append("")
    header = ("mutant", "unit", "gate", "enable", "change", "unit comparison", "top-level bench", "unit benches")
    rows = []
    for entry in table:
        if entry["text"] is None:
            rows.append((entry["name"], entry["unit"], entry["gate"], entry["enable"], entry["change"],
                         "not made: no reset term", "not made", "not made"))
            continue
        if "unit_result" not in entry:
            continue
        results = (entry["unit_result"], entry["bench_result"], entry["benches_result"])
        rows.append((entry["name"], entry["unit"], entry["gate"], entry["enable"], entry["change"])
                    + tuple(f"{result[0]} ({result[1]})" for result in results))
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header, tuple("-" * width for width in widths)] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")

    made = [entry for entry in table if "unit_result" in entry]
    kinds = ("unit_result", "bench_result", "benches_result")
    errors = [entry for entry in made if any(entry[kind][0] == "error" for kind in kinds)]
    unit_caught = sum(entry["unit_result"][0] == "caught" for entry in made)
    bench_caught = sum(entry["bench_result"][0] == "caught" for entry in made)
    benches_caught = sum(entry["benches_result"][0] == "caught" for entry in made)
    survivors = [entry for entry in made if not any(entry[kind][0] in ("caught", "error") for kind in kinds)]
    unit_only = [entry for entry in made
                 if entry["unit_result"][0] == "caught" and entry["bench_result"][0] == "survived"]
    for entry in survivors:
        lines.append(f"SURVIVED all: {entry['name']} {entry['unit']} {entry['gate']} {entry['change']}")
    for entry in unit_only:
        lines.append(f"unit comparison only: {entry['name']} {entry['unit']} {entry['gate']} {entry['change']}")
    for entry in errors:
        lines.append(f"ERROR: {entry['name']} did not run to a verdict")
    lines.append(f"gate-mutants: {len(made)} mutants, {unit_caught} caught by the unit comparison, "
                 f"{bench_caught} by the top-level bench, {benches_caught} by the unit benches, "
                 f"{len(survivors)} survived all, {len(errors)} errors")
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not base_ok or errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
