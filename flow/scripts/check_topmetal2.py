#!/usr/bin/env python3
# TopMetal2 spacing of wide lines

import argparse
import math
import os
import sys

import klayout.db as db

# The kit's TM2.bR: a TopMetal2 line wider than 5 um keeps 5 um to a line that runs beside it for over
# 50 um. Runs between 5 and 20 um apart are listed as well, to show what was measured.
WIDE_UM = 5.0
SPACING_UM = 5.0
RUN_UM = 50.0
WINDOW_UM = 20.0

# TopMetal2 drawing in the kit's layer table. Fill (134/22) is left out, as the kit's deck does.
GDS_LAYER = (134, 0)
DEF_SUFFIXES = {
    "routing": ".NET",
    "special_routing": ".SPECIAL",
    "via_geometry": ".VIA",
    "pins": ".PIN",
    "lef_pins": ".LEFPIN",
}
DEF_KINDS = {
    "TopMetal2.NET": "signal wires",
    "TopMetal2.SPECIAL": "special wires (ring and straps)",
    "TopMetal2.VIA": "via pads",
    "TopMetal2.PIN": "pins",
    "TopMetal2.LEFPIN": "pins of cells and macros",
}


def report(line):
    print(f"topmetal2: {line}", flush=True)


def fail(line):
    report(f"FAIL {line}")
    sys.exit(1)


def read_topmetal2(path, lef_files, top_name):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.endswith(".def"):
        # Read each kind of shape onto a layer of its own, so that the report can count them. The reader
        # takes relative LEF paths from the DEF's folder, so they are made absolute.
        config = options.lefdef_config
        config.lef_files = [os.path.abspath(lef) for lef in lef_files]
        config.read_lef_with_def = False
        for kind, datatype in (("routing", 10), ("special_routing", 11), ("via_geometry", 12), ("pins", 13),
                               ("lef_pins", 14)):
            setattr(config, f"{kind}_suffix", DEF_SUFFIXES[kind])
            setattr(config, f"{kind}_datatype", datatype)
        config.produce_fills = False
        config.produce_obstructions = False
        config.produce_blockages = False
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")

    # Pick the design's cell
    tops = layout.top_cells()
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"no cell {top_name} in {path}")
    elif len(tops) == 1:
        top = tops[0]
    else:
        fail(f"{path} has {len(tops)} top cells; name one with --top")

    # Flatten the TopMetal2 shapes
    metal = db.Region()
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if path.endswith(".def"):
            kind = DEF_KINDS.get(info.name)
        else:
            kind = "drawing" if (info.layer, info.datatype) == GDS_LAYER else None
        if kind is None:
            continue
        shapes = db.Region(top.begin_shapes_rec(index))
        counts[kind] = counts.get(kind, 0) + shapes.count()
        metal += shapes
    return layout, top, metal.merged(), counts


def facing_pairs(metal, wide, dbu):
    # Find the edges that face each other within the window, with at least one of the two on the edge
    # of a wide part. The spacing is measured square to the edges over their common length.
    window = int(round(WINDOW_UM / dbu))
    near = metal.interacting(wide.sized(window))
    wide_edges = wide.edges()
    facing = []
    for pair in near.space_check(window, metrics=db.Metrics.Projection).each():
        first = db.Edges([pair.first]) & wide_edges
        second = db.Edges([pair.second]) & wide_edges
        if first.length() or second.length():
            facing.append(pair)
    return facing


def side_by_side(pairs, distance, dbu):
    # Join the facing pieces closer than the distance into runs. The gap between them gives the run, so
    # that a line whose edge is broken up by vias keeps its length.
    gaps = db.Region()
    for pair in pairs:
        if pair.distance() * dbu < distance:
            gaps.insert(pair.polygon(1))
    # Sort the pieces into 50 um squares, to find those of a run quickly
    grid = int(round(50.0 / dbu))
    squares = {}
    for pair in pairs:
        key = (math.floor(pair.first.p1.x / grid), math.floor(pair.first.p1.y / grid))
        squares.setdefault(key, []).append(pair)
    runs = []
    for gap in gaps.merged().each():
        # Each piece reaches 1 dbu past its ends along the run and stops 1 dbu short of the lines
        box = gap.bbox().enlarged(1, 1)
        inside = []
        for x in range(math.floor(box.left / grid), math.floor(box.right / grid) + 1):
            for y in range(math.floor(box.bottom / grid), math.floor(box.top / grid) + 1):
                inside += [pair.distance() * dbu for pair in squares.get((x, y), [])
                           if box.contains(pair.first.p1) and box.contains(pair.second.p1)]
        if box.width() >= box.height():
            gap_box = db.Box(box.left + 2, box.bottom, box.right - 2, box.top)
        else:
            gap_box = db.Box(box.left, box.bottom + 2, box.right, box.top - 2)
        runs.append((max(gap_box.width(), gap_box.height()) * dbu, min(inside), gap_box))
    return runs


