#!/usr/bin/env python3
"""Four-state simulation of eq_top from an unknown state: control and DAC outputs must be known after reset."""
import argparse
import pathlib
import re

import simulation

BENCHES = simulation.ROOT / "tests" / "netlist"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="netlist of eq_top; the RTL of designs/eq_top.json if not given")
    parser.add_argument("--partition", action="append", default=[], help="netlist of eq_feedline, with --netlist")
    parser.add_argument("--replace", action="append", default=[], help="file that replaces the RTL file of its name")
    parser.add_argument("--benches", default=str(BENCHES), help="folder of the netlist benches")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    tally = simulation.Tally("xprop")
    benches = pathlib.Path(args.benches)
    bench = benches / "xprop_tb.sv"
    design = simulation.sources("eq_top", args.netlist, args.partition, args.replace)
    if simulation.missing_inputs([*design, bench, benches / "top_bench.svh"], tally):
        return tally.close()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    simulation.write_file_list(work / "files.f", [*design, bench])
    log = work / "xprop.log"
    level = "netlist" if args.netlist else "RTL"
    code, text, seconds = simulation.run(
        ["--zero-delay", "--define", "FUNCTIONAL", "--include", benches, "--top", "xprop_tb",
         "--files", work / "files.f"], log)
    for outcome, line in re.findall(r"^CHECK (pass|fail) (.*)$", text, re.M):
        tally.check(outcome == "pass", line)
    simulation.report_run(tally, f"four-state run of the {level}", code, text, seconds, log)
    return tally.close()


if __name__ == "__main__":
    simulation.main_guard(main)
