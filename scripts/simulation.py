"""Helpers shared by the simulation checks: kit models, netlist ports, chain files and runs."""
import json
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_CORES = {"2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v"}
MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]


class Tally:
    """Counts the results of one check and prints its closing line."""

    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0

    def check(self, condition, text):
        if condition:
            self.passed += 1
            print(f"pass: {text}")
        else:
            self.failed += 1
            print(f"FAIL: {text}")
        return condition

    def close(self):
        print(f"{self.name}: {self.passed} passed, {self.failed} failed")
        return 0 if self.failed == 0 and self.passed > 0 else 1


def missing_inputs(paths, tally):
    """Fails the check once for every input file that does not exist."""
    missing = [p for p in dict.fromkeys(str(p) for p in paths) if not pathlib.Path(p).is_file()]
    for path in missing:
        tally.check(False, f"input {path} exists")
    return bool(missing)


def cell_models():
    return [CELL_MODELS / "sg13g2_stdcell.v", CELL_MODELS / "sg13g2_udp.v"]


def sram_models(replaced=()):
    """The kit's models of the three macros and their behavioral cores, less the replaced macros."""
    files = [SRAM_MODELS / f"{macro}.v" for macro in MACROS if macro not in replaced]
    return files + [SRAM_MODELS / core for core in SRAM_CORES.values()]


def design_files(level):
    design = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    return [ROOT / name for name in design["files"]]


def sources(level, netlist=None, partitions=(), replace=(), models=()):
    """The level's RTL, or its netlist with the partitions' netlists, with the kit's models.

    A file of replace takes the place of the RTL file of the same name, and a
    file of models the place of the kit's model of the macro that it defines.
    """
    if netlist:
        design = [*partitions, netlist]
    else:
        by_name = {pathlib.Path(f).name: f for f in replace}
        design = [by_name.get(f.name, f) for f in design_files(level)]
        unmatched = set(by_name) - {f.name for f in design_files(level)}
        if unmatched:
            raise ValueError(f"no RTL file of {level} is named {', '.join(sorted(unmatched))}")
    replaced = [m for m in MACROS for f in models if re.search(r"^\s*module\s+" + m + r"\b",
                                                                 pathlib.Path(f).read_text(), re.M)]
    return [*cell_models(), *sram_models(replaced), *models, *design]


# NETLIST PORTS
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\\\[\].$]+)\s*;", re.M)


def module_ports(netlist, module):
    """Port directions and widths of one module of a structural netlist."""
    text = pathlib.Path(netlist).read_text()
    start = re.search(r"^\s*module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        raise ValueError(f"module {module} not found in {netlist}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for direction, msb, lsb, name in PORT.findall(body):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((direction, name, width))
    return ports


def write_instance(path, module, ports, driven, instance="dut"):
    """Writes an instance that connects the bench's own signals by name and ties every other input low."""
    lines = [f"{module} {instance} ("]
    connections = []
    for direction, name, width in ports:
        if name in driven:
            connections.append(f"  .{name}({name})")
        elif direction == "input":
            connections.append(f"  .{name}({width}'b0)")
        else:
            connections.append(f"  .{name}()")
    lines.append(",\n".join(connections))
    lines.append(");")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


# SCAN CHAINS
def read_chains(path):
    """Chain index, scan input, scan output and length from each chain line."""
    chains = []
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            chains.append({"index": int(words[1]), "input": words[2], "output": words[3], "length": int(words[4])})
    return chains


# RUNS
def simulator():
    """The project's simulation command from SIMULATE, or the one in tools/."""
    return os.environ.get("SIMULATE", str(ROOT / "tools" / "simulate.sh")).split()


def write_file_list(path, files):
    pathlib.Path(path).write_text("".join(f"{pathlib.Path(f).resolve()}\n" for f in files))


def run(arguments, log):
    """Runs the simulator, keeps its output in log and returns the exit code, the text and the seconds taken."""
    command = simulator() + [str(a) for a in arguments]
    started = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
    except OSError as error:
        pathlib.Path(log).write_text(str(error) + "\n")
        return 127, str(error), 0.0
    seconds = time.monotonic() - started
    pathlib.Path(log).write_text(result.stdout)
    return result.returncode, result.stdout, seconds


def report_run(tally, name, code, text, seconds, log):
    """Fails a run that did not end normally, and shows its last lines."""
    ended = code == 0 and "BENCH END" in text
    if not ended:
        for line in text.splitlines()[-15:]:
            print(f"  | {line}")
        if code == 124:
            print(f"  | time-out of the simulator after {seconds:.0f} s")
    tally.check(ended, f"{name} ran to its end ({seconds:.1f} s, exit {code}, log {log})")
    return ended


def main_guard(function):
    try:
        sys.exit(function())
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        print("check: 0 passed, 1 failed")
        sys.exit(1)
