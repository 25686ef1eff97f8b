#!/usr/bin/env python3
"""Checks that the block's GDS holds the SRAM layouts that its DEF places."""

import argparse
import re
import sys

import klayout.db as db

TOLERANCE = 0.005


def placed_masters(def_path, masters):
    """Instance count of each master in the DEF's COMPONENTS."""
    counts = {master: 0 for master in masters}
    pattern = re.compile(r"^\s*- \S+ (\S+) ")
    with open(def_path) as def_file:
        in_components = False
        for line in def_file:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match and match.group(1) in counts:
                    counts[match.group(1)] += 1
    return counts


def lef_size(lef_path, master):
    with open(lef_path) as lef:
        text = lef.read()
    match = re.search(r"MACRO\s+" + re.escape(master) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise ValueError(f"no SIZE of {master} in {lef_path}")
    return float(match.group(1)), float(match.group(2))


def shape_count(layout, cell, limit):
    """Shapes in the cell and its children, counted up to limit."""
    count = 0
    for layer in layout.layer_indexes():
        shapes = cell.begin_shapes_rec(layer)
        while not shapes.at_end():
            count += 1
            if count >= limit:
                return count
            shapes.next()
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="pset")
    parser.add_argument("--macro", nargs=2, action="append", metavar=("MASTER", "LEF"), required=True)
    args = parser.parse_args()

    failures = 0

    def result(ok, item, message):
        nonlocal failures
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {item}: {message}")

    try:
        layout = db.Layout()
        layout.read(args.gds)
        counts = placed_masters(args.def_file, [master for master, _ in args.macro])
        sizes = {master: lef_size(lef, master) for master, lef in args.macro}
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL gds/input: {error}")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    result(tops == [args.top], "gds/top", f"top cells {tops}")
    top = layout.cell(args.top)
    if top is None:
        return 1

    # Instances of each SRAM anywhere under the top, and the SRAM's own layout
    placements = {}
    instances = top.begin_instances_rec()
    while not instances.at_end():
        name = layout.cell(instances.inst_cell().cell_index()).name
        placements[name] = placements.get(name, 0) + 1
        instances.next()
    for master, _ in args.macro:
        cell = layout.cell(master)
        if cell is None:
            result(False, f"gds/sram/{master}", "no such cell")
            continue
        box = cell.dbbox()
        width, height = sizes[master]
        shapes = shape_count(layout, cell, 10000)
        ok = (shapes >= 10000 and abs(box.left) <= TOLERANCE and abs(box.bottom) <= TOLERANCE
              and abs(box.width() - width) <= TOLERANCE and abs(box.height() - height) <= TOLERANCE
              and placements.get(master, 0) == counts[master] > 0)
        result(ok, f"gds/sram/{master}",
               f"{placements.get(master, 0)} placed (DEF {counts[master]}), "
               f"{'at least ' if shapes >= 10000 else ''}{shapes} shapes, "
               f"box {box.width():.3f} x {box.height():.3f} at ({box.left:.3f}, {box.bottom:.3f}), "
               f"LEF {width} x {height}")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
