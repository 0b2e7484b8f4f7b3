#!/usr/bin/env python3
"""Shift simulation through every scan chain of a netlist, with lengths held to the chain file."""
import argparse
import pathlib
import re

import simulation

BENCH = simulation.ROOT / "tests" / "netlist" / "scan_shift_tb.sv"
BENCH_SIGNALS = {"clk_core", "clk_rx", "tck", "rst_core_n", "rst_rx_n", "trst_n", "test_mode", "scan_en",
                 "scan_in", "scan_out"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the level under test")
    parser.add_argument("--top", required=True, help="its module")
    parser.add_argument("--chains", required=True, help="chain file of the netlist")
    parser.add_argument("--partition", action="append", default=[], help="netlist of a partition that the level instantiates")
    parser.add_argument("--count", type=int, help="number of chains that the level must have")
    parser.add_argument("--balance", type=float, help="largest spread of the measured lengths, as a share of the longest")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    tally = simulation.Tally("scan")
    inputs = [args.netlist, args.chains, BENCH, *args.partition, *simulation.cell_models(), *simulation.sram_models()]
    if simulation.missing_inputs(inputs, tally):
        return tally.close()

    chains = read_chain_list(args.chains, tally)
    if not chains:
        return tally.close()
    if args.count is not None:
        tally.check(len(chains) == args.count, f"{len(chains)} chains in {args.chains}, expected {args.count}")
    longest = max(chain["length"] for chain in chains)

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    ports = simulation.module_ports(args.netlist, args.top)
    simulation.write_instance(work / "scan_dut.svh", args.top, ports, BENCH_SIGNALS)
    simulation.write_file_list(work / "files.f", [*simulation.cell_models(), *simulation.sram_models(),
                                                  *args.partition, args.netlist, BENCH])

    # Twice the longest chain, so that every chain shows its whole pattern.
    cycles = 2 * longest + 80
    log = work / "scan.log"
    code, text, seconds = simulation.run(
        ["--zero-delay", "--define", "FUNCTIONAL", "--define", f"SCAN_CHAINS={len(chains)}",
         "--define", f"SCAN_CYCLES={cycles}", "--include", work, "--top", "scan_shift_tb",
         "--files", work / "files.f"], log)
    if not simulation.report_run(tally, f"shift of {len(chains)} chains over {cycles} cycles", code, text, seconds, log):
        return tally.close()

    measured = {}
    for match in re.finditer(r"^CHAIN (\d+) (broken|length (\d+))", text, re.M):
        measured[int(match.group(1))] = int(match.group(3)) if match.group(3) else None
    for chain in chains:
        length = measured.get(chain["index"], "missing")
        if length is None:
            tally.check(False, f"chain {chain['index']} ({chain['input']} to {chain['output']}) broken, "
                               f"expected {chain['length']}")
        else:
            tally.check(length == chain["length"], f"chain {chain['index']} ({chain['input']} to {chain['output']}) "
                                                   f"length {length}, expected {chain['length']}")
    lengths = [length for length in measured.values() if length is not None]
    if args.count is not None:
        tally.check(len(lengths) == args.count, f"{len(lengths)} chains shift through, expected {args.count}")
    if args.balance is not None and lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        tally.check(spread <= args.balance, f"measured lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.1f}% "
                                            f"(at most {100 * args.balance:.0f}%)")
    return tally.close()


def read_chain_list(path, tally):
    """Chains must be numbered 0 to N - 1 in order, as the bench drives scan_in[k] for chain k."""
    chains = simulation.read_chains(path)
    ordered = bool(chains) and [c["index"] for c in chains] == list(range(len(chains)))
    ordered = ordered and all(c["input"] == f"scan_in[{c['index']}]" and c["output"] == f"scan_out[{c['index']}]"
                                for c in chains)
    if not ordered:
        tally.check(False, f"{path} lists chains 0 to N - 1 on scan_in[k] and scan_out[k]")
        return []
    return chains


if __name__ == "__main__":
    simulation.main_guard(main)
