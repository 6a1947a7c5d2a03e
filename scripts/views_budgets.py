#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

CELL = "fretwork"
CORNER_RATIO = 0.8  # fast clock-to-output at most this share of slow, or the fast model carries slow delays
ROUNDING = 0.0005   # ns, the arrivals are written to 1 ps


class CheckError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# LIBERTY READER
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.DOTALL)


def tokens(text, path):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: cannot read the Liberty text here")
        word = match.group()
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            found.append((word, position))
        position = match.end()
    return found


def parse_liberty(path):
    text = read_text(path)
    words = tokens(text, path)
    index = 0

    def fail(message):
        at = words[min(index, len(words) - 1)][1] if words else 0
        raise CheckError(f"{path}:{text.count(chr(10), 0, at) + 1}: {message}")

    def peek():
        if index >= len(words):
            fail("the file ends inside a group")
        return words[index][0]

    def take(expected=None):
        nonlocal index
        word = peek()
        if expected is not None and word != expected:
            fail(f"expected '{expected}', found '{word}'")
        index += 1
        return word

    def arguments():
        found = []
        take("(")
        while peek() != ")":
            found.append(take().strip('"'))
            if peek() == ",":
                take(",")
        take(")")
        return found

    def body(group):
        take("{")
        while peek() != "}":
            name = take()
            if peek() == ":":
                take(":")
                value = []
                while peek() != ";":
                    value.append(take().strip('"'))
                take(";")
                group.attributes[name] = " ".join(value)
            elif peek() == "(":
                args = arguments()
                if peek() == "{":
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    take(";")
                    group.complex[name] = args
            else:
                fail(f"'{name}' is neither an attribute nor a group")
        take("}")

    kind = take()
    library = Group(kind, arguments())
    body(library)
    if index != len(words):
        fail("text after the library group")
    if kind != "library":
        raise CheckError(f"{path} holds a '{kind}' group, not a library")
    return library


# TABLES
def numbers(text, path):
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value]
    except ValueError:
        raise CheckError(f"{path}: a table holds a value that is not a number: {text[:60]}")


