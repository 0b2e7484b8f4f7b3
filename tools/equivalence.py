#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys


def remove_ports(text, top, ports):
    """Turn the named outputs of the top module into plain wires."""
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit("equivalence: module %s not found in the netlist" % top)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    missing = set(ports) - set(names)
    if missing:
        sys.exit("equivalence: the netlist has no port %s" % ", ".join(sorted(missing)))
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(kept) + text[end:]
    for port in ports:
        text, count = re.subn(
            r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port),
            r"\1wire\2%s;" % port,
            text,
            count=1,
            flags=re.M,
        )
        if count != 1:
            sys.exit("equivalence: no output declaration of %s" % port)
    return text


def main():
    parser = argparse.ArgumentParser(description="Prove a gate netlist equal to its RTL.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--files", required=True, help="file list of the RTL")
    parser.add_argument("--stages", help="synthesis stages that guide the proof")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--parameter", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--budget", type=int, default=1200)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # eqcheck refuses links in its path and inputs in its own folder, so it
    # runs in the resolved folder with the inputs one level below.
    work = pathlib.Path(os.path.realpath(args.work))
    inputs = work / "in"
    if work.exists():
        shutil.rmtree(work)
    inputs.mkdir(parents=True)

    sources = [line.strip() for line in open(args.files) if line.strip()]
    reference = [
        "gatesyn", "ref", "--top", args.top, "-o", str(inputs / "ref.v"),
        "--findings", str(work / "findings.txt"), "--threads", str(args.threads),
    ]
    for lib in args.lib:
        reference += ["--lib", lib]
    for assignment in args.parameter:
        reference += ["-G", assignment]
    for port in args.remove_port:
        reference += ["--remove-port", port]
    subprocess.run(reference + sources, check=True)

    netlist = pathlib.Path(args.netlist).read_text()
    (inputs / "net.v").write_text(remove_ports(netlist, args.top, args.remove_port))

    hints = []
    if args.stages and os.path.isdir(args.stages):
        shutil.copytree(os.path.realpath(args.stages), inputs / "stages")
        hints = ["in/stages"]

    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % ", ".join("'%s'" % lib for lib in args.lib),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [%s]" % ", ".join("'%s'" % clock for clock in args.clock),
        "constants: {%s}" % constants,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "budget_wall_s: %d" % args.budget,
        "threads: %d" % args.threads,
    ]
    if len(args.clock) > 1:
        job.append("control_rule: off")
    if hints:
        job.append("hints: [%s]" % ", ".join("'%s'" % hint for hint in hints))
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    # Only exit 0 is a proof; 2 (no answer) fails as well.
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print("equivalence: eqcheck exit %d (%s)" % (
        result.returncode, "equivalent" if result.returncode == 0 else "not proved"))
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
