#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}
GRID_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def read_congestion(path):
    markers = []
    for block in open(path).read().split("violation type: ")[1:]:
        kind = block.split()[0]
        usage = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        nets = [name.replace("\\", "") for name in re.findall(r"net:(\S+)", block)]
        if not usage or not box:
            raise SystemExit(f"FAIL: unparsed marker in {path}: {block[:200]!r}")
        markers.append({"kind": kind, "capacity": int(usage.group(1)), "usage": int(usage.group(2)),
                        "over": int(usage.group(3)), "box": tuple(map(float, box.groups())), "nets": nets})
    return markers


def read_guides(path, scale):
    guides = collections.defaultdict(list)
    lines = iter(open(path))
    for line in lines:
        name = line.strip()
        if not name or name in "()":
            continue
        assert next(lines).strip() == "(", f"guide of {name} has no opening bracket"
        for entry in lines:
            if entry.strip() == ")":
                break
            x0, y0, x1, y1, layer = entry.split()
            guides[name.replace("\\", "")].append((int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale, layer))
    return guides


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    masters = dict(re.findall(r"^\s*- (\S+) (\S+) ", text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")], re.M))
    nets = {}
    body = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in body.split(";\n"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if match:
            nets[match.group(1).replace("\\", "")] = [(instance.replace("\\", ""), pin)
                                                      for instance, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
        tracks[(layer, axis)] = (int(start) / scale, int(count), int(step) / scale)
    die_top = int(re.search(r"DIEAREA\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+(-?\d+)", text).group(1)) / scale
    origins = {name: int(y) / scale for name, y in re.findall(r"^\s*- (\S+) \S+ .*?\( -?\d+ (-?\d+) \)", text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")], re.M)}
    return scale, masters, nets, tracks, die_top, origins


def unit_of(instance, masters):
    master = masters.get(instance, "")
    if master.startswith("RM_IHPSG13") or master == "eq_feedline":
        return instance.split(".")[0]
    if "." in instance:
        return instance.split(".")[0]
    return None


class Netlist:
    def __init__(self, masters, nets):
        self.masters = masters
        self.nets = nets
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs_of = collections.defaultdict(list)
        self.output_of = collections.defaultdict(list)
        for net, pins in nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    continue
                if self.is_output(instance, pin):
                    self.driver[net] = (instance, pin)
                    self.output_of[instance].append(net)
                else:
                    self.loads[net].append((instance, pin))
                    self.inputs_of[instance].append(net)

    def is_output(self, instance, pin):
        master = self.masters.get(instance, "")
        if master == "eq_feedline":
            return pin.split("[")[0] in {"env_ready", "cfg_ready", "cfg_rvalid", "cfg_rdata", "bist_fail",
                                         "bist_fail_port", "bist_fail_addr", "scan_out", "dac_data"}
        if master.startswith("RM_IHPSG13"):
            return "DOUT" in pin
        return pin in CELL_OUTPUTS

    def ends(self, net, forward, depth=8):
        # Named registers, macros and ports reached through unnamed logic.
        found, seen, frontier = set(), {net}, [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                if not forward and any(instance == "PIN" for instance, _ in self.nets.get(current, [])) \
                        and current not in self.driver:
                    found.add("port")
                pins = self.loads[current] if forward else ([self.driver[current]] if current in self.driver else [])
                for instance, _ in pins:
                    unit = unit_of(instance, self.masters)
                    if unit:
                        found.add(unit)
                        continue
                    if self.masters.get(instance, "").startswith("sg13g2_antenna"):
                        continue
                    for other in (self.output_of[instance] if forward else self.inputs_of[instance]):
                        if other not in seen:
                            seen.add(other)
                            following.append(other)
                if forward and any(instance == "PIN" for instance, _ in self.nets.get(current, [])) and current in self.driver:
                    found.add("port")
            frontier = following
            if not frontier:
                break
        return found or {"?"}


def layer_demand(guides, nets, box):
    x0, y0, x1, y1 = box
    demand = collections.Counter()
    for net in nets:
        for gx0, gy0, gx1, gy1, layer in guides.get(net, []):
            if gx0 < x1 and gx1 > x0 and gy0 < y1 and gy1 > y0 and layer in GRID_LAYERS:
                demand[layer] += 1
    return demand


def main():
    parser = argparse.ArgumentParser(description="Read a global route's overflow: demand per layer in the worst "
                                                 "gcells, and the units that the nets through them join.")
    parser.add_argument("--def", dest="def_file", required=True, help="the global-routed layout")
    parser.add_argument("--guides", required=True)
    parser.add_argument("--report", required=True, help="the global router's congestion report")
    parser.add_argument("--worst", type=int, default=12)
    parser.add_argument("--cut-step", type=float, default=144.0, help="spacing of the vertical cuts, um")
    parser.add_argument("--band-master", default="eq_feedline",
                        help="the cuts cross the band from the top of these blocks to the die's top")
    parser.add_argument("--lef", required=True, help="abstract of the band master")
    args = parser.parse_args()

    markers = read_congestion(args.report)
    if not markers:
        print("FAIL: the congestion report holds no marker")
        return 1
    scale, masters, nets, tracks, die_top, origins = read_def(args.def_file)
    height = float(re.search(rf"MACRO {args.band_master}\b.*?SIZE [\d.]+ BY ([\d.]+)", open(args.lef).read(), re.S).group(1))
    blocks = [origins[name] + height for name, master in masters.items() if master == args.band_master]
    if not blocks:
        print(f"FAIL: no instance of {args.band_master} in {args.def_file}")
        return 1
    guides = read_guides(args.guides, scale)
    if not guides or not nets:
        print("FAIL: no guides or no nets were read")
        return 1
    netlist = Netlist(masters, nets)

    # WORST GCELLS
    print(f"markers {len(markers)}, over capacity {sum(m['over'] for m in markers)} tracks")
    for kind in ("Horizontal", "Vertical"):
        chosen = [m for m in markers if m["kind"] == kind]
        print(f"{kind}: {len(chosen)} gcells, {sum(m['over'] for m in chosen)} tracks over")
    print("\nworst gcells: box, kind, capacity, usage, guides per layer")
    for marker in sorted(markers, key=lambda m: -m["over"])[:args.worst]:
        demand = layer_demand(guides, marker["nets"], marker["box"])
        layers = " ".join(f"{layer} {demand[layer]}" for layer in GRID_LAYERS)
        box = ", ".join(f"{value:.1f}" for value in marker["box"])
        print(f"({box}) {marker['kind'][0]} cap {marker['capacity']} use {marker['usage']}  {layers}")

    # UNITS JOINED BY THE NETS OVER CAPACITY
    weight = collections.Counter()
    for marker in markers:
        for net in marker["nets"]:
            weight[net] += 1
    pairs = collections.Counter()
    pair_nets = collections.Counter()
    for net, count in weight.items():
        sources = netlist.ends(net, forward=False)
        sinks = netlist.ends(net, forward=True)
        key = (",".join(sorted(sources)), ",".join(sorted(sinks)))
        pairs[key] += count
        pair_nets[key] += 1
    total = sum(pairs.values())
    print(f"\nnets through gcells over capacity: {len(weight)}, net-gcells {total}")
    print("share  nets  sources -> sinks")
    for (sources, sinks), count in pairs.most_common(25):
        print(f"{100.0 * count / total:5.1f}% {pair_nets[(sources, sinks)]:5d}  {sources} -> {sinks}")

    # HORIZONTAL DEMAND ACROSS VERTICAL CUTS
    bottom, top = max(blocks), die_top
    print(f"\nvertical cuts through the band {bottom:.0f} to {top:.0f} um: horizontal guides per layer")
    width = max(x for x0, y0, x1, y1, layer in (g for net in guides.values() for g in net) for x in (x1,))
    cut = args.cut_step / 2
    while cut < width:
        demand = collections.Counter()
        for net in guides.values():
            for x0, y0, x1, y1, layer in net:
                if layer in ("Metal3", "Metal5") and x0 < cut < x1 and y0 < top and y1 > bottom:
                    demand[layer] += 1
        start, count, step = tracks.get(("Metal3", "Y"), (0, 0, 1))
        available = sum(1 for index in range(count) if bottom <= start + index * step < top)
        print(f"x {cut:7.1f}  Metal3 {demand['Metal3']:5d}  Metal5 {demand['Metal5']:5d}  tracks per layer {available}")
        cut += args.cut_step
    return 0


if __name__ == "__main__":
    sys.exit(main())
