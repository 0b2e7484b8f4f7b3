#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_DECKS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")

# The strict form credits a junction only where it joins the gate on the same
# layer, and so reports no Ant.e or Ant.f. The sign-off command's closing notes
# for ihp-sg13g2 let a metal ratio up to 220 stand on this form against Ant.b's
# 200, so the metal limit is 1.1 times the kit's value. Via, poly and contact
# ratios keep the kit's limits, and any diode rule marker fails.
METAL_MARGIN = 1.1

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CUMULATIVE = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]))
CUMULATIVE |= dict(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]))
OWN_RATIO = dict(zip(METALS + VIAS, ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio",
                                     "v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]))

# The worst gate of each cumulative ratio goes to the log, with its box in
# database units, and so does every gate whose metal ratio comes within a
# quarter of Ant.b. Thousands of gates can share the worst via ratio, too many
# for the report.
NEAR = 0.75
WORST_GATES = """
worst_keys = steps.map { |s| [s[:met_name], s[:ratio]] } + via_steps.map { |s| [s[:via_name], s[:ratio]] }
worst, worst_box, near = Hash.new(0.0), {}, []
ar_all_layers.data.each do |gate_shape|
  worst_keys.each do |_, key|
    value = gate_shape.properties[key].to_f
    if value > worst[key]
      worst[key], worst_box[key] = value, gate_shape.bbox
    end
  end
  metal = gate_shape.properties['sum_m1_tm2'].to_f
  near << [metal, gate_shape.bbox] if metal >= %(near)s * ant_b_ratio
end
worst_keys.each { |name, key| logger.info("Worst #{name} ratio #{worst[key]} at #{worst_box[key] || 'none'}") }
near.each { |metal, box| logger.info("Near metal ratio #{metal} at #{box}") }
""" % {"near": NEAR}

# EDITS OF THE KIT'S DECK
# (pattern, replacement, count): each must match exactly, or the kit's deck has
# changed under this script.
STRICT_EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>", 1),
    (r"^ *script_dir = .*$", lambda match: f"script_dir = '{KIT_DECKS}'", 1),
    (r"^ar_all_layers\.forget$", lambda match: WORST_GATES + match.group(0), 1),
]


class CannotRun(Exception):
    pass


def derive_deck(kit_deck, target):
    text = pathlib.Path(kit_deck).read_text()
    for pattern, replacement, count in STRICT_EDITS:
        text, found = re.subn(pattern, replacement, text, flags=re.M)
        if found != count:
            raise CannotRun(f"{kit_deck}: '{pattern}' matched {found} times, not {count}")
    target.write_text(text)
    return json.loads((pathlib.Path(kit_deck).parent / "sg13g2_tech_default.json").read_text())["drc_rules"]


def run_deck(deck, gds, top, work, threads, timeout):
    report, log = work / f"{top}.lyrdb", work / f"{top}.deck.log"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={threads}"]
    started = time.monotonic()
    with open(work / f"{top}.deck.out", "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the deck took over {timeout} s") from None
        except FileNotFoundError:
            raise CannotRun("klayout is not on the PATH") from None
    minutes = (time.monotonic() - started) / 60
    text = (work / f"{top}.deck.out").read_text(errors="replace")
    if result.returncode != 0:
        raise CannotRun(f"the deck stopped with exit code {result.returncode}: {text.strip().splitlines()[-1:] }")
    # KLayout can end with exit code 0 after an error in the script.
    if errors := re.findall(r"^ERROR: .*", text, re.M):
        raise CannotRun(f"the deck reported {errors[0][:200]}")
    if "Executing rule Ant.i" not in text:
        raise CannotRun(f"the deck's log ({work / f'{top}.deck.out'}) does not reach its last rule")
    return report, minutes, text


# REPORT
def read_report(path, top):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"{path} is not a readable report: {error}") from None
    # A marker may be reported in a placed cell, in that cell's coordinates.
    # Its first reference at each level takes it to the top.
    references = {}
    for cell in root.iter("cell"):
        if cell.find("name") is None:
            continue
        name = cell.findtext("name") + (f":{cell.findtext('variant')}" if cell.findtext("variant") else "")
        reference = cell.find("references/ref")
        if reference is not None:
            references[name] = (reference.findtext("parent"), db.DCplxTrans.from_s(reference.findtext("trans")))
    markers = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell")
        shape, values = None, {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon: "):
                shape = db.DPolygon.from_s(text[len("polygon: "):])
            elif match := re.fullmatch(r"\[#(\w+)\] float: (\S+)", text):
                values[match.group(1)] = float(match.group(2))
            else:
                raise CannotRun(f"{path}: unread value '{text[:80]}' in {category}")
        if shape is None:
            raise CannotRun(f"{path}: an item of {category} has no polygon")
        place, steps = cell, 0
        while place in references and steps < 100:
            place, trans = references[place]
            shape, steps = shape.transformed(trans), steps + 1
        if place != top:
            raise CannotRun(f"{path}: a marker of {category} in {cell} has no reference up to {top}")
        markers.append({"category": category, "shape": shape, "values": values, "cell": cell})
    return markers


def judge(marker, rules):
    """(layer, ratio, limit) of a marker; ratio is None where the rule has none."""
    category = marker["category"]
    if match := re.fullmatch(r"Ant\.b_(\w+)", category):
        layer, limit = match.group(1), METAL_MARGIN * rules["Ant_b"]
    elif match := re.fullmatch(r"Ant\.d_(\w+)", category):
        layer, limit = match.group(1), rules["Ant_d"]
    elif category in ("Ant.a", "Ant.c"):
        return ("GatPoly" if category == "Ant.a" else "Cont"), None, rules[category.replace(".", "_")]
    elif category in ("Ant.g", "Ant.h", "Ant.i"):
        return "diode", None, None
    else:
        raise CannotRun(f"unknown rule {category} in the report")
    if layer not in CUMULATIVE or CUMULATIVE[layer] not in marker["values"]:
        raise CannotRun(f"{category} marker without its ratio {CUMULATIVE.get(layer)}")
    return layer, marker["values"][CUMULATIVE[layer]], limit


def centre(box, dbu):
    corners = re.fullmatch(r"\((-?\d+),(-?\d+);(-?\d+),(-?\d+)\)", box)
    return db.DPoint((int(corners[1]) + int(corners[3])) / 2 * dbu, (int(corners[2]) + int(corners[4])) / 2 * dbu) if corners else None


def read_worst(log, dbu):
    """{layer: (ratio, centre of the worst gate or None)}, and the gates near the metal limit, from the deck's log."""
    worst = {layer: (float(ratio), centre(box, dbu)) for layer, ratio, box in re.findall(r"Worst (\w+) ratio (\S+) at (\S+)", log)}
    near = [(float(ratio), centre(box, dbu)) for ratio, box in re.findall(r"Near metal ratio (\S+) at (\S+)", log)]
    return worst, near


def inside_point(shape):
    piece = shape.to_itype(0.001).decompose_convex()[0].bbox().center()
    return db.DPoint(piece.x * 0.001, piece.y * 0.001)


# DEF AND LEF
def read_def(path):
    design = {"components": {}, "places": {}, "nets": {}, "pin_of": {}, "ports": {}}
    section, statement = None, []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement.append(line)
                if ";" in line:
                    read_statement(design, section, " ".join(statement))
                    statement = []
    for key in ("name", "units"):
        if key not in design:
            raise CannotRun(f"{path} has no {key.upper()} line")
    if not design["components"] or not design["nets"]:
        raise CannotRun(f"{path} has no components or no nets")
    return design


def read_statement(design, section, text):
    if section == "COMPONENTS":
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
        if match:
            name, master, x, y, _ = match.groups()
            design["components"][name] = master
            design["places"][master, int(x), int(y)] = name
    elif section == "PINS":
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
        if match:
            design["ports"][match.group(1)] = direction.group(1) if direction else "?"
    elif section == "NETS":
        head = re.split(r"\s\+\s", text, maxsplit=1)[0]
        match = re.match(r"\s*-\s+(\S+)", head)
        if match:
            net = match.group(1)
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[match.end():])
            design["nets"][net] = pins
            for instance, pin in pins:
                design["pin_of"][instance, pin] = net


