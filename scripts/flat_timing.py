#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
PLATFORM_DIR = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
SRAM_DIR = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram"
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# CORNERS
# Corner names follow the parasitics files of the sign-off command. The SRAMs'
# fast view is characterized at -55 C.
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
TIE_PINS = ("/L_HI", "/L_LO")


def corner_libs(corner):
    cells, srams = CORNERS[corner]
    return [PLATFORM_DIR / "lib" / f"sg13g2_stdcell_{cells}.lib"] + [SRAM_DIR / "lib" / f"{m}_{srams}.lib" for m in MACROS]


def number(text):
    return float(text) if re.fullmatch(r"-?\d+(\.\d+)?(e-?\d+)?", text) else None


def parse_report(text):
    """Slack, clock latency, skew and slew figures of one session's report."""
    found = {}
    for kind, value in re.findall(r"^worst slack (max|min) (\S+)$", text, re.M):
        found[f"wns_{kind}"] = number(value)
    for kind, value in re.findall(r"^tns (max|min) (\S+)$", text, re.M):
        found[f"tns_{kind}"] = number(value)
    latency = {}
    sinks = {}
    for clock, block in re.findall(r"^Clock (\S+)\nrise -> rise\n(.*?)\n\n", text, re.M | re.S):
        match = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$", block, re.M)
        if match and clock not in latency:
            latency[clock] = (float(match.group(1)), float(match.group(2)))
            sinks[clock] = re.findall(r"network latency (\S+)$", block, re.M)[:2]
    found["latency"] = latency
    found["sinks"] = sinks
    skew = {}
    pairs = {}
    for clock, block in re.findall(r"^Clock (\S+)\n(\s*-?[\d.]+ source latency.*?setup skew)$", text, re.M | re.S):
        total = re.search(r"(-?[\d.]+) setup skew", block)
        margin = re.search(r"(-?[\d.]+) clock uncertainty", block)
        if total and margin:
            skew[clock] = float(total.group(1)) - float(margin.group(1))
            pairs[clock] = re.findall(r"(?:source|target) latency (\S+)", block)[:2]
    found["skew"] = skew
    found["pairs"] = pairs
    found["slew"] = {clock: (float(value), pin) for clock, value, pin in
                     re.findall(r"^clock slew (\S+) (\S+) (\S+)$", text, re.M)}
    found["complete"] = "report end" in text
    return found


def sdc_slew_limit(path):
    """The least set_max_transition that reaches clock paths, if the SDC sets one."""
    limits = []
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["set_max_transition"] and "-data_path" not in words:
            limits += [float(word) for word in words[1:] if number(word) is not None][:1]
    return min(limits) if limits else None


def run_session(args, mode, corner, work):
    folder = work / mode / corner
    folder.mkdir(parents=True, exist_ok=True)
    report = folder / "report.txt"
    report.unlink(missing_ok=True)
    sdc = pathlib.Path(args.sdc_dir) / f"{mode}.sdc"
    environment = dict(os.environ,
                       FLAT_LIBS=" ".join(str(p) for p in corner_libs(corner)),
                       FLAT_TOP=args.top, FLAT_TOP_NETLIST=str(pathlib.Path(args.top_netlist).resolve()),
                       FLAT_PARTITION_NETLIST=str(pathlib.Path(args.partition_netlist).resolve()),
                       FLAT_TOP_SPEF=str(pathlib.Path(spef_path(args.top_spef, corner)).resolve()),
                       FLAT_PARTITION_SPEF=str(pathlib.Path(spef_path(args.partition_spef, corner)).resolve()),
                       FLAT_INSTANCES=" ".join(args.instance), FLAT_ROOT=str(ROOT),
                       FLAT_SDC=str(sdc.resolve()), FLAT_REPORT=str(report),
                       FLAT_PATHS=str(folder / "paths.txt"), FLAT_UNANNOTATED=str(folder / "unannotated.txt"))
    command = shlex.split(os.environ["LAYOUT_BATCH"]) + ["-threads", "1", str(SCRIPT)]
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=folder, env=environment, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
        log, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        log, code = (expired.stdout or b"").decode(errors="replace") + f"\ntime-out after {args.timeout} s\n", 124
    except OSError as error:
        log, code = f"{command[0]}: {error}\n", 127
    (folder / "session.log").write_text(log)
    text = report.read_text() if report.exists() else ""
    unannotated = (folder / "unannotated.txt").read_text() if (folder / "unannotated.txt").exists() else None
    return {"mode": mode, "corner": corner, "code": code, "seconds": time.monotonic() - started, "log": folder / "session.log",
            "figures": parse_report(text), "unannotated": unannotated, "sdc": sdc}


