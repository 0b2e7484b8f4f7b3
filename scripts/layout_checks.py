#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

import check_floorplan
import special_nets

HOLD_SHARE = 0.08
SKEW_SHARE = 0.05
PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")
HOLD_NAME = re.compile(r"hold\d+$")
DELAY_CELL = "sg13g2_dlygate"


def clock_periods(sdc):
    """Period of each clock that the SDC creates, with $period resolved."""
    text = pathlib.Path(sdc).read_text()
    variables = dict(re.findall(r"^\s*set\s+(\w+)\s+([\d.]+)\s*$", text, re.M))
    periods = {}
    for line in text.splitlines():
        if not line.strip().startswith("create_clock"):
            continue
        name = re.search(r"-name\s+(\S+)", line)
        period = re.search(r"-period\s+(\$\w+|[\d.]+)", line)
        if name and period:
            value = period.group(1)
            periods[name.group(1)] = float(variables[value[1:]] if value.startswith("$") else value)
    return periods


def keepout_wiring(path, layers):
    """Wire segments and vias of the given layers that enter the keep-out at the die's north-east corner."""
    text = pathlib.Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = check_floorplan.read_def(path)["die"]
    left, bottom = die[2] - check_floorplan.KEEPOUT, die[3] - check_floorplan.KEEPOUT
    found = []
    for name in ("SPECIALNETS", "NETS"):
        for item in re.split(r";\s*\n", special_nets.section(text, name)):
            if not item.strip().startswith("-"):
                continue
            net = item.split()[1]
            for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", item)[1:]:
                layer = part.split()[0] if part.split() else ""
                if layer not in layers:
                    continue
                points = []
                x = y = None
                for match in special_nets.POINT.finditer(part):
                    x = x if match.group(1) == "*" else int(match.group(1)) / scale
                    y = y if match.group(2) == "*" else int(match.group(2)) / scale
                    points.append((x, y))
                for (x0, y0), (x1, y1) in zip(points, points[1:] or points):
                    if max(x0, x1) > left and max(y0, y1) > bottom:
                        found.append(f"{net} on {layer} at ({x0:.2f}, {y0:.2f})")
    return found


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer area of each level, and clock skew, insertion and slew of the flat timing.")
    parser.add_argument("--def", dest="defs", action="append", required=True, help="LEVEL=final DEF")
    parser.add_argument("--partition-lef", help="abstract of the partition, for the top's masters")
    parser.add_argument("--keepout-def", help="final DEF of the top, whose keep-out holds no Metal1 to Metal4 wiring")
    parser.add_argument("--figures", required=True, help="clock figures of the flat timing")
    parser.add_argument("--sdc-dir", required=True)
    args = parser.parse_args()

    passed = failed = 0

    def check(condition, text):
        nonlocal passed, failed
        print(("pass: " if condition else "FAIL: ") + text)
        passed += bool(condition)
        failed += not condition
        return condition

    # HOLD BUFFERS
    lefs = [pathlib.Path(check_floorplan.PLATFORM_DIR) / "lef/sg13g2_stdcell.lef"]
    lefs += sorted(pathlib.Path(check_floorplan.SRAM_LEF_DIR).glob("*.lef"))
    if args.partition_lef:
        lefs.append(pathlib.Path(args.partition_lef))
    missing = [str(p) for p in lefs if not p.is_file()]
    areas = check_floorplan.read_lef_sizes(lefs) if not missing else {}
    check(not missing, f"cell LEFs read ({', '.join(missing) or 'all found'})")
    for entry in args.defs:
        level, _, path = entry.partition("=")
        if not check(pathlib.Path(path).is_file(), f"{level}: layout {path} exists"):
            continue
        components = check_floorplan.read_def(path)["components"]
        cells = {name: c["master"] for name, c in components.items()
                 if c["master"].startswith("sg13g2_") and not c["master"].startswith(PHYSICAL)}
        unknown = sorted({master for master in cells.values() if master not in areas})
        if not check(cells and not unknown, f"{level}: {len(cells)} standard cells, masters without area: {', '.join(unknown[:3])}"):
            continue
        total = sum(areas[master] for master in cells.values())
        hold = {name: master for name, master in cells.items()
                if HOLD_NAME.match(name) or master.startswith(DELAY_CELL)}
        share = sum(areas[master] for master in hold.values()) / total
        check(share < HOLD_SHARE, f"{level}: hold buffers and delay cells {len(hold)}, "
                                  f"{100 * share:.2f}% of {total:,.0f} um2 of standard cells (under {100 * HOLD_SHARE:.0f}%)")

    # KEEP-OUT WIRING
    if args.keepout_def:
        if check(pathlib.Path(args.keepout_def).is_file(), f"layout {args.keepout_def} exists"):
            wiring = keepout_wiring(args.keepout_def, check_floorplan.KEEPOUT_LAYERS)
            check(not wiring, f"keep-out free of Metal1 to Metal4 wiring ({len(wiring)} found: {'; '.join(wiring[:3])})")

    # CLOCKS
    figures_path = pathlib.Path(args.figures)
    if not check(figures_path.is_file(), f"flat timing figures {figures_path} exist"):
        print(f"layout: {passed} passed, {failed} failed")
        return 1
    figures = json.loads(figures_path.read_text())
    check(bool(figures), "flat timing gave clock figures")
    for session, found in sorted(figures.items()):
        mode, corner = session.split("/")
        sdc = pathlib.Path(args.sdc_dir) / f"{mode}.sdc"
        periods = clock_periods(sdc) if sdc.is_file() else {}
        if not check(periods and set(found["latency"]) >= set(periods),
                     f"{session}: latency of every clock of {sdc.name} ({', '.join(sorted(found['latency']))})"):
            continue
        for clock, period in sorted(periods.items()):
            early, late = found["latency"][clock]
            skew = found["skew"].get(clock)
            slew, pin = found["slew"].get(clock, (None, None))
            if skew is None or slew is None:
                check(False, f"{session} {clock}: skew and slew reported")
                continue
            limit = SKEW_SHARE * period
            slew_note = (f"SDC limit {found['slew_limit_ns']:.3f} ns" if found["slew_limit_ns"] is not None
                         else "no SDC limit")
            sinks = found.get("sinks", {}).get(clock) or ["?", "?"]
            pair = found.get("pairs", {}).get(clock) or ["?", "?"]
            check(skew <= limit, f"{session} {clock}: skew {skew:.3f} ns (at most {limit:.3f}) from {pair[0]} to {pair[-1]}, "
                                 f"insertion {early:.3f} ns at {sinks[0]} to {late:.3f} ns at {sinks[-1]}, "
                                 f"clock pin slew {slew:.3f} ns ({slew_note}) at {pin}")
    print(f"layout: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