def read_directions(paths):
    directions, macro, pin = {}, None, None
    for path in paths:
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[macro, pin] = words[1]
    return directions


def plain(name):
    return name.replace("\\", "")


# MARKER TO NET
BOUNDARY = (189, 4)
CONDUCTORS = [(5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0), (67, 0)]
PIN_TEXTS = {(8, 0): (8, 25), (10, 0): (10, 25), (30, 0): (30, 25), (50, 0): (50, 25), (67, 0): (67, 25)}


class Locator:
    """Finds the instance, pin and net of the gate under a point of the merged layout."""

    def __init__(self, layout, top, designs, directions):
        self.layout, self.top, self.designs, self.directions = layout, top, designs, directions
        self.boundary = layout.find_layer(*BOUNDARY)
        self.extracted = {}

    def locate(self, point):
        cell, design, path = self.layout.cell(self.top), self.designs[self.top], []
        spot = db.Point(round(point.x / self.layout.dbu), round(point.y / self.layout.dbu))
        while True:
            found = self.instance_at(cell, spot)
            if found is None:
                return {"path": path, "design": design, "instance": None}
            instance, outline = found
            scale = design["units"] * self.layout.dbu
            name = design["places"].get((instance.cell.name, round(outline.left * scale), round(outline.bottom * scale)))
            if name is None:
                return {"path": path, "design": design, "instance": None, "master": instance.cell.name}
            local = instance.cplx_trans.inverted() * spot
            if instance.cell.name in self.designs:
                path.append(name)
                cell, design, spot = instance.cell, self.designs[instance.cell.name], local
                continue
            pin = self.pin_at(instance.cell, local)
            net = design["pin_of"].get((name, pin)) if pin else None
            return {"path": path, "design": design, "instance": name, "master": instance.cell.name, "pin": pin, "net": net}

    def instance_at(self, cell, spot):
        for instance in cell.each_overlapping_inst(db.Box(spot, spot)):
            outline = instance.cell.bbox(self.boundary) if self.boundary is not None else db.Box()
            if not outline.empty() and outline.transformed(instance.cplx_trans).contains(spot):
                return instance, outline.transformed(instance.cplx_trans)
        return None

    def pin_at(self, cell, spot):
        if cell.name not in self.extracted:
            self.extracted[cell.name] = self.extract(cell)
        netlist, poly = self.extracted[cell.name]
        net = netlist.probe_net(poly, db.Point(spot.x, spot.y))
        return net.name if net is not None and net.name else None

    def extract(self, cell):
        netlist = db.LayoutToNetlist(db.RecursiveShapeIterator(self.layout, cell, []))
        layers, previous = {}, None
        for number in CONDUCTORS:
            index = self.layout.find_layer(*number)
            layers[number] = netlist.make_layer(index, f"l{number[0]}") if index is not None else netlist.make_layer(f"l{number[0]}")
            netlist.connect(layers[number])
            if previous is not None:
                netlist.connect(previous, layers[number])
            previous = layers[number]
        for metal, text in PIN_TEXTS.items():
            index = self.layout.find_layer(*text)
            if index is not None:
                label = netlist.make_text_layer(index, f"t{text[0]}")
                netlist.connect(layers[metal], label)
        netlist.extract_netlist()
        return netlist, layers[(5, 0)]

    def describe_net(self, found):
        """The net's source and sink cells at this level and, across a partition's port, at the level above."""
        design, net, path = found["design"], found.get("net"), found["path"]
        if not net:
            return {"net": None, "drivers": [], "sinks": [], "crosses": False}
        prefix = "".join(f"{name}/" for name in path)
        drivers, sinks, ports = self.ends(design, net, prefix=prefix)
        crosses, outer = bool(ports and path), None
        if crosses and len(path) == 1:
            top = self.designs[self.top]
            outer = top["pin_of"].get((path[0], ports[0]))
            if outer:
                drivers, sinks, _ = self.ends(design, net, prefix=prefix, boundary=True)
                more = self.ends(top, outer, skip={path[0]})
                drivers, sinks = drivers + more[0], sinks + more[1]
        elif not path:
            partitions = {instance: pin for instance, pin in design["nets"][net] if design["components"].get(instance) in self.designs}
            crosses = bool(partitions)
            if crosses:
                drivers, sinks, _ = self.ends(design, net, skip=set(partitions))
            for instance, pin in partitions.items():
                inner = self.designs[design["components"][instance]]
                inner_net = inner["pin_of"].get(("PIN", pin))
                if inner_net:
                    more = self.ends(inner, inner_net, prefix=instance + "/", boundary=True)
                    drivers, sinks = drivers + more[0], sinks + more[1]
        return {"net": prefix + net, "outer": outer, "drivers": drivers, "sinks": sinks, "crosses": crosses, "ports": ports}

    def ends(self, design, net, skip=(), prefix="", boundary=False):
        """Drivers, sinks and ports of a net. Across a boundary the ports are
        left out, since the other level's ends stand for them."""
        drivers, sinks, ports = [], [], []
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                ports.append(pin)
                if not boundary:
                    (drivers if design["ports"].get(pin) == "INPUT" else sinks).append(f"{prefix}port {plain(pin)}")
                continue
            if instance in skip:
                continue
            master = design["components"].get(instance, "?")
            if master in self.designs:
                direction = self.designs[master]["ports"].get(pin, "?")
            else:
                direction = self.directions.get((master, pin), "?")
            end = f"{prefix}{plain(instance)}/{pin} ({master})"
            (drivers if direction == "OUTPUT" else sinks).append(end)
        return drivers, sinks, ports


