#!/usr/bin/env python3
"""Reset fault injection: write a copy of a netlist with one flop's reset pin tied off."""

import argparse
import re
import sys


def tie_reset(text, register):
    # Find the flop by its register name, which synthesis keeps with a suffix of its own
    found = list(re.finditer(r"^\s*(sg13g2_\w+)\s+\\" + re.escape(register) + r"(\$\S*)?\s+\((.*?)\);",
                             text, re.S | re.M))
    if len(found) != 1:
        sys.exit(f"bad_reset_netlist: {len(found)} flops named {register}, not one")
    match = found[0]
    pin = re.search(r"\.RESET_B\(([^()]*)\)", match.group(3))
    if pin is None:
        sys.exit(f"bad_reset_netlist: {register} ({match.group(1)}) has no reset pin")
    if pin.group(1).strip() == "1'b1":
        sys.exit(f"bad_reset_netlist: the reset pin of {register} is already tied off")
    start = match.start(3) + pin.start(1)
    end = match.start(3) + pin.end(1)
    print(f"bad_reset_netlist: reset pin of {register} ({match.group(1)}) moved from {pin.group(1).strip()}"
          " to 1'b1")
    return text[:start] + "1'b1" + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("register", help="hierarchical register name, such as u_cov.init_busy")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    changed = tie_reset(text, args.register)
    if changed == text:
        sys.exit("bad_reset_netlist: the copy is unchanged")
    with open(args.output, "w") as target:
        target.write(changed)


if __name__ == "__main__":
    main()
