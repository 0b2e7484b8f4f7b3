#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import hashlib
import os
import pathlib
import re
import shlex
import subprocess
import sys
import tomllib

PROJECT = pathlib.Path(__file__).resolve().parent.parent
READ_SCRIPT = PROJECT / "flow/scripts/handoff_read.tcl"
LIBS_SCRIPT = PROJECT / "flow/scripts/handoff_libs.tcl"
LEF_SCRIPT = PROJECT / "flow/scripts/handoff_lef.tcl"

# Cells that the netlist leaves out but the parasitics name
PHYSICAL_ONLY = re.compile(r"^sg13g2_(antennanp|fill_\d+|decap_\d+)$")
SPEF_UNMATCHED = re.compile(r"^Warning \d+: .*?, (?:instance (\S+?):\S+|net (\S+)) not found\.$")
SUPPLY_PINS = {"VDD", "VSS"}
SIGNOFF_LIB_CORNERS = {"slow": "slow", "typ": "typical", "fast": "fast"}


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = []
        self.notes = {}

    def check(self, passed, text, files=(), note=None):
        print(("pass: " if passed else "FAIL: ") + text, flush=True)
        if passed:
            self.passed += 1
            for name in files:
                self.notes.setdefault(name, [])
                if note and note not in self.notes[name]:
                    self.notes[name].append(note)
        else:
            self.failed.append(text)
        return passed


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run(command, log, environment=None, timeout=1800):
    """Run a session, keep its output in the log, return exit code and text."""
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                env={**os.environ, **(environment or {})}, timeout=timeout, cwd=log.parent)
        code, text = result.returncode, result.stdout
    except subprocess.TimeoutExpired as stop:
        code, text = -1, (stop.stdout or b"").decode(errors="replace") + f"\nstopped after {timeout} s\n"
    except OSError as error:
        code, text = -1, f"{command[0]}: {error}\n"
    log.write_text(text)
    return code, text


def read_def(path):
    """Die size in microns and the master of every component."""
    text = pathlib.Path(path).read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) / scale for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", section, re.M))
    return {"width": die[2] - die[0], "height": die[3] - die[1], "masters": masters}


def read_lef(path):
    """Macro name, size and the layers of every pin of a block abstract."""
    macro = None
    size = None
    pins = {}
    pin = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            pin = words[1]
            pins[pin] = set()
        elif pin and words[:1] == ["LAYER"]:
            pins[pin].add(words[1])
        elif pin and words[:2] == ["END", pin]:
            pin = None
    return macro, size, pins


def unmatched_names(text):
    """Lines of a session that are not allowed, and the names of unmatched parasitics."""
    names = set()
    other = []
    for line in text.splitlines():
        match = SPEF_UNMATCHED.match(line)
        if match:
            names.add(match.group(1) or match.group(2))
        elif re.match(r"^(Warning|Error)\b|^\[(WARNING|ERROR)", line):
            other.append(line)
    return names, other


def check_gds(path, level, def_masters):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    cells = {cell.name: cell for cell in layout.each_cell()}
    needed = sorted(set(def_masters.values()))
    missing = [name for name in needed if name not in cells]
    empty = [name for name in needed if name in cells and cells[name].is_empty()]
    box = layout.top_cell().dbbox() if len(tops) == 1 else None
    return tops, missing, empty, len(needed), box



def config_macros(path):
    """The [[macro]] entries of a sign-off configuration and the files it
    includes, with the entries of [vars] put in for $NAME."""
    tables = []
    values = {}
    pending = [path]
    while pending:
        config = tomllib.loads((PROJECT / pending.pop()).read_text())
        tables.append(config)
        values.update(config.get("vars", {}))
        includes = config.get("include", [])
        pending += [includes] if isinstance(includes, str) else includes

    def fill(value):
        if isinstance(value, dict):
            return {key: fill(item) for key, item in value.items()}
        if isinstance(value, str):
            return re.sub(r"\$(\w+)", lambda m: values.get(m.group(1), m.group(0)), value)
        return value
    return [fill(macro) for table in tables for macro in table.get("macro", [])]

