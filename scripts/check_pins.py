#!/usr/bin/env python3
"""Compare the pin tables of two revisions: every pin must have the same shapes on the same layers."""

import sys
from collections import defaultdict

EDGES = {"north", "south", "east", "west", "inside"}


def read_table(path):
    """Pin name to its sorted shapes (layer, x0, y0, x1, y1) in nm; exits on a line it cannot read."""
    shapes = defaultdict(list)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            if len(fields) != 9 or fields[4] not in EDGES:
                raise ValueError
            box = tuple(round(float(value) * 1000) for value in fields[5:9])
            centre = tuple(round(float(value) * 1000) for value in fields[2:4])
        except ValueError:
            sys.exit(f"FAIL {path}:{number}: unreadable pin line: {line.rstrip()}")
        if box[0] >= box[2] or box[1] >= box[3]:
            sys.exit(f"FAIL {path}:{number}: empty box: {line.rstrip()}")
        # The centre is printed rounded to 1 nm, so it may sit half a nanometre off.
        if abs(2 * centre[0] - box[0] - box[2]) > 1 or abs(2 * centre[1] - box[1] - box[3]) > 1:
            sys.exit(f"FAIL {path}:{number}: centre is not the middle of its box: {line.rstrip()}")
        shapes[fields[0]].append((fields[1],) + box)
    if not shapes:
        sys.exit(f"FAIL {path}: no pins")
    return {name: sorted(boxes) for name, boxes in shapes.items()}


def shape_text(shapes):
    return ", ".join(f"{layer} ({x0 / 1000:.3f} {y0 / 1000:.3f} {x1 / 1000:.3f} {y1 / 1000:.3f})"
                     for layer, x0, y0, x1, y1 in shapes)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_pins.py REFERENCE_TABLE OTHER_TABLE")
    reference_path, other_path = sys.argv[1:]
    reference = read_table(reference_path)
    other = read_table(other_path)

    faults = []
    for name in sorted(reference.keys() - other.keys()):
        faults.append(f"missing in {other_path}: {name}")
    for name in sorted(other.keys() - reference.keys()):
        faults.append(f"extra in {other_path}: {name}")
    for name in sorted(reference.keys() & other.keys()):
        if reference[name] != other[name]:
            faults.append(f"moved: {name} is {shape_text(reference[name])} in {reference_path}, "
                          f"{shape_text(other[name])} in {other_path}")

    print(f"{len(reference)} pins in {reference_path}, {len(other)} in {other_path}")
    for fault in faults[:40]:
        print("  " + fault)
    if len(faults) > 40:
        print(f"  and {len(faults) - 40} more")
    if faults:
        print(f"FAIL pin positions differ: {len(faults)} of {len(reference | other)} pins")
        return 1
    print("PASS pin positions identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
