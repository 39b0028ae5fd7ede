#!/usr/bin/env python3
"""Router markers that an ECO added: those of the ECO's check that the start design's check does not
have, by rule, layer and box. Writes the signal nets that they name, for the next try of the ECO,
and exits 1 while any such marker is left."""

import argparse
import re
import sys


def markers(path):
    found = []
    kind = None
    sources = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = re.match(r"violation type: (.+)$", line)
            if match:
                kind = match.group(1)
                sources = []
                continue
            if line.startswith("srcs:"):
                sources = line.split()[1:]
                continue
            match = re.match(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$", line)
            if match:
                if kind is None:
                    sys.exit("%s: a box with no marker type: %s" % (path, line))
                found.append(((kind,) + match.groups(), sources))
            elif line and not line.startswith("violation") and kind is None:
                sys.exit("%s: unparsed line: %s" % (path, line))
    return found


def shut_in(log, design):
    """Nets of the pins that the router found no way into, from its log and the edited design."""
    pins = re.findall(r"No access point for (\S+)/(\w+) ", open(log).read())
    if not pins:
        sys.exit("%s: the router stopped, and not on a pin without access" % log)
    wanted = {(instance, pin) for instance, pin in pins}
    nets = set()
    text = open(design).read()
    body = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not body:
        sys.exit("%s: no NETS section" % design)
    for entry in body.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            if (instance, pin) in wanted:
                nets.add(words[1])
    if len(nets) < len(wanted):
        sys.exit("%s: not every shut-in pin is on a net of %s" % (log, design))
    return nets


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--shut-in":
        if len(sys.argv) != 5:
            sys.exit("usage: eco_markers.py --shut-in ROUTER_LOG EDITED_DEF NETS_OUT")
        nets = shut_in(sys.argv[2], sys.argv[3])
        with open(sys.argv[4], "w") as handle:
            handle.write("# nets of pins that the router found shut in\n")
            for name in sorted(nets):
                handle.write(name + "\n")
        print("shut in: %s" % " ".join(sorted(nets)))
        return 0
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--nets", required=True, help="file for the nets that the added markers name")
    parser.add_argument("--wiring", help="log of the wiring check on the ECO's design, whose every fault counts as added")
    arguments = parser.parse_args()
    start = {key for key, _ in markers(arguments.start)}
    eco = markers(arguments.eco)
    added = [(key, sources) for key, sources in eco if key not in start]
    nets = set()
    for key, sources in added:
        print("added marker: %s on %s at (%s, %s) - (%s, %s): %s" % (key[0], key[5], key[1], key[2], key[3], key[4], " ".join(sources)))
        for source in sources:
            if source.startswith("net:"):
                nets.add(source[4:])
    if arguments.wiring:
        text = open(arguments.wiring).read()
        count = re.search(r"check_wiring: (\d+) faults", text)
        if not count:
            sys.exit("%s: no count of wiring faults" % arguments.wiring)
        faults = re.findall(r"^(\w[\w ]*?) (\S+) (M\d+|V\d+) \(([-0-9.]+), ([-0-9.]+)\)$", text, re.M)
        if len(faults) != int(count.group(1)):
            sys.exit("%s: %s wiring faults counted and %d listed" % (arguments.wiring, count.group(1), len(faults)))
        for kind, net, layer, x, y in faults:
            print("wiring fault: %s of %s on %s at (%s, %s)" % (kind, net, layer, x, y))
            added.append(((kind, x, y, x, y, layer), ["net:" + net]))
            nets.add(net)
    with open(arguments.nets, "w") as handle:
        handle.write("# nets named by markers that the ECO added\n")
        for name in sorted(nets):
            handle.write(name + "\n")
    print("markers: %d at the start, %d after the ECO, %d added" % (len(start), len(eco), len(added)))
    return 1 if added else 0


if __name__ == "__main__":
    sys.exit(main())
