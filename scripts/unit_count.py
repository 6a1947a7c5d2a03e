#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOP = "fretwork"

SOLVER_PARTS = {
    "u_tip_rows": "peak tracker, tip rows",
    "u_tip_columns": "peak tracker, tip columns",
    "u_ring_rows": "peak tracker, ring rows",
    "u_ring_columns": "peak tracker, ring columns",
    "u_fit": "Gaussian fit",
    "u_fsk": "FSK decoder",
}

UNITS = {
    "u_fe_if": "front-end interface",
    "u_ref_gen": "reference generator",
    "u_writeback": "write-back",
    "u_report_queue": "report queue",
    "u_apb_regs": "APB registers",
}

SYNCHRONIZER = re.compile(r"u_(reset_)?sync_")
LANE = re.compile(r"gen_lane\[(\d+)\]\.u_lane$")
SLICE = re.compile(r"gen_image\[(\d+)\]\.u_(tip|ring)$")


class CountError(Exception):
    pass


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise CountError(f"cannot read {path}: {error.strerror}")


# LIBERTY
# Only the kinds of cell matter: flops, clock gates and the rest.
def read_cell_kinds(path):
    kinds = {}
    current = None
    cell_line = re.compile(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    for line in read_lines(path):
        match = cell_line.match(line)
        if match:
            current = match.group(1)
            kinds[current] = "other"
        elif current is None:
            continue
        elif "clock_gating_integrated_cell" in line:
            kinds[current] = "clock gate"
        elif re.match(r"\s*ff\s*\(", line) and kinds[current] != "clock gate":
            kinds[current] = "flop"
    if not kinds:
        raise CountError(f"{path}: no cells")
    return kinds


# COUNT REPORT
def read_counts(path):
    sections = {}
    current = None
    patterns = {
        "section": re.compile(r"=== (\S+) ===$"),
        "total": re.compile(r"\s*(\d+)\s+([0-9.]+)\s+cells$"),
        "cell": re.compile(r"\s*(\d+)\s+([0-9.]+)\s+(\S+)$"),
        "area": re.compile(r"\s*Chip area for (?:top )?module '\\?(\S+)': ([0-9.]+)$"),
    }
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip():
            continue
        match = patterns["section"].match(line)
        if match:
            current = sections.setdefault(match.group(1), {"total": None, "cells": {}, "area": None})
            continue
        if current is None:
            raise CountError(f"{path}:{number}: line outside any section: {line.strip()}")
        match = patterns["total"].match(line)
        if match:
            current["total"] = int(match.group(1))
            continue
        match = patterns["cell"].match(line)
        if match:
            current["cells"][match.group(3)] = int(match.group(1))
            continue
        match = patterns["area"].match(line)
        if match:
            current["area"] = float(match.group(2))
            continue
        raise CountError(f"{path}:{number}: unparsed line: {line.strip()}")

    if TOP not in sections:
        raise CountError(f"{path}: no section for {TOP}")
    top = sections[TOP]
    if top["total"] is None or top["area"] is None:
        raise CountError(f"{path}: the section for {TOP} has no total or no area line")
    if sum(top["cells"].values()) != top["total"]:
        raise CountError(f"{path}: cell lines add up to {sum(top['cells'].values())}, not {top['total']}")
    return top


# INSTANCE LIST
def read_instances(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != ["instance", "cell", "area", "macro"]:
        raise CountError(f"{path}: missing header line")
    instances = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or fields[3] not in ("0", "1"):
            raise CountError(f"{path}:{number}: unparsed line: {line}")
        try:
            area = float(fields[2])
        except ValueError:
            raise CountError(f"{path}:{number}: unparsed area: {fields[2]}")
        instances.append((fields[0], fields[1], area, fields[3] == "1"))
    if not instances:
        raise CountError(f"{path}: no instances")
    return instances


def check_complete(instances, counts, path):
    listed = {}
    for _, cell, _, _ in instances:
        listed[cell] = listed.get(cell, 0) + 1
    if listed != counts["cells"]:
        differing = sorted(set(listed.items()) ^ set(counts["cells"].items()))
        raise CountError(f"{path}: instance list and count report differ, first at {differing[0]}")


# UNITS
# A unit is named by the first levels of an instance path. Cells without a path lie at the top level.
def unit_of(path):
    levels = path.split("/")
    if len(levels) == 1:
        return "top level"
    if any(SYNCHRONIZER.match(level) for level in levels[:-1]):
        return "synchronizers"
    head = levels[0]
    match = LANE.match(head)
    if match:
        return f"lane {match.group(1)}"
    match = SLICE.match(head)
    if match:
        return f"{match.group(2)} slice {match.group(1)}"
    if head == "u_solver":
        if len(levels) > 2 and levels[1] in SOLVER_PARTS:
            return SOLVER_PARTS[levels[1]]
        return "solver logic"
    if head in UNITS:
        return UNITS[head]
    raise CountError(f"instance {path} belongs to no known unit")


def tally(instances, kinds, attribute_all):
    units = {}
    macros = [0, 0.0]
    for path, cell, area, macro in instances:
        if macro:
            macros[0] += 1
            macros[1] += area
            continue
        if cell not in kinds:
            raise CountError(f"instance {path}: cell {cell} is neither in the library nor a macro")
        unit = unit_of(path) if attribute_all or "/" in path else "not attributed"
        row = units.setdefault(unit, {"flop": 0, "clock gate": 0, "other": 0, "area": 0.0})
        row[kinds[cell]] += 1
        row["area"] += area
    return units, macros


def total_of(rows):
    total = {"flop": 0, "clock gate": 0, "other": 0, "area": 0.0}
    for row in rows:
        for key in total:
            total[key] += row[key]
    return total


def cells(row):
    return row["flop"] + row["clock gate"] + row["other"]


# TABLE
def table_rows(units):
    lanes = sorted((name for name in units if name.startswith("lane ")), key=lambda name: int(name.split()[1]))
    slices = [f"{kind} slice {index}" for kind in ("tip", "ring") for index in range(3)]
    solver = list(SOLVER_PARTS.values()) + ["solver logic"]
    rows = [("front-end interface", None), ("reference generator", None)]
    rows += [(name, None) for name in lanes]
    rows += [("lanes, total", lanes), ("write-back", None)]
    rows += [(name, None) for name in slices]
    rows += [("slices, total", slices)]
    rows += [(name, None) for name in solver]
    rows += [("solver, total", solver)]
    rows += [(name, None) for name in ("report queue", "APB registers", "synchronizers", "top level")]
    shown = set(lanes) | set(slices) | set(solver) | {name for name, part in rows if part is None}
    missing = sorted(set(shown) - set(units) - {"top level"})
    if missing:
        raise CountError(f"no cells for {', '.join(missing)}")
    extra = sorted(set(units) - shown)
    if extra:
        raise CountError(f"units left out of the table: {', '.join(extra)}")
    return rows


def print_table(units, macros):
    header = ("unit", "flops", "clock gates", "other", "cells", "area (um2)")
    lines = []
    for name, parts in table_rows(units):
        row = total_of(units[part] for part in parts) if parts else units.get(name, total_of([]))
        lines.append((name, row))
    lines.append(("standard cells, total", total_of(units.values())))
    widths = [max(len(header[0]), *(len(name) for name, _ in lines)), 7, 11, 7, 7, 10]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) if index == 0 else text.rjust(width)
                    for index, (text, width) in enumerate(zip(header, widths))))
    print(rule)
    for name, row in lines:
        fields = [name, f"{row['flop']:,}", f"{row['clock gate']:,}", f"{row['other']:,}",
                  f"{cells(row):,}", f"{row['area']:,.0f}"]
        print("  ".join(text.ljust(width) if index == 0 else text.rjust(width)
                        for index, (text, width) in enumerate(zip(fields, widths))))
    print(rule)
    print(f"SRAM macros: {macros[0]}, {macros[1]:,.0f} um2, not in the cell counts")