# LAYOUT
def read_layout(path, top):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CannotRun(f"{path} is not a readable layout: {str(error)[:200]}") from None
    if not layout.has_cell(top) or layout.cell(top).bbox().empty():
        raise CannotRun(f"{path} has no cell {top} with shapes")
    return layout


def contents(cell):
    layout = cell.layout()
    shapes = sorted((layout.get_info(index).to_s(), cell.shapes(index).size()) for index in layout.layer_indexes()
                    if not cell.shapes(index).is_empty())
    instances = sorted(f"{instance.cell.name} {instance.trans}" for instance in cell.each_inst())
    return shapes, instances


def merge_partitions(layout, gds, top, partitions, work):
    """The layout that the deck must read: the top's own GDS where it holds each partition's cells."""
    merged = []
    for path in partitions:
        own = db.Layout()
        own.read(str(path))
        name = own.top_cell().name
        if not layout.has_cell(name):
            raise CannotRun(f"{gds} places no {name}, the top cell of {path}")
        front_end = [index for index in (layout.find_layer(1, 0), layout.find_layer(5, 0)) if index is not None]
        if all(layout.cell(name).bbox(index).empty() for index in front_end):
            merged.append(path)
        elif contents(layout.cell(name)) != contents(own.cell(name)):
            raise CannotRun(f"the cell {name} in {gds} differs from {path}")
    if not merged:
        return gds, layout
    # The top's abstract of a partition gets the partition's cells added by name.
    for path in merged:
        layout.read(str(path))
    target = work / f"{top}.merged.gds"
    layout.write(str(target))
    return target, layout


