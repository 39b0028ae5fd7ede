#!/usr/bin/env python3
"""Fail on router DRC markers, negative routed slack or pins past their slew limit in the flow's final
report, of a revision that signoff/pending doesn't list.

    check_route.py REVISION ROUTE_METRICS FINAL_METRICS PENDING [--violations REPORT]

The router's count of markers includes the line-end keep-out of flow/route_rules.lef, which is stricter
than the kit's rules: it also marks two wires on adjacent tracks whose ends are level, which the kit's
rules allow (they ask for no overlap or one of 44 nm, M4.S.5 and M5.S.5). Frozen pins on adjacent
tracks end level on the die's edge and at their inner ends, and can't be moved. With the router's
report of the markers, such markers (a keep-out marker between two nets with no extent along the
layer's direction, so the two ends are level) are counted apart, and every other marker still fails;
the whole-die DRC judges the kit's rules there. The report must hold as many markers as the router
counted.
"""
import argparse
import json
import re
import sys


def listed_keys(pending):
    keys = set()
    with open(pending) as lines:
        for line in lines:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                keys.add(fields[0])
    return keys


def read_violations(path):
    """Each marker of the router's report as (type, sources, layer, x0, y0, x1, y1)."""
    markers = []
    current = None
    for line in open(path):
        line = line.strip()
        if line.startswith("violation type:"):
            current = {"type": line.split(":", 1)[1].strip(), "srcs": []}
            markers.append(current)
        elif line.startswith("srcs:"):
            if current is None:
                sys.exit(f"FAIL {path}: sources before a violation type")
            current["srcs"] = line.split()[1:]
        elif line.startswith("bbox"):
            match = re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
            if current is None or not match:
                sys.exit(f"FAIL {path}: an unread line: {line}")
            current["box"] = [float(value) for value in match.groups()[:4]]
            current["layer"] = match.group(5)
        elif line:
            sys.exit(f"FAIL {path}: an unread line: {line}")
    for marker in markers:
        if "box" not in marker:
            sys.exit(f"FAIL {path}: a violation without its box")
    return markers


# Direction of the layers that carry the keep-out of flow/route_rules.lef
VERTICAL = {"M5": True, "M4": False}


def level_ends(marker):
    """A keep-out marker between two nets whose line ends are level: no extent along the wires."""
    x0, y0, x1, y1 = marker["box"]
    if marker["type"] != "Lef58EolKeepOut" or marker["layer"] not in VERTICAL:
        return False
    flat = y0 == y1 if VERTICAL[marker["layer"]] else x0 == x1
    return flat and len(marker["srcs"]) == 2 and all(source.startswith("net:") for source in marker["srcs"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("revision")
    parser.add_argument("route_metrics")
    parser.add_argument("final_metrics")
    parser.add_argument("pending")
    parser.add_argument("--violations", help="the router's report of the markers left")
    args = parser.parse_args()
    revision = args.revision
    route = json.load(open(args.route_metrics))
    final = json.load(open(args.final_metrics))
    listed = listed_keys(args.pending)

    failed = False
    name = "detailedroute__route__drc_errors"
    if name in route and args.violations:
        markers = read_violations(args.violations)
        if len(markers) != route[name]:
            print(f"FAIL route_drc_{revision}: the router counted {route[name]} markers and its report "
                  f"{args.violations} holds {len(markers)}")
            failed = True
        else:
            level = [marker for marker in markers if level_ends(marker)]
            print(f"NOTE  route_drc_{revision}: {len(level)} markers of the line-end keep-out between level "
                  f"line ends, counted apart")
            route = dict(route)
            route[name] = len(markers) - len(level)

    figures = [
        (f"route_drc_{revision}", "router DRC markers", route, name, lambda v: v == 0),
        (f"routed_setup_{revision}", "setup WNS (ps)", final, "finish__timing__setup__ws", lambda v: v >= 0),
        (f"routed_hold_{revision}", "hold WNS (ps)", final, "finish__timing__hold__ws", lambda v: v >= 0),
        (f"routed_slew_{revision}", "pins past their max slew", final, "finish__timing__drv__max_slew", lambda v: v == 0),
    ]
    for key, label, metrics, metric, good in figures:
        if metric not in metrics:
            print(f"FAIL {key}: no {metric} in the metrics")
            failed = True
            continue
        value = metrics[metric]
        if good(value) and key in listed:
            print(f"FAIL {key}: {label} {value} is met, remove its row from {args.pending}")
            failed = True
        elif not good(value) and key not in listed:
            print(f"FAIL {key}: {label} {value}, not listed in {args.pending}")
            failed = True
        else:
            print(f"PASS {key}: {label} {value}" + (" (listed)" if key in listed else ""))
    sys.exit(1 if failed else 0)


main()
