#!/usr/bin/env python3
"""Scan fault injection: write a copy of a netlist with one scan connection changed."""

import argparse
import re
import sys

SCAN_INPUT = re.compile(r"\.SCD\(([^()]*)\)")


def swap_scan_inputs(text):
    # Swap the scan inputs of the first scan flop and the one halfway down the netlist
    found = list(SCAN_INPUT.finditer(text))
    first = found[0]
    second = found[len(found) // 2]
    if first.group(1) == second.group(1):
        sys.exit("bad_netlist: the two scan inputs are on one net")
    print(f"bad_netlist: scan inputs {first.group(1).strip()} and {second.group(1).strip()} swapped")
    return (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
            + first.group(1) + text[second.end(1):])


def tie_scan_input(text):
    # Tie the scan input of the flop one third down the netlist low
    found = list(SCAN_INPUT.finditer(text))
    victim = found[len(found) // 3]
    print(f"bad_netlist: scan input {victim.group(1).strip()} tied low")
    return text[:victim.start(1)] + "1'b0" + text[victim.end(1):]


def swap_lane_inputs(text):
    # Swap the first two bits of the first lane's scan input bus
    match = re.search(r"ddu_lane u_lane0 \(.*?\.scan_in\(\{([^,{}]+),(\s*)([^,{}]+),", text, re.S)
    if match is None:
        sys.exit("bad_netlist: no scan input bus on u_lane0")
    print(f"bad_netlist: u_lane0 scan inputs {match.group(1).strip()} and {match.group(3).strip()} swapped")
    return (text[:match.start(1)] + match.group(3) + "," + match.group(2) + match.group(1)
            + text[match.end(3):])


FAULTS = {
    "swap": swap_scan_inputs,
    "tie": tie_scan_input,
    "lane_inputs": swap_lane_inputs,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    changed = FAULTS[args.fault](text)
    if changed == text:
        sys.exit("bad_netlist: the copy is unchanged")
    with open(args.output, "w") as target:
        target.write(changed)


if __name__ == "__main__":
    main()
