#!/usr/bin/env python3
"""Routing demand, capacity and global-route overflow by floorplan region of the placed design."""

import argparse
import csv
import os
import re
import sys
import time
from collections import Counter, defaultdict

import numpy as np


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# LEF

LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


def lef_tokens(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    text = re.sub(r"#[^\n]*", "", open(path).read())
    return LEF_TOKEN.findall(text)


def statement(tokens, position):
    end = tokens.index(";", position)
    return tokens[position:end], end + 1


def skip_block(tokens, position, name):
    while position < len(tokens) - 1:
        if tokens[position] == "END" and tokens[position + 1] == name:
            return position + 2
        position += 1
    raise InputError(f"LEF block {name} has no END")


def read_rects(tokens, position, shapes):
    """Reads LAYER and RECT statements up to a bare END; returns the position after it."""
    layer = None
    while tokens[position] != "END":
        words, position = statement(tokens, position)
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [float(word) for word in words[1:] if word != "MASK"][-4:]
            if layer is None:
                raise InputError("LEF RECT before any LAYER")
            shapes.append((layer, values))
    return position + 1


def read_lef(paths):
    """Layers, fixed vias and macros of the technology and cell LEFs."""
    layers = {}
    layer_order = []
    vias = {}
    macros = {}
    sites = {}
    for path in paths:
        tokens = lef_tokens(path)
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word == "LAYER":
                name = tokens[position + 1]
                layer = {"type": None, "direction": None, "width": None, "spacing": None}
                position += 2
                while not (tokens[position] == "END" and tokens[position + 1] == name):
                    words, position = statement(tokens, position)
                    key = words[0]
                    if key == "TYPE":
                        layer["type"] = words[1]
                    elif key == "DIRECTION":
                        layer["direction"] = words[1]
                    elif key == "WIDTH" and layer["width"] is None:
                        layer["width"] = float(words[1])
                    elif key == "SPACING" and layer["spacing"] is None and len(words) == 2:
                        layer["spacing"] = float(words[1])
                position += 2
                layers[name] = layer
                layer_order.append(name)
            elif word == "VIA":
                name = tokens[position + 1]
                position += 2
                if tokens[position].upper() in ("DEFAULT", "GENERATED"):
                    position += 1
                shapes = []
                while not (tokens[position] == "END" and tokens[position + 1] == name):
                    words, position = statement(tokens, position)
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT":
                        shapes.append((layer, [float(value) for value in words[-4:]]))
                position += 2
                vias[name] = shapes
            elif word == "MACRO":
                name = tokens[position + 1]
                position += 2
                macro = {"class": None, "size": None, "pins": {}, "obstructions": []}
                while not (tokens[position] == "END" and tokens[position + 1] == name):
                    if tokens[position] == "PIN":
                        pin_name = tokens[position + 1]
                        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                        position += 2
                        while not (tokens[position] == "END" and tokens[position + 1] == pin_name):
                            if tokens[position] == "PORT":
                                position = read_rects(tokens, position + 1, pin["shapes"])
                                continue
                            words, position = statement(tokens, position)
                            if words[0] == "DIRECTION":
                                pin["direction"] = words[1]
                            elif words[0] == "USE":
                                pin["use"] = words[1]
                        position += 2
                        macro["pins"][pin_name] = pin
                    elif tokens[position] == "OBS":
                        position = read_rects(tokens, position + 1, macro["obstructions"])
                    else:
                        words, position = statement(tokens, position)
                        if words[0] == "CLASS":
                            macro["class"] = words[1]
                        elif words[0] == "SIZE":
                            macro["size"] = (float(words[1]), float(words[3]))
                position += 2
                macros[name] = macro
            elif word == "SITE":
                name = tokens[position + 1]
                end = skip_block(tokens, position + 2, name)
                body = tokens[position + 2:end]
                if "SIZE" in body:
                    index = body.index("SIZE")
                    sites[name] = (float(body[index + 1]), float(body[index + 3]))
                position = end
            elif word in ("VIARULE", "UNITS", "PROPERTYDEFINITIONS", "NONDEFAULTRULE"):
                name = tokens[position + 1] if word in ("VIARULE", "NONDEFAULTRULE") else word
                position = skip_block(tokens, position + 2 if name != word else position + 1, name)
            elif word == "END" and position + 1 < len(tokens) and tokens[position + 1] == "LIBRARY":
                position += 2
            else:
                _, position = statement(tokens, position)
    return {"layers": layers, "order": layer_order, "vias": vias, "macros": macros, "sites": sites}


# DEF

def section(text, name, path, required=True):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.S | re.M)
    if match is None:
        if required:
            raise InputError(f"{path}: no {name} section")
        return ""
    return match.group(1)


ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def transform(rect, orientation, width, height, origin):
    """Macro rectangle in database units, placed at origin (lower left of the placed box)."""
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    moved = []
    for x, y in corners:
        if orientation == "N":
            point = (x, y)
        elif orientation == "S":
            point = (width - x, height - y)
        elif orientation == "FN":
            point = (width - x, y)
        elif orientation == "FS":
            point = (x, height - y)
        elif orientation == "W":
            point = (height - y, x)
        elif orientation == "E":
            point = (y, width - x)
        elif orientation == "FW":
            point = (y, x)
        else:
            point = (height - y, width - x)
        moved.append(point)
    (ax, ay), (bx, by) = moved
    return (origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by))


def def_vias(text, units, lef, path):
    """Metal shapes of every via that the DEF defines, in database units."""
    vias = {}
    for body in section(text, "VIAS", path, required=False).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", body, re.S)
        if match is None:
            if body.strip():
                raise InputError(f"{path}: unreadable via definition: {body.strip()[:80]}")
            continue
        name, rest = match.groups()
        shapes = []
        point = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
        for layer, *values in re.findall(rf"\+\s*RECT\s+(\S+)\s*{point}\s*{point}", rest):
            shapes.append((layer, [int(value) for value in values]))
        if "VIARULE" in rest:
            fields = {}
            for key, values in re.findall(r"\+\s*([A-Z]+)\s+([^+]*)", rest):
                fields[key] = values.split()
            try:
                cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
                bottom, _, top = fields["LAYERS"]
                space_x, space_y = (int(value) for value in fields["CUTSPACING"])
                enclosure = [int(value) for value in fields["ENCLOSURE"]]
                rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
                offset = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
            except (KeyError, ValueError):
                raise InputError(f"{path}: unreadable via rule of {name}")
            array_x = columns * cut_x + (columns - 1) * space_x
            array_y = rows * cut_y + (rows - 1) * space_y
            for layer, ex, ey, dx, dy in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                          (top, enclosure[2], enclosure[3], offset[2], offset[3])):
                half_x = array_x / 2 + ex
                half_y = array_y / 2 + ey
                shapes.append((layer, [dx - half_x, dy - half_y, dx + half_x, dy + half_y]))
        if not shapes:
            raise InputError(f"{path}: via {name} has no shapes that this script reads")
        vias[name] = shapes
    for name, shapes in lef["vias"].items():
        vias.setdefault(name, [(layer, [value * units for value in values]) for layer, values in shapes])
    return vias


