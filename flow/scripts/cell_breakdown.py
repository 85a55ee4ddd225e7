#!/usr/bin/env python3
"""Standard-cell area and workload power of one level, by unit and by class.

    cell_breakdown.py --level NAME --def FINAL.def --lef CELLS.lef [--lef ...] --synth NETLIST.v
                      --units UNITS.rpt --power INSTANCES.tsv --report REPORT.json [--out FILE.rst]

By unit: the cells of each module in a synthesis that keeps every module as a unit (UNITS.rpt, the
synthesis' cell report by module), summed over the module's own children, for the children of the
level's top module. Macros (SRAMs, hardened lanes) are left out.

By class: every placed standard cell of the final layout (FINAL.def), by what it does:

  flip-flops        registers, lockup latches and synchronizers (the scan flop as placed)
  clock gates       regional and local integrated clock gates
  clock buffers     buffers, inverters and muxes whose output drives a clock net (USE CLOCK), and the
                    buffers that the clock slew repair and the macro clock trim put in
  port buffers      buffers at the level's ports: the lane's port_* buffers, the flow's input and output
                    buffers and the top's script-placed *_port_buffer cells
  repair buffers    other buffers and inverters that synthesis did not write and that drive data nets
  hold cells        delay cells, and cells named as hold buffers
  antenna diodes    antenna diode cells
  tie cells         tie-high and tie-low cells
  other logic       the rest of the synthesized logic and what the repairs rebuilt, at its placed size
  sizing (net)      of "other logic": placed area minus synthesized area of the cells that synthesis
                    wrote and the repairs resized (up and down); shown apart, not added again

Fill cells (sg13g2_fill_*, sg13g2_decap_*) are counted but are not standard-cell area. Power is the
sign-off power run's per-instance total on the workload (INSTANCES.tsv, watts), summed by class.

The script fails (exit 1) when an input is missing or unreadable, when a line of the DEF components, the
power table or the unit report can't be parsed, when a placed cell has no size in the LEF, when the power
table and the DEF do not name the same instances, or when its sums of area and power differ by more than
0.01% from the sign-off report's cell_area_um2 and by more than 0.1% from its standard-cell power
(power_mw less macro_power_mw).
"""

import argparse
import json
import re
import sys

FILL = re.compile(r"^sg13g2_(fill|decap)_")
FLOP = re.compile(r"^sg13g2_(s?dfrbp|dfrbpq|sdfrbpq|dll|dlh|sdfbbp|dfbbp|dlhq|dlhr|dllr)")
GATE = re.compile(r"^sg13g2_s?lgcp")
BUFINV = re.compile(r"^sg13g2_(buf|inv)_")
CLOCKCELL = re.compile(r"^sg13g2_(buf|inv|mux2)_")
DELAY = re.compile(r"^sg13g2_dlygate")
ANTENNA = re.compile(r"^sg13g2_antenna")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")

CLOCK_NAMES = re.compile(r"^(clock_slew|macro_clock|regional_delay|shift_balance)\d*$")
PORT_NAMES = re.compile(r"^(port_.*|input\d+|output\d+|.*_port_buffer)$")

CLASSES = ["flip-flops", "clock gates", "clock buffers", "port buffers", "repair buffers", "hold cells",
           "antenna diodes", "tie cells", "other logic"]


class Fail(Exception):
    pass


