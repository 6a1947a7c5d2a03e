#!/usr/bin/env python3
import argparse
import re
import sys

TIE_NET = re.compile(r"spare_g\d+_low\d+$")
SPARE = re.compile(r"spare_g\d+_")
FILL = re.compile(r"sg13g2_(fill|decap)_")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def section_span(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not found:
        fail(f"no {name} section")
    return found.span(1)


# Each entry of a section, by name and in order, as its text from the dash to the semicolon.
def entries(text, name):
    start, end = section_span(text, name)
    found = {}
    current = None
    for line in text[start:end].splitlines(keepends=True):
        if re.match(r"\s*- ", line):
            if current is not None and not found[current].rstrip().endswith(";"):
                fail(f"{name} entry {current} has no end")
            current = line.split()[1]
            if current in found:
                fail(f"{name} names {current} twice")
            found[current] = line
        elif current is None:
            fail(f"{name} line not understood: {line.strip()}")
        else:
            found[current] += line
    if current is not None and not found[current].rstrip().endswith(";"):
        fail(f"{name} entry {current} has no end")
    return found


def is_routed(entry):
    return re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", entry) is not None


def connections(entry):
    head = entry.split(" + ")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


# SPLICE
# The nets that had no wires in the placed DEF take theirs from the scratch route.
def splice(args):
    placed = open(args.placed).read()
    routed = entries(open(args.routed).read(), "NETS")
    nets = entries(placed, "NETS")
    spliced = {"tie": 0, "other": []}
    for name, entry in nets.items():
        if is_routed(entry):
            continue
        if name not in routed or not is_routed(routed[name]):
            if TIE_NET.match(name):
                fail(f"tie net {name} is not routed")
            continue
        if connections(routed[name]) != connections(entry):
            fail(f"net {name} has other pins in the scratch route")
        nets[name] = routed[name]
        if TIE_NET.match(name):
            spliced["tie"] += 1
        else:
            spliced["other"].append(name)
    start, end = section_span(placed, "NETS")
    with open(args.output, "w") as handle:
        handle.write(placed[:start])
        handle.write("".join(nets.values()))
        handle.write(placed[end:])
    print(f"splice: {spliced['tie']} tie nets and {len(spliced['other'])} other nets take the scratch route's wires")
    for name in spliced["other"]:
        print(f"splice: {name} had no wires and is routed")


# COMPARISON WITH THE START
def components(text):
    found = {}
    for name, entry in entries(text, "COMPONENTS").items():
        place = re.match(r"\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not place:
            fail(f"component {name} is not placed")
        found[name] = place.groups()[1:]
    return {name: value for name, value in found.items() if not FILL.match(value[0])}


def compare(args):
    start_text = open(args.start).read()
    layout_text = open(args.layout).read()
    start, layout = components(start_text), components(layout_text)
    counts = {"spares": 0, "ties": 0, "others": 0, "removed": 0, "resized": 0, "moved": 0}
    for name, (master, status, x, y, orient) in layout.items():
        if name not in start:
            kind = "others" if not SPARE.match(name) else "ties" if master == args.tie_master else "spares"
            counts[kind] += 1
            continue
        if master != start[name][0]:
            counts["resized"] += 1
        if (status, x, y, orient) != start[name][1:]:
            counts["moved"] += 1
    counts["removed"] = len(set(start) - set(layout))
    added = counts["spares"] + counts["ties"] + counts["others"]

    start_nets, layout_nets = entries(start_text, "NETS"), entries(layout_text, "NETS")
    changed = sorted(name for name in start_nets if name in layout_nets and layout_nets[name] != start_nets[name])
    removed = sorted(set(start_nets) - set(layout_nets))
    new = sorted(set(layout_nets) - set(start_nets))
    ties = [name for name in new if TIE_NET.match(name) and is_routed(layout_nets[name])]
    others = [name for name in new if name not in ties]
    held = len(start_nets) - len(changed) - len(removed)

    # A metal fix may change the nets that its wiring table names and the nets that the table's pins leave, and
    # each of them must be routed unless one pin is left.
    if args.wiring:
        plain = lambda name: name.replace("\\", "")
        rows = [line.rstrip("\n").split("\t") for line in open(args.wiring)
                if line.strip() and not line.startswith("#")]
        pins = {(row[0], row[1]) for row in rows}
        listed = {row[2] for row in rows}
        for name, entry in start_nets.items():
            if any((plain(inst), pin) in pins for inst, pin in connections(entry)):
                listed.add(plain(name))
        by_plain = {plain(name): name for name in layout_nets}
        missing = sorted(name for name in listed if name not in by_plain)
        unrouted = sorted(name for name in listed if name in by_plain and not is_routed(layout_nets[by_plain[name]])
                          and len(connections(layout_nets[by_plain[name]])) > 1)
        wired = [name for name in changed + new if plain(name) in listed]
        changed = [name for name in changed if plain(name) not in listed]
        others = [name for name in others if plain(name) not in listed]
        print(f"compare: {len(wired)} of the {len(listed)} nets that the wiring table touches changed or new")
        faults = [f"{len(missing)} touched nets missing"] if missing else []
        faults += [f"{len(unrouted)} touched nets not routed"] if unrouted else []
        if faults:
            fail(", ".join(faults))
        ties = wired
    supply = entries(start_text, "SPECIALNETS") != entries(layout_text, "SPECIALNETS")
    print(f"compare: cells added {added} (spares {counts['spares']}, ties {counts['ties']}, "
          f"others {counts['others']}), removed {counts['removed']}, resized {counts['resized']}, "
          f"moved {counts['moved']}")
    kind = "touched nets" if args.wiring else "tie nets"
    print(f"compare: nets rerouted {len(ties) + len(changed)} ({kind} {len(ties)}, others {len(changed)}), "
          f"{held} of {len(start_nets)} nets the same as at the start, {len(removed)} removed, "
          f"{len(others)} new nets other than routed tie nets")
    for name in changed[:20]:
        print(f"compare: net {name} differs from the start")
    faults = [f"{counts[key]} cells {key}" for key in ("removed", "resized", "moved", "others") if counts[key]]
    faults += [f"{added} cells added by a metal fix"] if args.wiring and added else []
    faults += [f"{len(changed)} held nets changed"] if changed else []
    faults += [f"{len(removed)} nets removed"] if removed else []
    faults += [f"{len(others)} new nets are no routed tie nets"] if others else []
    faults += ["the supply's wiring changed"] if supply else []
    if faults:
        fail(", ".join(faults))


def main():
    parser = argparse.ArgumentParser(description="Splices the routed tie nets into the placed spares' DEF, and "
                                                 "compares the result with the start layout.")
    commands = parser.add_subparsers(dest="command", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--placed", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--output", required=True)
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--start", required=True)
    compare_parser.add_argument("--layout", required=True)
    compare_parser.add_argument("--tie-master", default="sg13g2_tielo")
    compare_parser.add_argument("--wiring", help="wiring table of a metal fix, whose nets may change or be added")
    args = parser.parse_args()
    {"splice": splice, "compare": compare}[args.command](args)


if __name__ == "__main__":
    main()
