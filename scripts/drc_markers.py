#!/usr/bin/env python3
"""Markers in a KLayout DRC report (.lyrdb) by rule, against the rules that a stock block breaks.

    drc_markers.py --stock STOCK.lyrdb [--pending signoff/pending --key KEY] REPORT.lyrdb

A rule that the platform's stock example block also breaks under the same deck is counted apart as a
stock rule. Any marker of another rule fails unless the pending list has a row for KEY, and a row
with nothing under it fails too. A report that cannot be read fails.
"""

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def read_markers(path):
    """Rule names of the report and the markers of each. A rule without a name goes by its text."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"FAIL {path}: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        sys.exit(f"FAIL {path}: not a DRC report database")

    names = {}
    for category in root.find("categories").iter("category"):
        name = category.findtext("name", "")
        label = name.strip() or category.findtext("description", "").split(" :")[0].strip()
        names[name] = label or "(unnamed)"
    if not names:
        sys.exit(f"FAIL {path}: the report names no rule, so the deck did not run")

    markers = collections.Counter()
    for item in root.find("items").iter("item"):
        name = item.findtext("category", "")
        if name.startswith("'") and name.endswith("'"):
            name = name[1:-1]
        if name not in names:
            sys.exit(f"FAIL {path}: a marker of the unknown rule {name!r}")
        markers[names[name]] += 1
    return set(names.values()), markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stock", required=True, help="the deck's report on the platform's stock block")
    parser.add_argument("--pending", help="the open items, whose rows start with their key")
    parser.add_argument("--key", help="this report's key in the pending list")
    parser.add_argument("report")
    args = parser.parse_args()
    if bool(args.pending) != bool(args.key):
        sys.exit("FAIL: --pending and --key go together")
    listed = False
    if args.pending:
        try:
            with open(args.pending) as lines:
                listed = any(line.split()[:1] == [args.key] for line in lines)
        except OSError as error:
            sys.exit(f"FAIL {args.pending}: {error}")

    stock_rules, stock_markers = read_markers(args.stock)
    rules, markers = read_markers(args.report)
    if rules != stock_rules:
        sys.exit(f"FAIL {args.report}: its rules differ from those of {args.stock}, so the decks differ")

    stock = {rule for rule in stock_markers}
    for rule, count in sorted(markers.items()):
        print(f"{count:8d}  {rule}{'  (stock)' if rule in stock else ''}")
    own = sum(count for rule, count in markers.items() if rule not in stock)
    from_stock = sum(count for rule, count in markers.items() if rule in stock)
    verdict = "PASS" if own == 0 else "OPEN" if listed else "FAIL"
    print(f"{verdict} {args.report}: {own} markers of rules that the stock block keeps, {from_stock} of the "
          f"{len(stock)} rules that it breaks ({', '.join(sorted(stock))}); {len(rules)} rules in the deck")
    if own == 0 and listed:
        print(f"FAIL {args.key}: nothing fails, so its row must leave {args.pending}")
        sys.exit(1)
    if verdict == "OPEN":
        print(f"OPEN {args.key}: listed in {args.pending}")
    sys.exit(0 if verdict != "FAIL" else 1)


if __name__ == "__main__":
    main()
