#!/usr/bin/env python3
import argparse
import re
import sys

PLACE = re.compile(r"(\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\))")
DECAP_NAME = re.compile(r"^decap_(\d+)$")


def first_decap(path):
    # The decap with the lowest number, and the site width of the rows.
    best = None
    site = None
    with open(path) as source:
        for line in source:
            if line.startswith("ROW ") and site is None:
                site = int(line.split()[11])
            elif line.startswith("COMPONENTS "):
                for line in source:
                    if line.startswith("END COMPONENTS"):
                        break
                    words = line.split()
                    match = DECAP_NAME.match(words[1])
                    place = PLACE.search(line)
                    if match and place and (best is None or int(match.group(1)) < best[0]):
                        best = (int(match.group(1)), words[1], int(place.group(2)), int(place.group(4)))
                break
    if best is None or site is None:
        sys.exit(f"decap_bad: no decap cell or no rows in {path}")
    return best[1:], site


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["moved", "wire"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--expect", required=True, help="written with the pattern that the check's log must hold")
    options = parser.parse_args()
    (name, x, y), site = first_decap(options.def_path)

    if options.case == "moved":
        # Three sites east of its place.
        def move(match):
            return f"{match.group(1)}{int(match.group(2)) + 3 * site}{match.group(3)}{match.group(4)}{match.group(5)}"
        with open(options.def_path) as source, open(options.out, "w") as sink:
            for line in source:
                words = line.split(None, 2)
                if len(words) > 1 and words[0] == "-" and words[1] == name and PLACE.search(line):
                    line = PLACE.sub(move, line, count=1)
                sink.write(line)
        print(f"decap_bad: {name} moved by {3 * site} database units east")
        pattern = f"^decaps {options.level}: FAIL {name}: moved from "
    else:
        # A vertical M1 wire half a site into the decap, on the first routed signal net.
        wire = f"NEW M1 ( {x + site // 2} {y + 45} ) ( * {y + 225} )"
        net = None
        with open(options.def_path) as source, open(options.out, "w") as sink:
            section = None
            candidate = None
            for line in source:
                stripped = line.strip()
                if line.startswith("NETS "):
                    section = "NETS"
                elif line.startswith("END NETS"):
                    section = None
                elif section == "NETS" and net is None:
                    if stripped.startswith("- "):
                        candidate = stripped.split()[1] if "+ USE SIGNAL" in stripped else None
                    routed = stripped.startswith(("+ ROUTED", "NEW"))
                    if candidate and routed and stripped.endswith(";"):
                        indent = line[:len(line) - len(line.lstrip())]
                        line = f"{indent}{stripped[:-1].rstrip()}\n{indent}{wire} ;\n"
                        net = candidate
                sink.write(line)
        if net is None:
            sys.exit(f"decap_bad: no routed signal net in {options.def_path}")
        print(f"decap_bad: {wire} added to net {net}, over {name}")
        pattern = f"^decaps {options.level}: FAIL {name}: M1 wire of net {re.escape(net)} at "
    with open(options.expect, "w") as sink:
        sink.write(pattern + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
