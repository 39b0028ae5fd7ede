#!/usr/bin/env python3
"""Wires that an ECO changed: the nets whose routing differs between two DEFs, and the layers of
the shapes that were added or removed. The ECO's record and its [frozen] layer list are read from
this. Exits 1 on a placement change, on a supply wiring change, or on a change on a layer that
--frozen names."""

import argparse
import gzip
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def section(text, name, path):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit("%s: no %s section" % (path, name))
    return match.group(1)


def via_layers(lef_texts, def_text):
    layers = {}
    for text in lef_texts:
        for match in re.finditer(r"^VIA\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            layers[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M))
    vias = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", def_text, re.S | re.M)
    if vias:
        for entry in vias.group(1).split(";"):
            words = entry.split()
            if len(words) >= 2 and words[0] == "-":
                found = set(re.findall(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry))
                names = set()
                for triple in found:
                    names.update(triple)
                names.update(re.findall(r"\+\s*RECT\s+(\S+)", entry))
                layers[words[1]] = names
    return layers


def shapes(routing, vias, net):
    """Shapes of one net's routing as (layer, text) pairs, each wire segment and via on its own."""
    result = set()
    for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\b", routing)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*([^()]*?)\s*\)", part)
        via = None
        tail = re.sub(r"\([^()]*\)", " ", part).split()
        for word in tail[1:]:
            if word in vias:
                via = word
        if "RECT" in tail:
            result.add((layer, "rect " + " ".join(points)))
            continue
        resolved = []
        last = None
        for point in points:
            values = point.split()
            if last is not None:
                values = [last[index] if value == "*" else value for index, value in enumerate(values[:2])] + values[2:]
            last = values
            resolved.append(" ".join(values))
        for first, second in zip(resolved, resolved[1:]):
            result.add((layer, "wire %s %s" % (first, second)))
        if via is not None:
            if not resolved:
                sys.exit("net %s: via %s with no point" % (net, via))
            for via_layer in vias[via]:
                result.add((via_layer, "via %s %s" % (via, resolved[-1])))
        elif len(resolved) == 1:
            result.add((layer, "point " + resolved[0]))
    return result


def nets(text, vias, path):
    table = {}
    for entry in section(text, "NETS", path).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, body = match.groups()
        pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0]))
        routing = body[body.index("+ ROUTED"):] if "+ ROUTED" in body else ""
        table[name] = (pins, shapes(routing, vias, name))
    return table


def components(text, path):
    return sorted(line.strip() for line in section(text, "COMPONENTS", path).split(";") if line.strip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--frozen", help="comma-separated layers that must not change")
    parser.add_argument("--out", required=True, help="list of changed nets")
    arguments = parser.parse_args()

    start_text = read(arguments.start)
    eco_text = read(arguments.eco)
    lef_texts = [read(path) for path in arguments.lef]
    start_nets = nets(start_text, via_layers(lef_texts, start_text), arguments.start)
    eco_nets = nets(eco_text, via_layers(lef_texts, eco_text), arguments.eco)
    failed = False

    if components(start_text, arguments.start) != components(eco_text, arguments.eco):
        print("FAIL  components: a cell was added, removed, moved or resized")
        failed = True
    if section(start_text, "SPECIALNETS", arguments.start) != section(eco_text, "SPECIALNETS", arguments.eco):
        print("FAIL  supply wiring differs")
        failed = True

    added = sorted(set(eco_nets) - set(start_nets))
    removed = sorted(set(start_nets) - set(eco_nets))
    rewired = []
    rerouted = []
    layers = {}
    for name in sorted(set(start_nets) & set(eco_nets)):
        old_pins, old_shapes = start_nets[name]
        new_pins, new_shapes = eco_nets[name]
        if old_pins != new_pins:
            rewired.append(name)
        if old_shapes != new_shapes:
            rerouted.append(name)
            for layer, _ in old_shapes ^ new_shapes:
                layers[layer] = layers.get(layer, 0) + 1
    for name in added:
        for layer, _ in eco_nets[name][1]:
            layers[layer] = layers.get(layer, 0) + 1
    if removed:
        print("FAIL  nets removed: %s" % " ".join(removed[:10]))
        failed = True

    unexpected = sorted(set(rerouted) - set(rewired))
    with open(arguments.out, "w") as handle:
        handle.write("# net, and whether its pins changed (pins), it is new (new) or only its wires moved (moved)\n")
        for name in added:
            handle.write("%s new\n" % name)
        for name in rerouted:
            handle.write("%s %s\n" % (name, "pins" if name in rewired else "moved"))
    print("nets: %d new, %d with other pins, %d rerouted, of which %d only moved" % (
        len(added), len(rewired), len(rerouted) + len(added), len(unexpected)))
    print("changed layers: %s" % ", ".join("%s (%d shapes)" % (layer, layers[layer]) for layer in sorted(layers)))
    if arguments.frozen is not None:
        frozen = set(filter(None, arguments.frozen.split(",")))
        touched = sorted(set(layers) & frozen)
        if touched:
            print("FAIL  frozen layers changed: %s" % " ".join(touched))
            failed = True
        else:
            print("PASS  no change on %s" % ", ".join(sorted(frozen)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
