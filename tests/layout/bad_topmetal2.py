#!/usr/bin/env python3
# Faulty copies of a layout for the TopMetal2 spacing check

import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "scripts"))
import check_topmetal2  # noqa: E402

GAP_UM = 3.0
CLEARANCE_UM = 25.0

# Lines added beside a strap: (name, width, run). Only the first breaks the rule. The others are near
# misses that must pass, one too narrow and one too short.
FAULT = ("wide_beside_strap", 6.0, 60.0)
NEAR_MISSES = [("narrow_beside_strap", 4.0, 60.0), ("short_beside_strap", 6.0, 40.0)]


def say(line):
    print(f"bad topmetal2: {line}", flush=True)


def find_spots(metal, dbu, count):
    # Find free places 3 um above a horizontal strap narrower than 5 um, with nothing else within the
    # clearance, so that each added line has the strap as its only neighbour
    clearance = int(round(CLEARANCE_UM / dbu))
    length = int(round(60.0 / dbu))
    straps = [polygon.bbox() for polygon in metal.each()
              if polygon.is_box() and polygon.bbox().height() < 5.0 / dbu and polygon.bbox().width() > 500.0 / dbu]
    for strap in sorted(straps, key=lambda box: (box.bottom, box.left)):
        spots = []
        x = strap.left + clearance
        while x + length + clearance < strap.right and len(spots) < count:
            area = db.Box(x - clearance, strap.top, x + length + clearance, strap.top + clearance)
            if (metal & db.Region(area)).is_empty():
                spots.append((x, strap))
                x += length + 2 * clearance
            else:
                x += clearance
        if len(spots) == count:
            return spots
    sys.exit("bad topmetal2: no strap with room for the added lines")


def line_box(spot, width_um, run_um, dbu):
    x, strap = spot
    bottom = strap.top + int(round(GAP_UM / dbu))
    return db.Box(x, bottom, x + int(round(run_um / dbu)), bottom + int(round(width_um / dbu)))


def write_def(source, target, boxes, dbu):
    # Add each line to the DEF as a special net of its own, whose wire has square ends
    with open(source) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = units * dbu
    nets = []
    for index, box in enumerate(boxes):
        centre = int(round((box.bottom + box.top) / 2 * scale))
        width = int(round(box.height() * scale))
        nets.append(f"    - selftest_topmetal2_{index} + ROUTED TopMetal2 {width} "
                    f"( {int(round(box.left * scale))} {centre} ) ( {int(round(box.right * scale))} {centre} ) "
                    f"+ USE SIGNAL ;\n")
    match = re.search(r"^SPECIALNETS (\d+) ;", text, re.M)
    text = text[:match.start()] + f"SPECIALNETS {int(match.group(1)) + len(boxes)} ;" + text[match.end():]
    end = text.index("END SPECIALNETS")
    text = text[:end] + "".join(nets) + text[end:]
    with open(target, "w") as handle:
        handle.write(text)


def write_gds(source, target, boxes, top_name):
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name) if top_name else layout.top_cell()
    layer = layout.layer(*check_topmetal2.GDS_LAYER)
    for box in boxes:
        top.shapes(layer).insert(box)
    layout.write(target)


def main():
    parser = argparse.ArgumentParser(description="copies of a layout with TopMetal2 lines added beside a strap")
    parser.add_argument("layout", help="GDS or DEF of the layout")
    parser.add_argument("out_dir")
    parser.add_argument("--lef", action="append", default=[], help="LEF file read with a DEF, technology first")
    parser.add_argument("--top", help="the design's cell")
    arguments = parser.parse_args()
    os.makedirs(arguments.out_dir, exist_ok=True)

    layout, top, metal, _ = check_topmetal2.read_topmetal2(arguments.layout, arguments.lef, arguments.top)
    dbu = layout.dbu
    spots = find_spots(metal, dbu, 1 + len(NEAR_MISSES))
    extension = os.path.splitext(arguments.layout)[1]

    # Write one copy with the fault and one with the near misses
    for copy, lines in (("fault", [FAULT]), ("near_misses", NEAR_MISSES)):
        offset = 0 if copy == "fault" else 1
        boxes = []
        for index, (name, width, run) in enumerate(lines):
            box = line_box(spots[offset + index], width, run, dbu)
            boxes.append(box)
            gap = db.Box(box.left, box.bottom - int(round(GAP_UM / dbu)), box.right, box.bottom)
            say(f"{copy}: {name}, {width:g} um wide over {run:g} um, {GAP_UM:g} um from the strap at "
                f"{check_topmetal2.where(gap, dbu)}")
            if copy == "fault":
                with open(os.path.join(arguments.out_dir, "fault_expected.txt"), "w") as out:
                    out.write(f"violation: {GAP_UM:.3f} um over {run:.2f} um at {check_topmetal2.where(gap, dbu)}\n")
        target = os.path.join(arguments.out_dir, f"{copy}{extension}")
        if extension == ".def":
            write_def(arguments.layout, target, boxes, dbu)
        else:
            write_gds(arguments.layout, target, boxes, arguments.top)
        say(f"wrote {target}")


if __name__ == "__main__":
    main()
