#!/usr/bin/env python3
"""Fail on router DRC markers or negative routed slack of a revision that signoff/pending doesn't list."""
import json
import sys


def listed_keys(pending):
    keys = set()
    with open(pending) as lines:
        for line in lines:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                keys.add(fields[0])
    return keys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: check_route.py REVISION ROUTE_METRICS FINAL_METRICS PENDING")
    revision, route_file, final_file, pending = sys.argv[1:]
    route = json.load(open(route_file))
    final = json.load(open(final_file))
    listed = listed_keys(pending)

    figures = [
        (f"route_drc_{revision}", "router DRC markers", route, "detailedroute__route__drc_errors", lambda v: v == 0),
        (f"routed_setup_{revision}", "setup WNS (ps)", final, "finish__timing__setup__ws", lambda v: v >= 0),
        (f"routed_hold_{revision}", "hold WNS (ps)", final, "finish__timing__hold__ws", lambda v: v >= 0),
    ]
    failed = False
    for key, label, metrics, name, good in figures:
        if name not in metrics:
            print(f"FAIL {key}: no {name} in the metrics")
            failed = True
            continue
        value = metrics[name]
        if good(value) and key in listed:
            print(f"FAIL {key}: {label} {value} is met, remove its row from {pending}")
            failed = True
        elif not good(value) and key not in listed:
            print(f"FAIL {key}: {label} {value}, not listed in {pending}")
            failed = True
        else:
            print(f"PASS {key}: {label} {value}" + (" (listed)" if key in listed else ""))
    sys.exit(1 if failed else 0)


main()
