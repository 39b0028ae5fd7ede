#!/usr/bin/env python3
"""Hold a revision's abstract, timing models and netlist to its routed pin table."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_pins import read_table  # noqa: E402

SUPPLIES = {"VDD", "VSS"}
# First line of every written view, in the comment syntax of its format
GENERATOR = re.compile(r"^(#|/\*) Written by scripts/\S+ for make views REV=\w+, and committed by make views-commit")
# Nominal voltage of each corner's cells
CORNER_VOLTAGE = {"SS": 0.63, "TT": 0.70, "FF": 0.77}


def read_lef(path):
    """Pin name to (direction, use, sorted shapes in nm), and the macro's name and size."""
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"FAIL {path}: no MACRO")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(2), re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(2), re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer,) + tuple(round(float(value) * 1000) for value in words[1:5]))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    return macro.group(1), size.groups() if size else None, pins


def read_liberty(path):
    """Cell names, the nominal voltage, pin name to direction, and the power pins."""
    text = Path(path).read_text()
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)", text, re.M)
    pins = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text, re.M):
        pins[match.group(1)] = match.group(2)
    power = set(re.findall(r'^\s*pg_pin\s*\(\s*"?([^")]+?)"?\s*\)', text, re.M))
    library = re.search(r"^\s*library\s*\(", text, re.M)
    header = text[:library.start()] if library else ""
    return cells, float(voltage.group(1)) if voltage else None, pins, power, header


def header_faults(path, text, corner, mode, written):
    """What the header of a timing model at CORNER in MODE leaves unsaid."""
    statements = [
        (f"model at {corner} (", f"the corner {corner}"),
        (f"{mode} mode", f"{mode} mode"),
        ("set_timing_derate -cell_delay", "how the level above applies the derates"),
        ("no driving cell", "that the clock ports had no driving cell"),
        (f"insertion at {corner}", "the clock insertion"),
        ("port budgets", "the port budgets"),
        ("typical", "that the SRAM views are typical only"),
    ]
    faults = [f"{path}: the header does not give {what}" for phrase, what in statements
              if phrase.lower() not in " ".join(text.split()).lower()]
    if written and not GENERATOR.match(text):
        faults.append(f"{path}: the first line does not name the script and make target that wrote it")
    if "generated-by:" in text:
        faults.append(f"{path}: the header keeps the router's stamp")
    return faults


def read_netlist_ports(path):
    """Bit name to direction for the ports of the netlist's module."""
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|assign|[A-Za-z_]\w*\s+\S+\s*\()", line) and ports:
                break
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", required=True, help="pin table of the routed database")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True, help="logical netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="timing models, named NAME_CORNER.lib")
    parser.add_argument("--design", default="srv6_gateway")
    parser.add_argument("--written", action="store_true",
                        help="views as make views writes them, whose first line names their generator")
    arguments = parser.parse_args()

    faults = []
    table = read_table(arguments.pins)
    signals = sorted(name for name in table if name not in SUPPLIES)

    # Abstract against the pin table
    macro, size, lef_pins = read_lef(arguments.lef)
    if macro != arguments.design:
        faults.append(f"{arguments.lef}: macro {macro}, not {arguments.design}")
    for name in sorted(table.keys() - lef_pins.keys()):
        faults.append(f"{arguments.lef}: no pin {name}")
    for name in sorted(lef_pins.keys() - table.keys()):
        faults.append(f"{arguments.lef}: pin {name} is not in the pin table")
    for name in sorted(table.keys() & lef_pins.keys()):
        if lef_pins[name][2] != table[name]:
            faults.append(f"{arguments.lef}: pin {name} has other shapes than in the pin table")
        if (lef_pins[name][1] in ("POWER", "GROUND")) != (name in SUPPLIES):
            faults.append(f"{arguments.lef}: pin {name} has USE {lef_pins[name][1]}")
    lef_directions = {name: lef_pins[name][0].lower() for name in signals if name in lef_pins}
    if arguments.written:
        with open(arguments.lef) as view:
            if not GENERATOR.match(view.readline()):
                faults.append(f"{arguments.lef}: the first line does not name the script and make target that wrote it")
    print(f"{arguments.lef}: macro {macro}, size {' x '.join(size) if size else 'none'} um, "
          f"{len(lef_pins)} pins ({len([name for name in lef_pins if name not in SUPPLIES])} signal)")

    # Netlist ports
    ports = read_netlist_ports(arguments.netlist)
    if set(ports) != set(signals):
        missing = sorted(set(signals) - set(ports))
        extra = sorted(set(ports) - set(signals))
        faults.append(f"{arguments.netlist}: ports differ from the pin table, missing {missing[:3]}, extra {extra[:3]}")
    for name in sorted(set(ports) & set(lef_directions)):
        if ports[name] != lef_directions[name]:
            faults.append(f"{arguments.netlist}: {name} is an {ports[name]}, the abstract says {lef_directions[name]}")
    print(f"{arguments.netlist}: {len(ports)} ports")

    # Timing models
    for path in arguments.liberty:
        corner = re.search(r"_([A-Z]{2})\.lib$", path)
        mode = "shift" if re.search(r"_shift_[A-Z]{2}\.lib$", path) else "func"
        cells, voltage, pins, power, header = read_liberty(path)
        if not corner or corner.group(1) not in CORNER_VOLTAGE:
            faults.append(f"{path}: no corner SS, TT or FF in the name")
        elif voltage is None or abs(voltage - CORNER_VOLTAGE[corner.group(1)]) > 0.001:
            faults.append(f"{path}: nominal voltage {voltage}, not {CORNER_VOLTAGE[corner.group(1)]} V")
        if cells != [arguments.design]:
            faults.append(f"{path}: cells {cells}, not {arguments.design} alone")
        if set(pins) != set(signals):
            faults.append(f"{path}: {len(pins)} pins against {len(signals)} in the pin table")
        if power != SUPPLIES:
            faults.append(f"{path}: power pins {sorted(power)}")
        for name in sorted(set(pins) & set(lef_directions)):
            if pins[name] != lef_directions[name]:
                faults.append(f"{path}: {name} is an {pins[name]}, the abstract says {lef_directions[name]}")
                break
        if corner:
            faults.extend(header_faults(path, header, corner.group(1), mode, arguments.written))
        print(f"{path}: {mode} mode, {len(pins)} pins, nominal {voltage} V")

    for fault in faults[:40]:
        print("  " + fault)
    if faults:
        print(f"FAIL views: {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
        return 1
    print(f"PASS views: {len(signals)} signal pins and the supplies {', '.join(sorted(SUPPLIES & table.keys()))} agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