def spef_path(pattern, corner):
    return pattern.replace("{corner}", CORNERS[corner][0])


def main():
    parser = argparse.ArgumentParser(description="Time the top and its partitions flat, in every mode and corner.")
    parser.add_argument("--top", default="eq_top")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="{corner} stands for the corner's name")
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--instance", action="append", required=True, help="a copy of the partition")
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--corner", action="append", required=True, choices=sorted(CORNERS))
    parser.add_argument("--unread", action="append", default=[], help="an input port that nothing reads")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--work", required=True)
    parser.add_argument("--figures", help="JSON file for the clock figures")
    args = parser.parse_args()

    failures = []

    def check(passed, text):
        print(("pass: " if passed else "FAIL: ") + text)
        if not passed:
            failures.append(text)

    # INPUTS
    inputs = [args.top_netlist, args.partition_netlist, SCRIPT]
    for corner in args.corner:
        inputs += [spef_path(args.top_spef, corner), spef_path(args.partition_spef, corner), *corner_libs(corner)]
    inputs += [pathlib.Path(args.sdc_dir) / f"{mode}.sdc" for mode in args.mode]
    missing = [str(p) for p in dict.fromkeys(str(p) for p in inputs) if not pathlib.Path(p).is_file()]
    for path in missing:
        check(False, f"input {path} exists")
    if "LAYOUT_BATCH" not in os.environ or not os.environ["LAYOUT_BATCH"].split():
        check(False, "LAYOUT_BATCH names the layout tool")
    if failures:
        print(f"flat timing: 0 passed, {len(failures)} failed")
        return 1

    work = pathlib.Path(args.work)
    sessions = [(mode, corner) for mode in args.mode for corner in args.corner]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_session(args, *job, work), sessions))

    # SLACK
    passed = 0
    figures = {}
    print(f"{'mode':8} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}")
    for result in results:
        found = result["figures"]
        name = f"{result['mode']}/{result['corner']}"
        values = [found.get(key) for key in ("wns_max", "tns_max", "wns_min", "tns_min")]
        if result["code"] != 0 or not found["complete"] or None in values:
            check(False, f"{name}: session ended with exit {result['code']} and an incomplete report, see {result['log']}")
            continue
        print(f"{result['mode']:8} {result['corner']:6} " + " ".join(f"{v:10.3f}" for v in values))
        bad = values[0] < 0 or values[2] < 0
        check(not bad, f"{name}: setup WNS {values[0]:.3f} ns (TNS {values[1]:.3f}), "
                       f"hold WNS {values[2]:.3f} ns (TNS {values[3]:.3f}), {result['seconds']:.0f} s")
        passed += not bad

        # Tie cells and unread inputs carry no wire to extract.
        if result["unannotated"] is None:
            check(False, f"{name}: no annotation report")
        else:
            listed = re.search(r"^Found (\d+) unannotated drivers\.\n(.*?)^Found (\d+) partially", result["unannotated"],
                               re.M | re.S)
            drivers = listed.group(2).split() if listed else ["(no list)"]
            drivers += ["(partly annotated)"] * int(listed.group(3)) if listed else []
            loose = [d for d in drivers if not d.endswith(TIE_PINS) and d not in args.unread]
            check(not loose, f"{name}: every driven net has parasitics ({len(loose)} without: {', '.join(loose[:3])})")

        limit = sdc_slew_limit(result["sdc"])
        figures[name] = {"latency": found["latency"], "skew": found["skew"], "slew": found["slew"],
                         "sinks": found["sinks"], "pairs": found["pairs"],
                         "slew_limit_ns": limit, "setup_wns_ns": values[0], "hold_wns_ns": values[2]}
        if not found["latency"] or not found["slew"]:
            check(False, f"{name}: no clock latency or slew in the report")
        if limit is not None:
            worst = max(slew for slew, _ in found["slew"].values())
            check(worst <= limit, f"{name}: clock-path slew {worst:.3f} ns (SDC limit {limit:.3f})")

    if args.figures:
        pathlib.Path(args.figures).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.figures).write_text(json.dumps(figures, indent=1, sort_keys=True) + "\n")
    if len(results) != len(sessions) or not results:
        check(False, "every mode and corner timed")
    print(f"flat timing: {passed} passed, {len(failures)} failed")
    return 1 if failures or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
