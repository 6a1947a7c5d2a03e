#!/usr/bin/env python3
"""Correlation of the flow's timing with the sign-off's, class by class.

Each table lists the timed ends of one mode at one corner, one line an end: 'slack', the side (max or min), the
check, 1 for an end at a port, the slack in ns, the end pin and the start point. flow/timing_ends.tcl writes the
flow's; the sign-off's timing folder holds its own, with other lines beside, which are skipped.

  correlate.py table --pair NAME FLOW SIGNOFF [--pair ...] [--limit 0.030] [--known CLASS ...] [--output FILE]
      the worst slack of each class in both, and the gap; exits 1 if a class is in one table and not the other,
      or if a class other than the known ones is further apart than the limit
  correlate.py ends FLOW SIGNOFF [--count 20]
      the ends whose slack differs most
  correlate.py steps --folder DIR --runs RUN [RUN ...] [--output FILE]
      the worst slack of each class in the tables DIR/RUN_MODE_CORNER.tsv, one column a run, for setup at the slow
      corner and hold at the fast corner of each mode that the runs have
"""
import argparse
import os
import re
import sys

# Classes by end pin, the first match wins. The first seven are the classes of release 1.4's misses at the grade's
# clock (flow/retime.tcl); the SRAM inputs are the memories' own pins.
CLASSES = [
    ("slice rotation", re.compile(r"/rotate_[xy]\[")),
    ("SRAM read capture", re.compile(r"/read_word\[")),
    ("FSK cross sum", re.compile(r"u_fsk/cross_sum\[")),
    ("reference phase", re.compile(r"u_ref_gen/(tip|ring)_phase_q\[")),
    ("lane multiplier", re.compile(r"u_lane/product_q\[")),
    ("lane accumulators", re.compile(r"u_lane/g_accumulator")),
    ("lane rounding", re.compile(r"u_lane/g_field")),
    ("SRAM inputs", re.compile(r"u_sram\S*/A_[A-Z_]+(\[\d+\])?$")),
]
CHECKS = {"max": ("setup", "output setup", "recovery"), "min": ("hold", "output hold", "removal")}


