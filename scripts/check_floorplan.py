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
PARTITION = "eq_feedline"
PARTITION_COUNT = 4
PARTITION_CHAINS = 6
BANK = "RM_IHPSG13_1P_256x64_c2_bm_bist"
CHANNEL_LIMIT = 25.0
KEEPOUT = 250.0
KEEPOUT_CLEARANCE = 30.0
KEEPOUT_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")
TOP_ASPECT_RANGE = (2.0, 3.0)
ROW_HEIGHT = 3.78
DAC_STRIP = 18.90                 # port buffers of the DAC words under the partitions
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


def read_lef_sizes(paths, dimensions=None):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
                if dimensions is not None:
                    dimensions[macro] = (float(words[1]), float(words[3]))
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
            connections[(plain(component), plain(pin))] = net
    design["connections"] = connections

    blockages = []
    for item in statements(text, "BLOCKAGES"):
        kind = re.match(r"-\s+(LAYER\s+\w+|PLACEMENT)", item)
        box = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if kind and box:
            blockages.append({
                "layer": kind.group(1).split()[1] if kind.group(1).startswith("LAYER") else None,
                "soft": "+ SOFT" in item,
                "box": [float(v) / scale for v in box.groups()],
            })
    design["blockages"] = blockages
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
        elif words[0] == "partition":
            chains[-1]["elements"].append((words[0], plain(words[1]), words[2], words[3], words[4], int(words[5])))
        else:
            chains[-1]["elements"].append((words[0], plain(words[1]), words[2]))
    return chains


def covers(outer, inner):
    return (outer[0] <= inner[0] + 0.001 and outer[1] <= inner[1] + 0.001 and
            outer[2] >= inner[2] - 0.001 and outer[3] >= inner[3] - 0.001)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print("%-26s %s  %s" % (name, "pass" if passed else "FAIL", detail))
        if not passed:
            self.failures += 1


