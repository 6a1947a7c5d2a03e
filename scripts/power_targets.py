#!/usr/bin/env python3
import argparse
import json
import mmap
import re
import sys
import tomllib
from pathlib import Path

RUNS = ("workload", "idle", "quarter")
BENCH_SCOPE = ("fretwork_tb", "dut")
MIN_ANNOTATED = 0.95    # share of pins with activity of their own, as the sign-off power check asks
CLOCK_TOLERANCE = 0.01  # root clock cycles in the dump against the window and the constraint's period
TIED = "tied"           # the root of a clock pin that a tie cell drives


class CheckError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def bench_plusargs(design, run):
    plusargs = json.loads(read_text(design))["bench"]["plusargs"]
    for entry in plusargs:
        if f"+test={run}" in entry.split():
            return entry
    raise CheckError(f"{design} has no bench run +test={run}")


def window_figures(log):
    figures = dict(re.findall(r"^FIGURE (\w+) (-?\d+)\s*$", read_text(log), re.MULTILINE))
    pairs = [name[:-len("_from_ns")] for name in figures if name.endswith("_from_ns")]
    pairs = [name for name in pairs if f"{name}_to_ns" in figures]
    if len(pairs) != 1:
        raise CheckError(f"{log} has {len(pairs)} window FIGURE pairs (NAME_from_ns and NAME_to_ns), not one")
    start = int(figures[f"{pairs[0]}_from_ns"])
    end = int(figures[f"{pairs[0]}_to_ns"])
    if end <= start:
        raise CheckError(f"{log} gives an empty window, {start} to {end} ns")
    return start, end


# CHANGES IN THE DUMP
# Counts the changes of single-bit nets of the block's own level to any of the given values.
def dump_changes(vcd, nets, values):
    codes = {}
    scope = []
    try:
        file = open(vcd, "rb")
    except OSError as error:
        raise CheckError(f"cannot read {vcd}: {error.strerror}")
    if Path(vcd).stat().st_size == 0:
        raise CheckError(f"{vcd} is empty")
    with file, mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ) as data:
        header_end = data.find(b"$enddefinitions")
        if header_end < 0:
            raise CheckError(f"{vcd} has no header")
        for words in (line.split() for line in data[:header_end].decode().splitlines()):
            if words[:2] == ["$scope", "module"]:
                scope.append(words[2])
            elif words[:1] == ["$upscope"]:
                scope.pop()
            elif words[:1] == ["$var"] and tuple(scope) == BENCH_SCOPE and words[2] == "1":
                name = words[4].removeprefix("\\")
                if name in nets:
                    codes[name] = words[3].encode()

        # The values at the window's start and the unknowns written when the dump stops are no changes.
        start = data.find(b"$dumpvars", header_end)
        if start < 0:
            raise CheckError(f"{vcd} has no initial values")
        start = data.find(b"$end", start)
        stop = data.find(b"$dumpoff", start)
        if stop < 0:
            stop = len(data)
        # Blocks end on a line's end, so that no change is split between two of them.
        counts = dict.fromkeys(codes, 0)
        position = start
        while position < stop:
            end = data.find(b"\n", min(position + (1 << 26), stop))
            end = stop if end < 0 or end >= stop else end + 1
            block = b"\n" + data[position:end]
            for net, code in codes.items():
                counts[net] += sum(block.count(b"\n" + value + code + b"\n") for value in values)
            position = end
    return counts, codes


def dump_rising_edges(vcd, ports):
    return dump_changes(vcd, ports, (b"1",))