def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views and write their manifest.")
    parser.add_argument("--handoff", required=True, help="folder with one subfolder per level")
    parser.add_argument("--level", action="append", required=True, help="NAME:DEF of each level's final layout")
    parser.add_argument("--corner", action="append", required=True, help="CORNER:CONDITION:CAPACITANCE")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--libs", action="append", required=True, help="LEVEL:CORNER=libraries the netlist links to")
    parser.add_argument("--clocks", action="append", required=True, help="LEVEL=clock,clock")
    parser.add_argument("--chains", action="append", required=True, help="LEVEL=number of chains")
    parser.add_argument("--copy", action="append", default=[], help="FILE=SOURCE, a view copied unchanged")
    parser.add_argument("--macro-config", help="sign-off configuration whose [[macro]] entries name the partition views")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--write-log", action="append", default=[], help="log of a step that wrote a view")
    parser.add_argument("--origin", nargs=4, action="append", default=[], metavar=("FILE", "STAGE", "STAMP", "LOG"),
                        help="{corner} and {mode} stand for each corner and mode")
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    handoff = pathlib.Path(args.handoff)
    work = handoff / "work"
    work.mkdir(parents=True, exist_ok=True)
    checks = Checks()
    check = checks.check
    corners = [entry.split(":") for entry in args.corner]
    library_sets = {tuple(key.split(":")): value.split() for key, value in (e.split("=", 1) for e in args.libs)}
    clocks = {key: value.split(",") for key, value in (e.split("=", 1) for e in args.clocks)}
    chain_counts = {key: int(value) for key, value in (e.split("=", 1) for e in args.chains)}
    layout_batch = shlex.split(os.environ.get("LAYOUT_BATCH", ""))
    if not check(bool(layout_batch), "LAYOUT_BATCH names the layout tool"):
        return finish(checks)

    # EXPECTED FILES
    levels = {}
    expected = []
    for entry in args.level:
        level, def_path = entry.split(":", 1)
        folder = handoff / level
        files = [f"{level}/{level}.gds", f"{level}/{level}.lef", f"{level}/{level}.v", f"{level}/chains.txt"]
        for corner, _, _ in corners:
            files += [f"{level}/{level}_{corner}.{kind}" for kind in ("lib", "spef", "insertion")]
        files += [f"{level}/{level}_{mode}.sdc" for mode in args.mode]
        levels[level] = {"folder": folder, "def": def_path, "files": files}
        expected += files
    for name in expected:
        path = handoff / name
        check(path.is_file() and path.stat().st_size > 0, f"{name} written and not empty")
    present = sorted(str(p.relative_to(handoff)) for level in levels for p in (handoff / level).iterdir())
    extra = [name for name in present if name not in expected]
    check(not extra, f"no file outside the list ({', '.join(extra[:3]) or 'none'})")
    if checks.failed:
        return finish(checks)

    # WRITE LOGS
    for log in args.write_log:
        path = pathlib.Path(log)
        if not check(path.is_file(), f"{relative(log)} exists"):
            continue
        errors = [line for line in path.read_text(errors="replace").splitlines()
                  if re.match(r"^\[ERROR|^Error\b", line)]
        check(not errors, f"{relative(log)}: no error reported ({errors[0] if errors else 'none'})")

    # COPIES
    for entry in args.copy:
        name, source = entry.split("=", 1)
        same = pathlib.Path(source).is_file() and sha256(handoff / name) == sha256(source)
        check(same, f"{name} is the same file as {source}", [name], "copied unchanged")
    if args.macro_config:
        macros = [m for m in config_macros(args.macro_config) if f"{m.get('name')}/{m.get('name')}.lef" in expected]
        check(bool(macros), f"{args.macro_config} names a partition of the hand-off in [[macro]]")
        for macro in macros:
            name = macro["name"]
            pairs = [(f"{name}/{name}.lef", macro.get("lef")), (f"{name}/{name}.gds", macro.get("gds"))]
            pairs += [(f"{name}/{name}_{corner}.lib", macro.get("lib", {}).get(SIGNOFF_LIB_CORNERS.get(corner)))
                      for corner, _, _ in corners]
            for view, used in pairs:
                same = bool(used) and (PROJECT / used).is_file() and sha256(handoff / view) == sha256(PROJECT / used)
                check(same, f"{view} is the view that the top's sign-off reads ({used})", [view],
                      f"the view the top's sign-off used ({pathlib.Path(args.macro_config).name} [[macro]])")

    # LAYOUT, ABSTRACT AND SMALL FILES
    layouts = {}
    for level, entry in levels.items():
        folder = entry["folder"]
        layout = read_def(entry["def"])
        layouts[level] = layout
        physical = {name for name, master in layout["masters"].items() if PHYSICAL_ONLY.match(master)}
        entry["physical"] = physical

        try:
            tops, missing, empty, needed, box = check_gds(folder / f"{level}.gds", level, layout["masters"])
        except (ImportError, OSError, RuntimeError) as error:
            check(False, f"{level}.gds read by the layout library: {error}")
            continue
        check(tops == [level], f"{level}.gds: one top cell {level} ({', '.join(tops)})")
        check(not missing and not empty,
              f"{level}.gds: every one of the {needed} masters placed in the DEF is in the GDS with shapes "
              f"({', '.join(missing[:3] + empty[:3]) or 'none missing or empty'})",
              [f"{level}/{level}.gds"], f"top cell {level}, all {needed} masters merged")
        if box is not None:
            print(f"      {level}.gds spans {box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f} um")

        macro, size, pins = read_lef(folder / f"{level}.lef")
        die = (layout["width"], layout["height"])
        check(macro == level and size is not None and all(abs(a - b) < 0.001 for a, b in zip(size, die)),
              f"{level}.lef: MACRO {macro} of {size} um, die {die[0]:.2f} x {die[1]:.2f} um",
              [f"{level}/{level}.lef"], f"MACRO {level} {die[0]:.2f} x {die[1]:.2f} um")
        no_layer = [pin for pin, layers in pins.items() if not layers]
        check(pins and not no_layer, f"{level}.lef: every one of {len(pins)} pins has a shape "
                                     f"({', '.join(no_layer[:3]) or 'none without'})")
        entry["lef_pins"] = pins

        for corner, _, capacitance in corners:
            head = (folder / f"{level}_{corner}.spef").open().read(4000)
            design = re.search(r'^\*DESIGN "(\S+)"', head, re.M)
            unit = re.search(r"^\*C_UNIT (\S+) PF", head, re.M)
            check(bool(design and unit) and design.group(1) == level and float(unit.group(1)) == float(capacitance),
                  f"{level}_{corner}.spef: design {design and design.group(1)}, capacitance unit "
                  f"{unit and unit.group(1)} pF (corner scale {capacitance})",
                  [f"{level}/{level}_{corner}.spef"], f"capacitance scaled {capacitance}")

            lines = (folder / f"{level}_{corner}.insertion").read_text().split()
            found = dict(zip(lines[::2], lines[1::2]))
            good = sorted(found) == sorted(clocks[level]) and all(re.fullmatch(r"\d+\.\d+", v) for v in found.values())
            check(good, f"{level}_{corner}.insertion: {' '.join(f'{k} {v}' for k, v in found.items())} ns",
                  [f"{level}/{level}_{corner}.insertion"], ", ".join(f"{k} {v} ns" for k, v in found.items()))

        for mode in args.mode:
            constraints = re.sub(r"^#.*$", "", (folder / f"{level}_{mode}.sdc").read_text(), flags=re.M)
            left = sorted(set(re.findall(r"^(source)\s|\b(expr|at_mean_arrival|mean_clock_arrival)\b|(?:^|\s)(\$\w+)",
                                         constraints, re.M)))
            delays = len(re.findall(r"^set_(?:input|output)_delay \S+ -clock", constraints, re.M))
            check(not left and delays > 0, f"{level}_{mode}.sdc: {delays} port delays written as fixed values, "
                                           f"no script left ({', '.join(''.join(x) for x in left[:3]) or 'none'})",
                  [f"{level}/{level}_{mode}.sdc"], f"{delays} fixed port delays")

        chains = re.findall(r"^chain \d+ ", (folder / "chains.txt").read_text(), re.M)
        check(len(chains) == chain_counts[level], f"{level} chains.txt: {len(chains)} chains "
                                                  f"(expected {chain_counts[level]})",
              ["{}/chains.txt".format(level)], f"{len(chains)} chains")

        netlist = (folder / f"{level}.v").read_text()
        scan_flops = len(re.findall(r"^\s*sg13g2_sdfrbpq_\d+\s", netlist, re.M))
        check(re.search(rf"^module {level}\s*\(", netlist, re.M) and scan_flops > 0,
              f"{level}.v: module {level} with {scan_flops} scan flops", [f"{level}/{level}.v"],
              f"module {level}, {scan_flops} scan flops")

    # ABSTRACTS IN THE LAYOUT TOOL
    lefs = [str(handoff / level / f"{level}.lef") for level in levels]
    code, text = run([*layout_batch, str(LEF_SCRIPT)], work / "check_lef.log",
                     {"READ_TECH_LEF": args.tech_lef, "READ_LEFS": " ".join(lefs)})
    blocks = dict((m.group(1), m.group(2)) for m in re.finditer(r"^block (\S+) (.*)$", text, re.M))
    errors = [line for line in text.splitlines() if re.match(r"^\[ERROR|^Error\b", line)]
    for level in levels:
        check(code == 0 and not errors and level in blocks,
              f"{level}.lef read by the layout tool with the technology LEF: {blocks.get(level, 'not found')}",
              [f"{level}/{level}.lef"], "read by the router")

    # TIMING VIEWS IN THE TIMER
    jobs = []
    for level in levels:
        jobs.append(("libs", level, None, None))
        for corner, _, _ in corners:
            for mode in args.mode:
                jobs.append(("read", level, corner, mode))

    def session(job):
        kind, level, corner, mode = job
        folder = levels[level]["folder"]
        if kind == "libs":
            libraries = [str(folder / f"{level}_{c}.lib") for c, _, _ in corners]
            return job, run(["sta", "-no_init", "-no_splash", "-exit", str(LIBS_SCRIPT)],
                            work / f"check_libs_{level}.log", {"READ_LIBS": " ".join(libraries), "READ_CELL": level})
        environment = {"READ_LIBS": " ".join(library_sets[(level, corner)]), "READ_NETLIST": str(folder / f"{level}.v"),
                       "READ_TOP": level, "READ_SPEF": str(folder / f"{level}_{corner}.spef"),
                       "READ_SDC": str(folder / f"{level}_{mode}.sdc")}
        return job, run(["sta", "-no_init", "-no_splash", "-exit", str(READ_SCRIPT)],
                        work / f"check_{level}_{mode}_{corner}.log", environment)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(session, jobs))

    conditions = {corner: condition for corner, condition, _ in corners}
    for (kind, level, corner, mode), (code, text) in results:
        if kind == "libs":
            found = dict((m.group(1), m.groups()[1:]) for m in re.finditer(r"^library (\S+) cell (\S+) pins (\d+)$",
                                                                           text, re.M))
            signal_pins = len([p for p in levels[level]["lef_pins"] if p not in SUPPLY_PINS])
            for corner_name, condition in conditions.items():
                name = f"{level}_{corner_name}"
                lib_text = (levels[level]["folder"] / f"{name}.lib").open().read(2000)
                voltage = re.search(r"nom_voltage : ([\d.]+)", lib_text)
                volts = re.search(r"_(\d+)p(\d+)V_", condition)
                wanted = float(f"{volts.group(1)}.{volts.group(2)}")
                good = (code == 0 and found.get(name, (None, None))[0] == level and voltage
                        and abs(float(voltage.group(1)) - wanted) < 1e-6)
                check(good, f"{name}.lib loads in OpenSTA: cell {found.get(name, ('none',))[0]}, "
                            f"{found.get(name, (0, 0))[1]} pins, nominal {voltage and voltage.group(1)} V ({condition})",
                      [f"{level}/{name}.lib"], f"loads in OpenSTA, {condition}")
                pins = int(found.get(name, (0, 0))[1])
                check(pins == signal_pins, f"{name}.lib: {pins} pins, the abstract {signal_pins} signal pins")
            continue
        label = f"{level} {mode} {corner}"
        names, other = unmatched_names(text)
        stray = sorted(names - levels[level]["physical"])
        slack = re.search(r"^worst setup (\S+) hold (\S+)$", text, re.M)
        ports = re.search(r"^ports (\d+)$", text, re.M)
        signal_pins = len([p for p in levels[level]["lef_pins"] if p not in SUPPLY_PINS])
        good = code == 0 and "read: done" in text and not other and not stray
        check(good, f"{label}: netlist, {corner} parasitics and {mode} constraints read by OpenSTA, "
                    f"{len(names)} unmatched parasitic names all physical-only cells, worst setup "
                    f"{slack.group(1) if slack else '?'} hold {slack.group(2) if slack else '?'} ns "
                    f"({(other + stray)[:1] or 'no other message'})",
              [f"{level}/{level}_{mode}.sdc", f"{level}/{level}.v", f"{level}/{level}_{corner}.spef"],
              "read by OpenSTA with the netlist and parasitics")
        check(bool(ports) and int(ports.group(1)) == signal_pins,
              f"{label}: {ports.group(1) if ports else '?'} netlist ports, the abstract {signal_pins} signal pins")

    if checks.failed:
        return finish(checks)

    # MANIFEST
    commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=PROJECT, capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], cwd=PROJECT, capture_output=True, text=True)
    if not check(commit.returncode == 0 and status.returncode == 0, "the checkout's commit is known"):
        return finish(checks)
    tree = "dirty" if status.stdout.strip() else "clean"
    origins = []
    for pattern, stage, stamp, log in args.origin:
        for corner, _, _ in corners:
            for mode in args.mode:
                fill = {"{corner}": corner, "{mode}": mode}
                origins.append(tuple(re.sub(r"\{corner\}|\{mode\}", lambda m: fill[m.group(0)], value)
                                     for value in (pattern, stage, stamp, log)))
    origin_of = {}
    for name, stage, stamp, log in origins:
        origin_of.setdefault(name, (stage, stamp, log))

    rows = []
    for name in expected:
        if not check(name in origin_of, f"{name} has a stage in the manifest"):
            continue
        stage, stamp, log = origin_of[name]
        stamp_hash = pathlib.Path(stamp).read_text().strip()[:16] if stamp and pathlib.Path(stamp).is_file() else ""
        if stamp and not stamp_hash:
            check(False, f"{name}: the stamp {stamp} of stage {stage} exists")
        path = handoff / name
        rows.append({"file": name, "bytes": path.stat().st_size, "sha256": sha256(path), "stage": stage,
                     "inputs_hash": stamp_hash, "log": relative(log), "commit": commit.stdout.strip(), "tree": tree,
                     "checks": "; ".join(checks.notes.get(name, []))})
    if checks.failed:
        return finish(checks)
    with open(args.manifest, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"manifest: {len(rows)} files at commit {commit.stdout.strip()[:12]} ({tree} tree)")
    return finish(checks)


def relative(path):
    try:
        return "build/" + str(pathlib.Path(path).resolve().relative_to((PROJECT / "build").resolve()))
    except ValueError:
        return str(path)


def finish(checks):
    print(f"hand-off: {checks.passed} passed, {len(checks.failed)} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