def special_shapes(text, vias, layer_names, path):
    """Supply wires and via metal of SPECIALNETS, as (layer, x0, y0, x1, y1)."""
    shapes = []
    body = section(text, "SPECIALNETS", path, required=False)
    tokens = re.findall(r"\(|\)|;|[^\s()]+", body)
    position = 0
    count = len(tokens)
    while position < count:
        word = tokens[position]
        if word in ("POLYGON", "SHIELD", "VIA"):
            raise InputError(f"{path}: special wiring of the form + {word} is not read")
        if word == "RECT":
            layer = tokens[position + 1]
            if layer not in layer_names:
                raise InputError(f"{path}: unknown layer {layer} in special wiring")
            values = [int(value) for value in tokens[position + 2:position + 10] if value not in "()"]
            shapes.append((layer, min(values[0], values[2]), min(values[1], values[3]),
                           max(values[0], values[2]), max(values[1], values[3])))
            position += 10
            continue
        if word not in ("ROUTED", "NEW", "FIXED", "COVER"):
            position += 1
            continue
        layer = tokens[position + 1]
        if layer not in layer_names:
            raise InputError(f"{path}: unknown layer {layer} in special wiring")
        try:
            half = int(tokens[position + 2]) / 2
        except ValueError:
            raise InputError(f"{path}: unreadable special wire on {layer}")
        position += 3
        while position < count and tokens[position] == "+":
            position += 3 if tokens[position + 1] in ("SHAPE", "MASK", "STYLE") else 2
        last = None
        while position < count and tokens[position] not in ("NEW", ";", "+", "-"):
            if tokens[position] == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and last[1] == y and last[0] != x:
                    shapes.append((layer, min(last[0], x), y - half, max(last[0], x), y + half))
                elif last is not None and last[0] == x and last[1] != y:
                    shapes.append((layer, x - half, min(last[1], y), x + half, max(last[1], y)))
                elif last is not None and last != (x, y):
                    raise InputError(f"{path}: diagonal special wire on {layer} at ({x}, {y})")
                last = (x, y)
                position = close + 1
            else:
                via = tokens[position]
                if via not in vias:
                    raise InputError(f"{path}: special wiring uses via {via}, which no DEF or LEF defines")
                if last is None:
                    raise InputError(f"{path}: via {via} without a point")
                for via_layer, (a, b, c, d) in vias[via]:
                    if via_layer in layer_names:
                        shapes.append((via_layer, last[0] + a, last[1] + b, last[0] + c, last[1] + d))
                position += 1
                if position < count and tokens[position] == "DO":
                    raise InputError(f"{path}: via arrays (DO ... BY) in special wiring are not read")
    return shapes


def read_def(path, lef, wiring=True):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    text = open(path).read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if match is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    units = int(match.group(1))
    match = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if match is None:
        raise InputError(f"{path}: no rectangular DIEAREA")
    die = tuple(int(value) for value in match.groups())
    layer_names = set(lef["order"])

    tracks = defaultdict(set)
    for axis, start, count, step, names in re.findall(
            r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+"
            r"(?:MASK\s+\d+\s+(?:SAMEMASK\s+)?)?LAYER\s+([^;]+);", text, re.M):
        for name in names.split():
            if name not in layer_names:
                raise InputError(f"{path}: tracks on unknown layer {name}")
            tracks[(name, axis)].update(int(start) + index * int(step) for index in range(int(count)))
    if re.search(r"^TRACKS", text, re.M) and not tracks:
        raise InputError(f"{path}: unreadable TRACKS lines")

    rows = []
    for site, x, y, orientation, count, step in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0", text, re.M):
        if site not in lef["sites"]:
            raise InputError(f"{path}: row of site {site}, which no LEF given defines")
        height = round(lef["sites"][site][1] * units)
        rows.append((int(x), int(y), int(x) + int(count) * int(step), int(y) + height))

    components = {}
    for body in section(text, "COMPONENTS", path).split(";"):
        if not body.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", body)
        if match is None:
            raise InputError(f"{path}: unreadable component: {body.strip()[:80]}")
        name, master = match.groups()
        if master not in lef["macros"]:
            raise InputError(f"{path}: component {plain(name)} of master {master}, which no LEF given defines")
        place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", body)
        location = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
        components[plain(name)] = (master, location)

    ports = {}
    for body in section(text, "PINS", path, required=False).split(";"):
        match = re.match(r"\s*-\s+(\S+).*?\+\s*DIRECTION\s+(\S+)", body, re.S)
        if match:
            ports[plain(match.group(1))] = match.group(2)

    nets = {}
    for body in section(text, "NETS", path).split(";"):
        if not body.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)([^+]*)", body)
        if match is None:
            raise InputError(f"{path}: unreadable net: {body.strip()[:80]}")
        connections = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
        nets[plain(match.group(1))] = connections

    if re.search(r"^BLOCKAGES\s+\d+\s*;.*?\+\s*LAYER\b.*?^END BLOCKAGES", text, re.S | re.M):
        raise InputError(f"{path}: routing blockages are not read")
    supply = special_shapes(text, def_vias(text, units, lef, path), layer_names, path) if wiring else []
    return {"path": path, "units": units, "die": die, "tracks": tracks, "rows": rows, "components": components,
            "ports": ports, "nets": nets, "supply": supply}


# Floorplan regions

LANE_NAME = re.compile(r"^g_lane\[(\d+)\]\.")


