#!/usr/bin/env python3
import argparse
import csv
import math
import pathlib
import re
import sys

import special_nets

SHARE = 0.70
JOIN_LENGTH = 2.0      # um, the longest join from a cell's supply pin to its rail
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]


def read_tech(path):
    """Layer order, type, least width and DC current limit of the technology LEF."""
    layers = {}
    order = []
    name = None
    other = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        words[:1] = [word.upper() for word in words[:1]]
        if other:
            other = None if words[:2] == ["END", other] else other
        elif words[:1] == ["PROPERTYDEFINITIONS"]:
            other = words[0]
        elif words[:1] in (["VIA"], ["VIARULE"], ["SITE"], ["MACRO"], ["NONDEFAULTRULE"]) and name is None:
            other = words[1]
        elif words[:1] == ["LAYER"] and len(words) >= 2 and name is None:
            name = words[1]
            layers[name] = {"type": None, "width": None, "limit": None}
            order.append(name)
        elif name and words[:1] == ["TYPE"]:
            layers[name]["type"] = words[1]
        elif name and words[:1] == ["WIDTH"] and layers[name]["width"] is None:
            layers[name]["width"] = float(words[1])
        elif name and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            if not re.fullmatch(r"[\d.]+", words[2]):
                raise ValueError(f"{path}: only a single DCCURRENTDENSITY value is read, layer {name} has a table")
            layers[name]["limit"] = float(words[2])
        elif name and words[:2] == ["END", name]:
            name = None
    return layers, order


def cut_between(order, layers, bottom, top):
    low, high = sorted((order.index(bottom), order.index(top)))
    cuts = [layer for layer in order[low + 1:high] if layers[layer]["type"] == "CUT"]
    return cuts[0] if len(cuts) == 1 and high - low == 2 else None


class Wires:
    """Special wires of one net on each layer, indexed by their centre line."""

    def __init__(self, wires):
        self.by_line = {}
        self.by_layer = {}
        for wire in wires:
            left, bottom, right, top = wire["box"]
            self.by_layer.setdefault(wire["layer"], []).append(wire)
            self.by_line.setdefault((wire["layer"], "y", round((bottom + top) / 2, 3)), []).append(wire)
            self.by_line.setdefault((wire["layer"], "x", round((left + right) / 2, 3)), []).append(wire)

    def width(self, layer, first, second):
        """Width of the widest wire that holds the whole segment, or None."""
        def holds(wire):
            left, bottom, right, top = wire["box"]
            return all(left - 1e-3 <= x <= right + 1e-3 and bottom - 1e-3 <= y <= top + 1e-3 for x, y in (first, second))

        if abs(first[1] - second[1]) < 1e-6:
            candidates = self.by_line.get((layer, "y", round(first[1], 3)), [])
        else:
            candidates = self.by_line.get((layer, "x", round(first[0], 3)), [])
        found = [wire["width"] for wire in candidates if holds(wire)]
        if not found:
            found = [wire["width"] for wire in self.by_layer.get(layer, []) if holds(wire)]
        return max(found) if found else None