class Library:
    def __init__(self, path):
        self.path = path
        self.root = parse_liberty(path)
        self.templates = {group.name(): group for group in self.root.children("lu_table_template")}
        cells = [group for group in self.root.children("cell") if group.name() == CELL]
        if len(cells) != 1:
            raise CheckError(f"{path} has {len(cells)} cells named {CELL}")
        self.pins = {}
        for group in cells[0].groups:
            members = group.children("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
            for pin in members:
                self.pins[pin.name()] = pin

    def lookup(self, table, point):
        """Value of a table at point, a dict of variable name to value, linear beyond the last index."""
        template = table.name()
        values = [numbers(row, self.path) for row in table.complex.get("values", [])]
        if not values:
            raise CheckError(f"{self.path}: a {table.kind} table has no values")
        if template == "scalar":
            return values[0][0]
        if template not in self.templates:
            raise CheckError(f"{self.path}: no lu_table_template named {template}")
        variables = []
        for number in (1, 2):
            variable = self.templates[template].attributes.get(f"variable_{number}")
            if variable is None:
                continue
            source = table if f"index_{number}" in table.complex else self.templates[template]
            index = numbers(source.complex[f"index_{number}"][0], self.path)
            if variable not in point:
                raise CheckError(f"{self.path}: table {template} depends on {variable}, which the check does not set")
            variables.append((index, point[variable]))
        if len(variables) == 1:
            row = values[0] if len(values) == 1 else [row[0] for row in values]
            return interpolate(variables[0][0], row, variables[0][1])
        rows = [interpolate(variables[1][0], row, variables[1][1]) for row in values]
        return interpolate(variables[0][0], rows, variables[0][1])

    def arcs(self, pin_name, related, types):
        pin = self.pins[pin_name]
        return [timing for timing in pin.children("timing")
                if timing.attributes.get("timing_type") in types
                and (related is None or timing.attributes.get("related_pin") == related)]

    def worst(self, arcs, tables, point, pick=max):
        found = [self.lookup(table, point) for arc in arcs for table in arc.groups if table.kind in tables]
        return pick(found) if found else None


def interpolate(index, values, x):
    if len(index) != len(values):
        raise CheckError("a table's index and values differ in length")
    if len(index) == 1:
        return values[0]
    place = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    low, high = index[place], index[place + 1]
    return values[place] + (values[place + 1] - values[place]) * (x - low) / (high - low)


# CONSTRAINTS
PORTS = r"\[(?:get_ports\s+(?:\{(?P<list>[^}]*)\}|(?P<one>\S+))|(?P<all>all_outputs|all_clocks))\]"
LINES = {
    "clock": re.compile(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)\s+\[get_ports\s+(\S+)\]$"),
    "case": re.compile(r"set_case_analysis\s+[01]\s+\[get_ports\s+\S+\]$"),
    "folder": re.compile(r"set\s+constraints\s+\[file\s+dirname\s+\[info\s+script\]\]$"),
    "source": re.compile(r"source\s+\$constraints/(\S+\.sdc)$"),
    "false": re.compile(r"set_false_path\s+-(from|to)\s+" + PORTS + r"$"),
    "delay": re.compile(r"set_(input|output)_delay\s+-clock\s+(\w+)\s+-(max|min)\s+([\d.]+)\s+(?:-add_delay\s+)?"
                        + PORTS + r"$"),
    "uncertainty": re.compile(r"set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)\s+\[all_clocks\]$"),
    "derate": re.compile(r"set_timing_derate\s+-(early|late)\s+-(cell_delay|net_delay)\s+([\d.]+)$"),
    "driver": re.compile(r"set_driving_cell\s+.*$"),
    "load": re.compile(r"set_load\s+([\d.]+)\s+" + PORTS + r"$"),
}
BUDGET_WORDS = ("set_input_delay", "set_output_delay", "set_load", "set_clock_uncertainty", "set_timing_derate")


def patterns(match):
    if match["all"]:
        return [match["all"]]
    return (match["list"] or match["one"]).split()


def port_regex(pattern):
    return re.compile("".join(".*" if char == "*" else re.escape(char) for char in pattern) + "$")


class Constraints:
    def __init__(self, folder, mode):
        self.folder = Path(folder)
        self.clocks = {}
        self.false_from = []
        self.false_to = []
        self.delays = []
        self.uncertainty = {}
        self.derates = {}
        self.loads = []
        self.read(f"{mode}.sdc", top=True)
        for name, value in (("clock", self.clocks), ("setup uncertainty", self.uncertainty.get("setup")),
                            ("hold uncertainty", self.uncertainty.get("hold")),
                            ("late cell derate", self.derates.get(("late", "cell_delay"))),
                            ("early cell derate", self.derates.get(("early", "cell_delay"))), ("load", self.loads)):
            if not value:
                raise CheckError(f"{self.folder}/{mode}.sdc and its sources set no {name}")

    def read(self, name, top=False):
        path = self.folder / name
        text = read_text(path)
        if not top and not any(word in text for word in BUDGET_WORDS):
            return
        for number, line in enumerate(text.splitlines(), 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            kind, match = next(((kind, rule.match(line)) for kind, rule in LINES.items() if rule.match(line)),
                               (None, None))
            if kind is None:
                raise CheckError(f"{path}:{number}: line not understood: {line}")
            if kind == "clock":
                self.clocks[match[1]] = float(match[2])
            elif kind == "source":
                self.read(match[1])
            elif kind == "false":
                (self.false_from if match[1] == "from" else self.false_to).extend(patterns(match))
            elif kind == "delay":
                self.delays.append((match[1], match[2], match[3], float(match[4]), patterns(match), name))
            elif kind == "uncertainty":
                self.uncertainty[match[1]] = float(match[2])
            elif kind == "derate":
                self.derates[(match[1], match[2])] = float(match[3])
            elif kind == "load":
                self.loads.append((patterns(match), float(match[1])))

    def load(self, port):
        found = None
        for names, value in self.loads:
            if names == ["all_outputs"] or any(port_regex(name).match(port) for name in names):
                found = value
        return found


# MEAN CLOCK ARRIVAL
def read_arrivals(path, slew):
    """Mean clock arrival at the registers for each clock, as written beside a model."""
    arrivals = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        try:
            name, value = words
            arrivals[name] = float(value)
        except ValueError:
            raise CheckError(f"{path}:{number}: line not understood: {line}")
    if arrivals.pop("slew", None) != slew:
        raise CheckError(f"{path} does not give its arrivals at {slew} ns clock slew")
    return arrivals


# CHECKS
def expand(names, library, direction):
    found = []
    for name in names:
        matched = [pin for pin, group in library.pins.items() if port_regex(name).match(pin)]
        if not matched:
            raise CheckError(f"{name} matches no pin of {library.path}")
        wrong = [pin for pin in matched if library.pins[pin].attributes.get("direction") != direction]
        if wrong:
            raise CheckError(f"{' '.join(wrong)} in {library.path} is not an {direction}, as the constraints have it")
        found += matched
    return found


def clock_tree(library, clock, slew):
    point = {"input_net_transition": slew}
    late = library.worst(library.arcs(clock, None, ("max_clock_tree_path",)), ("cell_rise", "cell_fall"), point)
    early = library.worst(library.arcs(clock, None, ("min_clock_tree_path",)), ("cell_rise", "cell_fall"), point,
                          min)
    if late is None or early is None:
        raise CheckError(f"{library.path} has no clock tree delays on {clock}")
    return early, late


def clock_to_output(library, port, clock, slew, load, pick=max):
    return library.worst(library.arcs(port, clock, ("rising_edge",)), ("cell_rise", "cell_fall"),
                         {"input_net_transition": slew, "total_output_net_capacitance": load}, pick)


def constraint(library, port, clock, slew, kind):
    return library.worst(library.arcs(port, clock, (kind,)), ("rise_constraint", "fall_constraint"),
                         {"related_pin_transition": slew, "constrained_pin_transition": slew})


def judge(library, constraints, slew, arrivals, side):
    """Port arcs against the -max budgets for setup, or against the -min budgets for hold."""
    failed = 0
    bound = "max" if side == "setup" else "min"
    derate = constraints.derates[("late" if side == "setup" else "early", "cell_delay")]
    margin = constraints.uncertainty[side]
    means = {}
    for clock in sorted({delay[1] for delay in constraints.delays}):
        if clock not in arrivals:
            raise CheckError(f"no mean arrival of {clock} is given for {library.path}")
        early, late = clock_tree(library, clock, slew)
        means[clock] = arrivals[clock]
        inside = early - ROUNDING <= means[clock] <= late + ROUNDING
        failed += not inside
        print(f"{side + ':':<6} mean arrival of {clock} {means[clock]:.3f} ns, inside the model's clock tree delays "
              f"{early:.3f} to {late:.3f} ns: {'PASS' if inside else 'FAIL'}")
    for direction, clock, kind, outside, names, source in constraints.delays:
        if kind != bound:
            continue
        label = " ".join(names) if len(names) < 6 else f"{names[0]} and {len(names) - 1} more"
        ports = expand(names, library, "input" if direction == "input" else "output")
        excluded = constraints.false_from if direction == "input" else constraints.false_to
        timed = [port for port in ports if not any(port_regex(name).match(port) for name in excluded)]
        if not timed:
            print(f"{side + ':':<6} {label:<40} {direction} on {clock}, false paths in this mode, not timed")
            continue
        if clock not in constraints.clocks:
            raise CheckError(f"{source} relates {label} to {clock}, which has no create_clock")
        mean = means[clock]
        if direction == "input":
            arcs = {port: constraint(library, port, clock, slew, f"{side}_rising") for port in timed}
        else:
            arcs = {}
            for port in timed:
                load = constraints.load(port)
                if load is None:
                    raise CheckError(f"no set_load covers {port}")
                value = clock_to_output(library, port, clock, slew, load, max if side == "setup" else min)
                arcs[port] = None if value is None else value * derate
        without = sorted(port for port, value in arcs.items() if value is None)
        arcs = {port: value for port, value in arcs.items() if value is not None}
        if not arcs:
            print(f"{side + ':':<6} {label:<40} no {direction} port of the group has a {side} arc to {clock}: FAIL")
            failed += 1
            continue
        if side == "hold" and direction == "output":
            port = min(arcs, key=arcs.get)
        else:
            port = max(arcs, key=arcs.get)
        arc = arcs[port]
        if side == "setup" and direction == "input":
            need, limit = arc + mean + outside, constraints.clocks[clock] - margin
            terms = f"setup {arc:.3f} ({port}) + mean {mean:.3f} + outside {outside:.3f}"
        elif side == "setup":
            need, limit = arc - mean + outside, constraints.clocks[clock] - margin
            terms = f"output {arc:.3f} ({port}) - mean {mean:.3f} + outside {outside:.3f}"
        elif direction == "input":
            need, limit = arc - mean + margin, outside
            terms = f"hold {arc:.3f} ({port}) - mean {mean:.3f} + uncertainty {margin:.3f}"
        else:
            need, limit = mean + margin - arc, outside
            terms = f"mean {mean:.3f} + uncertainty {margin:.3f} - output {arc:.3f} ({port})"
        verdict = "PASS" if need <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{side + ':':<6} {label:<40} {terms} = {need:.3f} <= {limit:.3f} ns: {verdict}")
        if without:
            print(f"{side + ':':<6}   {len(without)} of {len(without) + len(arcs)} ports have no arc: {' '.join(without)}")
    return failed


def corners(slow, typical, fast, constraints, slew):
    """The fast and typical models must be faster than the slow one on every clock-to-output arc."""
    worst = None
    models = [model for model in (slow, typical, fast) if model is not None]
    for port, pin in slow.pins.items():
        if pin.attributes.get("direction") != "output":
            continue
        for arc in pin.children("timing"):
            if arc.attributes.get("timing_type") != "rising_edge":
                continue
            clock = arc.attributes.get("related_pin")
            load = constraints.load(port) or 0.0
            values = [clock_to_output(model, port, clock, slew, load) if port in model.pins else None
                      for model in models]
            if None in values:
                raise CheckError(f"{port} has a clock-to-output arc at the slow corner and not at every other")
            ratio = values[-1] / values[0]
            if worst is None or ratio > worst[0]:
                worst = (ratio, port, values)
            break
    if worst is None:
        raise CheckError(f"{slow.path} has no clock-to-output arc")
    ratio, port, values = worst
    passed = values[-1] <= CORNER_RATIO * values[0] and all(a > b for a, b in zip(values, values[1:]))
    names = ["slow", "typical", "fast"] if typical is not None else ["slow", "fast"]
    figures = ", ".join(f"{name} {value:.3f}" for name, value in zip(names, values))
    print(f"corners: clock-to-output of {port}: {figures} ns (fast/slow {ratio:.2f}, at most {CORNER_RATIO}): "
          f"{'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Port arcs of the timing models against the port budgets.")
    parser.add_argument("--slow", required=True)
    parser.add_argument("--typical", help="left out for a mode without a typical model")
    parser.add_argument("--fast", required=True)
    parser.add_argument("--slow-arrival", required=True, help="mean clock arrivals written beside the slow model")
    parser.add_argument("--fast-arrival", required=True, help="mean clock arrivals written beside the fast model")
    parser.add_argument("--constraints", required=True, help="folder of the hand-off constraints")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--slew", type=float, default=0.15, help="ns, at the clock and data inputs")
    options = parser.parse_args()
    try:
        constraints = Constraints(options.constraints, options.mode)
        slow = Library(options.slow)
        fast = Library(options.fast)
        typical = Library(options.typical) if options.typical else None
        print(f"budgets: {options.mode} mode, {options.slew} ns input slew, the constraints' output loads, "
              f"uncertainty {constraints.uncertainty['setup']} ns for setup and {constraints.uncertainty['hold']} ns "
              f"for hold, clock-to-output derated by {constraints.derates[('late', 'cell_delay')]} and "
              f"{constraints.derates[('early', 'cell_delay')]}")
        print("budgets: each side counts from the mean clock arrival at the registers that is written beside the model")
        failed = judge(slow, constraints, options.slew, read_arrivals(options.slow_arrival, options.slew), "setup")
        failed += judge(fast, constraints, options.slew, read_arrivals(options.fast_arrival, options.slew), "hold")
        failed += corners(slow, typical, fast, constraints, options.slew)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    print(f"budgets: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