# VERDICT
def group(markers, rules, locator):
    """Markers of each net and kind of rule: metal, via or other."""
    places, groups = {}, {}
    for marker in markers:
        layer, ratio, limit = judge(marker, rules)
        point = inside_point(marker["shape"])
        key = (round(point.x, 3), round(point.y, 3))
        if key not in places:
            places[key] = locator.locate(point)
        found = places[key]
        kind = "metal" if layer in METALS else "via" if layer in VIAS else layer
        net = "/".join(found["path"] + [found["net"]]) if found.get("net") else f"unknown net at ({point.x:.2f}, {point.y:.2f})"
        entry = groups.setdefault((net, kind), {"found": found, "point": point, "layers": {}, "values": marker["values"],
                                                "cell": marker["cell"]})
        if ratio is None or ratio > entry["layers"].get(layer, (-1, 0))[0]:
            entry["layers"][layer] = (ratio, limit)
    return groups


def show_net(locator, found):
    about = locator.describe_net(found)
    where = f"gate {'/'.join(found['path'] + [found['instance']])}/{found.get('pin') or '?'} ({found['master']})" if found.get("instance") else \
        f"gate in {found.get('master') or 'no instance'}"
    lines = [where,
             "source " + (", ".join(about["drivers"]) or "none found"),
             f"sinks ({len(about['sinks'])}): " + ", ".join(about["sinks"][:6]) + (" ..." if len(about["sinks"]) > 6 else ""),
             "crosses a partition boundary" + (f" (top net {plain(about['outer'])})" if about.get("outer") else "") if about["crosses"] else
             "reaches the port " + ", ".join(map(plain, about["ports"])) + " of this level" if about.get("ports") else "inside one level"]
    return lines