# ONE RUN
def evaluate(run, folder, corner):
    result = {"run": run}
    problems = []

    def attempt(step):
        try:
            step()
        except CheckError as error:
            problems.append(str(error))
        except (KeyError, ValueError, IndexError) as error:
            problems.append(f"unparsed value: {error!r}")

    def windows():
        reference = window_figures(folder / f"{run}.rtl.log")
        simulated = window_figures(folder / f"{run}.sim.log")
        if simulated != reference:
            raise CheckError(f"the netlist's window {simulated} differs from the RTL's {reference}")
        log = read_text(folder / f"{run}.sim.log")
        if "BENCH PASS" not in log or re.search(r"\bERROR\b|BENCH FAIL", log):
            raise CheckError(f"the testbench did not pass on the netlist ({run}.sim.log)")
        result["window_ns"] = simulated

    def power():
        groups = json.loads(read_text(folder / f"{run}.power.json"))
        for kind in ("internal", "switching", "leakage", "total"):
            value = groups["Total"][kind] - groups["Macro"][kind] - groups["Pad"][kind]
            result[f"cells_{kind}_mw"] = value * 1e3
        result["clock_mw"] = groups["Clock"]["total"] * 1e3
        result["registers_mw"] = groups["Sequential"]["total"] * 1e3
        result["logic_mw"] = groups["Combinational"]["total"] * 1e3
        result["macro_mw"] = groups["Macro"]["total"] * 1e3
        if result["cells_total_mw"] <= 0 or result["cells_switching_mw"] <= 0:
            raise CheckError("standard-cell power or its switching part is zero")

    def annotation():
        counts = {name: int(count) for name, count in
                  re.findall(r"^(\w+)\s+(\d+)\s*$", read_text(folder / f"{run}.annotation.txt"), re.MULTILINE)}
        if "unannotated" not in counts or len(counts) < 2:
            raise CheckError(f"{run}.annotation.txt has no pin counts")
        annotated = sum(count for name, count in counts.items() if name != "unannotated")
        share = annotated / (annotated + counts["unannotated"])
        if share < MIN_ANNOTATED:
            raise CheckError(f"only {share:.1%} of the pins have activity from the dump")

    def flops():
        text = read_text(folder / f"{run}.activity.txt")
        libraries = re.search(r"^libraries (.+)$", text, re.MULTILINE).group(1).split()
        if not all(corner in Path(library).name for library in libraries):
            raise CheckError(f"the libraries read are not all of the corner {corner}")
        missing = int(re.search(r"^flop_clock_pins_without_activity (\d+)$", text, re.MULTILINE).group(1))
        if missing:
            raise CheckError(f"{missing} flop clock pins have no activity")
        tied = int(re.search(r"^tied_flops (\d+)$", text, re.MULTILINE).group(1))
        result["tied_flops"] = tied
        used = re.search(r"^used_spare_flops (\d+) gated (\d+)$", text, re.MULTILINE)
        if not used:
            raise CheckError(f"{run}.activity.txt has no used_spare_flops line")
        result["used_spare_flops"], result["used_spare_gated"] = int(used.group(1)), int(used.group(2))
        roots = re.findall(r"^root (\S+) period_ns (\S+) flops (\d+) gated (\d+) rising_edges (\S+)$",
                           text, re.MULTILINE)
        if not roots:
            raise CheckError(f"{run}.activity.txt names no root clock")
        start, end = result["window_ns"]
        counts, codes = dump_rising_edges(folder / f"{run}.vcd", [root[0] for root in roots])
        result["root_edges"] = counts
        flop_count = gated = rising = possible = 0
        for port, period, port_flops, port_gated, port_rising in roots:
            expected = (end - start) / float(period)
            if port not in codes:
                raise CheckError(f"the clock {port} is missing from {run}.vcd")
            if abs(counts[port] - expected) > CLOCK_TOLERANCE * expected:
                raise CheckError(f"the clock {port} has {counts[port]} cycles in the dump, "
                                 f"where the window holds {expected:.0f}")
            flop_count += int(port_flops)
            gated += int(port_gated)
            rising += float(port_rising)
            possible += int(port_flops) * counts[port]
        if flop_count == 0 or rising == 0:
            raise CheckError("no flop clock edges in the window")
        # Flops with a tied clock are flops not behind a clock gate. Used spare flops are among the traced ones,
        # since they take leaves of gated clocks.
        result["gated_share"] = gated / (flop_count + tied)
        result["removed_share"] = 1 - rising / possible

    def gate_table():
        rows = [row.split("\t") for row in read_text(folder / f"{run}.gates.tsv").splitlines()]
        if not rows or rows[0] != ["gate", "level", "root", "clock_net", "gated_net", "rising_edges", "origin"]:
            raise CheckError(f"{run}.gates.tsv has no gate table")
        gates = [(gate, int(level), root, clock.removeprefix("\\").strip(), gated.removeprefix("\\").strip(),
                  round(float(edges)), origin) for gate, level, root, clock, gated, edges, origin in rows[1:]]
        if not gates:
            raise CheckError(f"{run}.gates.tsv names no clock gate")
        result["gates"] = len(gates)
        result["tied_gates"] = sum(1 for gate in gates if gate[2] == TIED)
        result["unit_gates"] = sum(1 for gate in gates if gate[1] == 0 and gate[2] != TIED)
        return gates

    def place(level, root):
        return f"a unit gate on {root}" if level == 0 else f"below a unit gate on {root}"

    # Only the trunk and the SRAM branch, which no gate drives, may toggle with the pen absent. A gate with a
    # tied clock is still.
    def still_gates():
        gates = gate_table()
        counts, codes = dump_changes(folder / f"{run}.vcd", {gate[4] for gate in gates if gate[2] != TIED},
                                     (b"0", b"1", b"x", b"z"))
        still = 0
        for gate, level, root, clock, gated, edges, origin in gates:
            if root == TIED:
                still += 1
            elif gated not in codes:
                problems.append(f"clock gate {gate} has no output net {gated} in {run}.vcd")
            elif counts[gated]:
                problems.append(f"clock gate {gate} ({place(level, root)}) changes {counts[gated]} times in the window")
            else:
                still += 1
        result["gates_still"] = still

    # At full load every gate whose clock runs must shut at times. One that passes every edge saves nothing,
    # which is what an enable held open looks like below a unit gate. Edges below the gates are the router's
    # count from the dump, and those of the root clocks are counted on the dump itself.
    def shutting_gates():
        gates = gate_table()
        if "root_edges" not in result:
            raise CheckError("the root clocks' edges were not counted")
        edges = dict(result["root_edges"])
        edges.update({gate[4]: gate[5] for gate in gates})
        shutting = judged = 0
        for gate, level, root, clock, gated, gated_edges, origin in gates:
            if root == TIED:
                continue
            if origin != "vcd":
                problems.append(f"clock gate {gate} has no activity from the dump at its output ({origin})")
            elif clock not in edges:
                problems.append(f"clock gate {gate} is clocked from {clock}, which the gate table does not count")
            elif edges[clock]:
                judged += 1
                if gated_edges < edges[clock]:
                    shutting += 1
                else:
                    problems.append(f"clock gate {gate} ({place(level, root)}) passes all {edges[clock]} "
                                    f"rising edges of its clock {clock}")
        result["gates_judged"] = judged
        result["gates_shutting"] = shutting

    attempt(windows)
    if not problems:
        for step in (power, annotation, flops):
            attempt(step)
        if run == "idle":
            attempt(still_gates)
        elif run == "workload":
            attempt(shutting_gates)
    return result, problems


