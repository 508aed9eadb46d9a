#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--insertion", type=float, required=True, help="largest rclk insertion, ps")
    parser.add_argument("--skew", type=float, required=True, help="largest skew within a lane, ps")
    parser.add_argument("table", help="reStructuredText table to write")
    parser.add_argument("figures", nargs="+", help="figures of one corner each, from lanetable.tcl")
    options = parser.parse_args()

    rows = []
    for path in options.figures:
        try:
            with open(path) as source:
                for line in source:
                    if line.startswith("#") or not line.strip():
                        continue
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != 8:
                        print(f"lanetable: FAIL unreadable line in {path}: {line.strip()}")
                        return 1
                    rows.append(fields)
        except OSError as error:
            print(f"lanetable: FAIL cannot read {path}: {error.strerror}")
            return 1
    if not rows:
        print("lanetable: FAIL no figures")
        return 1

    # BUDGETS
    failed = False
    table = []
    for lane, corner, insertion, skew, setup, hold, sinks, note in rows:
        misses = []
        try:
            if float(insertion) > options.insertion:
                misses.append("insertion")
            if float(skew) > options.skew:
                misses.append("skew")
            if float(setup) < 0:
                misses.append("setup")
            if float(hold) < 0:
                misses.append("hold")
        except ValueError:
            misses.append("not measured")
        if note:
            misses.append(note)
        verdict = "FAIL" if misses else "PASS"
        failed |= bool(misses)
        table.append([lane, corner, insertion, skew, setup, hold, "met" if not misses else ", ".join(misses)])
        print(f"lanetable {lane} {corner}: {verdict} insertion {insertion} ps, skew {skew} ps, "
              f"setup slack {setup} ps, hold slack {hold} ps{'; ' + ', '.join(misses) if misses else ''}")

    # TABLE
    header = ["lane", "corner", "rclk insertion (ps)", "skew (ps)", "input setup slack (ps)",
              "input hold slack (ps)", "budget"]
    widths = [max(len(row[column]) for row in table + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in table:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    with open(options.table, "w") as output:
        output.write("\n".join(lines) + "\n")

    verdict = "FAIL" if failed else "PASS"
    print(f"lanetable: {verdict} {len(table)} rows written to {options.table} "
          f"(insertion at most {options.insertion:g} ps, skew at most {options.skew:g} ps, slack not negative)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
