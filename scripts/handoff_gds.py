#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True, help="hardened block that must be merged in")
    parser.add_argument("--copies", type=int, required=True, help="instances of the block in the top")
    parser.add_argument("gds")
    options = parser.parse_args()

    problems = []
    layout = db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        print(f"handoff gds: FAIL cannot read {options.gds}: {error}")
        return 1

    top = layout.cell(options.top)
    block = layout.cell(options.block)
    if top is None:
        problems.append(f"no cell {options.top}")
    if block is None:
        problems.append(f"no cell {options.block}")
    if top is not None and block is not None:
        copies = sum(1 for instance in top.each_inst() if instance.cell_index == block.cell_index())
        if copies != options.copies:
            problems.append(f"{copies} instances of {options.block} in {options.top}, not {options.copies}")

        # A block whose layout was not merged is an empty cell or holds only its pin shapes.
        instances = sum(1 for _ in block.each_inst())
        shapes = sum(block.shapes(layer).size() for layer in layout.layer_indexes())
        if instances == 0 or block.bbox().empty():
            problems.append(f"{options.block} holds {instances} instances and {shapes} shapes of its own: its layout is not merged")
        else:
            box = block.dbbox()
            print(f"handoff gds: {options.block} {box.width():.3f} x {box.height():.3f} um, {instances} instances, "
                  f"{shapes} shapes of its own, {copies} copies")

    for problem in problems:
        print(f"handoff gds: {problem}")
    if problems:
        print(f"handoff gds: FAIL {len(problems)} problems in {options.gds}")
        return 1
    print(f"handoff gds: PASS {options.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