# REPORT
def number(value, form):
    return "n/a" if value is None else format(value, form)


def check(arguments):
    folder = Path(arguments.dir)
    try:
        corner = tomllib.loads(read_text(arguments.limits))["power"]["corner"]
    except (CheckError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  no power corner in {arguments.limits}: {error}")
        return 1

    results = {}
    problems = []
    for run in RUNS:
        results[run], found = evaluate(run, folder, corner)
        problems += [f"{run}: {problem}" for problem in found]

    # The tied column is printed only where spare flops are, so that the tables of earlier releases are rebuilt
    # unchanged.
    tied = max(result.get("tied_flops") or 0 for result in results.values())
    used = max(result.get("used_spare_flops") or 0 for result in results.values())
    used_gated = min((result["used_spare_gated"] for result in results.values() if "used_spare_gated" in result),
                     default=0)
    lines = [f"Standard-cell power at {corner}, final netlist with extracted parasitics and propagated clocks, "
             "each run in its own window",
             "",
             f"{'run':<9} {'window_ns':>13} {'internal':>9} {'switching':>9} {'leakage':>8} {'cells':>8} "
             f"{'clock':>7} {'registers':>9} {'logic':>7} {'macros':>7} {'gated':>6} {'removed':>7}"
             + (f" {'tied':>6}" if tied else ""),
             f"{'':<9} {'':>13} {'mW':>9} {'mW':>9} {'mW':>8} {'mW':>8} {'mW':>7} {'mW':>9} {'mW':>7} {'mW':>7} "
             f"{'flops':>6} {'edges':>7}" + (f" {'flops':>6}" if tied else "")]
    for run, result in results.items():
        window = result.get("window_ns")
        lines.append(f"{run:<9} {'%d-%d' % window if window else 'n/a':>13} "
                     f"{number(result.get('cells_internal_mw'), '.3f'):>9} "
                     f"{number(result.get('cells_switching_mw'), '.3f'):>9} "
                     f"{number(result.get('cells_leakage_mw'), '.3f'):>8} "
                     f"{number(result.get('cells_total_mw'), '.3f'):>8} "
                     f"{number(result.get('clock_mw'), '.3f'):>7} "
                     f"{number(result.get('registers_mw'), '.3f'):>9} "
                     f"{number(result.get('logic_mw'), '.3f'):>7} "
                     f"{number(result.get('macro_mw'), '.3f'):>7} "
                     f"{number(result.get('gated_share'), '.1%'):>6} "
                     f"{number(result.get('removed_share'), '.1%'):>7}"
                     + (f" {number(result.get('tied_flops'), 'd'):>6}" if tied else ""))
    lines.append("")

    # TARGETS
    verdicts = []
    full = results["workload"].get("cells_total_mw")
    for run, label, limit in (("idle", "pen absent", arguments.idle_limit),
                              ("quarter", "quarter rate", arguments.quarter_limit)):
        power = results[run].get("cells_total_mw")
        if power is None or not full:
            verdicts.append((False, f"{label}: the ratio to full load cannot be computed"))
            continue
        ratio = power / full * 100
        verdicts.append((ratio <= limit, f"{label}: {power:.3f} mW is {ratio:.1f}% of full load {full:.3f} mW "
                                         f"(limit {limit:g}%)"))
    shares = [results[run].get("gated_share") for run in RUNS]
    if None in shares:
        verdicts.append((False, "flops behind clock gates: not known for every run"))
    else:
        lowest = min(shares) * 100
        verdicts.append((lowest >= arguments.gated_min,
                         f"flops behind clock gates: {lowest:.1f}% in every run (target {arguments.gated_min:g}%)"
                         + (f", the {tied} spare flops with a tied clock counted as not gated" if tied else "")
                         + (f", the {used} used spare flops counted by their clocks ({used_gated} behind gates)"
                            if used else "")))
    idle = results["idle"]
    if "gates" not in idle:
        verdicts.append((False, "clock gates with the pen absent: not checked"))
    else:
        below = idle["gates"] - idle["unit_gates"] - idle["tied_gates"]
        kinds = (f"{idle['unit_gates']} unit gates, {below} below them and {idle['tied_gates']} spare gates with a "
                 "tied clock" if idle["tied_gates"] else f"{idle['unit_gates']} unit gates and {below} below them")
        verdicts.append((idle["gates_still"] == idle["gates"],
                         f"clock gates with the pen absent: {idle['gates_still']} of {idle['gates']} still ({kinds})"))
    loaded = results["workload"]
    if "gates_judged" not in loaded:
        verdicts.append((False, "clock gates at full load: not checked"))
    else:
        still = loaded["gates"] - loaded["gates_judged"]
        verdicts.append((loaded["gates_shutting"] == loaded["gates_judged"],
                         f"clock gates at full load: {loaded['gates_shutting']} of {loaded['gates_judged']} with a "
                         f"running clock shut at times ({still} more had a still clock"
                         + (f", {loaded['tied_gates']} of them tied)" if loaded["tied_gates"] else ")")))
    lines += [f"{'PASS' if passed else 'FAIL'}  {text}" for passed, text in verdicts]
    lines += [f"FAIL  {problem}" for problem in problems]

    report = "\n".join(lines)
    print(report)
    Path(arguments.summary or folder / "summary.txt").write_text(report + "\n")
    return 0 if all(passed for passed, text in verdicts) and not problems else 1


def main():
    parser = argparse.ArgumentParser(description="Power targets of the pen-absent and quarter-rate runs.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("bench-files", help="the testbench's sources, in order")
    command.add_argument("--design", default="design.json")
    command = commands.add_parser("plusargs", help="the testbench's plusargs for a run")
    command.add_argument("run", choices=RUNS)
    command.add_argument("--design", default="design.json")
    command = commands.add_parser("window", help="the activity window of a run, from its log's FIGURE lines")
    command.add_argument("log")
    command = commands.add_parser("check", help="power, ratios and gated flops of every run")
    command.add_argument("--dir", default="build/checks/power")
    command.add_argument("--limits", default="signoff/fretwork.limits.toml")
    command.add_argument("--summary", help="where the table goes; default summary.txt in --dir")
    command.add_argument("--idle-limit", type=float, default=15.0, help="percent of full load")
    command.add_argument("--quarter-limit", type=float, default=40.0, help="percent of full load")
    command.add_argument("--gated-min", type=float, default=90.0, help="percent of flops")
    arguments = parser.parse_args()

    try:
        if arguments.command == "bench-files":
            print(" ".join(json.loads(read_text(arguments.design))["bench"]["files"]))
        elif arguments.command == "plusargs":
            print(bench_plusargs(arguments.design, arguments.run))
        elif arguments.command == "window":
            start, end = window_figures(arguments.log)
            print(f"+activity_from_ns={start} +activity_to_ns={end}")
        else:
            return check(arguments)
    except CheckError as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