def main():
    parser = argparse.ArgumentParser(description="Cells of the synthesized design by unit.")
    parser.add_argument("--liberty", required=True, help="cell library, for the kinds of cell")
    parser.add_argument("--kept", required=True, help="folder of the synthesis with every module kept")
    parser.add_argument("--flat", required=True, help="folder of the flat synthesis")
    parser.add_argument("--limit", type=float, default=5.0,
                        help="largest difference of the kept total from the flat total, in percent")
    arguments = parser.parse_args()

    kinds = read_cell_kinds(arguments.liberty)
    kept_list = read_instances(f"{arguments.kept}/instances.tsv")
    kept_counts = read_counts(f"{arguments.kept}/cell_counts.txt")
    flat_list = read_instances(f"{arguments.flat}/instances.tsv")
    flat_counts = read_counts(f"{arguments.flat}/cell_counts.txt")
    check_complete(kept_list, kept_counts, arguments.kept)
    check_complete(flat_list, flat_counts, arguments.flat)

    kept, kept_macros = tally(kept_list, kinds, attribute_all=True)
    flat, flat_macros = tally(flat_list, kinds, attribute_all=False)
    print_table(kept, kept_macros)
    print()

    # FLAT COMPARISON
    # Registers and clock gates keep their names in both runs, so each unit must have the same number of each.
    for unit in sorted(set(kept) | set(flat)):
        if unit in ("top level", "not attributed"):
            continue
        for kind in ("flop", "clock gate"):
            kept_number = kept.get(unit, {}).get(kind, 0)
            flat_number = flat.get(unit, {}).get(kind, 0)
            if kept_number != flat_number:
                raise CountError(f"{unit}: {kept_number} {kind}s with kept hierarchy, {flat_number} flat")
    if kept_macros[0] != flat_macros[0]:
        raise CountError(f"{kept_macros[0]} macros with kept hierarchy, {flat_macros[0]} flat")

    kept_total = total_of(kept.values())
    flat_total = total_of(flat.values())
    difference = cells(kept_total) - cells(flat_total)
    share = 100.0 * difference / cells(flat_total)
    anonymous = flat.get("not attributed", {"flop": 0, "clock gate": 0, "other": 0})
    print(f"flat:   {cells(flat_total):,} cells, {flat_total['flop']:,} flops, {flat_total['area']:,.0f} um2")
    print(f"kept:   {cells(kept_total):,} cells, {kept_total['flop']:,} flops, {kept_total['area']:,.0f} um2, "
          f"{difference:+,} cells ({share:+.1f}%) against flat, limit {arguments.limit:g}%")
    print("flops and clock gates by unit: equal in both runs")
    print(f"flat cells without a unit in their name: {cells(anonymous):,}")
    if abs(share) > arguments.limit:
        raise CountError(f"the kept total differs from the flat total by {share:+.1f}%, "
                         f"more than {arguments.limit:g}%")


if __name__ == "__main__":
    try:
        main()
    except CountError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
