import re

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_vias(text):
    """Cut count of every via that the DEF defines, by name."""
    vias = {}
    for item in re.split(r";\s*\n", section(text, "VIAS")):
        words = item.split()
        if len(words) < 2 or words[0] != "-":
            continue
        rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", item)
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", item)
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        size = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", item)
        spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", item)
        enclosure = re.search(r"\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", item)
        half = None
        if size and layers:
            gaps = [int(v) for v in spacing.groups()] if spacing else [0, 0]
            rims = [int(v) for v in enclosure.groups()] if enclosure else [0, 0, 0, 0]
            half = ((columns * int(size.group(1)) + (columns - 1) * gaps[0]) / 2 + max(rims[0], rims[2]),
                    (rows * int(size.group(2)) + (rows - 1) * gaps[1]) / 2 + max(rims[1], rims[3]))
        vias[words[1]] = {"cuts": rows * columns if layers else None, "half": half, "units": "dbu",
                          "bottom": layers.group(1) if layers else None, "top": layers.group(3) if layers else None}
    return vias


def read_lef_vias(path):
    """Cut count and layers of the technology LEF's fixed vias."""
    vias = {}
    layer_types = {}
    name = None
    current = None
    for line in open(path):
        words = line.split()
        words[:1] = [word.upper() for word in words[:1]]
        if words[:1] == ["LAYER"] and name is None and len(words) == 2:
            current = words[1]
        elif words[:1] == ["TYPE"] and current and name is None:
            layer_types[current] = words[1].rstrip(";")
        elif words[:1] == ["VIA"] and len(words) >= 2:
            name = words[1]
            vias[name] = {"layers": [], "cuts": 0, "half": (0.0, 0.0)}
        elif name and words[:1] == ["LAYER"]:
            current = words[1].rstrip(";")
            vias[name]["layers"].append(current)
        elif name and words[:1] == ["RECT"]:
            values = [abs(float(v.rstrip(';'))) for v in words[1:5]]
            vias[name]["half"] = tuple(max(a, b) for a, b in zip(vias[name]["half"], (max(values[0], values[2]), max(values[1], values[3]))))
            vias[name]["cuts"] += layer_types.get(current) == "CUT"
        elif name and words[:2] == ["END", name]:
            name = None
            current = None
    return {via: {"cuts": v["cuts"] or None, "half": v["half"], "units": "um",
                  "bottom": next((layer for layer in v["layers"] if layer_types.get(layer) == "ROUTING"), None),
                  "top": next((layer for layer in reversed(v["layers"]) if layer_types.get(layer) == "ROUTING"), None)}
            for via, v in vias.items()}


