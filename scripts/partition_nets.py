#!/usr/bin/env python3
import argparse
import collections
import re
import sys

STAGE = re.compile(r"^(in|out) (\S+) (\S+) driver (\S*) ?(\S*) loads (\d+)(?: cap_pf ([\d.]+) slew_ns ([\d.]+) slack_ns (\S+))?$")


def read_wires(path, wanted):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nNETS"):text.index("END NETS")]
    wires = {}
    for entry in body.split(";\n"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match or match.group(1) not in wanted:
            continue
        lengths = collections.Counter()
        for layer, points in re.findall(r"(?:ROUTED|NEW) (\S+) ((?:\( [-\d* ]+\) ?(?:[A-Za-z]\S* )?)+)", entry):
            coordinates = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points)
            previous = None
            for x, y in coordinates:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous:
                    lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / scale
                previous = (x, y)
        wires[match.group(1)] = lengths
    return wires


def main():
    parser = argparse.ArgumentParser(description="Sum up the nets between the partitions' pins and the strip's "
                                                 "logic: wire per layer, repeaters, slews and slack, by bus.")
    parser.add_argument("--stages", required=True, help="the flow's list of repeater stages")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    args = parser.parse_args()

    stages = []
    for line in open(args.stages):
        match = STAGE.match(line.strip())
        if not match:
            print(f"FAIL: unparsed line: {line.strip()}")
            return 1
        stages.append(match.groups())
    if not stages:
        print(f"FAIL: no stage in {args.stages}")
        return 1
    wires = read_wires(args.def_file, {stage[2].replace("\\", "") for stage in stages} | {stage[2] for stage in stages})

    # CHAINS
    chains = collections.defaultdict(lambda: {"length": collections.Counter(), "repeaters": collections.Counter(),
                                              "slew": 0.0, "pin_slew": 0.0, "slack": None, "stages": 0, "longest": 0.0})
    missing = 0
    for kind, pin, net, driver, master, loads, capacitance, slew, slack in stages:
        chain = chains[(kind, pin)]
        lengths = wires.get(net, wires.get(net.replace("\\", "")))
        if lengths is None:
            missing += 1
            continue
        chain["length"].update(lengths)
        chain["longest"] = max(chain["longest"], sum(lengths.values()))
        chain["stages"] += 1
        if re.match(r"sg13g2_(buf|inv)_", master):
            chain["repeaters"][master.replace("sg13g2_", "")] += 1
        if slew and driver == pin:
            chain["pin_slew"] = max(chain["pin_slew"], float(slew))
        elif slew:
            chain["slew"] = max(chain["slew"], float(slew))
        if slack and slack != "INF":
            value = float(slack)
            chain["slack"] = value if chain["slack"] is None else min(chain["slack"], value)
    if missing:
        print(f"FAIL: {missing} nets of the stage list have no wires in {args.def_file}")
        return 1

    # BY BUS
    buses = collections.defaultdict(list)
    for (kind, pin), chain in chains.items():
        partition, port = pin.split("/")
        buses[(kind, re.sub(r"\[\d+\]$", "", port))].append(chain)
    print("Slews are the worst at any load of the chain's top-driven stages; an output's own pin is listed apart.")
    print("dir bus             chains wire_um(max) stage_um(max) stages(max) Metal2-5 %       pin_slew slew_ns(max) slack_ns(min) repeaters")
    for (kind, bus), members in sorted(buses.items(), key=lambda item: min((c["slack"] for c in item[1] if c["slack"] is not None), default=99)):
        total = collections.Counter()
        for chain in members:
            total.update(chain["length"])
        share = " ".join(f"{100 * total[layer] / max(1e-9, sum(total.values())):3.0f}" for layer in ("Metal2", "Metal3", "Metal4", "Metal5"))
        slacks = [c["slack"] for c in members if c["slack"] is not None]
        repeaters = collections.Counter()
        for chain in members:
            repeaters.update(chain["repeaters"])
        sizes = " ".join(f"{name}:{count}" for name, count in sorted(repeaters.items()))
        print(f"{kind:3} {bus:15} {len(members):6d} {max(sum(c['length'].values()) for c in members):12.0f} "
              f"{max(c['longest'] for c in members):13.0f} {max(c['stages'] for c in members):11d} {share:16} "
              f"{max(c['pin_slew'] for c in members):8.3f} {max(c['slew'] for c in members):12.3f} {min(slacks) if slacks else float('nan'):13.3f} {sizes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