class Vias:
    """Placed vias of one net, found by any point of their cut array."""

    def __init__(self, placed, definitions, scale):
        self.bins = {}
        self.cuts, self.centres, self.cut_layer, self.boxes, self.halves, self.bottoms = [], [], [], [], [], []
        for via in placed:
            definition = definitions.get(via["name"])
            if not definition or not definition["bottom"] or not definition["cuts"] or not definition["half"]:
                continue
            hx, hy = definition["half"]
            if definition["units"] == "dbu":
                hx, hy = hx / scale, hy / scale
            x, y = via["at"]
            index = len(self.cuts)
            self.cuts.append(definition["cuts"])
            self.centres.append((x, y))
            self.cut_layer.append(definition["cut"])
            self.boxes.append((x - hx - 1e-3, y - hy - 1e-3, x + hx + 1e-3, y + hy + 1e-3))
            self.halves.append((hx, hy))
            for layer in (definition["bottom"], definition["top"]):
                for bx in range(int((x - hx) // 10), int((x + hx) // 10) + 1):
                    for by in range(int((y - hy) // 10), int((y + hy) // 10) + 1):
                        self.bins.setdefault((layer, bx, by), []).append(index)
            self.bottoms.append(definition["bottom"])

    def inside(self, layer, point):
        x, y = point
        for index in self.bins.get((layer, int(x // 10), int(y // 10)), []):
            left, low, right, high = self.boxes[index]
            if left <= x <= right and low <= y <= high:
                yield index

    def find(self, bottom, point):
        return next((index for index in self.inside(bottom, point) if self.bottoms[index] == bottom), None)

    def pad_width(self, layer, first, second):
        """Width across the segment of a via's pad that holds it."""
        across = 1 if abs(first[1] - second[1]) < 1e-6 else 0
        widths = [2 * self.halves[index][across] for index in self.inside(layer, first)
                  if index in set(self.inside(layer, second))]
        return max(widths) if widths else None


class SupplyShapes:
    """Supply wires and cell supply pins of one net, found by any point."""

    def __init__(self, shapes):
        self.bins = {}
        for shape in shapes:
            left, bottom, right, top = shape["box"]
            for bx in range(int(left // 10), int(right // 10) + 1):
                for by in range(int(bottom // 10), int(top // 10) + 1):
                    self.bins.setdefault((shape["layer"], bx, by), []).append(shape)

    def width_at(self, layer, point):
        x, y = point
        widths = [shape["width"] for shape in self.bins.get((layer, int(x // 10), int(y // 10)), [])
                  if shape["box"][0] - 1e-3 <= x <= shape["box"][2] + 1e-3 and shape["box"][1] - 1e-3 <= y <= shape["box"][3] + 1e-3]
        return max(widths) if widths else None

    def join_width(self, layer, first, second):
        """Narrower end of a short join between two supply shapes, or None."""
        if math.dist(first, second) > JOIN_LENGTH:
            return None
        ends = [self.width_at(layer, first), self.width_at(layer, second)]
        return min(ends) if all(ends) else None


def main():
    parser = argparse.ArgumentParser(description="Hold each supply segment's current to 70% of the LEF's DC limit.")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the currents belong to")
    parser.add_argument("--current", action="append", required=True, help="NET.current.csv of the IR-drop run")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of macros whose supply pins carry current")
    parser.add_argument("--cell-lef", action="append", default=[],
                        help="standard cell LEF, whose supply pins join each cell to its rail")
    parser.add_argument("--load", type=float, default=1.0, help="the workload's currents are scaled by this")
    parser.add_argument("--share", type=float, default=SHARE)
    args = parser.parse_args()

    passed = failed = 0

    def check(condition, text):
        nonlocal passed, failed
        print(("pass: " if condition else "FAIL: ") + text)
        passed += condition
        failed += not condition
        return condition

    missing = [p for p in [args.lef, args.def_file, *args.current, *args.macro_lef, *args.cell_lef] if not pathlib.Path(p).is_file()]
    for path in missing:
        check(False, f"input {path} exists")
    if missing:
        print(f"current density: {passed} passed, {failed} failed")
        return 1

    layers, order = read_tech(args.lef)
    text = pathlib.Path(args.def_file).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = special_nets.read_special_nets(text, scale)
    macros = {}
    for path in args.macro_lef:
        macros.update(special_nets.read_macro_supply_pins(path))
    pins = special_nets.macro_supply_wires(text, scale, macros)
    cells = {}
    for path in args.cell_lef:
        cells.update(special_nets.read_macro_supply_pins(path))
    cell_pins = {}
    for net, _, shape in special_nets.placed_supply_pins(text, scale, cells):
        cell_pins.setdefault(net, []).append(shape)
    vias = special_nets.read_lef_vias(args.lef) | special_nets.read_vias(text)
    for definition in vias.values():
        definition["cut"] = (cut_between(order, layers, definition["bottom"], definition["top"])
                             if definition["bottom"] in layers and definition["top"] in layers else None)

    for path in args.current:
        net = pathlib.Path(path).name.removesuffix(".current.csv")
        if not check(net in nets, f"{net} is a special net of {args.def_file}"):
            continue
        check(not nets[net]["unread"], f"{net}: every special wire read ({len(nets[net]['unread'])} not)")
        wires = Wires(nets[net]["wires"] + pins.get(net, []))
        placed = Vias(nets[net]["vias"], vias, scale)
        joins = SupplyShapes(nets[net]["wires"] + cell_pins.get(net, []))
        through = {}
        # Worst share of the limit on each layer, with the place
        worst = {}
        segments = unparsed = guessed = cell_joins = 0
        with open(path) as stream:
            rows = csv.reader(stream)
            if next(rows, None) != HEADER:
                check(False, f"{path} starts with the expected header")
                continue
            for row in rows:
                try:
                    first_layer, x0, y0, second_layer, x1, y1, amperes = row
                    first, second, amperes = (float(x0), float(y0)), (float(x1), float(y1)), abs(float(amperes))
                    known = first_layer in layers and second_layer in layers
                except ValueError:
                    known = False
                if not known:
                    unparsed += 1
                    continue
                segments += 1
                milliamperes = 1e3 * amperes * args.load
                if first_layer == second_layer:
                    layer = first_layer
                    widths = [w for w in (wires.width(layer, first, second), placed.pad_width(layer, first, second)) if w]
                    width = max(widths) if widths else None
                    # The solver joins each cell to its rail, and to its
                    # neighbours, by short segments from points of the
                    # cells' supply pins. Such a join is taken at the
                    # narrower of the two shapes that it starts and ends on.
                    if width is None and cell_pins:
                        width = joins.join_width(layer, first, second)
                        cell_joins += width is not None
                    # A segment on no wire, via pad or supply pin is taken
                    # at the layer's least width, which overstates it.
                    if width is None:
                        width = layers[layer]["width"]
                        guessed += 1
                    density, unit = milliamperes / width, "mA/um"
                else:
                    layer = cut_between(order, layers, first_layer, second_layer)
                    if layer is None:
                        unparsed += 1
                        continue
                    bottom = min(first_layer, second_layer, key=order.index)
                    via = placed.find(bottom, first)
                    if via is None:
                        guessed += 1
                        density, unit = milliamperes, "mA/cut"
                    else:
                        through[via] = through.get(via, 0.0) + milliamperes
                        continue
                limit = layers[layer]["limit"]
                if limit is None:
                    unparsed += 1
                    continue
                share = density / limit
                if share > worst.get(layer, (-1,))[0]:
                    worst[layer] = (share, density, limit, unit, first)

        # The solver splits a via array over several segments, so their sum
        # is shared by all cuts of the array.
        for via, milliamperes in through.items():
            layer, cuts, at = placed.cut_layer[via], placed.cuts[via], placed.centres[via]
            share = milliamperes / cuts / layers[layer]["limit"]
            if share > worst.get(layer, (-1,))[0]:
                worst[layer] = (share, milliamperes / cuts, layers[layer]["limit"], "mA/cut", at)

        check(segments > 0 and unparsed == 0, f"{net}: {segments} segments read, {unparsed} not understood")
        for layer in sorted(worst, key=order.index):
            share, density, limit, unit, (x, y) = worst[layer]
            check(share <= args.share, f"{net} {layer}: {100 * share:.1f}% of the limit ({density:.3g} of {limit:g} {unit}) "
                                       f"at ({x:.2f}, {y:.2f}), at {args.load:g} times the workload, at most {100 * args.share:.0f}%")
        if cell_joins:
            print(f"note: {net}: {cell_joins} short joins from a cell's supply pin, taken at the narrower shape at their ends")
        if guessed:
            print(f"note: {net}: {guessed} segments on no wire, via or supply pin, taken at the least width or one cut")
    print(f"current density: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
