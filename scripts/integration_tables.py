#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import pathlib
import re
import sys
import textwrap

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
EDGES = ["north", "east", "south", "west"]
SUPPLY_USES = {"POWER", "GROUND"}


def sha256(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise ValueError(f"the DEF has no {name} section")
    return match.group(1)


def read_pins(text, scale):
    """Every shape of every port, in microns, with its direction and use."""
    pins = []
    for item in re.split(r";\s*\n", section(text, "PINS")):
        head = re.match(r"\s*- (\S+) \+ NET (\S+)", item)
        if not head:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", item)
        use = re.search(r"\+ USE (\w+)", item)
        ports = re.split(r"\+ PORT", item)[1:] or [item]
        for port in ports:
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not layer or not place:
                raise ValueError(f"port {head.group(1)} has no placed shape")
            x, y = int(place.group(1)), int(place.group(2))
            turn = ORIENT[place.group(3)]
            corners = [turn(int(layer.group(2)), int(layer.group(3))), turn(int(layer.group(4)), int(layer.group(5)))]
            box = [min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                   max(c[0] for c in corners) + x, max(c[1] for c in corners) + y]
            pins.append({"name": head.group(1), "direction": direction.group(1) if direction else "",
                         "use": use.group(1) if use else "SIGNAL", "layer": layer.group(1),
                         "box": [v / scale for v in box]})
    return pins


def edge_of(box, width, height):
    left, bottom, right, top = box
    touching = [edge for edge, hit in (("west", left <= 0), ("east", right >= width), ("south", bottom <= 0),
                                       ("north", top >= height)) if hit]
    return touching[0] if len(touching) == 1 else None


def read_lef_pins(path):
    """Port rectangles of every pin of a block abstract, in microns."""
    pins = {}
    pin = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if words[:1] == ["PIN"]:
            pin = words[1]
            pins[pin] = []
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] == ["RECT"]:
            pins[pin].append((layer, tuple(round(float(v), 3) for v in words[1:5])))
        elif pin and words[:2] == ["END", pin]:
            pin = None
    return pins


def read_sources(tcl):
    """Supply sources of an IR-drop run: layer and box in microns."""
    match = re.search(r"^set ::so::sources \[list (.*)\]$", tcl, re.M)
    if not match:
        raise ValueError("the IR-drop run names no supply sources")
    found = re.findall(r'\[list "(\S+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', match.group(1))
    return [(layer, tuple(int(v) / 1000 for v in box)) for layer, *box in found]


def tap_currents(current_csv, sources):
    """Current into the grid at each source: every segment from a node on the source to a node off it."""
    def on(layer, x, y, source):
        name, (left, bottom, right, top) = source
        return layer == name and left - 1e-6 <= x <= right + 1e-6 and bottom - 1e-6 <= y <= top + 1e-6

    totals = [0.0] * len(sources)
    with open(current_csv) as stream:
        reader = csv.reader(stream)
        next(reader)
        for layer0, x0, y0, layer1, x1, y1, current in reader:
            x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
            for index, source in enumerate(sources):
                if on(layer0, x0, y0, source) != on(layer1, x1, y1, source):
                    totals[index] += abs(float(current))
    return totals


def bus_label(name, bits):
    if not bits:
        return name
    return f"{name}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"{name}[{bits[0]}]"


