#!/usr/bin/env python3
"""Puts the wires of the ECO's scratch route into the edited design: the new and cut nets take the
scratch route's wires, a tapped net keeps its own and adds the scratch route's branch, and every
other net keeps its wires as they were. Fails on a routed net that the scratch route left unrouted."""

import argparse
import re
import sys


def nets_section(text, path):
    match = re.search(r"^NETS\s+\d+\s*;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit("%s: no NETS section" % path)
    return match


def entries(body):
    """Net entries in order, each as (name, text without its closing semicolon)."""
    result = []
    for chunk in re.split(r"(?m)^(?=\s*- )", body):
        if not chunk.strip():
            continue
        text = chunk.rstrip()
        if not text.endswith(";"):
            sys.exit("net entry without its end: %s" % text[:80])
        result.append((text.split()[1], text[:-1].rstrip()))
    return result


def routing(text):
    index = text.find("+ ROUTED")
    return None if index < 0 else text[index + len("+ ROUTED"):].strip()


def names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited")
    parser.add_argument("scratch")
    parser.add_argument("out")
    parser.add_argument("--new", required=True)
    parser.add_argument("--cut", required=True)
    parser.add_argument("--tapped", required=True)
    arguments = parser.parse_args()

    with open(arguments.edited) as handle:
        edited = handle.read()
    with open(arguments.scratch) as handle:
        scratch = handle.read()
    scratch_wires = {name: routing(text) for name, text in entries(nets_section(scratch, arguments.scratch).group(1))}
    replaced = set(names(arguments.new)) | set(names(arguments.cut))
    tapped = set(names(arguments.tapped))

    match = nets_section(edited, arguments.edited)
    lines = []
    done = set()
    for name, text in entries(match.group(1)):
        if name in replaced or name in tapped:
            wires = scratch_wires.get(name)
            if not wires:
                sys.exit("%s: the scratch route left %s unrouted" % (arguments.scratch, name))
            own = routing(text)
            head = text if own is None else text[:text.index("+ ROUTED")].rstrip()
            if name in tapped:
                if own is None:
                    sys.exit("%s: tapped net %s has no wire of its own" % (arguments.edited, name))
                text = "%s\n      + ROUTED %s\n      NEW %s" % (head, own, wires)
            else:
                text = "%s\n      + ROUTED %s" % (head, wires)
            done.add(name)
        lines.append(text + " ;\n")
    missing = (replaced | tapped) - done
    if missing:
        sys.exit("%s: nets not found: %s" % (arguments.edited, " ".join(sorted(missing)[:10])))

    spliced = edited[:match.start(1)] + "".join(lines) + edited[match.end(1):]
    with open(arguments.out, "w") as handle:
        handle.write(spliced)
    print("spliced %d new or cut nets and %d branches of tapped nets into %s" % (len(replaced), len(tapped), arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