def by_layer(values):
    parts = [f"{layer} {values[OWN_RATIO[layer]]:.1f}" for layer in METALS + VIAS if values.get(OWN_RATIO[layer], 0) >= 1]
    return "own ratio by layer: " + (", ".join(parts) or "none")


def main():
    parser = argparse.ArgumentParser(description="Strict antenna check of a merged GDS: the kit's deck, crediting only junctions that join on the same layer.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top cell")
    parser.add_argument("--partition-gds", action="append", default=[], help="a hardened partition's own GDS")
    parser.add_argument("--partition-def", action="append", default=[], help="a hardened partition's final DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells and macros, for pin directions")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="seconds")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        missing = [path for path in [args.gds, args.def_file, *args.partition_gds, *args.partition_def, *args.lef, KIT_DECKS / "antenna.drc"]
                   if not pathlib.Path(path).is_file()]
        if missing:
            raise CannotRun("missing input " + ", ".join(map(str, missing)))
        rules = derive_deck(KIT_DECKS / "antenna.drc", work / "antenna_strict.drc")
        layout = read_layout(args.gds, args.top)
        gds, layout = merge_partitions(layout, pathlib.Path(args.gds).resolve(), args.top, args.partition_gds, work)
        print(f"{args.top}: deck on {gds}, {args.threads} threads, started {time.strftime('%Y-%m-%d %H:%M:%S', time.gmtime())} UTC")
        report, minutes, log = run_deck(work / "antenna_strict.drc", gds, args.top, work, args.threads, args.timeout)
        print(f"{args.top}: deck took {minutes:.1f} min, report {report}")
        markers = read_report(report, args.top)
        designs = {design["name"]: design for design in map(read_def, [args.def_file, *args.partition_def])}
        if args.top not in designs:
            raise CannotRun(f"{args.def_file} is not the DEF of {args.top}")
        locator = Locator(layout, args.top, designs, read_directions(args.lef))
    except CannotRun as error:
        print(f"FAIL: {error}")
        print(f"antenna {args.top}: the check could not run")
        return 1

    worst, near = read_worst(log, layout.dbu)
    if len(worst) != len(CUMULATIVE) or worst["Metal1"][1] is None:
        print(f"FAIL: the deck's log gives the worst gate of {len(worst)} of {len(CUMULATIVE)} layers, or no gate at all")
        print(f"antenna {args.top}: the check could not run")
        return 1

    # WORST RATIO PER LAYER
    print(f"{'layer':<10} {'worst':>8} {'limit':>7}  where")
    for layer in METALS + VIAS:
        ratio, point = worst[layer]
        limit = METAL_MARGIN * rules["Ant_b"] if layer in METALS else rules["Ant_d"]
        if point is None:
            print(f"{layer:<10} {ratio:8.1f} {limit:7.0f}")
            continue
        found = locator.locate(point)
        if found.get("net"):
            where = "net " + "/".join(found["path"] + [found["net"]])
        elif found.get("instance"):
            where = f"inside {'/'.join(found['path'] + [found['instance']])} ({found['master']}), on no pin's net"
        else:
            where = "in no placed instance"
        print(f"{layer:<10} {ratio:8.1f} {limit:7.0f}  ({point.x:.2f}, {point.y:.2f}) {plain(where)}")

    # VIOLATIONS
    failed = standing = 0
    groups = group(markers, rules, locator)
    for (net, kind), entry in sorted(groups.items(), key=lambda item: -max((ratio or 1e9) for ratio, _ in item[1]["layers"].values())):
        over = [(layer, ratio, limit) for layer, (ratio, limit) in entry["layers"].items() if ratio is None or ratio > limit]
        order = METALS + VIAS
        if over:
            failed += 1
            layer, ratio, limit = min(over, key=lambda one: order.index(one[0]) if one[0] in order else -1)
            top_ratio = max((ratio or 0) for _, ratio, _ in over)
            figure = f"ratio {ratio:.1f} over {limit:.0f}" + (f", {top_ratio:.1f} at its highest layer" if top_ratio > ratio else "") if ratio is not None else "marker"
            print(f"FAIL: {layer} {figure} on net {plain(net)} at ({entry['point'].x:.2f}, {entry['point'].y:.2f})")
        else:
            standing += 1
            layer, (ratio, limit) = max(entry["layers"].items(), key=lambda one: one[1][0])
            print(f"stands: {layer} ratio {ratio:.1f}, over the kit's limit and within {limit:.0f}, on net {plain(net)} at ({entry['point'].x:.2f}, {entry['point'].y:.2f})")
        placed = [f"reported in {entry['cell']}, so at each of its placements; the one shown is the report's first"] if entry["cell"] != args.top else []
        for line in show_net(locator, entry["found"]) + [by_layer(entry["values"])] + placed:
            print("    " + line)

    # NEAR THE LIMIT
    # Copies of a partition net count once, at their highest ratio.
    shown = {(entry["found"]["design"]["name"], entry["found"].get("net")) for entry in groups.values()}
    closest = {}
    for ratio, point in near:
        found = locator.locate(point)
        name = found.get("net") or f"a node of {found.get('instance') or '?'}"
        if (found["design"]["name"], name) in shown:
            continue
        entry = closest.setdefault((found["design"]["name"], name), {"ratio": 0, "paths": set()})
        entry["paths"].add(tuple(found["path"]))
        if ratio > entry["ratio"]:
            entry.update(ratio=ratio, point=point, found=found)
    print(f"{len(closest)} more nets over {NEAR * rules['Ant_b']:.0f}, the highest first:")
    for (level, name), entry in sorted(closest.items(), key=lambda item: -item[1]["ratio"])[:20]:
        point, found = entry["point"], entry["found"]
        copies = f" in {len(entry['paths'])} placements of {level}" if found["path"] else ""
        print(f"near: {entry['ratio']:.1f} on {plain('/'.join(found['path'] + [name]))}{copies} at ({point.x:.2f}, {point.y:.2f}); "
              + "; ".join(show_net(locator, found)))

    worst_metal = max(METALS, key=lambda layer: worst[layer][0])
    summary = f"worst metal ratio {worst[worst_metal][0]:.1f} ({worst_metal}), {standing} within the margin, deck {minutes:.1f} min"
    print(f"antenna {args.top}: {failed} violations, {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
