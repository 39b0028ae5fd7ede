#!/usr/bin/env python3
"""Run a KLayout DRC deck on a layout in tiles, one batch job a tile, and merge the markers into one report."""

import argparse
import collections
import copy
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError as error:
    sys.exit(f"FAIL drc_tiles: {error}")

POINT = re.compile(r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?),(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)")


def fail(message):
    raise SystemExit(f"FAIL drc_tiles: {message}")


def read_deck(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(error)
    layers = sorted({(int(layer), int(datatype)) for layer, datatype in re.findall(r"\binput\((\d+),\s*(\d+)\)", text)})
    threads = re.findall(r"^\s*threads\((\d+)\)", text, re.MULTILINE)
    if not layers:
        fail(f"{path} reads no layer")
    if len(threads) != 1:
        fail(f"{path} must set its thread count exactly once, it does {len(threads)} times")
    return layers, int(threads[0])


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"no layout {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    if tops[0].bbox().empty():
        fail(f"{path}: the top cell {tops[0].name} is empty")
    return layout, tops[0]


class Tile:
    def __init__(self, index, column, row, core, clip):
        self.index = index
        self.column = column
        self.row = row
        self.core = core
        self.clip = clip
        self.name = f"tile_{column}_{row}"
        self.seconds = None
        self.memory = None
        self.markers = 0
        self.kept = collections.Counter()

    def owns(self, x, y):
        # Outer tiles own everything beyond the die's edge, so that every marker has one owner
        left, bottom, right, top = self.core
        return left <= x < right and bottom <= y < top


def make_tiles(extent, tile_size, border):
    columns = max(1, round(extent.width() / tile_size))
    rows = max(1, round(extent.height() / tile_size))
    width = extent.width() / columns
    height = extent.height() / rows
    tiles = []
    for row in range(rows):
        for column in range(columns):
            left = extent.left + column * width
            bottom = extent.bottom + row * height
            right = extent.left + (column + 1) * width
            top = extent.bottom + (row + 1) * height
            core = (-float("inf") if column == 0 else left, -float("inf") if row == 0 else bottom,
                    float("inf") if column == columns - 1 else right, float("inf") if row == rows - 1 else top)
            clip = db.DBox(left - border, bottom - border, right + border, top + border)
            tiles.append(Tile(len(tiles), column, row, core, clip))
    return tiles, columns, rows, width, height


def write_clips(layout, top, tiles, layers, work):
    wanted = set(layers)
    indexes = [index for index in layout.layer_indexes()
               if (layout.get_info(index).layer, layout.get_info(index).datatype) in wanted]
    clips = layout.multi_clip(top.cell_index(), [tile.clip.to_itype(layout.dbu) for tile in tiles])
    for tile, cell in zip(tiles, clips):
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        options.select_cell(cell)
        options.deselect_all_layers()
        for index in indexes:
            options.add_layer(index, layout.get_info(index))
        layout.write(os.path.join(work, f"{tile.name}.gds"), options)


def unquote(name):
    if len(name) >= 2 and name[0] == "'" and name[-1] == "'":
        return re.sub(r"\\(.)", r"\1", name[1:-1])
    return name


def read_report(path):
    """The report's categories as (name, element) in order, and its markers as (name, centre, element)."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{path}: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        fail(f"{path} is not a DRC report database")
    categories = [(category.findtext("name", ""), category) for category in root.find("categories").findall("category")]
    if not categories:
        fail(f"{path} names no rule, so the deck did not run")
    names = {name for name, _ in categories}

    markers = []
    for item in root.find("items").findall("item"):
        name = unquote(item.findtext("category", ""))
        if name not in names:
            fail(f"{path}: a marker of the unknown rule {name!r}")
        points = [(float(x), float(y)) for value in item.iter("value") for x, y in POINT.findall(value.text or "")]
        if not points:
            fail(f"{path}: a marker of {name!r} without coordinates")
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        markers.append((name, ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2), item))
    return root, categories, markers


def write_report(path, first_root, categories, items, top_name, source):
    root = ElementTree.Element("report-database")
    ElementTree.SubElement(root, "description").text = first_root.findtext("description", "")
    ElementTree.SubElement(root, "original-file").text = source
    ElementTree.SubElement(root, "generator").text = f"{first_root.findtext('generator', '')}, in tiles by drc_tiles.py"
    ElementTree.SubElement(root, "top-cell").text = top_name
    ElementTree.SubElement(root, "tags")
    category_list = ElementTree.SubElement(root, "categories")
    for _, category in categories:
        category_list.append(copy.deepcopy(category))
    cell = ElementTree.SubElement(ElementTree.SubElement(root, "cells"), "cell")
    ElementTree.SubElement(cell, "name").text = top_name
    ElementTree.SubElement(cell, "variant")
    ElementTree.SubElement(cell, "layout-name")
    ElementTree.SubElement(cell, "references")
    item_list = ElementTree.SubElement(root, "items")
    for item in items:
        item = copy.deepcopy(item)
        item.find("cell").text = top_name
        item_list.append(item)
    ElementTree.indent(root, space=" ")
    ElementTree.ElementTree(root).write(path + ".new", encoding="utf-8", xml_declaration=True)
    os.replace(path + ".new", path)


def run_jobs(tiles, deck, work, jobs, time_limit, start):
    """Run the tiles, largest layout first. Returns the tiles that ended well and the reason for stopping."""
    # The clipped layout's size follows the tile's device count, and ACTIVE.LUP.1's time its square
    waiting = sorted(tiles, key=lambda tile: -os.path.getsize(os.path.join(work, f"{tile.name}.gds")))
    running = {}
    done = []
    stop = None
    try:
        while (waiting or running) and stop is None:
            while waiting and len(running) < jobs:
                tile = waiting.pop(0)
                report = os.path.join(work, f"{tile.name}.lyrdb")
                for stale in (report, report + ".new"):
                    if os.path.exists(stale):
                        os.remove(stale)
                command = ["klayout", "-b", "-rd", f"in_gds={os.path.join(work, tile.name + '.gds')}",
                           "-rd", f"report_file={report}.new", "-r", deck]
                log = open(os.path.join(work, f"{tile.name}.log"), "w")
                running[tile.index] = (tile, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                                              start_new_session=True), log, time.monotonic())
            time.sleep(2)

            for index, (tile, process, log, began) in list(running.items()):
                pid, status, usage = os.wait4(process.pid, os.WNOHANG)
                if pid == 0:
                    continue
                process.returncode = os.waitstatus_to_exitcode(status)
                log.close()
                del running[index]
                tile.seconds = time.monotonic() - began
                tile.memory = usage.ru_maxrss / 1e6
                report = os.path.join(work, f"{tile.name}.lyrdb")
                if process.returncode != 0:
                    stop = f"{tile.name} ended with code {process.returncode} (see {work}/{tile.name}.log)"
                elif not os.path.isfile(report + ".new"):
                    stop = f"{tile.name} wrote no report (see {work}/{tile.name}.log)"
                else:
                    os.replace(report + ".new", report)
                    done.append(tile)
                    print(f"{tile.name}: {tile.seconds:.0f} s, {tile.memory:.1f} GB, {len(done)} of {len(tiles)} tiles done",
                          flush=True)

            if time_limit and time.monotonic() - start > time_limit and (waiting or running):
                stop = f"stopped at the time limit of {time_limit:.0f} s"
    finally:
        # klayout.bin has been seen to ignore SIGTERM, so the jobs get SIGKILL
        for tile, process, log, began in running.values():
            if process.returncode is None:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            log.close()
    return done, stop


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--deck", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tile", type=float, required=True, help="nominal tile size in um")
    parser.add_argument("--border", type=float, required=True, help="border around each tile in um")
    parser.add_argument("--jobs", type=int, required=True)
    parser.add_argument("--work", required=True, help="folder for the tiles' layouts, logs and reports")
    parser.add_argument("--report", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--time-limit", type=float, help="seconds for the whole run")
    args = parser.parse_args()
    signal.signal(signal.SIGTERM, lambda number, frame: fail("terminated"))
    if not 1 <= args.jobs <= 6:
        fail("between 1 and 6 jobs")
    if shutil.which("klayout") is None:
        fail("no klayout on PATH")
    start = time.monotonic()

    layers, threads = read_deck(args.deck)
    layout, top = read_layout(args.gds)
    extent = top.dbbox()
    tiles, columns, rows, width, height = make_tiles(extent, args.tile, args.border)
    for stale in (args.report, args.report + ".partial", args.summary):
        if os.path.exists(stale):
            os.remove(stale)
    if os.path.isdir(args.work):
        shutil.rmtree(args.work)
    os.makedirs(args.work)
    write_clips(layout, top, tiles, layers, args.work)
    top_name = top.name
    del layout
    clipped = time.monotonic() - start
    print(f"{args.gds}: {columns} x {rows} tiles of {width:.2f} x {height:.2f} um with {args.border:g} um borders, "
          f"clipped in {clipped:.0f} s; {args.jobs} jobs of {threads} thread(s)", flush=True)

    done, stop = run_jobs(tiles, os.path.abspath(args.deck), os.path.abspath(args.work), args.jobs, args.time_limit, start)

    # Merge: a marker counts in the tile whose core holds its centre
    first_root = None
    categories = None
    items = []
    for tile in sorted(done, key=lambda tile: tile.index):
        root, tile_categories, markers = read_report(os.path.join(args.work, f"{tile.name}.lyrdb"))
        names = [name for name, _ in tile_categories]
        if categories is None:
            first_root, categories = root, tile_categories
        elif names != [name for name, _ in categories]:
            fail(f"{tile.name}'s report has other rules than {done[0].name}'s")
        tile.markers = len(markers)
        for name, (x, y), item in markers:
            if tile.owns(x, y):
                tile.kept[name] += 1
                items.append(item)
    if categories is not None:
        write_report(args.report if stop is None else args.report + ".partial", first_root, categories, items,
                     top_name, os.path.abspath(args.gds))

    labels = {}
    for name, category in categories or []:
        labels[name] = name.strip() or category.findtext("description", "").split(" :")[0].strip() or "(unnamed)"
    total = collections.Counter()
    for tile in done:
        for name, count in tile.kept.items():
            total[labels[name]] += count
    elapsed = time.monotonic() - start
    with open(args.summary, "w") as summary:
        summary.write(f"{args.gds} ({top_name}, {extent.width():g} x {extent.height():g} um)\n")
        summary.write(f"deck {args.deck}, {len(categories or [])} rules\n")
        summary.write(f"{columns} x {rows} tiles of {width:.2f} x {height:.2f} um, borders of {args.border:g} um, "
                      f"{args.jobs} jobs of {threads} thread(s), clipped in {clipped:.0f} s\n\n")
        summary.write(f"{'tile':10s} {'clip box (um)':34s} {'seconds':>8s} {'GB':>5s} {'markers':>8s} {'kept':>6s}\n")
        for tile in sorted(tiles, key=lambda tile: tile.index):
            box = f"{tile.clip.left:.2f},{tile.clip.bottom:.2f} {tile.clip.right:.2f},{tile.clip.top:.2f}"
            if tile in done:
                figures = f"{tile.seconds:8.0f} {tile.memory:5.1f} {tile.markers:8d} {sum(tile.kept.values()):6d}"
            else:
                figures = f"{'not done':>8s}"
            summary.write(f"{tile.name:10s} {box:34s} {figures}\n")
        summary.write("\nmarkers by rule\n")
        for label, count in sorted(total.items()):
            summary.write(f"{count:8d}  {label}\n")
        summary.write(f"{sum(total.values()):8d}  in all, {len(done)} of {len(tiles)} tiles, {elapsed:.0f} s\n")
    print(open(args.summary).read(), end="")

    if stop is not None:
        kept = f", their markers in {args.report}.partial" if done else ""
        fail(f"{args.gds}: {stop}; {len(done)} of {len(tiles)} tiles done in {elapsed:.0f} s{kept}")
    print(f"drc_tiles: {args.report}, {len(items)} markers from {len(tiles)} tiles in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