class Floorplan:
    """SRAM columns, channels and lane spans found in the placed design, and the regions they make."""

    def __init__(self, design, lef):
        units = design["units"]
        self.srams = []
        for name, (master, location) in design["components"].items():
            macro = lef["macros"][master]
            if macro["class"] != "BLOCK":
                continue
            match = LANE_NAME.match(name)
            if match is None:
                raise InputError(f"{design['path']}: SRAM {name} has no lane in its name")
            if location is None:
                raise InputError(f"{design['path']}: SRAM {name} is not placed")
            width, height = (round(value * units) for value in macro["size"])
            x, y, orientation = location
            if orientation not in ORIENTATIONS:
                raise InputError(f"{design['path']}: SRAM {name} has orientation {orientation}")
            box = transform((0, 0, width, height), orientation, width, height, (x, y))
            side, depth = self.pin_face(macro, orientation, width, height, (x, y), box, units)
            self.srams.append({"name": name, "lane": int(match.group(1)), "box": box, "pin_side": side,
                               "pin_depth": depth, "macro": macro, "orientation": orientation, "origin": (x, y),
                               "size": (width, height)})
        if len(self.srams) != 36:
            raise InputError(f"{design['path']}: found {len(self.srams)} SRAMs, not the 36 of the floorplan")

        self.x0 = min(sram["box"][0] for sram in self.srams)
        self.x1 = max(sram["box"][2] for sram in self.srams)
        self.y0 = min(sram["box"][1] for sram in self.srams)
        self.y1 = max(sram["box"][3] for sram in self.srams)

        columns = defaultdict(list)
        for sram in self.srams:
            columns[sram["box"][0]].append(sram)
        self.columns = [(left, max(s["box"][2] for s in members), members) for left, members in sorted(columns.items())]
        for (_, right, _), (left, _, _) in zip(self.columns, self.columns[1:]):
            if left < right:
                raise InputError(f"{design['path']}: SRAM columns overlap at x = {left / units:.3f} um")

        lanes = sorted({sram["lane"] for sram in self.srams})
        if lanes != list(range(len(lanes))):
            raise InputError(f"{design['path']}: SRAM lanes {lanes} are not numbered from 0")
        self.lane_count = len(lanes)
        self.lane_width = (self.x1 - self.x0) / self.lane_count
        for lane in lanes:
            centres = [(s["box"][0] + s["box"][2]) / 2 for s in self.srams if s["lane"] == lane]
            if self.lane_of(sum(centres) / len(centres)) != lane:
                raise InputError(f"{design['path']}: lane {lane} SRAMs are not in the lane's share of the macro block")

        # A gap of a micron or more between columns is a channel; back-to-back columns abut. A channel takes in
        # the pin faces on both sides, as deep as the pins reach into the SRAMs.
        self.channels = []
        for (_, right, west), (left, _, east) in zip(self.columns, self.columns[1:]):
            if left - right < units:
                continue
            lanes_spanned = sorted({self.lane_of(x) for x in (right + 1, left - 1)})
            west_faces = [s for s in west if s["pin_side"] == "E"]
            east_faces = [s for s in east if s["pin_side"] == "W"]
            faces = len(west_faces) + len(east_faces)
            reach_west = max((s["pin_depth"] for s in west_faces), default=0)
            reach_east = max((s["pin_depth"] for s in east_faces), default=0)
            number = len(self.channels) + 1
            if len(lanes_spanned) == 1:
                label = f"lane {lanes_spanned[0]} channel {number}"
            else:
                label = f"channel {number} between lanes {lanes_spanned[0]} and {lanes_spanned[-1]}"
            self.channels.append({"label": label, "x0": right, "x1": left, "lane": lanes_spanned[0],
                                  "reach_west": reach_west, "reach_east": reach_east,
                                  "pin_faces": faces, "sram_faces": len(west) + len(east)})

        self.names = ["west strip"]
        for lane in lanes:
            self.names.append(f"lane {lane} south band")
            self.names.append(f"lane {lane} SRAM columns")
            self.names.extend(channel["label"] for channel in self.channels if channel["lane"] == lane)
            self.names.append(f"lane {lane} north band")
        self.names.append("east strip")
        self.index = {name: number for number, name in enumerate(self.names)}

    @staticmethod
    def pin_face(macro, orientation, width, height, origin, box, units):
        """Vertical edge that most signal pins touch, and how far the pins reach in from it."""
        sides = Counter()
        depth = {"W": 0, "E": 0}
        for pin in macro["pins"].values():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for _, rect in pin["shapes"]:
                x0, _, x1, _ = transform([round(value * units) for value in rect], orientation, width, height, origin)
                if x0 <= box[0]:
                    sides["W"] += 1
                    depth["W"] = max(depth["W"], x1 - box[0])
                elif x1 >= box[2]:
                    sides["E"] += 1
                    depth["E"] = max(depth["E"], box[2] - x0)
        if not sides:
            return None, 0
        side = sides.most_common(1)[0][0]
        return side, depth[side]

    def lane_of(self, x):
        return min(self.lane_count - 1, max(0, int((x - self.x0) // self.lane_width)))

    def region(self, x0, y0, x1, y1):
        """Region of a box: by its centre, except that a box overlapping a channel or its pin faces is in it."""
        cx = (x0 + x1) / 2
        cy = (y0 + y1) / 2
        if cx < self.x0:
            return self.index["west strip"]
        if cx > self.x1:
            return self.index["east strip"]
        lane = self.lane_of(cx)
        if cy < self.y0:
            return self.index[f"lane {lane} south band"]
        if cy > self.y1:
            return self.index[f"lane {lane} north band"]
        for channel in self.channels:
            if x1 > channel["x0"] - channel["reach_west"] and x0 < channel["x1"] + channel["reach_east"]:
                return self.index[channel["label"]]
        return self.index[f"lane {lane} SRAM columns"]

    def describe(self, units):
        lines = [f"The macro block spans ({self.x0 / units:.2f}, {self.y0 / units:.2f}) to "
                 f"({self.x1 / units:.2f}, {self.y1 / units:.2f}) um in {len(self.columns)} SRAM columns, and each "
                 f"of the {self.lane_count} lanes takes {self.lane_width / units:.2f} um of its width. A gcell or "
                 f"report entry is placed by its centre, except that one overlapping a channel or the pins on its "
                 f"faces belongs to the channel. Channels are numbered from west to east.", ""]
        rows = [[channel["label"], f"{(channel['x0'] - channel['reach_west']) / units:.3f}",
                 f"{(channel['x1'] + channel['reach_east']) / units:.3f}",
                 f"{channel['pin_faces']} of {channel['sram_faces']}"] for channel in self.channels]
        lines.extend(rst_table("Channels with their pin faces, in um",
                               ["channel", "west", "east", "SRAM edges with pins"], rows))
        return lines


# Units by hierarchy

def unit_of(name):
    """Unit of a cell or net name: its hierarchy down to the first unit below the lane wrapper."""
    parts = name.split(".")[:-1]
    for depth, part in enumerate(parts):
        if part.startswith("u_") and part != "u_lane":
            return ".".join(parts[:depth + 1])
    return ".".join(parts) if parts else None


class Units:
    """Unit of each net: that of its driver, else its own name's, else that of the net in front of a buffer."""

    def __init__(self, design, lef):
        self.cache = {}
        self.drivers = {}
        self.inputs = {}
        self.outputs = defaultdict(dict)
        components = design["components"]
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    if design["ports"].get(pin) == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                    continue
                master = lef["macros"][components[inst][0]] if inst in components else None
                if master is None or pin not in master["pins"]:
                    raise InputError(f"{design['path']}: net {net} reaches {inst} {pin}, which the LEF does not have")
                direction = master["pins"][pin]["direction"]
                if direction == "OUTPUT":
                    self.drivers[net] = (inst, pin)
                    self.outputs[inst][net] = pin
                elif direction == "INPUT" and self.single_input(master):
                    self.inputs[inst] = net

    @staticmethod
    def single_input(master):
        signals = [pin["direction"] for pin in master["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
        return signals.count("INPUT") == 1 and signals.count("OUTPUT") == 1

    def of(self, net):
        if net in self.cache:
            return self.cache[net]
        self.cache[net] = "top level"
        unit = None
        driver = self.drivers.get(net)
        if driver and driver[0] != "PIN":
            unit = unit_of(driver[0])
        if unit is None:
            unit = unit_of(net)
        if unit is None and driver and driver[0] in self.inputs:
            unit = self.of(self.inputs[driver[0]])
        self.cache[net] = unit or "top level"
        return self.cache[net]


# Gcell grid and guides

def read_guides(path, layer_names):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    net_names = []
    rows = []
    inside = False
    named = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if named != (words == ["("]):
                raise InputError(f"{path}:{number}: a net name must be followed by its guide in parentheses")
            if inside:
                if words == [")"]:
                    inside = False
                    continue
                if len(words) != 5:
                    raise InputError(f"{path}:{number}: unparsed guide line: {line.strip()[:80]}")
                layer = layer_names.get(words[4])
                if layer is None:
                    raise InputError(f"{path}:{number}: unknown layer {words[4]}")
                try:
                    rows.append((len(net_names) - 1, layer, int(words[0]), int(words[1]), int(words[2]), int(words[3])))
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed guide line: {line.strip()[:80]}")
            elif words == ["("]:
                inside = True
                named = False
            elif len(words) == 1:
                net_names.append(plain(words[0]))
                named = True
            else:
                raise InputError(f"{path}:{number}: unparsed guide line: {line.strip()[:80]}")
    if inside:
        raise InputError(f"{path}: ends inside the guide of {net_names[-1]}")
    if not rows:
        raise InputError(f"{path}: no guides")
    return net_names, np.array(rows, dtype=np.int64)


class Grid:
    def __init__(self, die, pitch):
        self.x_origin, self.y_origin, x_end, y_end = die
        self.pitch = pitch
        self.nx = max(1, (x_end - self.x_origin) // pitch)
        self.ny = max(1, (y_end - self.y_origin) // pitch)
        # The last row and column reach the die edge, as the router's own grid does.
        self.x_edges = np.append(self.x_origin + pitch * np.arange(self.nx), x_end)
        self.y_edges = np.append(self.y_origin + pitch * np.arange(self.ny), y_end)

    def cells(self, low, high, origin, count):
        first = np.clip((low - origin) // self.pitch, 0, count - 1)
        last = np.clip(-(-(high - origin) // self.pitch), 1, count) - 1
        return first, np.maximum(first, last)

    def regions(self, floorplan):
        result = np.empty((self.nx, self.ny), dtype=np.int32)
        for ix in range(self.nx):
            for iy in range(self.ny):
                result[ix, iy] = floorplan.region(self.x_edges[ix], self.y_edges[iy],
                                                  self.x_edges[ix + 1], self.y_edges[iy + 1])
        return result


def guide_pitch(rects, die, path):
    """The gcell size, as the commonest guide width, after a check that every guide starts on that grid."""
    widths = np.concatenate([rects[:, 4] - rects[:, 2], rects[:, 5] - rects[:, 3]])
    values, counts = np.unique(widths[widths > 0], return_counts=True)
    pitch = int(values[np.argmax(counts)])
    if ((rects[:, 2] - die[0]) % pitch).any() or ((rects[:, 3] - die[1]) % pitch).any():
        raise InputError(f"{path}: guides are not on one grid of {pitch} database units from the die corner")
    return pitch


def expand(first_x, first_y, count_x, count_y):
    """Every (rect, x index, y index) of the count_x by count_y block that starts at each rect's first index."""
    sizes = count_x * count_y
    owner = np.repeat(np.arange(len(sizes)), sizes)
    offset = np.arange(owner.size) - np.repeat(np.cumsum(sizes) - sizes, sizes)
    return owner, first_x[owner] + offset % count_x[owner], first_y[owner] + offset // count_x[owner]


def guide_usage(rects, grid, layer_count, horizontal):
    """Crossings: one entry for each net, layer and gcell edge that a guide runs across in the layer's direction,
    indexed by the gcell on the low side of the edge. Access: one entry for each net, layer and gcell that the
    net's guides reach on that layer only to land a via or a pin."""
    ix0, ix1 = grid.cells(rects[:, 2], rects[:, 4], grid.x_origin, grid.nx)
    iy0, iy1 = grid.cells(rects[:, 3], rects[:, 5], grid.y_origin, grid.ny)
    width = ix1 - ix0 + 1
    height = iy1 - iy0 + 1
    flat = horizontal[rects[:, 1]]
    along = np.where(flat, width, height) > 1
    cells = grid.nx * grid.ny

    def unique(owner, cx, cy):
        key = np.unique((rects[owner, 0] * layer_count + rects[owner, 1]) * cells + cx * grid.ny + cy)
        return key // (layer_count * cells), (key // cells) % layer_count, key % cells

    chosen = np.flatnonzero(along)
    owner, cx, cy = expand(ix0[chosen], iy0[chosen], width[chosen] - flat[chosen], height[chosen] - ~flat[chosen])
    crossings = unique(chosen[owner], cx, cy)

    owner, cx, cy = expand(ix0, iy0, width, height)
    covered = np.unique(((rects[owner, 0] * layer_count + rects[owner, 1]) * cells + cx * grid.ny + cy) * 2
                        + ~along[owner])
    first = np.concatenate([[True], covered[1:] // 2 != covered[:-1] // 2])
    covered = covered[first]
    key = covered[covered % 2 == 1] // 2
    access = (key // (layer_count * cells), (key // cells) % layer_count, key % cells)
    return crossings, access


# Track capacity

def ramp_sums(rows, starts, queries_row, queries_x, big):
    """For every query, the sum over the intervals of its row of max(0, x - start)."""
    order = np.lexsort((starts, rows))
    keys = rows[order] * big + starts[order]
    total = np.concatenate([[0], np.cumsum(starts[order])])
    query_keys = queries_row * big + queries_x
    position = np.searchsorted(keys, query_keys, side="right")
    row_start = np.searchsorted(keys, queries_row * big, side="left")
    count = position - row_start
    return queries_x * count - (total[position] - total[row_start])


def layer_capacity(layer, info, design, grid, blockages, units):
    """Tracks of the layer's own direction across each gcell edge, indexed as the crossings are. A track counts
    in the share of its length between the two gcell centres that blockages leave free."""
    horizontal = info["direction"] == "HORIZONTAL"
    tracks = np.array(sorted(design["tracks"].get((layer, "Y" if horizontal else "X"), ())), dtype=np.int64)
    across_edges = grid.y_edges if horizontal else grid.x_edges
    along_edges = grid.x_edges if horizontal else grid.y_edges
    across_count = len(across_edges) - 1
    along_count = len(along_edges) - 1
    capacity = np.zeros((across_count, along_count))
    tracks = tracks[(tracks >= across_edges[0]) & (tracks < across_edges[-1])]
    if tracks.size == 0 or along_count < 2:
        return capacity if not horizontal else capacity.T
    track_row = np.searchsorted(across_edges, tracks, side="right") - 1
    per_row = np.bincount(track_row, minlength=across_count).astype(float)
    centres = (along_edges[:-1] + along_edges[1:]) / 2
    lengths = np.diff(centres)
    blocked = np.zeros((across_count, along_count - 1))

    if blockages:
        shapes = np.array(blockages, dtype=float)
        if horizontal:
            across_low, across_high, along_low, along_high = shapes[:, 1], shapes[:, 3], shapes[:, 0], shapes[:, 2]
        else:
            across_low, across_high, along_low, along_high = shapes[:, 0], shapes[:, 2], shapes[:, 1], shapes[:, 3]
        # A track is lost where a wire of minimum width on it would come closer than minimum spacing.
        margin = (info["width"] / 2 + info["spacing"]) * units
        first = np.searchsorted(tracks, across_low - margin, side="right")
        last = np.searchsorted(tracks, across_high + margin, side="left")
        hits = np.maximum(last - first, 0)
        owner = np.repeat(np.arange(len(shapes)), hits)
        track = first[owner] + np.arange(owner.size) - np.repeat(np.cumsum(hits) - hits, hits)
        low = np.clip(along_low[owner], along_edges[0], along_edges[-1])
        high = np.clip(along_high[owner], along_edges[0], along_edges[-1])
        keep = high > low
        track, low, high = track[keep], low[keep], high[keep]

        # Merge the intervals of each track, so that no length is taken twice.
        span = float(along_edges[-1] - along_edges[0] + 1)
        start = track * span + (low - along_edges[0])
        end = track * span + (high - along_edges[0])
        order = np.argsort(start, kind="stable")
        start, end, track = start[order], end[order], track[order]
        reach = np.maximum.accumulate(end)
        opens = np.concatenate([[True], start[1:] > reach[:-1]])
        group = np.cumsum(opens) - 1
        merged_end = np.zeros(opens.sum())
        np.maximum.at(merged_end, group, end)
        merged_track = track[opens]
        merged_low = start[opens] - merged_track * span
        merged_high = merged_end - merged_track * span
        rows = track_row[merged_track].astype(float)

        big = span * 4
        queries_row = np.repeat(np.arange(across_count, dtype=float), along_count)
        queries_x = np.tile(centres - along_edges[0], across_count)
        taken = (ramp_sums(rows, merged_low, queries_row, queries_x, big)
                 - ramp_sums(rows, merged_high, queries_row, queries_x, big))
        blocked = np.diff(taken.reshape(across_count, along_count), axis=1)

    capacity[:, :-1] = np.clip(per_row[:, None] - blocked / lengths[None, :], 0, None)
    return capacity if not horizontal else capacity.T


def blockages_by_layer(design, floorplan, layers, units):
    result = defaultdict(list)
    for layer, x0, y0, x1, y1 in design["supply"]:
        result[layer].append((x0, y0, x1, y1))
    for sram in floorplan.srams:
        width, height = sram["size"]
        for layer, rect in sram["macro"]["obstructions"]:
            rect = [round(value * units) for value in rect]
            box = transform(rect, sram["orientation"], width, height, sram["origin"])
            result[layer].append(box)
    return {layer: result.get(layer, []) for layer in layers}


# Layer groups

def layer_groups(signal_layers, lef, floorplan):
    """Layers that the SRAMs obstruct, then the rest, each split by preferred direction."""
    blocked = {layer for sram in floorplan.srams for layer, _ in sram["macro"]["obstructions"]}
    lower = [layer for layer in signal_layers if layer in blocked]
    upper = [layer for layer in signal_layers if layer not in blocked]
    groups = []
    for members in (lower, upper):
        if not members:
            continue
        span = members[0] if len(members) == 1 else f"{members[0]}-{members[-1]}"
        for direction, short in (("HORIZONTAL", "H"), ("VERTICAL", "V")):
            chosen = [layer for layer in members if lef["layers"][layer]["direction"] == direction]
            if chosen:
                groups.append({"name": f"{span} {short}", "layers": chosen})
    return groups


def signal_layer_list(text, lef):
    order = [name for name in lef["order"] if lef["layers"][name]["type"] == "ROUTING"]
    if "-" in text:
        first, last = text.split("-", 1)
        if first not in order or last not in order:
            raise InputError(f"unknown layer in {text}")
        return order[order.index(first):order.index(last) + 1]
    names = text.split(",")
    for name in names:
        if name not in order:
            raise InputError(f"unknown layer {name}")
    return names


# Output

def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return lines


def percent(demand, capacity):
    return f"{100 * demand / capacity:.0f}%" if capacity > 0 else "no tracks"


def unit_list(counter, limit=3, shares=True):
    total = sum(counter.values())
    if total == 0:
        return "none"
    if shares:
        return ", ".join(f"{unit} ({100 * count / total:.0f}%)" for unit, count in counter.most_common(limit))
    return ", ".join(f"{unit} ({count})" for unit, count in counter.most_common(limit))


def unit_field(counter):
    return "; ".join(f"{unit}={count}" for unit, count in counter.most_common())


def placement(design, lef, grid, region_map, floorplan, unit_finder):
    """Standard-cell area against row area by region, and the units that own the cells."""
    units = design["units"]
    row_area = np.zeros((grid.nx, grid.ny))
    for x0, y0, x1, y1 in design["rows"]:
        width = np.clip(np.minimum(grid.x_edges[1:], x1) - np.maximum(grid.x_edges[:-1], x0), 0, None)
        height = np.clip(np.minimum(grid.y_edges[1:], y1) - np.maximum(grid.y_edges[:-1], y0), 0, None)
        row_area += np.outer(width, height)
    row_area = row_area.reshape(-1)
    cell_area = np.zeros(grid.nx * grid.ny)
    owners = defaultdict(Counter)
    for name, (master, location) in design["components"].items():
        macro = lef["macros"][master]
        if macro["class"] == "BLOCK" or location is None:
            continue
        width, height = (value * units for value in macro["size"])
        ix = min(grid.nx - 1, max(0, int((location[0] + width / 2 - grid.x_origin) // grid.pitch)))
        iy = min(grid.ny - 1, max(0, int((location[1] + height / 2 - grid.y_origin) // grid.pitch)))
        cell = ix * grid.ny + iy
        cell_area[cell] += width * height
        outputs = [pin for pin, info in macro["pins"].items() if info["direction"] == "OUTPUT"]
        if not outputs:
            continue
        unit = unit_of(name)
        if unit is None:
            driven = list(unit_finder.outputs.get(name, {}))
            unit = unit_finder.of(driven[0]) if driven else "top level"
        owners[int(region_map[cell])][unit] += width * height / units ** 2
    result = []
    for number, region in enumerate(floorplan.names):
        mask = region_map == number
        if mask.any():
            result.append((region, cell_area[mask].sum() / units ** 2, row_area[mask].sum() / units ** 2,
                           owners[number]))
    return result


def estimate(arguments):
    started = time.time()
    lef = read_lef(arguments.lef)
    design = read_def(arguments.def_file, lef)
    units = design["units"]
    floorplan = Floorplan(design, lef)
    signal_layers = signal_layer_list(arguments.layers, lef)
    for layer in signal_layers:
        info = lef["layers"][layer]
        if info["direction"] not in ("HORIZONTAL", "VERTICAL") or info["width"] is None or info["spacing"] is None:
            raise InputError(f"layer {layer} lacks a direction, width or spacing in the LEF")
    groups = layer_groups(signal_layers, lef, floorplan)
    layer_index = {name: number for number, name in enumerate(lef["order"])}
    layer_count = len(lef["order"])

    # Guides, gcells and regions
    net_names, rects = read_guides(arguments.guides, layer_index)
    grid = Grid(design["die"], guide_pitch(rects, design["die"], arguments.guides))
    region_map = grid.regions(floorplan).reshape(-1)
    horizontal = np.array([lef["layers"][name]["direction"] == "HORIZONTAL" for name in lef["order"]])
    (net_of, layer_of, edge_of), (_, access_layer, access_cell) = guide_usage(rects, grid, layer_count, horizontal)
    cells = grid.nx * grid.ny
    crossings = np.bincount(layer_of * cells + edge_of, minlength=layer_count * cells).reshape(layer_count, cells)
    access = np.bincount(access_layer * cells + access_cell, minlength=layer_count * cells).reshape(layer_count, cells)

    # Track capacity at the gcell edges
    blockages = blockages_by_layer(design, floorplan, signal_layers, units)
    capacity = {layer: layer_capacity(layer, lef["layers"][layer], design, grid, blockages[layer], units).reshape(-1)
                for layer in signal_layers}
    last_column = np.repeat(np.arange(grid.nx) == grid.nx - 1, grid.ny)
    last_row = np.tile(np.arange(grid.ny) == grid.ny - 1, grid.nx)

    # Units of the nets
    unit_finder = Units(design, lef)
    guided = set(net_names)
    clock_pins = {(name, pin) for name, (master, _) in design["components"].items()
                  for pin, info in lef["macros"][master]["pins"].items() if info["use"] == "CLOCK"}
    unguided = [net for net, connections in design["nets"].items() if net not in guided and len(connections) > 1]
    unguided_clock = sum(1 for net in unguided if any(connection in clock_pins for connection in design["nets"][net]))
    net_units = [unit_finder.of(net) if net in design["nets"] else unit_of(net) or "top level" for net in net_names]
    unit_names = sorted(set(net_units))
    unit_index = {name: number for number, name in enumerate(unit_names)}
    net_unit = np.array([unit_index[name] for name in net_units], dtype=np.int64)

    group_of_layer = np.full(layer_count, -1)
    for number, group in enumerate(groups):
        for layer in group["layers"]:
            group_of_layer[layer_index[layer]] = number
    entry_group = group_of_layer[layer_of]
    counted = entry_group >= 0
    shares = np.bincount((region_map[edge_of[counted]] * len(groups) + entry_group[counted]) * len(unit_names)
                         + net_unit[net_of[counted]], minlength=len(floorplan.names) * len(groups) * len(unit_names))
    shares = shares.reshape(len(floorplan.names), len(groups), len(unit_names))

    # Regions and their worst edges
    share = 1 - arguments.adjustment
    summary = []
    worst = []
    for group_number, group in enumerate(groups):
        group_crossings = sum(crossings[layer_index[layer]] for layer in group["layers"]).astype(float)
        group_access = sum(access[layer_index[layer]] for layer in group["layers"])
        group_capacity = sum(capacity[layer] for layer in group["layers"])
        flat = lef["layers"][group["layers"][0]]["direction"] == "HORIZONTAL"
        edge = ~(last_column if flat else last_row)
        for region_number, region in enumerate(floorplan.names):
            mask = region_map == region_number
            edges = mask & edge
            if not mask.any():
                continue
            counter = Counter({unit_names[number]: int(value)
                               for number, value in enumerate(shares[region_number, group_number]) if value})
            summary.append({"region": region, "group": group["name"], "layers": " ".join(group["layers"]),
                            "edges": int(edges.sum()), "crossings": float(group_crossings[edges].sum()),
                            "access": int(group_access[mask].sum()), "capacity": float(group_capacity[edges].sum()),
                            "over": int((group_crossings[edges] > group_capacity[edges]).sum()),
                            "over_share": int((group_crossings[edges] > share * group_capacity[edges]).sum()),
                            "units": counter})
            candidates = np.flatnonzero(edges & (group_crossings > 0))
            # Rank by crossings per track, counting at least one track, then by crossings.
            ratio = group_crossings[candidates] / np.maximum(group_capacity[candidates], 1)
            order = np.lexsort((-group_crossings[candidates], -ratio))[:arguments.worst]
            for cell in candidates[order]:
                worst.append({"region": region, "group": group["name"], "group_number": group_number, "cell": int(cell),
                              "horizontal": flat, "crossings": float(group_crossings[cell]),
                              "capacity": float(group_capacity[cell])})

    # Nets across the worst edges, by unit
    wanted = defaultdict(set)
    for item in worst:
        wanted[item["cell"]].add(item["group_number"])
    selected = np.flatnonzero(np.isin(edge_of, np.fromiter(wanted, dtype=np.int64)) & counted)
    across = defaultdict(set)
    for entry in selected:
        if entry_group[entry] in wanted[int(edge_of[entry])]:
            across[(int(edge_of[entry]), int(entry_group[entry]))].add(int(net_of[entry]))
    for item in worst:
        nets = across[(item["cell"], item["group_number"])]
        item["units"] = Counter(net_units[net] for net in nets)
        ix, iy = divmod(item["cell"], grid.ny)
        if item["horizontal"]:
            item["point"] = (grid.x_edges[ix + 1] / units, (grid.y_edges[iy] + grid.y_edges[iy + 1]) / 2 / units)
        else:
            item["point"] = ((grid.x_edges[ix] + grid.x_edges[ix + 1]) / 2 / units, grid.y_edges[iy + 1] / units)

    totals = []
    for group in groups:
        for layer in group["layers"]:
            totals.append((layer, group["name"], float(crossings[layer_index[layer]].sum()),
                           int(access[layer_index[layer]].sum()), float(capacity[layer].sum())))
    counts = {"guided": len(net_names), "unguided": len(unguided), "unguided_clock": unguided_clock}
    density = placement(design, lef, grid, region_map, floorplan, unit_finder)
    write_estimate(arguments, design, floorplan, grid, groups, summary, worst, totals, density, counts,
                   time.time() - started)


def write_estimate(arguments, design, floorplan, grid, groups, summary, worst, totals, density, counts, elapsed):
    units = design["units"]
    group_names = [group["name"] for group in groups]
    lines = [arguments.title, "=" * len(arguments.title), ""]
    lines.append(f"Estimate: the global router's guides ({os.path.basename(arguments.guides)}) against the tracks of "
                 f"the placed design ({os.path.basename(arguments.def_file)}). RUDY was not used.")
    lines.append("")
    lines.append(f"Demand is counted on gcell edges, as the router counts it. Crossings are the nets whose guide runs "
                 f"across an edge in the layer's preferred direction, and capacity is the layer's tracks across it. "
                 f"A track counts in the share of its length between the two gcell centres that the SRAM obstructions "
                 f"and the supply wires and vias leave free, and it is lost wherever a minimum-width wire on it would "
                 f"break minimum spacing to them. This is the full track count. The router plans with "
                 f"{100 * (1 - arguments.adjustment):.0f}% of it, and an edge is counted over that share or over 100% "
                 f"when the crossings of a layer group exceed it. An edge belongs to the "
                 f"region of the gcell on its west or south side. Access counts the nets that only land a via or "
                 f"reach a pin in a gcell on a layer, and takes no part in the ratio. Gcells are "
                 f"{grid.pitch / units:.2f} um, {grid.nx} by {grid.ny}. {counts['guided']} nets have guides, and "
                 f"{counts['unguided']} nets of two pins or more have none, {counts['unguided_clock']} of them "
                 f"reaching a clock pin.")
    lines.append("")
    lines.extend(floorplan.describe(units))
    lines.append("")

    density_rows = [[region, f"{cells:.0f}", f"{rows:.0f}", f"{100 * cells / rows:.0f}%" if rows > 0 else "no rows",
                     unit_list(owners)] for region, cells, rows, owners in density]
    lines.extend(rst_table("Standard-cell area against row area by region, in um2",
                           ["region", "cells", "rows", "density", "units by cell area"], density_rows))
    lines.append("")

    layer_rows = [[layer, group, f"{crossing:.0f}", f"{capacity:.0f}", percent(crossing, capacity), str(access)]
                  for layer, group, crossing, access, capacity in totals]
    lines.extend(rst_table("Die totals by layer", ["layer", "group", "crossings", "capacity", "ratio", "access"],
                           layer_rows))
    lines.append("")

    ordered = sorted(summary, key=lambda item: (floorplan.index[item["region"]], group_names.index(item["group"])))
    share = f"{100 * (1 - arguments.adjustment):.0f}%"
    rows = [[item["region"], item["group"], f"{item['crossings']:.0f}", f"{item['capacity']:.0f}",
             percent(item["crossings"], item["capacity"]), f"{item['over_share']} / {item['over']} of {item['edges']}",
             str(item["access"]), unit_list(item["units"])] for item in ordered]
    lines.extend(rst_table("Crossings against capacity by region and layer group",
                           ["region", "layers", "crossings", "capacity", "ratio", f"edges over {share} / 100%",
                            "access", "units by crossings"], rows))
    lines.append("")

    worst = sorted(worst, key=lambda item: (floorplan.index[item["region"]], item["group_number"]))
    worst_rows = [[item["region"], item["group"], f"({item['point'][0]:.2f}, {item['point'][1]:.2f})",
                   f"{item['crossings']:.0f} / {item['capacity']:.1f}", unit_list(item["units"], shares=False)]
                  for item in worst]
    lines.extend(rst_table(f"Worst {arguments.worst} edges of each region and layer group, at their midpoints in um",
                           ["region", "layers", "edge", "crossings / capacity", "units (nets)"], worst_rows))
    lines.append("")
    lines.append(f"The tables took {elapsed:.1f} s to make.")

    with open(arguments.out + ".rst", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.out + ".csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["region", "group", "layers", "edges", "crossings", "capacity", "ratio", "edges_over_share",
                         "edges_over_capacity", "access", "units"])
        for item in ordered:
            ratio = f"{item['crossings'] / item['capacity']:.3f}" if item["capacity"] > 0 else ""
            writer.writerow([item["region"], item["group"], item["layers"], item["edges"], f"{item['crossings']:.0f}",
                             f"{item['capacity']:.1f}", ratio, item["over_share"], item["over"], item["access"],
                             unit_field(item["units"])])
    with open(arguments.out + "-edges.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["region", "group", "x_um", "y_um", "crossings", "capacity", "units"])
        for item in worst:
            writer.writerow([item["region"], item["group"], f"{item['point'][0]:.3f}", f"{item['point'][1]:.3f}",
                             f"{item['crossings']:.0f}", f"{item['capacity']:.1f}", unit_field(item["units"])])
    with open(arguments.out + "-placement.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["region", "cell_area_um2", "row_area_um2", "density", "units"])
        for region, cells, rows, owners in density:
            writer.writerow([region, f"{cells:.1f}", f"{rows:.1f}", f"{cells / rows:.3f}" if rows > 0 else "",
                             "; ".join(f"{unit}={area:.1f}" for unit, area in owners.most_common())])
    print(f"estimate: {len(summary)} region and group rows, {len(worst)} edges, {elapsed:.1f} s; "
          f"wrote {arguments.out}.rst, .csv, -edges.csv and -placement.csv")


# Overflow reports of the global router

REPORT_LINES = (
    re.compile(r"^violation type: (Horizontal|Vertical) congestion$"),
    re.compile(r"^\s+srcs:((?:\s+net:\S+)*)\s*$"),
    re.compile(r"^\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$"),
    re.compile(r"^\s+bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)$"),
)


def read_report(path, layer_names):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    entries = []
    expected = 0
    entry = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        match = REPORT_LINES[expected].match(line)
        if match is None:
            raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:100]}")
        if expected == 0:
            entry = {"direction": match.group(1)}
        elif expected == 1:
            entry["nets"] = [plain(word[4:]) for word in match.group(1).split()]
        elif expected == 2:
            entry["capacity"], entry["usage"], entry["overflow"] = (int(value) for value in match.groups())
        else:
            layer = match.group(5)
            if layer != "-" and layer not in layer_names:
                raise InputError(f"{path}:{number}: unknown layer {layer}")
            entry["box"] = tuple(float(value) for value in match.groups()[:4])
            entry["layer"] = layer
            entries.append(entry)
        expected = (expected + 1) % 4
    if expected != 0:
        raise InputError(f"{path}: ends inside an entry")
    return entries


def overflow(arguments):
    started = time.time()
    lef = read_lef(arguments.lef)
    design = read_def(arguments.def_file, lef)
    units = design["units"]
    floorplan = Floorplan(design, lef)
    naming = read_def(arguments.nets_def, lef, wiring=False) if arguments.nets_def else design
    unit_finder = Units(naming, lef)
    layer_names = set(lef["order"])

    reports = []
    for spec in arguments.reports:
        label, _, path = spec.rpartition("=")
        label = label or os.path.basename(path)
        entries = read_report(path, layer_names)
        bins = defaultdict(lambda: {"Horizontal": [0, 0], "Vertical": [0, 0], "units": Counter()})
        for entry in entries:
            x0, y0, x1, y1 = (value * units for value in entry["box"])
            region = floorplan.names[floorplan.region(x0, y0, x1, y1)]
            tally = bins[region]
            tally[entry["direction"]][0] += 1
            tally[entry["direction"]][1] += entry["overflow"]
            for net in entry["nets"]:
                tally["units"][unit_finder.of(net) if net in naming["nets"] else unit_of(net) or "top level"] += 1
        reports.append((label, path, entries, bins))

    title = arguments.title
    lines = [title, "=" * len(title), ""]
    lines.append("Overflow from the global router's congestion reports, by region of the placed design. Each entry "
                 "is one gcell edge, and its overflow is the tracks by which usage exceeds the router's capacity.")
    lines.append("")
    lines.extend(floorplan.describe(units))
    lines.append("")
    for label, path, entries, _ in reports:
        total = sum(entry["overflow"] for entry in entries)
        lines.append(f"* {label}: {os.path.basename(path)}, {len(entries)} edges, {total} tracks over")
    lines.append("")
    header = ["region"]
    for label, *_ in reports:
        header += [f"{label} edges H / V", f"{label} overflow H / V"]
    header.append(f"units of {reports[-1][0]} (nets on its edges)")
    rows = []
    for region in floorplan.names:
        row = [region]
        for _, _, _, bins in reports:
            tally = bins.get(region)
            if tally is None:
                row += ["0 / 0", "0 / 0"]
            else:
                row += [f"{tally['Horizontal'][0]} / {tally['Vertical'][0]}",
                        f"{tally['Horizontal'][1]} / {tally['Vertical'][1]}"]
        last = reports[-1][3].get(region)
        row.append(unit_list(last["units"]) if last else "none")
        rows.append(row)
    lines.extend(rst_table("Overflowed gcell edges and tracks by region", header, rows))
    lines.append("")
    elapsed = time.time() - started
    lines.append(f"The table took {elapsed:.1f} s to make.")
    with open(arguments.out + ".rst", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.out + ".csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["report", "region", "edges_horizontal", "edges_vertical", "overflow_horizontal",
                         "overflow_vertical", "units"])
        for label, _, _, bins in reports:
            for region in floorplan.names:
                tally = bins.get(region, {"Horizontal": [0, 0], "Vertical": [0, 0], "units": Counter()})
                writer.writerow([label, region, tally["Horizontal"][0], tally["Vertical"][0], tally["Horizontal"][1],
                                 tally["Vertical"][1], unit_field(tally["units"])])
    print(f"overflow: {', '.join(f'{label} {len(entries)} edges' for label, _, entries, _ in reports)}; "
          f"{elapsed:.1f} s; wrote {arguments.out}.rst and .csv")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--def", dest="def_file", required=True, help="placed design")
    common.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and SRAM LEFs")
    common.add_argument("--out", required=True, help="output path without extension")
    common.add_argument("--title", required=True)

    guides = commands.add_parser("estimate", parents=[common], help="demand from routing guides against track capacity")
    guides.add_argument("--guides", required=True)
    guides.add_argument("--layers", required=True, help="signal routing layers, as LOW-HIGH or a list with commas")
    guides.add_argument("--worst", type=int, default=3, help="edges listed for each region and layer group")
    guides.add_argument("--adjustment", type=float, required=True,
                        help="share of every layer's capacity that the router holds back, as the flow sets it")

    report = commands.add_parser("overflow", parents=[common], help="bin congestion reports by region")
    report.add_argument("--nets-def", help="design whose nets name the units, if not the placed one")
    report.add_argument("reports", nargs="+", help="LABEL=REPORT, in the order of the columns")

    arguments = parser.parse_args()
    try:
        (estimate if arguments.command == "estimate" else overflow)(arguments)
    except InputError as error:
        print(f"congestion_regions: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
