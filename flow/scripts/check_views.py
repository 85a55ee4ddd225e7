#!/usr/bin/env python3
# Hand-off views of one level

import argparse
import os
import re
import sys

import klayout.db as db

CORNER_VOLTAGES = {"slow": 1.08, "typ": 1.20, "fast": 1.32}
SPEF_NAMES = ["signoff_slow_maxrc", "signoff_typ", "signoff_fast_minrc", "flow_typ"]
failures = []


def fail(line):
    print(f"FAIL views: {line}")
    failures.append(line)


def report(line):
    print(f"views: {line}")


def expected_files(design):
    names = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}.func.sdc", f"{design}.shift.sdc"]
    names += [f"{design}_{corner}.lib" for corner in CORNER_VOLTAGES]
    names += [f"{design}.{name}.spef" for name in SPEF_NAMES]
    return names


# Check that the folder holds the views and nothing else
def check_files(folder, design):
    expected = expected_files(design)
    present = sorted(os.listdir(folder)) if os.path.isdir(folder) else []
    for name in expected:
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{design}: {name} is missing or empty")
    for name in present:
        if name not in expected:
            fail(f"{design}: {name} is no hand-off view")
    report(f"{design}: {len([name for name in expected if name in present])} of {len(expected)} views present")


# Check that every signal pin of the abstract carries its antenna areas: the gate area on an input, the
# diffusion area on an output
def check_lef(path, design):
    if not os.path.isfile(path):
        return
    with open(path) as source:
        text = source.read()
    if not re.search(rf"^MACRO {re.escape(design)}\s*$", text, re.M):
        fail(f"{design}: {os.path.basename(path)} has no macro {design}")
    counts = {"INPUT": 0, "OUTPUT": 0, "INOUT": 0}
    missing = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        pin, body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = direction.group(1) if direction else "none"
        counts[direction] = counts.get(direction, 0) + 1
        if direction in ("INPUT", "INOUT") and "ANTENNAGATEAREA" not in body:
            missing.append(f"{pin} (input, no gate area)")
        if direction in ("OUTPUT", "INOUT") and "ANTENNADIFFAREA" not in body:
            missing.append(f"{pin} (output, no diffusion area)")
    if sum(counts.values()) == 0:
        fail(f"{design}: no signal pin in {os.path.basename(path)}")
    for pin in missing[:10]:
        fail(f"{design}: LEF pin {pin}")
    if len(missing) > 10:
        fail(f"{design}: {len(missing) - 10} more LEF pins without antenna areas")
    report(f"{design}: LEF has {counts['INPUT']} inputs and {counts['OUTPUT']} outputs, "
           f"{sum(counts.values()) - len(missing)} of them with their antenna areas")


# Check that each timing view is of its own corner: its voltage, and its delays ordered fast < typ < slow
def check_liberty(folder, design):
    means = {}
    for corner, voltage in CORNER_VOLTAGES.items():
        path = os.path.join(folder, f"{design}_{corner}.lib")
        if not os.path.isfile(path):
            continue
        with open(path) as source:
            text = source.read()
        name = re.search(r"^library \((\S+)\)", text, re.M)
        if not name or name.group(1) != f"{design}_{corner}":
            fail(f"{design}: {os.path.basename(path)} names its library {name.group(1) if name else 'nothing'}")
        found = re.search(r"nom_voltage : ([0-9.]+)", text)
        if not found or abs(float(found.group(1)) - voltage) > 0.005:
            fail(f"{design}: {os.path.basename(path)} is at {found.group(1) if found else 'no'} V, not {voltage} V")
        values = []
        for table in re.finditer(r"cell_rise\([^)]*\) \{.*?values\((.*?)\);", text, re.S):
            values += [float(number) for number in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", table.group(1))]
        if not values:
            fail(f"{design}: {os.path.basename(path)} has no cell_rise table")
            continue
        means[corner] = sum(values) / len(values)
        report(f"{design}: {corner} view at {voltage} V, mean cell_rise {means[corner]:.4f} ns over {len(values)} entries")
    if len(means) == 3 and not means["fast"] < means["typ"] < means["slow"]:
        fail(f"{design}: mean delays fast {means['fast']:.4f}, typ {means['typ']:.4f}, slow {means['slow']:.4f} ns "
             "are not in corner order, so a view carries another corner's delays")


# Check each parasitics file's design and its capacitance scale, maximum at slow and minimum at fast
def check_spef(folder, design):
    scales = {}
    for name in SPEF_NAMES:
        path = os.path.join(folder, f"{design}.{name}.spef")
        if not os.path.isfile(path):
            continue
        with open(path) as source:
            head = "".join(source.readline() for _ in range(20))
        found = re.search(r'^\*DESIGN "([^"]+)"', head, re.M)
        if not found or found.group(1) != design:
            fail(f"{design}: {os.path.basename(path)} is of {found.group(1) if found else 'no design'}")
        unit = re.search(r"^\*C_UNIT ([0-9.]+) (PF|FF)", head, re.M)
        if not unit:
            fail(f"{design}: {os.path.basename(path)} has no C_UNIT")
            continue
        scales[name] = float(unit.group(1)) * (1e-3 if unit.group(2) == "FF" else 1.0)
        report(f"{design}: {os.path.basename(path)} C_UNIT {unit.group(1)} {unit.group(2)}")
    if all(name in scales for name in SPEF_NAMES[:3]):
        if not scales["signoff_fast_minrc"] < scales["signoff_typ"] < scales["signoff_slow_maxrc"]:
            fail(f"{design}: sign-off capacitance scales {scales} are not minimum at fast and maximum at slow")


# Check that the layout holds its blocks and macros, each with its own drawing
def check_gds(path, design, expected):
    if not os.path.isfile(path):
        return
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if design not in tops:
        fail(f"{design}: GDS top cells are {tops}, not {design}")
        return
    placements = {layout.cell(design).cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in placements:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + placements[index] * instance.size()
    for name, count in expected.items():
        cell = layout.cell(name)
        found = placements.get(cell.cell_index(), 0) if cell else 0
        if found != count:
            fail(f"{design}: GDS places {name} {found} times, not {count}")
            continue
        box = cell.dbbox()
        if cell.is_empty() or box.width() < 50 or box.height() < 50:
            fail(f"{design}: GDS cell {name} is empty ({box.width():.1f} x {box.height():.1f} um)")
            continue
        report(f"{design}: GDS places {name} {found} times, {box.width():.2f} x {box.height():.2f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--cell", action="append", default=[], help="NAME:COUNT of a block or macro in the GDS")
    options = parser.parse_args()

    folder = options.folder
    design = options.design
    report(f"{design}: checking {folder}")
    check_files(folder, design)
    check_lef(os.path.join(folder, f"{design}.lef"), design)
    check_liberty(folder, design)
    check_spef(folder, design)
    expected = {}
    for item in options.cell:
        name, count = item.rsplit(":", 1)
        expected[name] = int(count)
    check_gds(os.path.join(folder, f"{design}.gds"), design, expected)

    if failures:
        print(f"FAIL views: {design}, {len(failures)} checks failed")
        return 1
    report(f"{design}: PASS every view checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
