#!/usr/bin/env python3
"""Write the scan shift bench's chain table from a chain listing of the layout database."""

import argparse
import collections
import sys


def escaped(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="listing from list_scan_chains.tcl")
    parser.add_argument("include", help="SystemVerilog include to write")
    arguments = parser.parse_args()

    flops = collections.defaultdict(list)
    out_flip = {}
    with open(arguments.chains) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split(maxsplit=3)
            if len(fields) != 4:
                sys.exit(f"{arguments.chains}:{number}: expected chain, position, inversions and name")
            chain, position, parity, name = int(fields[0]), fields[1], int(fields[2]), fields[3].strip()
            if position == "out":
                out_flip[chain] = parity
                continue
            if int(position) != len(flops[chain]) + 1:
                sys.exit(f"{arguments.chains}:{number}: position {position} out of order in chain {chain}")
            flops[chain].append((name, parity))

    chains = len(out_flip)
    if sorted(out_flip) != list(range(chains)) or sorted(flops) != list(range(chains)):
        sys.exit(f"{arguments.chains}: chains must run from 0 without a gap, each with flops and a port")
    longest = max(len(chain) for chain in flops.values())

    def vector(bits):
        value = sum(bit << index for index, bit in enumerate(bits))
        return f"{longest}'h{value:x}"

    with open(arguments.include, "w") as handle:
        handle.write(f"// Written by scripts/scan_chain_include.py from {arguments.chains}\n\n")
        handle.write(f"localparam int CHAINS = {chains};\n")
        handle.write(f"localparam int MAX_LENGTH = {longest};\n")
        lengths = ", ".join(str(len(flops[chain])) for chain in range(chains))
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        flips = ", ".join(str(out_flip[chain]) for chain in range(chains))
        handle.write(f"localparam bit OUT_FLIP [CHAINS] = '{{{flips}}};\n")
        handle.write("localparam bit [MAX_LENGTH-1:0] FLIP [CHAINS] = '{\n")
        rows = [vector([parity for _, parity in flops[chain]]) for chain in range(chains)]
        handle.write(",\n".join(f"  {row}" for row in rows) + "\n};\n\n")

        # Bit k of state[c] is the output of the flop at position k + 1 of chain c.
        handle.write("wire [MAX_LENGTH-1:0] state [CHAINS];\n")
        for chain in range(chains):
            for index, (name, _) in enumerate(flops[chain]):
                handle.write(f"assign state[{chain}][{index}] = dut.{escaped(name)}.QN;\n")


if __name__ == "__main__":
    main()
