#!/usr/bin/env python3
"""Standard cells and their area in a synthesis cell count, against the goals of a release.

The count file lists the design's total (instances and area) and one line for each cell type. The macros' lines are
taken off the total, so that the figures are those of the standard cells alone. A file whose total or macro line
cannot be read fails, as does a figure over its goal.
"""
import argparse
import re
import sys

TOTAL = re.compile(r"^\s*(\d+)\s+([0-9.]+)\s+cells\s*$")
TYPE = re.compile(r"^\s*(\d+)\s+([0-9.]+)\s+(\S+)\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--counts", required=True, help="cell count of the synthesis")
    parser.add_argument("--macro", action="append", default=[], help="a macro's cell name, taken off the total")
    parser.add_argument("--max-cells", type=int, required=True)
    parser.add_argument("--max-area", type=float, required=True, help="um2 of standard cells")
    args = parser.parse_args()

    total = None
    macros = {}
    try:
        lines = open(args.counts).read().splitlines()
    except OSError as error:
        print(f"FAIL: cannot read {args.counts}: {error.strerror}")
        return 1
    for line in lines:
        match = TOTAL.match(line)
        if match and total is None:
            total = (int(match.group(1)), float(match.group(2)))
            continue
        match = TYPE.match(line)
        if match and match.group(3) in args.macro:
            macros[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    if total is None:
        print(f"FAIL: {args.counts} has no line with the total of cells")
        return 1
    missing = [name for name in args.macro if name not in macros]
    if missing:
        print(f"FAIL: {args.counts} has no line for the macro {', '.join(missing)}")
        return 1

    cells = total[0] - sum(count for count, _ in macros.values())
    area = total[1] - sum(area for _, area in macros.values())
    failed = 0
    for name, value, goal, text in (("cells", cells, args.max_cells, f"{cells:,}"),
                                    ("area", area, args.max_area, f"{area:,.0f} um2")):
        verdict = "pass" if value <= goal else "FAIL"
        failed += verdict == "FAIL"
        print(f"synthesis {name}: {text}, goal at most {goal:,.0f}: {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