def read_special_nets(text, scale=None):
    """Wires as rectangles and placed vias of every special net, in microns.

    Each path segment becomes a rectangle extended by half its width at both
    ends, as the DEF reader draws it.
    """
    if scale is None:
        scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = {}
    for item in re.split(r";\s*\n", section(text, "SPECIALNETS")):
        item = item.strip()
        if not item.startswith("-"):
            continue
        name = item.split()[1]
        net = nets.setdefault(name, {"wires": [], "vias": [], "unread": []})
        for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", item)[1:]:
            part = re.split(r"\+\s*(?:USE|WEIGHT|SOURCE|ORIGINAL|PATTERN|FIXEDBUMP|PROPERTY|VOLTAGE)\b", part)[0]
            words = part.split()
            if len(words) < 2 or not re.fullmatch(r"\d+", words[1]):
                net["unread"].append(part.strip()[:80])
                continue
            layer, width = words[0], int(words[1]) / scale
            rect = re.search(r"\+\s*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
            if rect:
                left, bottom, right, top = (int(v) / scale for v in rect.groups())
                net["wires"].append({"layer": layer, "width": min(right - left, top - bottom),
                                     "box": (min(left, right), min(bottom, top), max(left, right), max(bottom, top))})
                continue
            points = []
            x = y = None
            for match in POINT.finditer(part):
                x = x if match.group(1) == "*" else int(match.group(1)) / scale
                y = y if match.group(2) == "*" else int(match.group(2)) / scale
                points.append((x, y))
            if not points:
                net["unread"].append(part.strip()[:80])
                continue
            tail = part[part.rindex(")") + 1:].split()
            if tail and not tail[0].startswith("+"):
                net["vias"].append({"name": tail[0], "at": points[-1], "layer": layer})
            half = width / 2
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                net["wires"].append({"layer": layer, "width": width,
                                     "box": (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)})
    return nets


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_pin_shapes(text, scale):
    """Placed rectangles of the supply pins, by net."""
    shapes = {}
    for item in re.split(r";\s*\n", section(text, "PINS")):
        net = re.search(r"\+\s*NET\s+(\S+)", item)
        if not net or not re.search(r"\+\s*USE\s+(POWER|GROUND)", item):
            continue
        for port in re.split(r"\+\s*PORT\b", item):
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not place:
                continue
            x, y, turn = int(place.group(1)), int(place.group(2)), ORIENTATIONS[place.group(3)]
            for layer, *box in re.findall(r"\+\s*LAYER\s+(\S+)[^(]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                corners = [turn(int(box[0]), int(box[1])), turn(int(box[2]), int(box[3]))]
                xs = [x + cx for cx, _ in corners]
                ys = [y + cy for _, cy in corners]
                shapes.setdefault(net.group(1), []).append(
                    {"layer": layer, "box": (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)})
    return shapes


def read_macro_supply_pins(path):
    """Size and supply pin rectangles of every macro in a LEF, in microns."""
    macros = {}
    macro = pin = layer = None
    use = None
    shapes = []
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            macros[macro] = {"size": None, "pins": {}}
        elif macro and words[0] == "SIZE":
            macros[macro]["size"] = (float(words[1]), float(words[3]))
        elif macro and words[0] == "PIN":
            pin, use, layer, shapes = words[1], None, None, []
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT" and layer:
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
        elif pin and words[:2] == ["END", pin]:
            if use in ("POWER", "GROUND"):
                macros[macro]["pins"][pin] = shapes
            pin = None
        elif macro and words[:2] == ["END", macro]:
            macro = None
    return macros


def read_components(text, scale):
    """Name, master, lower-left corner in microns and orientation of every placed component."""
    found = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             section(text, "COMPONENTS"), re.M):
        name, master, x, y, orientation = match.groups()
        found.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orientation))
    return found


def read_supply_connections(text):
    """The instance pins that each special net joins, by net."""
    connections = {}
    for item in re.split(r";\s*\n", section(text, "SPECIALNETS")):
        item = item.strip()
        if not item.startswith("-"):
            continue
        head = re.split(r"\+", item, maxsplit=1)[0]
        connections[item.split()[1]] = {(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)}
    return connections


def macro_supply_wires(text, scale, macros):
    """Placed supply pin rectangles of the macros, by the special net that joins them."""
    wires = {}
    for net, _, shape in placed_supply_pins(text, scale, macros):
        wires.setdefault(net, []).append(shape)
    return wires


def placed_supply_pins(text, scale, macros):
    """Net, instance pin and placed rectangle of every supply pin shape of the given masters."""
    placed = {"N": lambda x, y, w, h: (x, y), "S": lambda x, y, w, h: (w - x, h - y),
              "FN": lambda x, y, w, h: (w - x, y), "FS": lambda x, y, w, h: (x, h - y)}
    joined = read_supply_connections(text)
    net_of = {}
    for net, pins in joined.items():
        for key in pins:
            net_of.setdefault(key, net)
    for name, master, x, y, orientation in read_components(text, scale):
        if master not in macros or not macros[master]["pins"]:
            continue
        if orientation not in placed:
            raise ValueError(f"{name}: orientation {orientation} of a macro with supply pins is not handled")
        width, height = macros[master]["size"]
        for pin, shapes in macros[master]["pins"].items():
            net = net_of.get((name, pin), net_of.get(("*", pin)))
            if net is None:
                continue
            for layer, (left, bottom, right, top) in shapes:
                corners = [placed[orientation](left, bottom, width, height), placed[orientation](right, top, width, height)]
                xs = [x + cx for cx, _ in corners]
                ys = [y + cy for _, cy in corners]
                yield net, (name, pin), {"layer": layer, "width": min(right - left, top - bottom),
                                         "box": (min(xs), min(ys), max(xs), max(ys))}
