"""List the antenna diodes of a routed level with the net that each protects.

For every instance of an antenna cell in the level's final DEF: the net, the net's driver and receivers
(cell and pin, with the pins' directions from the LEF files and the DEF's ports), and the routed length
of the net on each metal layer, so that the layer run that needs the diode can be read. A report, not a
check: it fails where the DEF or a LEF cannot be read, a diode is on no net, or a pin's direction is not
known.

Usage: antenna_diodes.py FINAL_DEF OUTPUT LEF...
"""

import re
import sys


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as file:
            for line in file:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                elif fields[0] == "PIN" and macro is not None:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro is not None and pin is not None:
                    directions[(macro, pin)] = fields[1]
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
    return directions


def read_def(path):
    components = {}
    ports = {}
    nets = {}
    section = None
    current = None
    text = []
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("PINS "):
                section = "pins"
                continue
            if stripped.startswith("END PINS"):
                section = None
                continue
            if section == "pins" and stripped.startswith("- "):
                match = re.search(r"^- (\S+) .*\+ DIRECTION (\S+)", stripped)
                if match:
                    ports[match.group(1)] = match.group(2)
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                components[fields[1]] = fields[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    text = []
                if current is not None:
                    text.append(stripped)
                    if stripped.endswith(";"):
                        nets[current] = text
                        current = None
    return components, ports, nets


def net_pins(lines):
    head = " ".join(line for line in lines if not re.match(r"^(\+ ROUTED|NEW|\+ USE)", line))
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def layer_lengths(lines):
    lengths = {}
    for line in lines:
        match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", line)
        if not match:
            continue
        layer, rest = match.groups()
        rest = re.sub(r"RECT \([^)]*\)", "", rest)
        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", rest)
        last = None
        for x, y in points:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
    return lengths


def main():
    if len(sys.argv) < 4:
        print(__doc__.strip().splitlines()[-1])
        return 2
    def_path, output = sys.argv[1:3]
    try:
        components, ports, nets = read_def(def_path)
        directions = read_lef_directions(sys.argv[3:])
    except OSError as error:
        print(f"antenna diodes: FAIL, cannot read an input: {error}")
        return 1
    diodes = sorted(name for name, cell in components.items() if "antenna" in cell)
    where = {}
    for net, lines in nets.items():
        for instance, pin in net_pins(lines):
            if instance in components and "antenna" in components[instance]:
                where[instance] = net
    rows = []
    failed = False
    for diode in diodes:
        net = where.get(diode)
        if net is None:
            rows.append(f"{diode} {components[diode]}: FAIL, on no net")
            failed = True
            continue
        drivers = []
        receivers = []
        for instance, pin in net_pins(nets[net]):
            if instance == diode:
                continue
            if instance == "PIN":
                direction = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(ports.get(pin), None)
                label = f"port {pin}"
            else:
                direction = directions.get((components.get(instance), pin))
                label = f"{instance}/{pin} ({components.get(instance)})"
            if direction is None:
                rows.append(f"{diode} on {net}: FAIL, no direction known for {label}")
                failed = True
            elif direction == "OUTPUT":
                drivers.append(label)
            else:
                receivers.append(label)
        lengths = layer_lengths(nets[net])
        runs = ", ".join(f"{layer} {value / 1000:.0f} um" for layer, value in sorted(lengths.items()) if value >= 1000)
        rows.append(f"{diode} on {net}: driven by {', '.join(drivers) or 'nothing'}; received by "
                    f"{', '.join(receivers) or 'nothing'}; routed {runs}")
    with open(output, "w") as file:
        file.write(f"# Antenna diodes of {def_path}, written by flow/scripts/antenna_diodes.py\n")
        file.write(f"{len(diodes)} antenna diodes\n")
        for row in rows:
            file.write(row + "\n")
    print(f"antenna diodes: {len(diodes)} in {def_path}, listed in {output}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
