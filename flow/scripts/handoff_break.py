#!/usr/bin/env python3
"""Deliberately broken copies of the hand-off views, for the checks' negative tests."""

import argparse
import re
import sys


def break_lef(source, target):
    with open(source) as lef:
        text = lef.read()
    head, obs = text.split("\n  OBS", 1)
    head, dropped = re.subn(r"\n  PIN cand0_valid\n.*?\n  END cand0_valid", "", head, flags=re.S)
    head, moved = re.subn(r"\n  PIN VDD\n.*?\n  END VDD",
                          lambda pin: pin.group(0).replace("LAYER met5", "LAYER met3"), head, flags=re.S)
    size = re.search(r"\n  SIZE (\S+) BY (\S+) ;", head)
    outline = re.search(r"POLYGON ([^;]*);", obs)
    if not (dropped and moved and size and outline):
        sys.exit(f"handoff_break: {source} lacks the pin, supply pin, size or outline to break")

    # Notch from the outline's inner corner to the north-east corner
    width, height = float(size.group(1)), float(size.group(2))
    values = [float(value) for value in outline.group(1).split()]
    inner = [(x, y) for x, y in zip(values[0::2], values[1::2]) if 0 < x < width and 0 < y < height]
    if len(inner) != 1 or any(x == width and y == height for x, y in zip(values[0::2], values[1::2])):
        sys.exit(f"handoff_break: the outline in {source} has no north-east notch")
    notch_x, notch_y = inner[0]

    # met3 closed over the notch and the strip pins on its west edge, a hole in
    # met1, and the bounding box for the outline
    cover = f"      RECT {notch_x - 2:g} {notch_y:g} {width:g} {height:g} ;\n"
    obs, closed = re.subn(r"\n    LAYER met3 ;\n", lambda layer: layer.group(0) + cover, obs)
    obs, holed = re.subn(r"(\n    LAYER met1 ;)\n\s+RECT [^\n]*", r"\1", obs, count=1)
    obs, boxed = re.subn(r"POLYGON [^;]*;", f"RECT 0 0 {width:g} {height:g} ;", obs)
    if not (closed and holed and boxed):
        sys.exit(f"handoff_break: {source} lacks the met3 or met1 obstructions to break")
    with open(target, "w") as out:
        out.write(head + "\n  OBS" + obs)
    print(f"{target}: cand0_valid dropped, VDD moved to met3, met3 closed over the notch and its west edge's pins, "
          "a met1 rectangle removed, the outline turned into the bounding box")


def break_liberty(source, target):
    with open(source) as liberty:
        text = liberty.read()
    pin = re.search(r'pin\("strip_hits\[7\]"\) \{.*?\n    \}', text, re.S)
    if not pin:
        sys.exit(f"handoff_break: no strip_hits[7] in {source}")
    bare = re.sub(r"\n      timing\(\) \{.*?\n      \}", "", pin.group(0), flags=re.S)
    broken = text[:pin.start()] + bare + text[pin.end():]
    clock = re.search(r'pin\("clk_core"\) \{.*?\n    \}', broken, re.S)
    without_tree = re.sub(r"\n      timing\(\) \{\n\s+timing_sense : \w+;\n\s+timing_type : max_clock_tree_path;.*?\n      \}",
                          "", clock.group(0), flags=re.S)
    if bare == pin.group(0) or without_tree == clock.group(0):
        sys.exit(f"handoff_break: {source} lacks the arcs to break")
    broken = broken[:clock.start()] + without_tree + broken[clock.end():]
    with open(target, "w") as out:
        out.write(broken)
    print(f"{target}: strip_hits[7] without arcs, clk_core without its late insertion delay")


def break_gds(source, target, master):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(master)
    if cell is None:
        sys.exit(f"handoff_break: no cell {master} in {source}")
    cell.clear()
    layout.write(target)
    print(f"{target}: {master} emptied, as a stream that lost the SRAM's layout")


def break_sdc(source, target):
    with open(source) as sdc:
        text = sdc.read()
    broken, changed = re.subn(r"-max 4\.4\b", "-max 4.3", text)
    if not changed:
        sys.exit(f"handoff_break: no 4.4 ns budget in {source}")
    with open(target, "w") as out:
        out.write(broken)
    print(f"{target}: strip budget cut from 4.4 to 4.3 ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("lef", "lib", "gds", "sdc"))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--master", default="sky130_sram_2kbyte_1rw1r_32x512_8")
    args = parser.parse_args()
    if args.kind == "lef":
        break_lef(args.source, args.target)
    elif args.kind == "lib":
        break_liberty(args.source, args.target)
    elif args.kind == "gds":
        break_gds(args.source, args.target, args.master)
    else:
        break_sdc(args.source, args.target)


if __name__ == "__main__":
    main()
