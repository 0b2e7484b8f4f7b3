#!/usr/bin/env python3
"""March C- through the BIST ports with the kit's SRAM models, which must pass, and with one faulty SRAM."""
import argparse
import pathlib
import re

import simulation

BENCHES = simulation.ROOT / "tests" / "netlist"
FAULT_MODEL = simulation.ROOT / "tb" / "eq_sram_models.sv"
FAULT_ADDRESS = 165
FAULT_PORT = 1
FAULT_BIT = 3
SRAMS = {"eq_feedline": 2, "eq_top": 10}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["eq_feedline", "eq_top"], required=True)
    parser.add_argument("--netlist", help="netlist of the level; its RTL if not given")
    parser.add_argument("--partition", action="append", default=[], help="netlist of eq_feedline, with eq_top's netlist")
    parser.add_argument("--feedline", type=int, choices=range(4), default=2,
                        help="feedline whose delay line is faulty, at eq_top")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    tally = simulation.Tally("mbist")
    if args.level == "eq_feedline":
        bench, place, faulty_sram = BENCHES / "mbist_feedline_tb.sv", "dut", 1
    else:
        bench, place, faulty_sram = BENCHES / "mbist_tap_tb.sv", f"u_feedline{args.feedline}", 2 * args.feedline + 1
    good = simulation.sources(args.level, args.netlist, args.partition)
    faulty = simulation.sources(args.level, args.netlist, args.partition, models=[FAULT_MODEL])
    if simulation.missing_inputs([*faulty, *good, bench, BENCHES / "top_bench.svh"], tally):
        return tally.close()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    level = f"{args.level} {'netlist' if args.netlist else 'RTL'}"
    level += " through its bist_ ports" if args.level == "eq_feedline" else " through the TAP"
    plusargs = [f"+sram_faults={place}:delay:{'AB'[FAULT_PORT]}:{FAULT_ADDRESS}:{FAULT_BIT}:1"]
    runs = [("kit", good, [], None),
            ("fault", faulty, plusargs, (faulty_sram, FAULT_PORT, FAULT_ADDRESS))]
    for name, files, extra, expected in runs:
        simulation.write_file_list(work / f"{name}.f", [*files, bench])
        log = work / f"{name}.log"
        code, text, seconds = simulation.run(
            ["--zero-delay", "--define", "FUNCTIONAL", "--include", BENCHES, "--top", bench.stem,
             "--files", work / f"{name}.f", *extra], log)
        print(f"{level}, {'kit SRAM models' if expected is None else 'faulty SRAM ' + str(faulty_sram)}:")
        for outcome, line in re.findall(r"^CHECK (pass|fail) (.*)$", text, re.M):
            tally.check(outcome == "pass", line)
        if not simulation.report_run(tally, f"{name} run", code, text, seconds, log):
            continue
        if expected is not None:
            bound = re.findall(r"^FAULT (\S+):", text, re.M)
            tally.check(len(bound) == 1, f"faulty model bound at {', '.join(bound) or 'no instance'}")
        results = read_results(args.level, text)
        if results is None:
            tally.check(False, "result line found")
            continue
        check_results(tally, results, expected)
    return tally.close()


def read_results(level, text):
    """Failed, port and first failing address of each SRAM, and done and aborted at the top."""
    if level == "eq_feedline":
        match = re.search(r"^RESULT fail ([01xz]{2}) port ([01xz]{2}) address (\w\w) (\w\w)", text, re.M | re.I)
        if not match:
            return None
        fail, port, high, low = match.groups()
        return {"done": None, "aborted": None, "srams": [(fail[1], port[1], low), (fail[0], port[0], high)]}
    match = re.search(r"^STATUS ([01xz]{102})$", text, re.M | re.I)
    if not match:
        return None
    bits = match.group(1)[::-1]
    srams = []
    for sram in range(SRAMS[level]):
        base = 2 + 10 * sram
        address = bits[base + 2:base + 10][::-1]
        srams.append((bits[base], bits[base + 1], f"{int(address, 2):02x}" if re.fullmatch("[01]+", address) else address))
    return {"done": bits[0], "aborted": bits[1], "srams": srams}


def check_results(tally, results, expected):
    if results["done"] is not None:
        tally.check(results["done"] == "1" and results["aborted"] == "0",
                    f"done {results['done']}, aborted {results['aborted']}")
    for sram, (fail, port, address) in enumerate(results["srams"]):
        text = f"SRAM {sram}: fail {fail}, port {port}, first failing address {address}"
        if expected is not None and sram == expected[0]:
            want = ("1", str(expected[1]), f"{expected[2]:02x}")
            tally.check((fail, port, address) == want,
                        f"{text}, expected fail 1, port {want[1]}, address {want[2]}")
        else:
            tally.check(fail == "0", f"{text}, expected pass")


if __name__ == "__main__":
    simulation.main_guard(main)
