#!/usr/bin/env python3
"""Setup skew of every connected pair of one clock, across the top and its partitions.

The timer's skew report gives only the worst pair. This report gives every
pair's skew as that report counts it (the source's late arrival less the
target's early arrival, less the reconvergence credit of the tree's common
part), grouped by the levels the two sinks sit in and by the registers'
names, so that each cause of skew can be read with its count. Its worst
pair has to reproduce the timer's figure, or the report fails.
"""
import argparse
import collections
import os
import pathlib
import re
import shlex
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from flat_timing import CORNERS, ROOT, corner_libs  # noqa: E402

SCRIPT = pathlib.Path(__file__).resolve().parent / "skew_pairs.tcl"


def words(line):
    """Fields of a line written by Tcl's list: names hold no space or brace."""
    return [w[1:-1] if w.startswith("{") and w.endswith("}") else w for w in line.split()]


def level(name, instances):
    first = name.split("/")[0]
    return first if first in instances else "top"


def kind(name):
    """A register's name with bit indices, partition copies and gate copies folded."""
    name = re.sub(r"\[\d+\]", "[]", name)
    name = re.sub(r"\$_\w+", "", name)
    name = re.sub(r"_copy\d+", "_copy*", name)
    return name.rsplit("/", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", default="eq_top")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="{corner} stands for the corner's name")
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--instance", action="append", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--corner", default="slow", choices=sorted(CORNERS))
    parser.add_argument("--over", type=float, default=0.3, help="list the classes of pairs over this skew, ns")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for name in ("timer.txt", "sinks.txt", "nodes.txt", "pairs.txt"):
        (work / name).unlink(missing_ok=True)
    spef = {key: pattern.replace("{corner}", CORNERS[args.corner][0])
            for key, pattern in (("top", args.top_spef), ("partition", args.partition_spef))}
    inputs = [args.top_netlist, args.partition_netlist, spef["top"], spef["partition"], args.sdc,
              *corner_libs(args.corner)]
    missing = [str(p) for p in inputs if not pathlib.Path(p).is_file()]
    if missing or not os.environ.get("LAYOUT_BATCH", "").split():
        print("skew pairs: FAIL, missing " + ", ".join(missing or ["LAYOUT_BATCH"]))
        return 1

    environment = dict(os.environ, SKEW_LIBS=" ".join(str(p) for p in corner_libs(args.corner)),
                       SKEW_TOP=args.top, SKEW_TOP_NETLIST=str(pathlib.Path(args.top_netlist).resolve()),
                       SKEW_PARTITION_NETLIST=str(pathlib.Path(args.partition_netlist).resolve()),
                       SKEW_TOP_SPEF=str(pathlib.Path(spef["top"]).resolve()),
                       SKEW_PARTITION_SPEF=str(pathlib.Path(spef["partition"]).resolve()),
                       SKEW_INSTANCES=" ".join(args.instance), SKEW_ROOT=str(ROOT),
                       SKEW_SDC=str(pathlib.Path(args.sdc).resolve()), SKEW_CLOCK=args.clock,
                       SKEW_OUT=str(work.resolve()))
    command = shlex.split(os.environ["LAYOUT_BATCH"]) + ["-threads", "1", str(SCRIPT)]
    try:
        result = subprocess.run(command, cwd=work, env=environment, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
        log, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired:
        log, code = f"time-out after {args.timeout} s\n", 124
    (work / "session.log").write_text(log)
    if code != 0 or "skew pairs:" not in log:
        print(f"skew pairs: FAIL, the session ended with exit {code}, see {work / 'session.log'}")
        return 1

    # The timer's figure, less the uncertainty, as the flat timing check takes it
    timer_text = (work / "timer.txt").read_text()
    total = re.search(r"(-?[\d.]+) setup skew", timer_text)
    margin = re.search(r"(-?[\d.]+) clock uncertainty", timer_text)
    if not (total and margin):
        print("skew pairs: FAIL, no skew in the timer's report")
        return 1
    timer = float(total.group(1)) - float(margin.group(1))

    sinks, nodes = {}, {}
    for line in (work / "sinks.txt").read_text().splitlines():
        fields = words(line)
        sinks[fields[0]] = (float(fields[1]), float(fields[2]), fields[3] if len(fields) > 3 else "")
    for line in (work / "nodes.txt").read_text().splitlines():
        fields = words(line)
        nodes[fields[0]] = (float(fields[1]), float(fields[2]), fields[3] if len(fields) > 3 else "")

    ancestry = {}

    def ancestors(start):
        if start not in ancestry:
            chain, seen, name = [], set(), start
            while name and name in nodes and name not in seen:
                chain.append(name)
                seen.add(name)
                name = nodes[name][2]
            ancestry[start] = chain
        return ancestry[start]

    def credit(source, target):
        if source == target:
            return sinks[source][0] - sinks[source][1]
        target_chain = set(ancestors(sinks[target][2]))
        for name in ancestors(sinks[source][2]):
            if name in target_chain:
                return nodes[name][0] - nodes[name][1]
        return 0.0

    instances = set(args.instance)
    pairs = []
    for line in (work / "pairs.txt").read_text().splitlines():
        fields = words(line)
        target = fields[0]
        for source in fields[2:]:
            if source in sinks and target in sinks:
                skew = sinks[source][0] - sinks[target][1] - credit(source, target)
                pairs.append((skew, source, target))
    if not pairs:
        print("skew pairs: FAIL, no connected pair found")
        return 1
    pairs.sort(reverse=True)
    worst = pairs[0][0]

    lines = [f"clock {args.clock}, corner {args.corner}: {len(sinks)} sinks, {len(nodes)} tree nodes, "
             f"{len(pairs)} connected pairs",
             f"timer's worst setup skew {timer:.3f} ns, this report's {worst:.3f} ns "
             f"({pairs[0][1]} into {pairs[0][2]})", ""]

    def direction(source, target):
        a, b = level(source, instances), level(target, instances)
        if a != "top" and b != "top":
            return "partition to partition" + ("" if a == b else " (other copy)")
        return {("top", "top"): "top to top"}.get((a, b), "top to partition" if a == "top" else "partition to top")

    by_direction = {}
    counts = collections.Counter()
    for skew, source, target in pairs:
        key = direction(source, target)
        by_direction.setdefault(key, (skew, source, target))
        counts[key] += skew > args.over
    lines.append(f"{'pairs':24} {'worst':>7} {'over ' + format(args.over, '.2f'):>9}  worst pair")
    for key, (skew, source, target) in sorted(by_direction.items()):
        lines.append(f"{key:24} {skew:7.3f} {counts[key]:9d}  {source} into {target}")
    lines.append("")

    classes = collections.Counter()
    examples = {}
    for skew, source, target in pairs:
        if skew <= args.over:
            break
        key = (kind(source), kind(target))
        classes[key] += 1
        examples.setdefault(key, skew)
    lines.append(f"classes over {args.over:.2f} ns: {sum(classes.values())} pairs")
    for (source, target), count in classes.most_common(25):
        lines.append(f"  {count:5d}  worst {examples[(source, target)]:.3f}  {source} into {target}")
    lines.append("")

    for level_name in ["top", *sorted(instances)]:
        values = sorted(late for name, (late, early, driver) in sinks.items() if level(name, instances) == level_name)
        if values:
            lines.append(f"late arrival, {level_name}: {values[0]:.3f} to {values[-1]:.3f} ns, "
                         f"median {values[len(values) // 2]:.3f} ns, {len(values)} sinks")
    text = "\n".join(lines) + "\n"
    (work / "report.txt").write_text(text)
    print(text, end="")

    if abs(worst - timer) > 0.002:
        print(f"skew pairs: FAIL, the worst pair ({worst:.3f} ns) does not reproduce the timer's {timer:.3f} ns")
        return 1
    print(f"skew pairs: worst {worst:.3f} ns, as the timer reads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
