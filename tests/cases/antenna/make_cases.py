#!/usr/bin/env python3
"""GDS cases for scripts/antenna_strict.py, built at run time from the kit's standard cells."""

import argparse
import json
import os
import pathlib
import re

import klayout.db as db

PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_GDS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
CELL_LEFS = [PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
             FLOW_HOME / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]

TOP = "antenna_case"
INVERTER = "sg13g2_inv_1"
DIODE = "sg13g2_antennanp"

ACTIV = (1, 0)
GATPOLY = (5, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
VIA_SIZE = 0.19
PAD_SIZE = 0.5
PLATE_WIDTH = 10.0

# Every case has the inverter at the origin with its input A lifted by Via1
# to a Metal2 plate, and the plate sized for the Ant.b_Metal2 ratio below.
# The diode that Metal3 brings in must not save the plate, because the plate
# was already charged when Metal2 was etched.
CASES = {
    "plate_no_diode": {"ratio": 400, "diode": None, "verdict": "FAIL"},
    "plate_diode_metal2": {"ratio": 400, "diode": "metal2", "verdict": "PASS"},
    "plate_diode_metal3": {"ratio": 400, "diode": "metal3", "verdict": "FAIL"},
    "plate_standing": {"ratio": 210, "diode": None, "verdict": "PASS", "standing": True},
}


def pin_rects(macro, pin):
    for path in CELL_LEFS:
        if not path.is_file():
            continue
        text = path.read_text()
        body = re.search(rf"^MACRO {macro}\s*$(.*?)^END {macro}\s*$", text, re.S | re.M)
        port = body and re.search(rf"^\s*PIN {pin}\s*$(.*?)^\s*END {pin}\s*$", body.group(1), re.S | re.M)
        if not port:
            raise SystemExit(f"{path}: no pin {pin} on {macro}")
        rects = re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", port.group(1))
        return [db.DBox(*map(float, rect)) for rect in rects]
    raise SystemExit("no standard-cell LEF found: " + ", ".join(map(str, CELL_LEFS)))


def region(layout, cell, layer):
    return db.Region(cell.begin_shapes_rec(layout.layer(*layer)))


def square(center, size):
    half = size / 2
    return db.DBox(center.x - half, center.y - half, center.x + half, center.y + half)


def input_net(layout, inverter):
    """Gate area of the inverter and the area of its input's Metal1, in um2."""
    dbu2 = layout.dbu ** 2
    gate = (region(layout, inverter, ACTIV) & region(layout, inverter, GATPOLY)).area() * dbu2
    pins = db.Region()
    for box in pin_rects(INVERTER, "A"):
        pins.insert(box.to_itype(layout.dbu))
    metal1 = region(layout, inverter, METAL1).merged().interacting(pins).area() * dbu2
    if gate <= 0 or metal1 <= 0:
        raise SystemExit(f"{INVERTER}: gate area {gate}, input Metal1 area {metal1}")
    return gate, metal1


def build(case, gate, metal1):
    layout = db.Layout()
    layout.read(str(CELL_GDS))
    top = layout.create_cell(TOP)

    def put(layer, box):
        top.shapes(layout.layer(*layer)).insert(box)

    top.insert(db.DCellInstArray(layout.cell(INVERTER).cell_index(), db.DTrans(0, 0)))
    inverter_pin = pin_rects(INVERTER, "A")[0].center()
    put(VIA1, square(inverter_pin, VIA_SIZE))

    # The plate holds the ratio's whole Metal2 share. Its height is rounded to
    # the database grid, which moves the ratio by well under 0.1.
    plate_area = case["ratio"] * gate - metal1
    height = round(plate_area / PLATE_WIDTH, 3)
    plate = db.DBox(inverter_pin.x - 0.2, inverter_pin.y - 0.2,
                    inverter_pin.x - 0.2 + PLATE_WIDTH, inverter_pin.y - 0.2 + height)
    put(METAL2, plate)

    # diode under the plate, lifted by its own Via1
    diode_pin = pin_rects(DIODE, "A")[1].center()
    if case["diode"] == "metal2":
        offset = db.DVector(4.0, 0)
        top.insert(db.DCellInstArray(layout.cell(DIODE).cell_index(), db.DTrans(offset)))
        put(VIA1, square(diode_pin + offset, VIA_SIZE))

    # Diode well left of the plate with its own Metal2 pad, so that it joins
    # the gate only when Metal3 bridges the pad to the plate.
    if case["diode"] == "metal3":
        offset = db.DVector(-6.0, 0)
        top.insert(db.DCellInstArray(layout.cell(DIODE).cell_index(), db.DTrans(offset)))
        pad = diode_pin + offset
        landing = db.DPoint(plate.left + 1.0, pad.y)
        put(VIA1, square(pad, VIA_SIZE))
        put(METAL2, square(pad, PAD_SIZE))
        put(VIA2, square(pad, VIA_SIZE))
        put(VIA2, square(landing, VIA_SIZE))
        put(METAL3, db.DBox(pad.x - PAD_SIZE / 2, pad.y - PAD_SIZE / 2, landing.x + PAD_SIZE / 2, pad.y + PAD_SIZE / 2))

    metal2 = plate.width() * plate.height()
    return layout, top, (metal1 + metal2) / gate


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    if not CELL_GDS.is_file():
        raise SystemExit(f"{CELL_GDS}: not found")

    library = db.Layout()
    library.read(str(CELL_GDS))
    gate, metal1 = input_net(library, library.cell(INVERTER))
    print(f"{INVERTER}: gate {gate:.4f} um2, input Metal1 {metal1:.4f} um2")

    expected = {}
    for name, case in CASES.items():
        layout, top, ratio = build(case, gate, metal1)
        options = db.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        options.select_cell(top.cell_index())
        path = args.out / f"{name}.gds"
        layout.write(str(path), options)
        expected[name] = dict(case, top=TOP, plate_ratio=round(ratio, 2))
        print(f"{path}: Ant.b_Metal2 ratio {ratio:.2f}, expected {case['verdict']}")

    (args.out / "expected.json").write_text(json.dumps(expected, indent=2) + "\n")


if __name__ == "__main__":
    main()