def table(headers, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Pin map, supply taps and layers of the top for the integration notes.")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
    parser.add_argument("--lef", required=True, help="the top's abstract from the hand-off")
    parser.add_argument("--ir", required=True, help="IR-drop folder of the top's sign-off run")
    parser.add_argument("--report", required=True, help="report of that sign-off run")
    parser.add_argument("--insertion", action="append", default=[], help="CORNER=the top's insertion file of the corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LAYOUT
    text = pathlib.Path(args.def_path).read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) / scale for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    width, height = die[2] - die[0], die[3] - die[1]
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    def_hash = sha256(args.def_path)
    pins = read_pins(text, scale)
    problems = []

    # The abstract must show each port where the layout has it.
    lef_pins = read_lef_pins(args.lef)
    for pin in pins:
        shapes = lef_pins.get(pin["name"], [])
        if (pin["layer"], tuple(round(v, 3) for v in pin["box"])) not in shapes:
            problems.append(f"{pin['name']}: the abstract has no {pin['layer']} shape at {pin['box']}")
    extra = sorted(set(lef_pins) - {pin["name"] for pin in pins})
    problems += [f"{name}: in the abstract, not in the layout" for name in extra]

    # PIN MAP
    groups = {}
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            continue
        edge = edge_of(pin["box"], width, height)
        if edge is None:
            problems.append(f"{pin['name']} lies on no single edge")
            continue
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        key = (edge, base, pin["layer"], pin["direction"])
        along = (pin["box"][0] + pin["box"][2]) / 2 if edge in ("north", "south") else (pin["box"][1] + pin["box"][3]) / 2
        size = (pin["box"][2] - pin["box"][0], pin["box"][3] - pin["box"][1])
        group = groups.setdefault(key, {"bits": [], "along": [], "sizes": set()})
        group["bits"] += [bit] if bit is not None else []
        group["along"].append(along)
        group["sizes"].add(size)
    pin_rows = []
    for (edge, base, layer, direction), group in sorted(groups.items(),
                                                        key=lambda item: (EDGES.index(item[0][0]), min(item[1]["along"]))):
        along = sorted(group["along"])
        pitch = min((b - a for a, b in zip(along, along[1:])), default=None)
        sizes = ", ".join(sorted({f"{w:.2f} x {h:.2f}" for w, h in group["sizes"]}))
        pin_rows.append([edge, f"``{bus_label(base, group['bits'])}``", direction.lower(), layer, str(len(along)),
                         f"{along[0]:.2f}" if len(along) == 1 else f"{along[0]:.2f} to {along[-1]:.2f}",
                         f"{pitch:.2f}" if pitch else "single", sizes])

    # SUPPLY TAPS
    if not pathlib.Path(args.report).is_file() or not pathlib.Path(args.ir).is_dir():
        print(f"FAIL: no sign-off run at {args.report} and {args.ir}; run make signoff on this layout first")
        print(f"integration tables: 1 failed, {args.out} not written")
        return 1
    report = json.loads(pathlib.Path(args.report).read_text())
    signed_hash = next((value for key, value in report.get("inputs", {}).items() if key.endswith(f"{design}.def")), None)
    ir = pathlib.Path(args.ir)
    tap_rows = []
    net_rows = []
    # The ground net's run gives 0 V, so both nets take the supply of the other.
    volts = max((float(v) for v in re.findall(r"Supply voltage\s*:\s*(\S+) V",
                                              "".join(p.read_text() for p in sorted(ir.glob("*.log"))))), default=0.0)
    if volts <= 0:
        problems.append("the IR-drop run gives no supply voltage")
    for net in sorted({pin["name"] for pin in pins if pin["use"] in SUPPLY_USES}):
        for required in (f"{net}.tcl", f"{net}.current.csv", f"{net}.log"):
            if not (ir / required).is_file():
                problems.append(f"the IR-drop run has no {required}")
        if any("IR-drop run" in problem for problem in problems):
            continue
        sources = read_sources((ir / f"{net}.tcl").read_text())
        taps = [pin for pin in pins if pin["name"] == net]
        matched = []
        for tap in taps:
            hit = [index for index, (layer, box) in enumerate(sources)
                   if layer == tap["layer"] and all(abs(a - b) < 0.001 for a, b in zip(box, tap["box"]))]
            if len(hit) != 1:
                problems.append(f"{net} tap on {tap['layer']} at {tap['box']} is no source of the IR-drop run")
            matched.append(hit[0] if len(hit) == 1 else None)
        if len(sources) != len(taps):
            problems.append(f"{net}: {len(taps)} taps in the layout, {len(sources)} sources in the IR-drop run")
        currents = tap_currents(ir / f"{net}.current.csv", sources)
        log = (ir / f"{net}.log").read_text()
        power = float(re.search(r"Total power\s*:\s*(\S+) W", log).group(1))
        drop = re.search(r"Worstcase IR drop\s*:\s*(\S+) V", log).group(1)
        percent = re.search(r"Percentage drop\s*:\s*(\S+) %", log).group(1)
        total = sum(currents)
        expected = power / volts
        if abs(total - expected) > 0.01 * expected:
            problems.append(f"{net}: the taps carry {total * 1000:.1f} mA, the run's power asks {expected * 1000:.1f} mA")
        for tap, index in sorted(zip(taps, matched), key=lambda item: (-item[0]["box"][1], item[0]["box"][0])):
            left, bottom, right, top = tap["box"]
            current = currents[index] if index is not None else 0.0
            tap_rows.append([net, edge_of(tap["box"], width, height) or ("north" if bottom > height / 2 else "south"),
                             f"{(left + right) / 2:.2f}, {(bottom + top) / 2:.2f}", f"{right - left:.2f} x {top - bottom:.2f}",
                             tap["layer"], f"{current * 1000:.1f}", f"{100 * current / total:.1f}"])
        net_rows.append([net, str(len(taps)), f"{total * 1000:.1f}", f"{float(drop) * 1000:.1f}", percent])

    # LAYERS
    nets = section(text, "NETS")
    specials = section(text, "SPECIALNETS")
    signal_layers = {}
    for layer, points in re.findall(r"(?:ROUTED|NEW) (\w+)((?: \( [-\d*]+ [-\d*]+ \))+)", nets):
        path = re.findall(r"\( ([-\d*]+) ([-\d*]+) \)", points)
        length = 0
        for (x0, y0), (x1, y1) in zip(path, path[1:]):
            length += abs(int(y1) - int(y0)) if x1 == "*" else abs(int(x1) - int(x0))
        signal_layers[layer] = signal_layers.get(layer, 0) + length / scale
    supply_layers = {}
    for layer in re.findall(r"(?:ROUTED|NEW) (\w+) \d+", specials):
        supply_layers[layer] = supply_layers.get(layer, 0) + 1
    obstructed = set(re.findall(r"^\s+LAYER (\w+) ;", pathlib.Path(args.lef).read_text().split("\n  OBS", 1)[-1], re.M))
    blockages = re.findall(r"- LAYER (\w+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES"))
    keepout = {layer: tuple(int(v) / scale for v in box) for layer, *box in blockages}
    layer_order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    layer_rows = []
    for layer in layer_order:
        box = keepout.get(layer)
        layer_rows.append([layer, f"{signal_layers.get(layer, 0):,.0f}", str(supply_layers.get(layer, 0)),
                           "yes" if layer in obstructed else "no",
                           f"{box[0]:.2f}, {box[1]:.2f} to {box[2]:.2f}, {box[3]:.2f}" if box else "none"])

    # CLOCK INSERTION
    insertion = {}
    for entry in args.insertion:
        corner, path = entry.split("=", 1)
        if not pathlib.Path(path).is_file():
            problems.append(f"no insertion file {path}")
            continue
        words = pathlib.Path(path).read_text().split()
        insertion[corner] = dict(zip(words[::2], words[1::2]))
    clock_names = sorted({clock for values in insertion.values() for clock in values})
    insertion_rows = [[f"``{clock}``"] + [f"{float(insertion[c][clock]):.3f}" if clock in insertion[c] else "none"
                                          for c in insertion] for clock in clock_names]
    if args.insertion and not insertion_rows:
        problems.append("the insertion files name no clock")

    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        print(f"integration tables: {len(problems)} failed, {args.out} not written")
        return 1

    # TABLES
    power_figure = report.get("figures", {}).get("power_mw")
    ir_text = f"the IR-drop analysis of the top's sign-off run (verdict {report.get('verdict')}" + (
        f", {power_figure:.1f} mW on the workload at the typical corner" if power_figure else "") + ")"
    same = "the same file" if signed_hash == def_hash else (
        f"a DEF with sha256 ``{signed_hash[:12]}``" if signed_hash else "a DEF the report does not name")
    lines = [
        f".. Generated by make integration-tables (scripts/integration_tables.py) from the top's final layout",
        f"   and the IR-drop run of its sign-off. Do not edit; run the target again after a new layout or sign-off.",
        "",
        *textwrap.wrap(f"The tables below were generated from the final DEF of ``{design}`` (sha256 "
                       f"``{def_hash[:12]}``, {width:.2f} x {height:.2f} um) and its abstract in the hand-off. "
                       f"The tap currents come from {ir_text}, which read {same}. Every tap of the DEF was matched "
                       f"by position to a source of that run.", 100),
        "",
        "Pin map",
        "~~~~~~~",
        "",
        "Positions are the pin centres along the edge, x on the north and south edges and y on the east and",
        "west edges, from the south-west corner of the outline. Every pin touches the outline.",
        "",
    ]
    lines += table(["Edge", "Port", "Direction", "Layer", "Pins", "Position (um)", "Least pitch (um)", "Pin (um)"],
                   pin_rows)
    if insertion_rows:
        lines += ["Clock insertion", "~~~~~~~~~~~~~~~", "",
                  "Mean clock arrival at the top's own registers in ns, as the hand-off's insertion files give it",
                  "for each corner. The port budgets count from this arrival.", ""]
        lines += table(["Clock"] + [f"{corner}" for corner in insertion], insertion_rows)
    lines += ["Supply taps", "~~~~~~~~~~~", ""]
    lines += table(["Net", "Edge", "Centre x, y (um)", "Size (um)", "Layer", "Current (mA)", "Share of net (%)"],
                   tap_rows)
    lines += table(["Net", "Taps", "Current (mA)", "Worst drop (mV)", "Worst drop (%)"], net_rows)
    lines += ["Layers", "~~~~~~", "",
              "Signal wire length and supply shapes on each layer of the final DEF, whether the abstract",
              "obstructs the layer, and the keep-out's routing blockage on it.", ""]
    lines += table(["Layer", "Signal wire (um)", "Supply shapes", "Obstructed in the abstract", "Keep-out blockage (um)"],
                   layer_rows)
    pathlib.Path(args.out).write_text("\n".join(lines).rstrip() + "\n")
    print(f"integration tables: {len(pin_rows)} pin groups, {len(tap_rows)} supply taps, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
