#!/usr/bin/env python3
import argparse
import os
import pathlib

import klayout.db as db

STDCELL_GDS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
METAL2, VIA1, BOUNDARY = (10, 0), (19, 0), (189, 4)
PIN_TEXT = (8, 25)
WIDTH = 0.2


def pin_spot(cell, name):
    layout = cell.layout()
    for shape in cell.shapes(layout.layer(*PIN_TEXT)).each():
        if shape.is_text() and shape.text.string == name:
            return shape.text.trans.disp.to_dtype(layout.dbu)
    raise SystemExit(f"{cell.name} has no pin {name}")


def via_stack(cell, spot):
    layout = cell.layout()
    cell.shapes(layout.layer(*VIA1)).insert(db.DBox(spot.x - 0.095, spot.y - 0.095, spot.x + 0.095, spot.y + 0.095))
    cell.shapes(layout.layer(*METAL2)).insert(db.DBox(spot.x - 0.15, spot.y - 0.15, spot.x + 0.15, spot.y + 0.15))


def main():
    parser = argparse.ArgumentParser(description="An inverter whose input hangs on a long Metal2 wire, for the antenna check.")
    parser.add_argument("--out", required=True, help="folder for the GDS and DEF")
    parser.add_argument("--top", default="antenna_case")
    parser.add_argument("--length", type=float, default=600.0, help="um of Metal2")
    parser.add_argument("--diode", action="store_true", help="join an antenna diode to the wire")
    parser.add_argument("--abstract-top", help="also write a top of this name that places two empty copies of the case")
    args = parser.parse_args()

    library = db.Layout()
    library.read(str(STDCELL_GDS))
    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell(args.top)
    masters = ["sg13g2_inv_1"] + (["sg13g2_antennanp"] if args.diode else [])
    cells = {}
    for name in masters:
        cells[name] = layout.create_cell(name)
        cells[name].copy_tree(library.cell(name))

    # PLACEMENT
    places = {"u_load": ("sg13g2_inv_1", 0.0), "u_diode": ("sg13g2_antennanp", -1.44)}
    places = {instance: place for instance, place in places.items() if place[0] in masters}
    for instance, (master, x) in places.items():
        top.insert(db.DCellInstArray(cells[master].cell_index(), db.DTrans(x, 0.0)))

    # LONG WIRE
    start = pin_spot(cells["sg13g2_inv_1"], "A")
    via_stack(top, start)
    left = start.x - 0.15
    if args.diode:
        spot = pin_spot(cells["sg13g2_antennanp"], "A") + db.DVector(-1.44, 0.0)
        via_stack(top, spot)
        left = spot.x - 0.15
    top.shapes(layout.layer(*METAL2)).insert(db.DBox(left, start.y - WIDTH / 2, start.x + args.length, start.y + WIDTH / 2))

    outline = db.DBox(-1.44 if args.diode else 0.0, 0.0, start.x + args.length + 1.0, 3.78)
    top.shapes(layout.layer(*BOUNDARY)).insert(outline)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    layout.write(str(out / f"{args.top}.gds"))

    units = round(1 / layout.dbu)
    components = [f"    - {instance} {master} + PLACED ( {round(x * units)} 0 ) N ;" for instance, (master, x) in places.items()]
    loads = " ".join(f"( {instance} A )" for instance in places)
    (out / f"{args.top}.def").write_text("\n".join([
        "VERSION 5.8 ;", f"DESIGN {args.top} ;", f"UNITS DISTANCE MICRONS {units} ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        "PINS 2 ;", "    - in + NET in + DIRECTION INPUT ;", "    - out + NET out + DIRECTION OUTPUT ;", "END PINS",
        "NETS 2 ;", f"    - in ( PIN in ) {loads} ;", "    - out ( PIN out ) ( u_load Y ) ;", "END NETS", "END DESIGN", ""]))
    print(f"wrote {out / args.top}.gds and .def: {args.length:g} um of Metal2 on u_load/A" + (" with a diode" if args.diode else ""))

    # ABSTRACT TOP
    # The copies hold only their outline, as a partition's abstract does, so
    # the check must merge the case's own GDS into them.
    if not args.abstract_top:
        return
    wrapper = db.Layout()
    wrapper.dbu = layout.dbu
    outer = wrapper.create_cell(args.abstract_top)
    abstract = wrapper.create_cell(args.top)
    abstract.shapes(wrapper.layer(*BOUNDARY)).insert(outline)
    places = {"u_part0": 20.0, "u_part1": 40.0}
    for y in places.values():
        outer.insert(db.DCellInstArray(abstract.cell_index(), db.DTrans(0.0, y)))
    wrapper.write(str(out / f"{args.abstract_top}.gds"))
    components = [f"    - {instance} {args.top} + FIXED ( {round(outline.left * units)} {round(y * units)} ) N ;" for instance, y in places.items()]
    (out / f"{args.abstract_top}.def").write_text("\n".join([
        "VERSION 5.8 ;", f"DESIGN {args.abstract_top} ;", f"UNITS DISTANCE MICRONS {units} ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        "PINS 1 ;", "    - in + NET in + DIRECTION INPUT ;", "END PINS",
        "NETS 1 ;", "    - in ( PIN in ) ( u_part0 in ) ( u_part1 in ) ;", "END NETS", "END DESIGN", ""]))
    print(f"wrote {out / args.abstract_top}.gds and .def: two empty copies of {args.top}")


if __name__ == "__main__":
    main()
