#!/usr/bin/env python3
import argparse
import os
import re
import sys

PLATFORM_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
SRAM_LEF_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")

# TARGETS
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.015
ASPECT = 1.25
ASPECT_TOLERANCE = 0.03
CHAIN_BALANCE = 0.03
CHAINS = {"eq_feedline": 6, "eq_top": 4}
SIGNAL_LAYERS = ("Metal2", "Metal5")
SUPPLY_PIN_LAYER = {"eq_feedline": "TopMetal1", "eq_top": "TopMetal2"}
CLOCK_PIN_WINDOW = 20.0
DAC_PIN_WINDOW = 80.0
NORTH_GROUPS = [
    ("configuration", r"cfg_"),
    ("envelope", r"env_"),
    ("clock and reset", r"(clk_core|rst_core_n)$"),
    ("calibration", r"cal_"),
    ("MBIST", r"(bist_|sram_hold$)"),
    ("scan and test", r"(scan_|test_mode$)"),
]


def plain(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in re.split(r";\s*\n", match.group(1)) if item.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    scale = design["units"]
    box = [float(v) / scale for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = box
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    design["rows"] = [[float(v) for v in row[1:]] for row in rows]

    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        components[plain(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for item in statements(text, "PINS"):
        name = plain(item.split()[1])
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        layers = re.findall(r"\+\s+LAYER\s+(\w+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", item)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
            "direction": direction.group(1) if direction else None,
        }
    design["pins"] = pins

    connections = {}
    for item in statements(text, "NETS"):
        net = plain(item.split()[1])
        for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item):
            connections[(plain(component), pin)] = net
    design["connections"] = connections
    return design


def core_box(design):
    rows = design["rows"]
    left = min(row[0] for row in rows)
    bottom = min(row[1] for row in rows)
    right = max(row[0] + row[2] * row[4] for row in rows)
    top = max(row[1] for row in rows)
    return [v / design["units"] for v in (left, bottom, right, top)]


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"input": plain(words[2]), "output": plain(words[3]), "elements": []})
        else:
            chains[-1]["elements"].append((words[0], plain(words[1]), words[2]))
    return chains


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print("%-26s %s  %s" % (name, "pass" if passed else "FAIL", detail))
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--def", dest="def_file", required=True, help="the placed level")
    parser.add_argument("--floorplan-def", help="the level after the floorplan, before placement")
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    design = read_def(args.def_file)
    lefs = [os.path.join(PLATFORM_DIR, "lef/sg13g2_stdcell.lef")]
    lefs += [os.path.join(SRAM_LEF_DIR, name) for name in sorted(os.listdir(SRAM_LEF_DIR))]
    areas = read_lef_sizes(lefs)
    report = Report()

    # OUTLINE AND UTILIZATION
    die_left, die_bottom, die_right, die_top = design["die"]
    width = die_right - die_left
    height = die_top - die_bottom
    aspect = height / width
    report.check("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 "%.1f x %.1f um, height/width %.3f (target %.2f)" % (width, height, aspect, ASPECT))

    core_left, core_bottom, core_right, core_top = core_box(design)
    core_area = (core_right - core_left) * (core_top - core_bottom)
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in areas})
    report.check("cell masters", not unknown, ", ".join(unknown[:5]))

    def utilization(def_design):
        used = sum(areas.get(c["master"], 0.0) for c in def_design["components"].values()
                   if not c["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
        return used / core_area

    if args.floorplan_def:
        floorplan_utilization = utilization(read_def(args.floorplan_def))
        report.check("floorplan utilization", abs(floorplan_utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     "%.1f%% of the core after the scan swap (target %.0f%%)" % (
                         100 * floorplan_utilization, 100 * UTILIZATION))
    placed_utilization = utilization(design)
    report.check("placed utilization", placed_utilization < 0.75,
                 "%.1f%% of the core after placement and repair" % (100 * placed_utilization))

    # MACROS
    band = float(settings.get("NORTH_BAND", 0))
    channel = float(settings.get("SRAM_CHANNEL", 0))
    macros = {name: c for name, c in design["components"].items() if c["master"].startswith("RM_IHPSG13")}
    for name, macro in sorted(macros.items()):
        report.check("macro %s" % name, macro["status"] in ("FIXED", "FIRM") and macro["orient"] == "N",
                     "%s %s at (%.2f, %.2f); pins face south only in orientation N" % (
                         macro["master"], macro["status"], macro["x"], macro["y"], ))
    if args.level == "eq_feedline":
        by_master = {m["master"]: m for m in macros.values()}
        coefficient = by_master.get(settings.get("COEFFICIENT_SRAM"))
        delay = by_master.get(settings.get("DELAY_SRAM"))
        report.check("SRAMs present", coefficient is not None and delay is not None and len(macros) == 2,
                     "%d macros" % len(macros))
        if coefficient and delay:
            sram_height = areas[coefficient["master"]] / 702.83
            coefficient_top = coefficient["y"] + sram_height
            report.check("coefficient SRAM", abs(coefficient["x"] - core_left) < 0.01 and
                         0 <= die_top - coefficient_top - band < 3.78 + 0.01,
                         "flush west at x %.2f, %.1f um below the north edge (band %.0f um)" % (
                             coefficient["x"], die_top - coefficient_top, band))
            delay_top = delay["y"] + areas[delay["master"]] / 419.95
            gap = coefficient["y"] - delay_top
            report.check("delay-line SRAM", abs(delay["x"] - core_left) < 0.01 and gap >= channel >= 40,
                         "flush west at x %.2f, channel %.1f um (at least %.0f)" % (delay["x"], gap, channel))

    # PINS
    signal_pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    unplaced = [n for n, p in signal_pins.items() if p["x"] is None]
    report.check("pins placed", not unplaced, ", ".join(unplaced[:5]))
    low, high = SIGNAL_LAYERS
    allowed = ["Metal%d" % k for k in range(int(low[-1]), int(high[-1]) + 1)]
    wrong_layer = [n for n, p in signal_pins.items() if any(layer not in allowed for layer in p["layers"])]
    report.check("pin layers", not wrong_layer, ", ".join(wrong_layer[:5]))
    supply_layer = SUPPLY_PIN_LAYER[args.level]
    supply = {n: p for n, p in design["pins"].items() if p["use"] in ("POWER", "GROUND")}
    report.check("supply pins", sorted(supply) == ["VDD", "VSS"] and
                 all(set(p["layers"]) == {supply_layer} for p in supply.values()),
                 "%s on %s" % (", ".join(sorted(supply)), supply_layer))
    if args.level == "eq_feedline":
        middle = (die_left + die_right) / 2
        north = sorted((p["x"], n) for n, p in signal_pins.items() if p["y"] is not None and p["y"] >= die_top - 1)
        south = [n for n, p in signal_pins.items() if p["y"] is not None and p["y"] <= die_bottom + 1]
        misplaced = [n for n, p in signal_pins.items()
                     if (n.startswith("dac_data") and n not in south) or
                     (not n.startswith("dac_data") and n not in {name for _, name in north})]
        report.check("pin sides", not misplaced, "dac_data south, all else north; wrong: %s" % ", ".join(misplaced[:5]))
        labels = []
        for _, name in north:
            label = next((group for group, pattern in NORTH_GROUPS if re.match(pattern, name)), "none")
            if not labels or labels[-1] != label:
                labels.append(label)
        report.check("pin groups", len(labels) == len(set(labels)) and "none" not in labels,
                     "west to east: %s" % ", ".join(labels))
        far = [n for n in ("clk_core", "rst_core_n")
               if n in signal_pins and abs(signal_pins[n]["x"] - middle) > CLOCK_PIN_WINDOW]
        report.check("clock pins", not far, "within %.0f um of x %.1f" % (CLOCK_PIN_WINDOW, middle))
        dac_far = [n for n in south if abs(signal_pins[n]["x"] - middle) > DAC_PIN_WINDOW]
        report.check("DAC pins", not dac_far, "%d within %.0f um of the middle" % (len(south), DAC_PIN_WINDOW))

    # ROUTING LAYERS
    report.check("routing layers", (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")) ==
                 SIGNAL_LAYERS, "%s to %s" % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))

    # SCAN CHAINS
    chains = read_chains(args.chains)
    lengths = [sum(1 for kind, _, _ in chain["elements"] if kind == "flop") for chain in chains]
    report.check("chain count", len(chains) == CHAINS[args.level] == int(settings.get("SCAN_CHAIN_COUNT", 0)),
                 "%d chains (target %d)" % (len(chains), CHAINS[args.level]))
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report.check("chain balance", spread <= CHAIN_BALANCE,
                     "lengths %s, spread %.1f%% (at most %.0f%%)" % (lengths, 100 * spread, 100 * CHAIN_BALANCE))
    scan_flops = {n for n, c in design["components"].items() if c["master"].startswith("sg13g2_sdf")}
    chained = [name for chain in chains for kind, name, _ in chain["elements"] if kind == "flop"]
    report.check("every scan flop chained", set(chained) == scan_flops and len(chained) == len(set(chained)),
                 "%d scan flops, %d chained" % (len(scan_flops), len(chained)))

    # Each link is traced back through the buffers and inverter pairs that
    # placement added, and must not invert.
    connections = design["connections"]
    components = design["components"]
    drivers = {}
    for (component, pin), net in connections.items():
        if pin in ("Q", "X", "Y") or component == "PIN":
            if component == "PIN" and design["pins"].get(pin, {}).get("direction") != "INPUT":
                continue
            drivers[net] = (component, pin)

    def source(net):
        inverted = False
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            component, pin = driver
            master = components.get(component, {}).get("master", "")
            if pin == "X" and re.match(r"sg13g2_(buf|dlygate)", master):
                net = connections.get((component, "A"))
                continue
            if pin == "Y" and master.startswith("sg13g2_inv"):
                net = connections.get((component, "A"))
                inverted = not inverted
                continue
            return None if inverted else driver
        return None

    breaks = []
    missing_lockups = []
    for chain in chains:
        previous = ("PIN", chain["input"])
        previous_clock = None
        previous_kind = None
        for kind, name, clock in chain["elements"]:
            data_pin = "SCD" if kind == "flop" else "D"
            if source(connections.get((name, data_pin))) != previous:
                breaks.append("%s/%s" % (name, data_pin))
            if kind == "flop" and previous_clock is not None and clock != previous_clock and previous_kind != "lockup":
                missing_lockups.append(name)
            previous = (name, "Q")
            previous_clock = clock
            previous_kind = kind
        output_net = connections.get(("PIN", chain["output"]))
        if output_net is None or source(output_net) != previous:
            breaks.append(chain["output"])
    report.check("chain connections", not breaks, "breaks at %s" % ", ".join(breaks[:5]))
    report.check("lockup latches", not missing_lockups,
                 "clock changes without a latch before %s" % ", ".join(missing_lockups[:5]))

    print("%d failed" % report.failures)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