def kit_formulation(metal, wide, dbu):
    # The same rule as the kit's recommended deck states it, on Euclidian distance with a projection
    # limit on the whole edges, as a second measure. Its shielded check between the layer and its own
    # wide parts does not see two wide lines that face each other (two 10 um ring lines 4 um apart pass
    # it), which is why the verdict rests on the runs measured above as well.
    return metal.separation_check(wide, int(round(SPACING_UM / dbu)),
                                  min_projection=int(round(RUN_UM / dbu)) + 1).count()


def where(box, dbu):
    return f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f}) um"


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing of lines wider than 5 um")
    parser.add_argument("layout", help="GDS or OASIS of the layout, or DEF with --lef")
    parser.add_argument("--lef", action="append", default=[], help="LEF file read with a DEF, technology first")
    parser.add_argument("--top", help="the design's cell, where the file holds several top cells")
    parser.add_argument("--report", help="file that lists every pair checked and every violation")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.layout):
        fail(f"no layout {arguments.layout}")
    for lef in arguments.lef:
        if not os.path.isfile(lef):
            fail(f"no LEF {lef}")
    if arguments.layout.endswith(".def") and not arguments.lef:
        fail("a DEF needs its LEF files")

    # Read the shapes
    report(f"reading {arguments.layout}")
    layout, top, metal, counts = read_topmetal2(arguments.layout, arguments.lef, arguments.top)
    dbu = layout.dbu
    for kind, count in counts.items():
        report(f"{count} shapes of {kind}")
    if metal.is_empty():
        fail(f"no TopMetal2 shapes in {top.name}")
    report(f"{metal.count()} TopMetal2 polygons after merging, in {where(metal.bbox(), dbu)}")

    # Keep the parts of lines wider than the rule's width
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half)
    report(f"{wide.count()} parts wider than {WIDE_UM:g} um")

    # Measure the runs beside wide lines
    pairs = facing_pairs(metal, wide, dbu)
    checked = sorted((run for run in side_by_side(pairs, WINDOW_UM, dbu) if run[0] > RUN_UM),
                     key=lambda item: (item[1], item[2].left, item[2].bottom))
    violations = [run for run in side_by_side(pairs, SPACING_UM, dbu) if run[0] > RUN_UM]
    kit_count = kit_formulation(metal, wide, dbu)
    report(f"{len(checked)} pairs of lines run side by side for over {RUN_UM:g} um within {WINDOW_UM:g} um, "
           f"one of them wider than {WIDE_UM:g} um")
    lines = [f"pair: {spacing:.3f} um apart over {run:.2f} um at {where(box, dbu)}" for run, spacing, box in checked]
    lines += [f"violation: {spacing:.3f} um over {run:.2f} um at {where(box, dbu)}"
              for run, spacing, box in sorted(violations, key=lambda item: (item[2].left, item[2].bottom))]
    if arguments.report:
        with open(arguments.report, "w") as out:
            out.writelines(line + "\n" for line in lines)
    for line in lines[:30]:
        report(line)
    if len(lines) > 30:
        report(f"{len(lines) - 30} more lines in {arguments.report}")
    report(f"{kit_count} edge pairs under {SPACING_UM:g} um by the kit's formulation")

    # Verdict
    if violations or kit_count:
        fail(f"{len(violations)} runs closer than {SPACING_UM:g} um beside a line wider than {WIDE_UM:g} um "
             f"for over {RUN_UM:g} um, and {kit_count} by the kit's formulation")
    report(f"pass: {len(checked)} pairs checked, no TopMetal2 line wider than {WIDE_UM:g} um within "
           f"{SPACING_UM:g} um of another for over {RUN_UM:g} um")


if __name__ == "__main__":
    main()
