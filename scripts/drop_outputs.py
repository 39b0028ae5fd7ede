#!/usr/bin/env python3
"""Copy a flat netlist with some outputs of its top module turned into internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to drop (repeat)")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    header = re.search(r"^module\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"drop_outputs: module {arguments.top} not found in {arguments.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in arguments.port if port not in names]
    if missing:
        sys.exit(f"drop_outputs: {', '.join(missing)} not among the ports of {arguments.top}")
    kept = [name for name in names if name not in arguments.port]
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    # Each dropped output keeps its net, so whatever drove the port still drives a wire of that name.
    for port in arguments.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if count != 1:
            sys.exit(f"drop_outputs: no output declaration of {port}")

    new_header = f"module {arguments.top} (" + ",\n    ".join(kept) + ");"
    with open(arguments.output, "w") as handle:
        handle.write(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
