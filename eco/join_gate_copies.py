#!/usr/bin/env python3
"""Join the clock gate copies of a final netlist back into their gate.

The release's tree gives each leaf group of a gated clock a copy of its gate
(NAME_copyN). A copy is joined only where its enable and test enable come
from the same nets as the gate's, and its clock from the same clock net,
through buffers, delay cells and inverters of the same parity; its loads
then take the gate's output. The netlist is otherwise written as read."""
import argparse
import re
import sys

GATE = "sg13g2_slgcp_1"
BUFFERS = re.compile(r"sg13g2_(buf|dlygate\w*|dly\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2).strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells[name] = (master, pins, match.span())
        for pin in ("X", "Y", "GCLK", "Q"):
            if pin in pins:
                driver[pins[pin]] = name

    def root(net):
        """The net ahead of the buffers, delay cells and inverters that drive
        this one, with the number of inversions on the way, modulo 2."""
        inverted = 0
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            master, pins, _ = cells[driver[net]]
            if not (BUFFERS.match(master) or INVERTER.match(master)):
                break
            inverted ^= bool(INVERTER.match(master))
            net = pins["A"]
        return net, inverted

    joined = {}
    removed = []
    for name, (master, pins, span) in cells.items():
        found = re.match(r"(.*)_copy\d+$", name.lstrip("\\"))
        if master != GATE or not found:
            continue
        original = "\\" + found.group(1) if name.startswith("\\") else found.group(1)
        if original not in cells or cells[original][0] != GATE:
            sys.exit(f"FAIL: {name} has no gate {original}")
        gate_pins = cells[original][1]
        same = all(root(pins[pin]) == root(gate_pins[pin]) for pin in ("GATE", "SCE", "CLK"))
        if not same:
            sys.exit(f"FAIL: {name} does not take the inputs of {original}")
        joined[pins["GCLK"]] = gate_pins["GCLK"]
        removed.append(span)

    # Remove the copies, then give their loads the gate's output.
    for start, end in sorted(removed, reverse=True):
        text = text[:start] + text[end:]

    def rename(match):
        net = match.group(2).strip()
        return f".{match.group(1)}({joined[net]} )" if net in joined else match.group(0)
    text = PIN.sub(rename, text)
    open(args.out, "w").write(text)
    print(f"{len(removed)} clock gate copies joined into their gates")


if __name__ == "__main__":
    main()