def read_lef(paths):
    """Sizes and output pins of each LEF macro."""
    size, outputs = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    outputs.setdefault(macro, set())
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    size[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not size:
        raise Fail("no macro sizes in %s" % " ".join(paths))
    return size, outputs


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components (name -> master) and the set of driver instances of clock nets."""
    comps, clock_pins = {}, []
    section = None
    pending = ""
    with open(path) as df:
        for line in df:
            text = line.strip()
            if section is None:
                if text.startswith("COMPONENTS "):
                    section = "comp"
                    declared = int(text.split()[1])
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if section == "comp":
                if text.startswith("END COMPONENTS"):
                    if len(comps) != declared:
                        raise Fail("DEF declares %d components and lists %d" % (declared, len(comps)))
                    section = None
                    continue
                if text.startswith("- "):
                    words = text.split()
                    if len(words) < 3:
                        raise Fail("DEF component line not understood: %s" % text)
                    comps[unescape(words[1])] = words[2]
                elif text and not text.startswith("+"):
                    raise Fail("DEF component line not understood: %s" % text)
            elif section == "nets":
                if text.startswith("END NETS"):
                    section = None
                    continue
                if text.startswith("- "):
                    pending = text
                elif pending and (text.startswith("(") or text.startswith("+")):
                    pending += " " + text
                if pending and ("USE CLOCK" in pending):
                    head = pending.split("+", 1)[0]
                    clock_pins.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                    pending = ""
                elif pending and ("+ USE" in pending or pending.endswith(";")):
                    pending = ""
    if not comps:
        raise Fail("no components in %s" % path)
    return comps, clock_pins


def read_synth(path):
    """Instances of the synthesized netlist: name -> cell."""
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|ddu_lane)\s+(\\\S+|\S+)\s*\(")
    with open(path) as net:
        for line in net:
            match = pattern.match(line)
            if match:
                cells[unescape(match.group(2))] = match.group(1)
    if not cells:
        raise Fail("no cells in the synthesized netlist %s" % path)
    return cells


def read_power(path):
    power = {}
    with open(path) as tsv:
        head = tsv.readline().rstrip("\n").split("\t")
        if head[:2] != ["instance", "cell"] or head[-1] != "total_w":
            raise Fail("power table %s has no header instance, cell, ..., total_w" % path)
        for number, line in enumerate(tsv, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(head):
                raise Fail("power table line %d not understood: %s" % (number, line.strip()))
            try:
                power[fields[0]] = (fields[1], float(fields[-1]))
            except ValueError:
                raise Fail("power table line %d has no number: %s" % (number, line.strip()))
    if not power:
        raise Fail("no instances in the power table %s" % path)
    return power


def read_units(path, top, size):
    """Standard-cell area and count of each module of the top, children included."""
    own, children = {}, {}
    module = None
    with open(path) as rpt:
        for line in rpt:
            text = line.strip()
            head = re.match(r"^=== (.+) ===$", text)
            if head:
                module = head.group(1)
                if module == "design hierarchy":
                    break
                own[module], children[module] = [0, 0.0], []
                continue
            if module is None or not text:
                continue
            words = text.split()
            if re.match(r"^\d+$", words[0]) and len(words) == 3 and words[2].startswith("sg13g2_"):
                if words[2] not in size:
                    raise Fail("unit report names %s, which the LEF lacks" % words[2])
                if not FILL.match(words[2]):
                    own[module][0] += int(words[0])
                    own[module][1] += float(words[1])
            elif re.match(r"^\d+$", words[0]) and words[1:] in (["-", "ports"], ["-", "port", "bits"],
                                                                  ["-", "submodules"]):
                pass
            elif re.match(r"^\d+$", words[0]) and len(words) == 3 and words[1] == "-":
                children[module].append((words[2], int(words[0])))
            elif re.match(r"^\d+$", words[0]) and len(words) == 3 and (words[2].startswith("RM_") or words[2] == "ddu_lane"):
                pass
            elif re.match(r"^\d+$", words[0]) and len(words) == 3 and words[2] == "cells":
                pass
            elif text.startswith("Chip area") or text.startswith("of which"):
                pass
            else:
                raise Fail("unit report line not understood in %s: %s" % (module, text))
    if top not in own:
        raise Fail("unit report has no module %s" % top)

    def total(name, depth=0):
        if name not in own:
            return [0, 0.0]
        count, area = own[name]
        for child, times in children[name]:
            sub = total(child, depth + 1)
            count += times * sub[0]
            area += times * sub[1]
        return [count, area]

    units = {}
    for child, times in children[top]:
        unit = re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", child)
        sub = total(child)
        entry = units.setdefault(unit, [0, 0, 0.0])
        entry[0] += times
        entry[1] += times * sub[0]
        entry[2] += times * sub[1]
    units["(" + top + " itself)"] = [1, own[top][0], own[top][1]]
    return units


def classify(name, cell, synth, clock_drivers):
    if ANTENNA.match(cell):
        return "antenna diodes"
    if TIE.match(cell):
        return "tie cells"
    if GATE.match(cell):
        return "clock gates"
    if FLOP.match(cell):
        return "flip-flops"
    if (name in clock_drivers or CLOCK_NAMES.match(name)) and CLOCKCELL.match(cell):
        return "clock buffers"
    if BUFINV.match(cell) and PORT_NAMES.match(name) and name not in synth:
        return "port buffers"
    if DELAY.match(cell) or name.startswith("hold"):
        return "hold cells"
    if BUFINV.match(cell) and name not in synth:
        return "repair buffers"
    return "other logic"


def breakdown(args):
    size, outputs = read_lef(args.lef)
    comps, clock_pins = read_def(args.def_file)
    synth = read_synth(args.synth)
    power = read_power(args.power)
    units = read_units(args.units, args.level, size)
    with open(args.report) as rep:
        figures = json.load(rep)["figures"]
    for key in ("cell_area_um2", "power_mw", "macro_power_mw"):
        if key not in figures:
            raise Fail("sign-off report %s has no figure %s" % (args.report, key))

    clock_drivers = set()
    for inst, pin in clock_pins:
        inst = unescape(inst)
        if inst in comps and pin in outputs.get(comps[inst], ()):
            clock_drivers.add(inst)

    missing = sorted(set(comps) - set(power))
    extra = sorted(set(power) - set(comps))
    if missing or extra:
        raise Fail("power table and DEF differ: %d instances only in the DEF (%s), %d only in the table (%s)"
                   % (len(missing), " ".join(missing[:3]), len(extra), " ".join(extra[:3])))

    rows = {name: [0, 0.0, 0.0] for name in CLASSES}
    fill = [0, 0.0]
    macros = [0, 0.0]
    sizing = [0, 0.0]
    scan = [0, 0.0]
    for name, cell in comps.items():
        if not cell.startswith("sg13g2_"):
            macros[0] += 1
            macros[1] += power[name][1]
            continue
        if cell not in size:
            raise Fail("placed cell %s (%s) has no size in the LEF" % (name, cell))
        if FILL.match(cell):
            fill[0] += 1
            fill[1] += size[cell]
            continue
        kind = classify(name, cell, synth, clock_drivers)
        rows[kind][0] += 1
        rows[kind][1] += size[cell]
        rows[kind][2] += power[name][1]
        was = synth.get(name)
        if was and was != cell and was in size:
            if kind == "flip-flops":
                scan[0] += 1
                scan[1] += size[cell] - size[was]
            elif kind == "other logic":
                sizing[0] += 1
                sizing[1] += size[cell] - size[was]

    area = sum(row[1] for row in rows.values())
    watts = sum(row[2] for row in rows.values())
    cell_power = figures["power_mw"] - figures["macro_power_mw"]
    if abs(area - figures["cell_area_um2"]) > 1e-4 * figures["cell_area_um2"]:
        raise Fail("standard-cell area %.1f um2 differs from the sign-off report's %.1f um2"
                   % (area, figures["cell_area_um2"]))
    if abs(watts * 1e3 - cell_power) > 1e-3 * max(cell_power, 1e-9):
        raise Fail("standard-cell power %.3f mW differs from the sign-off report's %.3f mW"
                   % (watts * 1e3, cell_power))

    out = []
    title = "%s: standard cells by unit and by class" % args.level
    out += [title, "-" * len(title), ""]
    flat = sum(size[cell] for cell in synth.values()
               if cell.startswith("sg13g2_") and cell in size and not FILL.match(cell))
    out.append("By unit, from synthesis with every module kept as a unit (%.0f um2 in all, against %.0f um2 "
               "of standard cells in the flat synthesis that is laid out):" % (
                   sum(u[2] for u in units.values()), flat))
    out += ["", ".. list-table::", "   :header-rows: 1", "", "   * - Unit", "     - Copies", "     - Cells",
            "     - Area (um2)", "     - Share"]
    unit_area = sum(u[2] for u in units.values())
    for unit, (copies, count, uarea) in sorted(units.items(), key=lambda item: -item[1][2]):
        out += ["   * - ``%s``" % unit, "     - %d" % copies, "     - %d" % count, "     - %.0f" % uarea,
                "     - %.1f%%" % (100 * uarea / unit_area)]
    out += ["", "By class, in the final layout, with the workload power of the sign-off power run:", "",
            ".. list-table::", "   :header-rows: 1", "", "   * - Class", "     - Cells", "     - Area (um2)",
            "     - Share of area", "     - Power (mW)", "     - Share of power"]
    for kind in CLASSES:
        count, carea, cwatts = rows[kind]
        out += ["   * - %s" % kind, "     - %d" % count, "     - %.0f" % carea,
                "     - %.1f%%" % (100 * carea / area), "     - %.3f" % (cwatts * 1e3),
                "     - %.1f%%" % (100 * cwatts / watts if watts else 0.0)]
    out += ["   * - all standard cells", "     - %d" % sum(r[0] for r in rows.values()),
            "     - %.0f" % area, "     - 100%", "     - %.3f" % (watts * 1e3), "     - 100%"]
    out += ["", "Of the other logic, %d cells that synthesis wrote were resized, by %+.0f um2 in all. Of the "
            "flip-flops, %d were swapped for their scan twins, by %+.0f um2. Fill: %d cells, %.0f um2, "
            "not counted. Macros: %d, %.3f mW." % (sizing[0], sizing[1], scan[0], scan[1], fill[0], fill[1],
                                                    macros[0], macros[1] * 1e3), ""]
    text = "\n".join(out)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text)
    print("cell breakdown: pass %s, %.0f um2 and %.3f mW of standard cells, as the sign-off report gives"
          % (args.level, area, watts * 1e3))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        breakdown(args)
    except (Fail, OSError, ValueError, KeyError) as error:
        print("cell breakdown: FAIL %s: %s" % (args.level, error))
        sys.exit(1)


if __name__ == "__main__":
    main()
