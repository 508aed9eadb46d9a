#!/usr/bin/env python3
import re
import sys


def read_units(path):
    units = {}
    name = None
    with open(path) as report:
        for line in report:
            heading = re.match(r'^=== (.+) ===', line)
            if heading:
                name = heading.group(1)
                if name != 'design hierarchy':
                    units[name] = {'cells': None, 'flops': 0, 'area': 0.0}
                continue
            row = re.match(r'^\s+(\d+)\s+([\d.]+)\s+(\S+)$', line)
            if not row or name not in units:
                continue
            number, area, cell = int(row.group(1)), float(row.group(2)), row.group(3)
            if cell == 'cells':
                units[name]['cells'] = number
                units[name]['area'] = area
            elif re.match(r'^(DFF|SDF)', cell):
                units[name]['flops'] += number
    return units


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: count_units.py SYNTH_CELLS_REPORT')
    units = read_units(sys.argv[1])
    missing = [name for name, unit in units.items() if unit['cells'] is None]
    if len(units) < 2 or missing:
        print(f"unit counts: FAIL {len(units)} units read, no cell total for {missing}")
        sys.exit(1)
    print(f"{'module':16} {'cells':>7} {'flops':>6} {'area_um2':>9}")
    for name, unit in sorted(units.items(), key=lambda item: -item[1]['cells']):
        print(f"{name:16} {unit['cells']:7d} {unit['flops']:6d} {unit['area']:9.1f}")
    print(f"unit counts: PASS {len(units)} units")


if __name__ == '__main__':
    main()
