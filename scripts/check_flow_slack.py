#!/usr/bin/env python3
"""Fail on negative setup slack of a layout stage unless signoff/pending lists it."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_flow_slack.py KEY TIMING_REPORT PENDING")
    key, report, pending = sys.argv[1:]

    wns = None
    with open(report) as lines:
        for line in lines:
            match = re.match(r"^wns max (-?[0-9.]+|INF)\s*$", line)
            if match:
                wns = match.group(1)
    if wns is None:
        sys.exit(f"FAIL {key}: no 'wns max' line in {report}")
    wns = float("inf") if wns == "INF" else float(wns)

    listed = False
    with open(pending) as lines:
        for line in lines:
            fields = line.split()
            if fields and fields[0] == key:
                listed = True

    if wns < 0 and not listed:
        sys.exit(f"FAIL {key}: setup WNS {wns} ps, not listed in {pending}")
    if wns >= 0 and listed:
        sys.exit(f"FAIL {key}: setup WNS {wns} ps is met, remove its row from {pending}")
    state = "listed" if listed else "met"
    print(f"PASS {key}: setup WNS {wns} ps ({state})")


main()
