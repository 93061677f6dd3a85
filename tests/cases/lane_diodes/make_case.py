#!/usr/bin/env python3
"""Writes a small routed lane for scripts/lane_diodes.py: DEF, GDS from the kit's cells, and two Liberty views."""

import argparse
import os
import pathlib

import klayout.db as db

PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_GDS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"

GATE = "sg13g2_buf_1"
DIODE = "sg13g2_antennanp"
ROW_HEIGHT = 3.78
WIDTHS = {GATE: 1.92, DIODE: 1.44}

# a point on each cell's Metal1 input pin, in cell coordinates (kit LEF)
PIN_POINTS = {GATE: (0.48, 2.095), DIODE: (0.72, 0.865)}

LAYERS = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
          "Via3": (49, 0), "Metal4": (50, 0)}
VIA_SIZE = 0.19
WIRE_WIDTH = 0.3


def cells(diode_x, with_diode):
    """Name, macro, x, y and orientation of every component, in um."""
    placed = [("in_buf\\[0\\]", GATE, 10.08, 7.56, "FS"),
              ("clk_buf", GATE, 10.08, 3.78, "N"),
              ("diode_1", DIODE, 8.64, 3.78, "N"),
              ("out_buf", GATE, 20.16, 3.78, "N")]
    if with_diode:
        placed.insert(1, ("diode_0", DIODE, diode_x, 7.56, "FS"))
    return placed


def write_def(path, placed, with_diode, pin_layer):
    def um(value):
        return round(value * 1000)

    components = [f"    - {name} {macro} + PLACED ( {um(x)} {um(y)} ) {orient} ;"
                  for name, macro, x, y, orient in placed]
    din_diode = " ( diode_0 A )" if with_diode else ""
    text = f"""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 60 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 60 BY 1 STEP 480 0 ;
COMPONENTS {len(components)} ;
{chr(10).join(components)}
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -820 ) ( 1100 820 )
        + FIXED ( 30000 10000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -820 ) ( 1100 820 )
        + FIXED ( 35000 10000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 5040 ) N ;
    - din[0] + NET din[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER {pin_layer} ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 9240 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 39640 5040 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 4800 7560 ) ( 33600 7560 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 4800 3780 ) ( 33600 3780 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 11340 ) ( 33600 11340 ) ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( diode_1 A ) ( clk_buf A ) + USE CLOCK
      + ROUTED Metal3 ( 480 5040 0 ) ( 9360 * )
      NEW Metal2 ( 9360 4645 ) ( 10560 * ) ;
    - din[0]{din_diode} ( PIN din[0] ) ( in_buf\\[0\\] A ) + USE SIGNAL
      + ROUTED Metal3 ( 480 9240 0 ) ( 10560 * ) ;
    - net1 ( in_buf\\[0\\] X ) ( out_buf A ) + USE SIGNAL ;
    - dout ( PIN dout ) ( out_buf X ) + USE SIGNAL ;
END NETS
END DESIGN
"""
    path.write_text(text)


def write_gds(path, placed, join):
    layout = db.Layout()
    layout.read(str(CELL_GDS))
    top = layout.create_cell("lane")
    pins = {}
    for name, macro, x, y, orient in placed:
        if orient == "N":
            trans = db.DTrans(x, y)
        else:
            trans = db.DTrans(db.DTrans.M0, x, y + ROW_HEIGHT)
        top.insert(db.DCellInstArray(layout.cell(macro).cell_index(), trans))
        pins[name] = trans * db.DPoint(*PIN_POINTS[macro])

    def put(layer, box):
        top.shapes(layout.layer(*LAYERS[layer])).insert(box)

    def via(layer, point):
        half = VIA_SIZE / 2
        put(layer, db.DBox(point.x - half, point.y - half, point.x + half, point.y + half))

    def wire(layer, start, end):
        half = WIRE_WIDTH / 2
        corner = db.DPoint(end.x, start.y)
        put(layer, db.DBox(min(start.x, corner.x) - half, start.y - half, max(start.x, corner.x) + half, start.y + half))
        put(layer, db.DBox(end.x - half, min(corner.y, end.y) - half, end.x + half, max(corner.y, end.y) + half))

    def on_metal2(start, end):
        via("Via1", start)
        via("Via1", end)
        wire("Metal2", start, end)

    on_metal2(pins["clk_buf"], pins["diode_1"])
    if "diode_0" in pins:
        gate, diode = pins["in_buf\\[0\\]"], pins["diode_0"]
        if join == "metal2":
            on_metal2(gate, diode)
        elif join == "metal4":
            # separate Metal2 and Metal3 landings under each end, joined only by Metal4
            for point in (gate, diode):
                for cut, metal in (("Via1", "Metal2"), ("Via2", "Metal3"), ("Via3", None)):
                    via(cut, point)
                    if metal:
                        wire(metal, point, point)
            wire("Metal4", gate, diode)

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(str(path), options)


def write_lib(path, library, unit, pins):
    lines = [f"library ({library}) {{", "  delay_model : table_lookup;", f"  capacitive_load_unit (1,{unit});",
             '  cell ("lane") {', "    area : 208.000 "]
    for name, capacitance in pins.items():
        bus = "din" if name.startswith("din[") else None
        if bus:
            lines += [f'    bus("{bus}") {{', "      bus_type : din;", "      direction : input;",
                      "      capacitance : 0.0000;"]
        if capacitance is None:
            lines += [f'    pin("{name}") {{', "      direction : output;"]
        else:
            lines += [f'    pin("{name}") {{', "      direction : input;", f"      capacitance : {capacitance};",
                      "      timing() {", '        related_pin : "clk";', "        rise_constraint(scalar) {",
                      '          values("0.41200");', "        }", "      }"]
        lines.append("    }")
        if bus:
            lines.append("    }")
    lines += ["  }", "}"]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--diode-x", type=float, default=12.0, help="x of diode_0, um (12.0 abuts its gate)")
    parser.add_argument("--no-diode", action="store_true", help="leave out diode_0")
    parser.add_argument("--join", choices=("metal2", "metal4", "none"), default="metal2")
    parser.add_argument("--pin-layer", default="Metal3", help="layer of the din[0] port")
    parser.add_argument("--cap-rise", type=float, default=1.2, help="rise of din[0] in the new view, fF")
    parser.add_argument("--drop-pin", help="input pin left out of the new view")
    args = parser.parse_args()
    if not CELL_GDS.is_file():
        raise SystemExit(f"{CELL_GDS}: not found")
    args.out.mkdir(parents=True, exist_ok=True)

    placed = cells(args.diode_x, not args.no_diode)
    write_def(args.out / "lane.def", placed, not args.no_diode, args.pin_layer)
    write_gds(args.out / "lane.gds", placed, args.join)

    # The base view is in fF and the new one in pF, so that the units are read.
    base = {"clk": 78.8, "din[0]": 3.5, "dout": None}
    new = {"clk": round((78.8 + 1.1) / 1000, 4), "din[0]": round((3.5 + args.cap_rise) / 1000, 4), "dout": None}
    new.pop(args.drop_pin, None)
    write_lib(args.out / "base.lib", "lane_slow", "ff", base)
    write_lib(args.out / "new.lib", "lane_slow", "pF", new)


if __name__ == "__main__":
    main()
