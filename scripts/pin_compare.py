"""Compare the pins of abstracts: names, order, layers and rectangles, antenna figures left out.

  pin_compare.py REFERENCE OTHER [OTHER ...]

Prints one line per abstract and exits 1 if any differs from the reference, or if an abstract has no pins.
"""
import re
import sys

PIN = re.compile(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", re.S | re.M)


def pins(path):
    text = open(path).read()
    found = []
    for match in PIN.finditer(text):
        lines = [line.strip() for line in match.group(2).splitlines()]
        found.append((match.group(1), [line for line in lines if line and not line.startswith("ANTENNA")]))
    return found


def main(reference, others):
    base = pins(reference)
    failed = not base
    print(f"pins: {reference}: {len(base)} pins")
    for other in others:
        theirs = pins(other)
        if not theirs:
            print(f"FAIL  {other}: no pins")
            failed = True
            continue
        names = [name for name, _ in theirs] == [name for name, _ in base]
        moved = [name for (name, body), (_, ref) in zip(theirs, base) if body != ref]
        if names and not moved:
            print(f"PASS  {other}: the same {len(theirs)} pins in the same order, layers and rectangles")
            continue
        failed = True
        if not names:
            print(f"FAIL  {other}: {len(theirs)} pins, not the same names in the same order")
        for name in moved[:10]:
            print(f"FAIL  {other}: pin {name} differs in layer or rectangle")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2:]))
