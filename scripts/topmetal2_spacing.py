#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import klayout.db as db

import special_nets

LAYER = "TopMetal2"
GDS_LAYER = (134, 0)
WIDE = 5.0
SPACING = 5.0
RUN = 50.0
DBU = 0.001


def shapes_from_def(path):
    text = pathlib.Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = special_nets.read_special_nets(text, scale)
    unread = [part for net in nets.values() for part in net["unread"]]
    boxes = [wire["box"] for net in nets.values() for wire in net["wires"] if wire["layer"] == LAYER]
    boxes += [shape["box"] for pins in special_nets.read_pin_shapes(text, scale).values() for shape in pins
              if shape["layer"] == LAYER]
    region = db.Region()
    for left, bottom, right, top in boxes:
        region.insert(db.Box(round(left / DBU), round(bottom / DBU), round(right / DBU), round(top / DBU)))
    return region, len(boxes), unread


def shapes_from_gds(path, cell):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(cell) if cell else layout.top_cell()
    if top is None:
        raise ValueError(f"no cell {cell} in {path}")
    index = layout.find_layer(*GDS_LAYER)
    if index is None:
        return db.Region(), 0, []
    region = db.Region(top.begin_shapes_rec(index))
    region.transform(db.ICplxTrans(layout.dbu / DBU))
    return region, region.count(), []


def main():
    parser = argparse.ArgumentParser(description="Hold every TopMetal2 line 5 um from lines wider than 5 um where they run side by side for over 50 um.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--gds")
    parser.add_argument("--cell", help="top cell of the GDS")
    args = parser.parse_args()

    path = args.def_file or args.gds
    if not pathlib.Path(path).is_file():
        print(f"FAIL: input {path} exists")
        print("topmetal2 spacing: 0 passed, 1 failed")
        return 1
    if args.def_file:
        region, count, unread = shapes_from_def(path)
    else:
        region, count, unread = shapes_from_gds(path, args.cell)

    passed = failed = 0

    def check(condition, text):
        nonlocal passed, failed
        print(("pass: " if condition else "FAIL: ") + text)
        passed += condition
        failed += not condition

    check(not unread, f"every special wire of {path} read ({len(unread)} not: {'; '.join(unread[:2])})")
    check(count > 0, f"{count} {LAYER} shapes found")

    # Opening by half the width keeps the parts wider than 5 um. Every line,
    # narrow ones included, is then measured against those parts edge to edge,
    # and only side-by-side stretches longer than 50 um count.
    merged = region.merged()
    half = round(WIDE / 2 / DBU)
    wide = merged.sized(-half).sized(half) & merged
    # A line's own wide part shares its edge and would shield the gap, so
    # shielding is off. A gap between two wide lines is then found from both
    # sides, and the gaps are counted as merged markers.
    pairs = merged.separation_check(wide, round(SPACING / DBU), False, db.Metrics.Projection, None,
                                    round(RUN / DBU) + 1, None, False)
    gaps = sorted(pairs.polygons().merged().each(), key=lambda gap: gap.bbox().left)
    for gap in gaps[:5]:
        box = gap.bbox()
        print(f"  {min(box.width(), box.height()) * DBU:.2f} um apart over {max(box.width(), box.height()) * DBU:.1f} um "
              f"at ({box.left * DBU:.2f}, {box.bottom * DBU:.2f})")
    check(count > 0 and not gaps,
          f"{merged.count()} {LAYER} lines, {wide.count()} of them wider than {WIDE:g} um, "
          f"{len(gaps)} gaps under {SPACING:g} um over more than {RUN:g} um")
    print(f"topmetal2 spacing: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