def check_top_floorplan(report, design, dimensions, signal_pins):
    die_left, die_bottom, die_right, die_top = design["die"]
    components = design["components"]
    partition_width, partition_height = dimensions[PARTITION]

    # PARTITIONS
    partitions = sorted((c["x"], name, c) for name, c in components.items() if c["master"] == PARTITION)
    names = [name for _, name, _ in partitions]
    report.check("partitions", names == ["u_feedline%d" % k for k in range(PARTITION_COUNT)] and
                 all(c["status"] == "FIXED" and c["orient"] == "N" for _, _, c in partitions),
                 "west to east: %s" % ", ".join(names))
    report.check("partitions on the DAC strip",
                 bool(partitions) and all(abs(c["y"] - die_bottom - DAC_STRIP) < 0.01 for _, _, c in partitions),
                 "at y %s (DAC strip %.2f um)" % (", ".join("%.2f" % c["y"] for _, _, c in partitions), DAC_STRIP))
    channels = [partitions[k + 1][0] - partitions[k][0] - partition_width for k in range(len(partitions) - 1)]
    edges = [partitions[0][0] - die_left, die_right - partitions[-1][0] - partition_width] if partitions else []
    report.check("channels", bool(channels) and all(0 < c <= CHANNEL_LIMIT for c in channels) and
                 all(abs(e) < 0.01 for e in edges),
                 "%s um between partitions (at most %.0f), the outer ones flush with the west and east edges" % (
                     ", ".join("%.2f" % c for c in channels), CHANNEL_LIMIT))

    # CALIBRATION BANKS
    keepout = [die_right - KEEPOUT, die_top - KEEPOUT, die_right, die_top]
    bank_width, bank_height = dimensions[BANK]
    banks = [c for c in components.values() if c["master"] == BANK]
    report.check("calibration banks", len(banks) == 2 and all(
        abs(c["y"] + bank_height - die_top) < 0.01 and c["x"] + bank_width <= keepout[0] for c in banks),
        "%d banks flush north, west of the keep-out" % len(banks))

    # KEEP-OUT
    blocked = {b["layer"] for b in design["blockages"] if b["layer"] and covers(b["box"], keepout)}
    missing = [layer for layer in KEEPOUT_LAYERS if layer not in blocked]
    report.check("keep-out layers", not missing, "Metal1 to Metal4 blocked; missing %s" % ", ".join(missing))
    hard = any(b["layer"] is None and not b["soft"] and covers(b["box"], keepout) for b in design["blockages"])
    units = design["units"]
    rows = [row for row in design["rows"] if overlaps(
        [row[0] / units, row[1] / units, (row[0] + row[2] * row[4]) / units, row[1] / units + ROW_HEIGHT], keepout)]
    report.check("keep-out placement", hard and not rows,
                 "%s placement blockage, %d rows inside" % ("hard" if hard else "no", len(rows)))
    inside = []
    for name, c in components.items():
        if c["x"] is None or c["master"] == PARTITION:
            continue
        width, height = dimensions.get(c["master"], (0.0, 0.0))
        if overlaps([c["x"], c["y"], c["x"] + width, c["y"] + height], keepout):
            inside.append(name)
    report.check("keep-out empty", not inside, "cells inside: %s" % ", ".join(inside[:5]))

    # PIN SIDES
    def side(pin):
        if abs(pin["x"] - die_left) < 1.0:
            return "west"
        if abs(pin["x"] - die_right) < 1.0:
            return "east"
        if abs(pin["y"] - die_bottom) < 1.0:
            return "south"
        return "north" if abs(pin["y"] - die_top) < 1.0 else "inside"

    bank_west = min((c["x"] for c in banks), default=die_right)
    wrong = []
    for name, pin in sorted(signal_pins.items()):
        if pin["x"] is None:
            continue
        where = side(pin)
        dac = re.match(r"dac([0-3])_data", name)
        if re.match(r"(up_|rsp_)", name):
            good = where == "west" and pin["y"] > partition_height
        elif dac:
            left = partitions[int(dac.group(1))][0] if len(partitions) == PARTITION_COUNT else -1.0
            good = where == "south" and left <= pin["x"] <= left + partition_width
        elif re.match(r"(clk_rx|rst_rx_n|adc_)", name):
            good = where == "east" and partition_height < pin["y"] < keepout[1]
        else:
            good = where == "north" and pin["x"] < bank_west
        if not good:
            wrong.append("%s (%s)" % (name, where))
    report.check("pin sides", not wrong,
                 "streams west, DAC words under their partitions, receive east below the keep-out, "
                 "clock, TAP and scan north west of the banks; wrong: %s" % ", ".join(wrong[:5]))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--def", dest="def_file", required=True, help="the placed level")
    parser.add_argument("--floorplan-def", help="the level after the floorplan, before placement")
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-lef", help="the partition abstract, for the top")
    parser.add_argument("--trace-clocks", action="store_true",
                        help="take each chain element's clock from the layout's clock nets, not from the chain file")
    args = parser.parse_args()
    top = args.level == "eq_top"

    settings = read_settings(args.config)
    design = read_def(args.def_file)
    lefs = [os.path.join(PLATFORM_DIR, "lef/sg13g2_stdcell.lef")]
    lefs += [os.path.join(SRAM_LEF_DIR, name) for name in sorted(os.listdir(SRAM_LEF_DIR))]
    if args.partition_lef:
        lefs.append(args.partition_lef)
    dimensions = {}
    areas = read_lef_sizes(lefs, dimensions)
    report = Report()

    # OUTLINE AND UTILIZATION
    die_left, die_bottom, die_right, die_top = design["die"]
    width = die_right - die_left
    height = die_top - die_bottom
    aspect = height / width
    if top:
        low, high = TOP_ASPECT_RANGE
        report.check("aspect", low <= width / height <= high,
                     "%.1f x %.1f um, width/height %.2f (about 2.5)" % (width, height, width / height))
        if PARTITION not in dimensions:
            report.check("partition abstract", False, "no LEF of %s given" % PARTITION)
            print("%d failed" % report.failures)
            return 1
    else:
        report.check("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                     "%.1f x %.1f um, height/width %.3f (target %.2f)" % (width, height, aspect, ASPECT))

    core_left, core_bottom, core_right, core_top = core_box(design)
    core_area = (core_right - core_left) * (core_top - core_bottom)
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in areas})
    report.check("cell masters", not unknown, ", ".join(unknown[:5]))

    # The top's logic region is the strip above the partitions less the
    # keep-out, and its cells include the calibration banks.
    if top:
        partition_width, partition_height = dimensions[PARTITION]
        strip = die_top - die_bottom - DAC_STRIP - partition_height
        core_area = width * strip - KEEPOUT * KEEPOUT

    def utilization(def_design):
        used = sum(areas.get(c["master"], 0.0) for c in def_design["components"].values()
                   if not c["master"].startswith(("sg13g2_fill", "sg13g2_decap")) and c["master"] != PARTITION)
        return used / core_area

    # The outlines are derived from 54% of the routed cell area, so the target
    # applies to the layout under check. The figure after the scan swap is
    # given beside it.
    placed_utilization = utilization(design)
    floorplan_note = ""
    if args.floorplan_def:
        floorplan_note = ", %.1f%% after the scan swap" % (100 * utilization(read_def(args.floorplan_def)))
    if top:
        least = KEEPOUT + KEEPOUT_CLEARANCE
        bound = least <= strip < least + ROW_HEIGHT + 0.01 and placed_utilization < UTILIZATION
        report.check("utilization",
                     abs(placed_utilization - UTILIZATION) <= UTILIZATION_TOLERANCE or bound,
                     "%.1f%% of the logic region (%.0f um2)%s (target %.0f%%)%s" % (
                         100 * placed_utilization, core_area, floorplan_note, 100 * UTILIZATION,
                         ", strip %.2f um held at its least, keep-out plus %.0f um" % (strip, KEEPOUT_CLEARANCE)
                         if bound else ", strip %.2f um" % strip))
    else:
        report.check("utilization", abs(placed_utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     "%.1f%% of the core%s (target %.0f%%)" % (
                         100 * placed_utilization, floorplan_note, 100 * UTILIZATION))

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

    if top:
        check_top_floorplan(report, design, dimensions, signal_pins)

    # ROUTING LAYERS
    report.check("routing layers", (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")) ==
                 SIGNAL_LAYERS, "%s to %s" % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))

    # SCAN CHAINS
    # At the top, chains beyond its own run through one partition chain each.
    chains = read_chains(args.chains)
    lengths = [sum(1 if element[0] == "flop" else element[5] if element[0] == "partition" else 0
                   for element in chain["elements"]) for chain in chains]
    own = int(settings.get("SCAN_CHAIN_COUNT", 0))
    expected = CHAINS[args.level] + (PARTITION_COUNT * PARTITION_CHAINS if top else 0)
    through = [chain["input"] for chain in chains if any(e[0] == "partition" for e in chain["elements"])]
    report.check("chain count", len(chains) == expected and own == CHAINS[args.level] and
                 len(through) == len(chains) - own,
                 "%d chains, %d through partitions (target %d, %d of them own)" % (
                     len(chains), len(through), expected, CHAINS[args.level]))
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report.check("chain balance", spread <= CHAIN_BALANCE,
                     "lengths %d to %d, spread %.1f%% (at most %.0f%%)" % (
                         min(lengths), max(lengths), 100 * spread, 100 * CHAIN_BALANCE))
    scan_flops = {n for n, c in design["components"].items() if c["master"].startswith("sg13g2_sdf")}
    chained = [element[1] for chain in chains for element in chain["elements"] if element[0] == "flop"]
    report.check("every scan flop chained", set(chained) == scan_flops and len(chained) == len(set(chained)),
                 "%d scan flops, %d chained" % (len(scan_flops), len(chained)))
    test_clock = [element[1] for chain in chains for element in chain["elements"] if element[2] == "tck"]
    report.check("no tck flop chained", not test_clock, ", ".join(test_clock[:5]))

    # Each link is traced back through the buffers and inverter pairs that
    # placement added, and must not invert.
    connections = design["connections"]
    components = design["components"]
    drivers = {}
    for (component, pin), net in connections.items():
        partition_output = components.get(component, {}).get("master") == PARTITION and pin.startswith("scan_out")
        if pin in ("Q", "X", "Y") or component == "PIN" or partition_output:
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

    # CLOCK SOURCES
    # A clock pin is traced back through buffers, inverters and clock gates to
    # the port that drives it.
    clock_drivers = {}
    for (component, pin), net in connections.items():
        if pin in ("X", "Y", "GCLK") or (component == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT"):
            clock_drivers[net] = (component, pin)

    def clock_source(component, pin):
        net = connections.get((component, pin))
        for _ in range(64):
            driver = clock_drivers.get(net)
            if driver is None:
                return None
            name, output = driver
            if name == "PIN":
                return output
            master = components.get(name, {}).get("master", "")
            if re.match(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)", master):
                net = connections.get((name, "A"))
            elif re.match(r"sg13g2_s?lgcp", master):
                net = connections.get((name, "CLK"))
            else:
                return None
        return None

    clock_pins = {"flop": "CLK", "lockup": "GATE_N", "partition": "clk_core"}
    wrong_clocks = []
    untraced = []

    breaks = []
    missing_lockups = []
    for chain in chains:
        previous = ("PIN", chain["input"])
        previous_clock = None
        previous_kind = None
        for element in chain["elements"]:
            kind, name, clock = element[:3]
            if args.trace_clocks:
                traced = clock_source(name, clock_pins[kind])
                if traced is None:
                    untraced.append(name)
                elif traced != clock:
                    wrong_clocks.append("%s (%s, listed %s)" % (name, traced, clock))
                    clock = traced
            data_pin = {"flop": "SCD", "lockup": "D", "partition": element[3] if kind == "partition" else ""}[kind]
            if source(connections.get((name, data_pin))) != previous:
                breaks.append("%s/%s" % (name, data_pin))
            if kind == "flop" and previous_clock is not None and clock != previous_clock and previous_kind != "lockup":
                missing_lockups.append(name)
            elif kind == "flop" and previous_kind == "partition":
                missing_lockups.append(name)
            if kind == "partition" and previous_kind not in (None, "lockup"):
                missing_lockups.append("%s/%s" % (name, element[3]))
            previous = (name, element[4] if kind == "partition" else "Q")
            previous_clock = clock
            previous_kind = kind
        output_net = connections.get(("PIN", chain["output"]))
        if output_net is None or source(output_net) != previous:
            breaks.append(chain["output"])
    report.check("chain connections", not breaks, "breaks at %s" % ", ".join(breaks[:5]))
    if args.trace_clocks:
        report.check("chain clocks", not wrong_clocks and not untraced,
                     "%d elements on another clock than listed: %s; %d untraced: %s" % (
                         len(wrong_clocks), ", ".join(wrong_clocks[:3]), len(untraced), ", ".join(untraced[:3])))
    report.check("lockup latches", not missing_lockups,
                 "clock changes or partition crossings without a latch before %s" % ", ".join(missing_lockups[:5]))

    print("%d failed" % report.failures)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
