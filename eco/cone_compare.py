#!/usr/bin/env python3
"""Compare the next-state cones of chosen registers in two netlists, gate by gate.

Each net of a cone is given a key: a register, macro or port that it comes
from, a constant, or the truth table of the cell that drives it with the keys
of that cell's inputs. Buffers pass their input's key on, two inverters in a
row cancel, cell sizes do not count, and inputs that the cell's function
treats alike are taken in any order. Two cones match when the keys of their
register inputs are equal, that is when one netlist holds the other's gates
up to buffering, sizing and the order of like pins. Where they do not, the
count of the new cones' nets whose keys the old cones also hold tells how
much of the new netlist's structure the old one keeps. Netlists are
Verilog or DEF; registers pair by instance name."""
import argparse
import fnmatch
import hashlib
import json
import pathlib
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cones  # noqa: E402


def read(path):
    return cones.read_layout(path)[0] if path.endswith(".def") else cones.read_verilog(path)


def digest(*parts):
    return hashlib.blake2b(repr(parts).encode(), digest_size=12).hexdigest()


class Keys:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        for instance, master in netlist.cells.items():
            cell = library.get(master)
            for pin in (cell or {}).get("outputs", {}):
                if pin in netlist.pins[instance]:
                    self.driver[netlist.net(netlist.pins[instance][pin])] = (instance, pin)
        self.memo = {}
        self.tables = {}
        self.cells = {}

    def table(self, master, pin):
        """The output's truth table over the cell's inputs, and the classes of inputs that it treats alike."""
        if (master, pin) not in self.tables:
            cell = self.library[master]
            inputs = cell["inputs"]
            function = cones.compile_function(cell["outputs"][pin])
            rows = 1 << len(inputs)
            ones = numpy.uint64(1)
            values = {name: numpy.array([(row >> i) & 1 for row in range(rows)], dtype=numpy.uint64)
                      for i, name in enumerate(inputs)}
            result = tuple(int(x) for x in function(values, ones) & ones)

            def swapped(i, j):
                order = list(range(len(inputs)))
                order[i], order[j] = order[j], order[i]
                return tuple(result[sum(((row >> order[k]) & 1) << k for k in range(len(inputs)))]
                             for row in range(rows))
            classes = []
            for i in range(len(inputs)):
                for group in classes:
                    if swapped(group[0], i) == result:
                        group.append(i)
                        break
                else:
                    classes.append([i])
            self.tables[(master, pin)] = (result, classes)
        return self.tables[(master, pin)]

    def key(self, net):
        """Keys are found from the leaves up, without recursion."""
        net = self.netlist.net(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in ("$const0", "$const1"):
                self.memo[current] = (digest("constant", current[-1]), frozenset())
                stack.pop()
                continue
            if current not in self.driver:
                kind = "port" if current in self.netlist.ports else "undriven"
                self.memo[current] = (digest(kind, current), frozenset())
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master = self.netlist.cells[instance]
            cell = self.library[master]
            if cell["state"]:
                self.memo[current] = (digest("state", instance, pin), frozenset())
                stack.pop()
                continue
            inputs = [self.netlist.net(self.netlist.pins[instance].get(name, "$const0")) for name in cell["inputs"]]
            missing = [n for n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            result, classes = self.table(master, pin)
            below = frozenset().union(*(self.memo[n][1] for n in inputs)) if inputs else frozenset()
            if len(inputs) == 1 and result == (0, 1):
                self.memo[current] = (self.memo[inputs[0]][0], below | {instance})
                continue
            if len(inputs) == 1 and result == (1, 0):
                inner = self.memo[inputs[0]][0]
                if inner.startswith("not:"):
                    self.memo[current] = (inner[4:], below | {instance})
                else:
                    self.memo[current] = ("not:" + inner, below | {instance})
                continue
            children = tuple(tuple(sorted(self.memo[inputs[i]][0] for i in group)) for group in classes)
            self.memo[current] = (digest("gate", result, tuple(map(tuple, classes)), children), below | {instance})
        return self.memo[net]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist (.v) or layout (.def)")
    parser.add_argument("--new", required=True, help="netlist (.v) or layout (.def)")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[], help="abstracts of macros")
    parser.add_argument("--register", action="append", required=True, help="registers (patterns) whose cones are compared")
    parser.add_argument("--pin", default="D", help="the registers' next-state input")
    parser.add_argument("--require-match", action="store_true", help="fail unless every cone matches")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sys.setrecursionlimit(10000)
    library = cones.read_lef_pins(args.lef, cones.read_liberty(args.lib))
    sides = {}
    for side in ("old", "new"):
        netlist = read(getattr(args, side))
        sides[side] = (netlist, Keys(netlist, library))

    names = sorted(i for i in sides["new"][0].cells
                   if any(fnmatch.fnmatchcase(i, pattern) for pattern in args.register))
    if not names:
        sys.exit(f"FAIL: no register of the new netlist matches {' '.join(args.register)}")
    rows = []
    for name in names:
        row = {"register": name}
        for side, (netlist, keys) in sides.items():
            if name not in netlist.cells or args.pin not in netlist.pins[name]:
                sys.exit(f"FAIL: the {side} netlist has no pin {name}/{args.pin}")
            key, cells = keys.key(netlist.pins[name][args.pin])
            row[side] = {"key": key, "cells": len(cells)}
        row["match"] = row["old"]["key"] == row["new"]["key"]
        rows.append(row)
    union = {}
    inner = {}
    for side, (netlist, keys) in sides.items():
        cells = frozenset().union(*(keys.key(netlist.pins[n][args.pin])[1] for n in names))
        union[side] = len(cells)
        # The keys of every net that the cones' cells drive.
        inner[side] = {keys.memo[netlist.net(net)][0] for cell in cells for pin, net in netlist.pins[cell].items()
                       if pin in library[netlist.cells[cell]]["outputs"] and netlist.net(net) in keys.memo}
    matching = sum(r["match"] for r in rows)
    shared = len(inner["new"] & inner["old"])
    summary = {"registers": len(rows), "matching": matching, "cells_old": union["old"], "cells_new": union["new"],
               "nets_new": len(inner["new"]), "nets_new_found_in_old": shared, "rows": rows}
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(json.dumps(summary, indent=1) + "\n")
    first = rows[0]
    print(f"cones of {len(rows)} registers: {matching} match gate for gate; "
          f"cells in all cones {union['old']} (old) and {union['new']} (new); "
          f"{shared} of the new cones' {len(inner['new'])} distinct nets found in the old; "
          f"{first['register']}: {first['old']['cells']} and {first['new']['cells']}")
    if args.require_match and matching != len(rows):
        differing = [r["register"] for r in rows if not r["match"]]
        sys.exit(f"FAIL: {len(differing)} cones differ: {' '.join(differing[:8])}")


if __name__ == "__main__":
    main()
