#!/usr/bin/env python3
"""Copy a layout netlist with one planted fault, to show that the netlist checks catch it."""

import argparse
import re
import sys

# Scan faults pick their flops by chain and position in the chain listing of the same database.
FAULTS = {
    "cut": "the flop's scan input is tied to 0, so the chain breaks there",
    "swap": "two flops of one chain exchange scan inputs, so the chain gets shorter and a loop forms",
    "reorder": "two neighbours in a chain trade places, so its length and inversions stay the same",
    "cross": "the flops at one position of two chains exchange scan inputs",
    "data": "two flops exchange data inputs, a functional fault for the equivalence check",
}

INSTANCE = re.compile(r"^[ \t]+(\w+)[ \t]+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            chain, position, _, name = line.split(maxsplit=3)
            if position != "out":
                chains.setdefault(int(chain), []).append(name.strip())
    return chains


class Netlist:
    def __init__(self, text):
        self.text = text
        self.spans = {}
        for match in INSTANCE.finditer(text):
            name = match.group(2).strip()
            self.spans[name.lstrip("\\")] = match.span(3)
        self.edits = {}

    def pin(self, instance, pin):
        start, end = self.spans[instance]
        body = self.edits.get(instance, self.text[start:end])
        found = re.search(r"\." + pin + r"\(([^()]*)\)", body)
        if not found:
            sys.exit(f"netlist_faults: {instance} has no pin {pin}")
        return found.group(1)

    def connect(self, instance, pin, net):
        start, end = self.spans[instance]
        body = self.edits.get(instance, self.text[start:end])
        self.edits[instance] = re.sub(r"\." + pin + r"\(([^()]*)\)", lambda _: f".{pin}({net})", body, count=1)

    def write(self, path):
        pieces = []
        cursor = 0
        for instance, body in sorted(self.edits.items(), key=lambda item: self.spans[item[0]][0]):
            start, end = self.spans[instance]
            pieces.append(self.text[cursor:start])
            pieces.append(body)
            cursor = end
        pieces.append(self.text[cursor:])
        with open(path, "w") as handle:
            handle.write("".join(pieces))


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="; ".join(f"{name}: {effect}" for name, effect in FAULTS.items()),
    )
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain listing of the same database")
    parser.add_argument("output")
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--other-chain", type=int, default=1)
    parser.add_argument("--position", type=int, default=100, help="first flop, counted from 1")
    parser.add_argument("--other-position", type=int, default=300)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    with open(arguments.netlist) as handle:
        netlist = Netlist(handle.read())

    def flop(chain, position):
        try:
            name = chains[chain][position - 1]
        except (KeyError, IndexError):
            sys.exit(f"netlist_faults: chain {chain} has no position {position}")
        if name not in netlist.spans:
            sys.exit(f"netlist_faults: {name} is not in {arguments.netlist}")
        return name

    first = flop(arguments.chain, arguments.position)
    if arguments.fault == "cut":
        netlist.connect(first, "SI", "1'b0")
        planted = f"scan input of {first} tied to 0"
    elif arguments.fault == "swap":
        second = flop(arguments.chain, arguments.other_position)
        first_net, second_net = netlist.pin(first, "SI"), netlist.pin(second, "SI")
        netlist.connect(first, "SI", second_net)
        netlist.connect(second, "SI", first_net)
        planted = f"scan inputs of {first} and {second} exchanged"
    elif arguments.fault == "reorder":
        second = flop(arguments.chain, arguments.position + 1)
        after = flop(arguments.chain, arguments.position + 2)
        before_net = netlist.pin(first, "SI")
        netlist.connect(second, "SI", before_net)
        netlist.connect(first, "SI", netlist.pin(after, "SI"))
        netlist.connect(after, "SI", netlist.pin(first, "QN"))
        planted = f"{first} and {second} trade places in chain {arguments.chain}"
    elif arguments.fault == "cross":
        second = flop(arguments.other_chain, arguments.position)
        first_net, second_net = netlist.pin(first, "SI"), netlist.pin(second, "SI")
        netlist.connect(first, "SI", second_net)
        netlist.connect(second, "SI", first_net)
        planted = f"scan inputs of {first} and {second} exchanged across chains"
    else:
        second = flop(arguments.chain, arguments.position + 1)
        first_net, second_net = netlist.pin(first, "D"), netlist.pin(second, "D")
        netlist.connect(first, "D", second_net)
        netlist.connect(second, "D", first_net)
        planted = f"data inputs of {first} and {second} exchanged"

    netlist.write(arguments.output)
    print(f"netlist_faults: {arguments.fault}: {planted}")


if __name__ == "__main__":
    main()
