#!/usr/bin/env python3
"""Hold the port slacks of a timing view to flat timing of the routed block at the same corner."""

import argparse
import re
import sys

# Port groups by edge. The reset ports are left out: their bound is a set_max_delay that ignores clock
# latency, which the view can only carry as a setup check against the clock pin, so the view gives them
# the clock tree's insertion as credit that flat timing does not.
GROUPS = [
    ("south header inputs", "input", r"hdr_in_(tvalid|tdata|tuser)\[", ("func", "shift")),
    ("south header outputs", "output", r"hdr_in_tready\[", ("func", "shift")),
    ("north header outputs", "output", r"hdr_out_(tvalid|tlast|tdata|tuser)\[", ("func", "shift")),
    ("north header inputs", "input", r"hdr_out_tready\[", ("func", "shift")),
    ("west APB inputs", "input", r"apb_(psel|penable|pwrite|paddr\[|pwdata\[)", ("func", "shift")),
    ("west APB outputs", "output", r"apb_(prdata\[|pready|pslverr)", ("func", "shift")),
    ("west scan inputs", "input", r"scan_(in\[|en$)", ("shift",)),
    ("west scan outputs", "output", r"scan_out\[", ("shift",)),
]

# Tolerance on each slack: a fixed part plus a share of the path's delay inside the block, as flat
# timing gives it. The view and flat timing differ for two reasons:
#   - the view gives an input the total capacitance of its port net as one lumped load, where flat timing
#     drives the net's RC tree, so the driver's delay moves on a port whose first cell sits far inside
#     (0.2 to 0.4 ps per fF of port wire at SS, 7 ps on an APB address bit with 20 fF);
#   - the tables sample slew and load at six to eight points and the view interpolates between them,
#     where flat timing takes each stage at its own slew and load (under 1 ps on ports with little wire).
# The share keeps the limit in step with the slower corners, where both grow with the cells' delays.
# A view of another corner is off by a third or more of each delay, so an FF view against SS flat
# timing misses by tens to hundreds of ps.
# scan_en's setup is left out for the same reason: in shift mode its apb_clk budget also reaches the
# core_clk flops, where the crossing's set_max_delay bounds it (245 ps below its core_clk budget at SS).
SETUP_LEFT_OUT = ("scan_en",)

TOLERANCE_PS = 10.0
TOLERANCE_SHARE = 0.02


def read_table(path):
    """Mode, corner and {port: (direction, setup, setup delay, hold, hold delay)}; exits on anything unread."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL {path}: {error.strerror}")
    heading = re.match(r"# (func|shift) mode at (SS|TT|FF), (.+), times in ps$", lines[0]) if lines else None
    if not heading:
        sys.exit(f"FAIL {path}: no heading with the mode and corner")
    ports = {}
    for number, line in enumerate(lines[1:], 2):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6 or fields[1] not in ("input", "output"):
            sys.exit(f"FAIL {path}:{number}: unreadable line: {line}")
        values = []
        for text in fields[2:]:
            try:
                values.append(None if text == "-" else float(text))
            except ValueError:
                sys.exit(f"FAIL {path}:{number}: unreadable number {text}")
        if (values[0] is None) != (values[1] is None) or (values[2] is None) != (values[3] is None):
            sys.exit(f"FAIL {path}:{number}: a slack without its delay: {line}")
        ports[fields[0]] = (fields[1], *values)
    if not ports:
        sys.exit(f"FAIL {path}: no ports")
    return heading.group(1), heading.group(2), heading.group(3), ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flat", help="port slacks from flat timing of the routed block")
    parser.add_argument("view", help="port slacks from the timing view at the same corner")
    arguments = parser.parse_args()

    mode, corner, flat_source, flat = read_table(arguments.flat)
    view_mode, view_corner, view_source, view = read_table(arguments.view)
    if (view_mode, view_corner) != (mode, corner):
        sys.exit(f"FAIL {arguments.view}: {view_mode} mode at {view_corner}, against {mode} at {corner} flat")

    faults = []
    misses = []
    print(f"{mode} mode at {corner}: {flat_source} against {view_source}")
    print("Both sides count the port budgets from the clock port edge, so these slacks are not the sign-off figures.")
    print(f"{'group':<22} {'check':<6} {'ports':>5} {'worst port':<22} {'flat':>9} {'view':>9} {'diff':>7} "
          f"{'limit':>6} {'worst diff':>10}")
    compared = set()
    for label, direction, pattern, modes in GROUPS:
        if mode not in modes:
            continue
        names = sorted(name for name, row in flat.items() if row[0] == direction and re.match(pattern, name))
        if not names:
            faults.append(f"{label}: no {direction} ports in {arguments.flat}")
            continue
        compared.update(names)
        for check, column in (("setup", 1), ("hold", 3)):
            timed = []
            for name in names:
                if check == "setup" and name in SETUP_LEFT_OUT:
                    continue
                if name not in view or view[name][0] != direction:
                    faults.append(f"{label}: {name} is no {direction} of the view")
                    continue
                flat_slack, delay = flat[name][column:column + 2]
                view_slack = view[name][column]
                if (flat_slack is None) != (view_slack is None):
                    faults.append(f"{label}: {name} has a {check} path in "
                                  f"{'flat timing' if view_slack is None else 'the view'} alone")
                    continue
                if flat_slack is None:
                    continue
                limit = TOLERANCE_PS + TOLERANCE_SHARE * abs(delay)
                timed.append((flat_slack, name, view_slack, view_slack - flat_slack, limit))
            if not timed:
                faults.append(f"{label}: no {check} path on any port")
                continue
            flat_slack, name, view_slack, difference, limit = min(timed)
            worst = max(timed, key=lambda row: abs(row[3]) / row[4])
            print(f"{label:<22} {check:<6} {len(timed):>5} {name:<22} {flat_slack:>9.2f} {view_slack:>9.2f} "
                  f"{difference:>7.2f} {limit:>6.1f} {worst[3]:>7.2f} {worst[1]}")
            misses.extend((abs(row[3]) / row[4], f"{label}: {check} slack of {row[1]} is {row[2]:.2f} ps in the view "
                           f"and {row[0]:.2f} ps flat, {row[3]:+.2f} ps against a limit of {row[4]:.1f}")
                          for row in timed if abs(row[3]) > row[4])

    left = sorted(name for name, row in flat.items()
                  if name not in compared and (row[1] is not None or row[3] is not None))
    if left:
        print(f"not compared, with a path: {', '.join(left[:8])}{' and more' if len(left) > 8 else ''}")
    setup_left = sorted(name for name in SETUP_LEFT_OUT if name in compared and flat[name][1] is not None)
    if setup_left:
        print(f"setup not compared, with a path: {', '.join(setup_left)}")

    faults += [text for share, text in sorted(misses, reverse=True)]
    for fault in faults[:30]:
        print("  " + fault)
    if faults:
        print(f"FAIL view timing: {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
        return 1
    print(f"PASS view timing: {len(compared)} ports agree with flat timing in {mode} mode at {corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