def fail(message):
    print(f"correlate: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    """Ends of a table: {(side, end pin): (slack, check, is port, start)}."""
    ends = {}
    worst = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2])
            continue
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            fail(f"{path}:{number}: unreadable line '{line}'")
        _, side, check, port, slack, end, start = fields
        ends[(side, end)] = (float(slack), check, port == "1", start)
    if not ends or set(worst) != {"max", "min"}:
        fail(f"{path}: no ends or no worst slack of both sides")
    return ends, worst


def classify(end, check, is_port, start):
    if check in ("recovery", "removal"):
        return f"reset {check}"
    if is_port:
        return "output ports"
    if not start.count("/"):
        return "input ports"
    for name, pattern in CLASSES:
        if pattern.search(end):
            return name
    return "other registers"


def class_worst(ends):
    """{(side, check, class): worst slack}."""
    worst = {}
    for (side, end), (slack, check, is_port, start) in ends.items():
        if check not in CHECKS[side]:
            fail(f"unknown check '{check}' at {end}")
        key = (side, check, classify(end, check, is_port, start))
        if key not in worst or slack < worst[key]:
            worst[key] = slack
    return worst


def table(args):
    rows = []
    faults = []
    for name, flow_path, signoff_path in args.pair:
        flow_ends, flow_worst = read(flow_path)
        signoff_ends, signoff_worst = read(signoff_path)
        flow_classes = class_worst(flow_ends)
        signoff_classes = class_worst(signoff_ends)
        if set(flow_classes) != set(signoff_classes):
            faults.append(f"{name}: classes differ: {sorted(set(flow_classes) ^ set(signoff_classes))}")
        for side in ("max", "min"):
            rows.append((name, side, "all ends", flow_worst[side], signoff_worst[side]))
        for key in sorted(set(flow_classes) & set(signoff_classes)):
            side, check, label = key
            rows.append((name, side, label, flow_classes[key], signoff_classes[key]))
    lines = [f"{'scene':<12} {'side':<5} {'class':<20} {'flow_ns':>9} {'signoff_ns':>10} {'gap_ns':>8}"]
    over = []
    for name, side, label, flow, signoff in rows:
        gap = flow - signoff
        lines.append(f"{name:<12} {side:<5} {label:<20} {flow:9.3f} {signoff:10.3f} {gap:8.3f}")
        if abs(gap) > args.limit:
            over.append(f"{name} {side} {label} ({gap:+.3f} ns)")
    text = "\n".join(lines)
    print(text)
    if args.output:
        with open(args.output, "w") as out:
            out.write(text + "\n")
    print(f"correlate: {len(rows)} rows, {len(over)} over {args.limit * 1000:.0f} ps"
          + (": " + "; ".join(over) if over else ""))
    unknown = [row for row in over if not any(f" {label} (" in row for label in args.known)]
    if unknown:
        faults.append(f"{len(unknown)} classes over {args.limit * 1000:.0f} ps without a known cause: "
                      + "; ".join(unknown))
    if faults:
        fail("; ".join(faults))


def ends(args):
    flow_ends, _ = read(args.flow)
    signoff_ends, _ = read(args.signoff)
    missing = set(flow_ends) ^ set(signoff_ends)
    if missing:
        print(f"correlate: {len(missing)} ends in one table only, such as {sorted(missing)[:3]}")
    common = sorted(set(flow_ends) & set(signoff_ends),
                    key=lambda key: -abs(flow_ends[key][0] - signoff_ends[key][0]))
    for key in common[:args.count]:
        flow, signoff = flow_ends[key][0], signoff_ends[key][0]
        print(f"{key[0]} {flow:9.3f} {signoff:9.3f} {flow - signoff:+8.3f} {key[1]} from {flow_ends[key][3]}")


def steps(args):
    lines = []
    for mode in ("func", "shift"):
        for corner, side in (("slow", "max"), ("fast", "min")):
            runs = [run for run in args.runs if os.path.exists(f"{args.folder}/{run}_{mode}_{corner}.tsv")]
            if not runs:
                continue
            worst = {run: class_worst(read(f"{args.folder}/{run}_{mode}_{corner}.tsv")[0]) for run in runs}
            keys = sorted({key for table in worst.values() for key in table if key[0] == side})
            lines.append(f"{mode} {corner} {side}")
            lines.append(f"{'check':<14} {'class':<20} " + " ".join(f"{run:>12}" for run in runs))
            for key in keys:
                cells = [f"{worst[run][key]:12.3f}" if key in worst[run] else f"{'--':>12}" for run in runs]
                lines.append(f"{key[1]:<14} {key[2]:<20} " + " ".join(cells))
            lines.append("")
    if not lines:
        fail(f"no tables of the runs {args.runs} in {args.folder}")
    text = "\n".join(lines)
    print(text)
    if args.output:
        with open(args.output, "w") as out:
            out.write(text + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    table_parser = commands.add_parser("table")
    table_parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("NAME", "FLOW", "SIGNOFF"))
    table_parser.add_argument("--limit", type=float, default=0.030)
    table_parser.add_argument("--known", action="append", default=[],
                              help="a class whose gap has a known cause, listed but not failed")
    table_parser.add_argument("--output")
    ends_parser = commands.add_parser("ends")
    ends_parser.add_argument("flow")
    ends_parser.add_argument("signoff")
    ends_parser.add_argument("--count", type=int, default=20)
    steps_parser = commands.add_parser("steps")
    steps_parser.add_argument("--folder", required=True)
    steps_parser.add_argument("--runs", nargs="+", required=True)
    steps_parser.add_argument("--output")
    args = parser.parse_args()
    {"table": table, "ends": ends, "steps": steps}[args.command](args)


if __name__ == "__main__":
    main()
