#!/usr/bin/env python3
"""Compare two gate netlists of one top register by register with eqcheck.

Writes the verdict and each counterexample's values at registers, box pins
and ports, in a form of its own, for the ECO's cone search. A run that ends
without an answer fails."""
import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys

from equivalence import remove_ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1")
    parser.add_argument("--remove-port", action="append", default=[], help="output left out of both netlists")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # eqcheck refuses links in its path and inputs in its own folder.
    work = pathlib.Path(os.path.realpath(args.work))
    if work.exists():
        shutil.rmtree(work)
    (work / "in").mkdir(parents=True)
    for side, source in (("old", args.old), ("new", args.new)):
        text = pathlib.Path(source).read_text()
        (work / "in" / f"{side}.v").write_text(remove_ports(text, args.top, args.remove_port))
    command = ["eqcheck", "in/old.v", "in/new.v", "--top", args.top, "--paired",
               "--report", "report.json", "--log", "log.txt", "--threads", "4", "--wall", "600"]
    for lib in args.lib:
        shutil.copy(lib, work / "in" / os.path.basename(lib))
        command += ["--lib", "in/" + os.path.basename(lib)]
    for clock in args.clock:
        command += ["--clock", clock]
    for constant in args.constant:
        command += ["--const", constant]
    with open(work / "run.txt", "w") as log:
        status = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    print("".join(open(work / "run.txt").readlines()[:6]), end="")
    report_path = work / "report.json"
    if not report_path.is_file():
        sys.exit(f"FAIL: the netlist comparison ended with status {status} and no report")
    report = json.loads(report_path.read_text())

    examples = []
    for failing in report.get("diagnosis", {}).get("failing", []):
        values = []
        for leaf, value in failing["leaves"].items():
            if leaf.endswith(":q"):
                values.append({"register": leaf[:-2], "value": value})
            elif "." in leaf:
                instance, pin = leaf.rsplit(".", 1)
                values.append({"instance": instance, "pin": pin, "value": value})
            else:
                values.append({"port": leaf, "value": value})
        examples.append(values)
    equivalent = status == 0 and report.get("verdict") == "EQUIVALENT"
    if not equivalent and not examples:
        sys.exit(f"FAIL: the netlists were neither proved equal nor shown to differ (status {status})")
    pathlib.Path(args.out).write_text(json.dumps({"equivalent": equivalent, "counterexamples": examples}) + "\n")
    print(f"netlist comparison: {'equal' if equivalent else f'{len(examples)} counterexamples'}")


if __name__ == "__main__":
    main()
