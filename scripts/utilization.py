#!/usr/bin/env python3
"""Utilization of the chip: SRAMs and standard cells of every level, without fill and decap, over the core less the notch."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP_ODB = ROOT / "build/oleander/results/ihp-sg13g2/oleander/eco/6_final.odb"
LANE_ODB = ROOT / "build/lane/results/ihp-sg13g2/lane/base/6_final.odb"
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)")

DUMP = r"""
if {[catch {
  read_db $::env(UTILIZATION_ODB)
  set block [ord::get_db_block]
  set out [open $::env(UTILIZATION_OUT) w]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  puts $out "block\t[$block getName]"
  puts $out "core\t[expr {[$core xMin] / double($dbu)}]\t[expr {[$core yMin] / double($dbu)}]\t[expr {[$core xMax] / double($dbu)}]\t[expr {[$core yMax] / double($dbu)}]"

  set masters [dict create]
  foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
  }
  dict for {name count} $masters {
    set master [[ord::get_db] findMaster $name]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $out "master\t$name\t[$master getType]\t$count\t$area"
  }

  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $out "blockage\t[expr {[$blockage isSoft] ? "soft" : "hard"}]\t[expr {[$box xMin] / double($dbu)}]\t[expr {[$box yMin] / double($dbu)}]\t[expr {[$box xMax] / double($dbu)}]\t[expr {[$box yMax] / double($dbu)}]"
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $out "obstruction\t[[$box getTechLayer] getName]\t[expr {[$box xMin] / double($dbu)}]\t[expr {[$box yMin] / double($dbu)}]\t[expr {[$box xMax] / double($dbu)}]\t[expr {[$box yMax] / double($dbu)}]"
  }
  puts $out "end"
  close $out
} message]} {
  puts "UTILIZATION DUMP ERROR: $message"
  exit 1
}
"""


def fail(message):
    print(f"UTILIZATION ERROR: {message}", file=sys.stderr)
    sys.exit(2)


def dump(odb):
    if not Path(odb).is_file():
        fail(f"database {odb} not found")
    with tempfile.TemporaryDirectory() as scratch:
        script = Path(scratch) / "dump.tcl"
        out = Path(scratch) / "dump.tsv"
        script.write_text(DUMP)
        env = dict(os.environ, UTILIZATION_ODB=str(odb), UTILIZATION_OUT=str(out))
        try:
            run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                 env=env, capture_output=True, text=True, timeout=1200)
        except FileNotFoundError:
            fail("openroad is not on the PATH")
        except subprocess.TimeoutExpired:
            fail(f"openroad took more than 20 minutes to read {odb}")
        lines = out.read_text().splitlines() if out.exists() else []
        if run.returncode != 0 or not lines or lines[-1] != "end":
            fail(f"openroad could not read {odb}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")

    data = {"masters": [], "blockages": [], "obstructions": []}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        try:
            if fields[0] == "block" and len(fields) == 2:
                data["block"] = fields[1]
            elif fields[0] == "core" and len(fields) == 5:
                data["core"] = tuple(map(float, fields[1:]))
            elif fields[0] == "master" and len(fields) == 5:
                data["masters"].append((fields[1], fields[2], int(fields[3]), float(fields[4])))
            elif fields[0] == "blockage" and len(fields) == 6:
                data["blockages"].append((fields[1], tuple(map(float, fields[2:]))))
            elif fields[0] == "obstruction" and len(fields) == 6:
                data["obstructions"].append((fields[1], tuple(map(float, fields[2:]))))
            else:
                raise ValueError
        except ValueError:
            fail(f"line {number} of the dump of {odb} not understood: {line!r}")
    if "block" not in data or "core" not in data:
        fail(f"no block or core area in {odb}")
    return data


def cell_area(masters, source, allowed):
    """Standard cell count and area of one level, with every other master checked against allowed."""
    count, area, left_out = 0, 0.0, 0
    for name, kind, number, size in masters:
        if kind.startswith("CORE"):
            if NOT_COUNTED.match(name):
                left_out += number
            else:
                count += number
                area += number * size
        elif not allowed(name, kind):
            fail(f"{source}: master {name} of type {kind} has no place in the count")
    return count, area, left_out


def box_area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def notch_of(top, source):
    # The notch is the hard blockage on the core's north-east corner. Its
    # Metal1 obstruction must cover the same ground.
    x0, y0, x1, y1 = top["core"]
    corner = [box for kind, box in top["blockages"]
              if kind == "hard" and abs(box[2] - x1) < 0.001 and abs(box[3] - y1) < 0.001]
    if len(corner) != 1:
        fail(f"{source}: expected one hard placement blockage on the core's north-east corner, found {len(corner)}")
    notch = corner[0]
    metal1 = [box for layer, box in top["obstructions"] if layer == "Metal1"]
    if not any(all(abs(a - b) < 0.001 for a, b in zip(box, notch)) for box in metal1):
        fail(f"{source}: no Metal1 obstruction matches the notch blockage {notch}")
    clipped = (max(notch[0], x0), max(notch[1], y0), min(notch[2], x1), min(notch[3], y1))
    return notch, box_area(clipped)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default=TOP_ODB, help="the chip's database")
    parser.add_argument("--lane", default=LANE_ODB, help="the lane's database")
    parser.add_argument("--max", type=float, help="fail when utilization is above this, in percent")
    parser.add_argument("--min", type=float, help="fail when utilization is below this, in percent")
    args = parser.parse_args()

    top = dump(args.top)
    lane = dump(args.lane)

    srams = [(number, number * size) for name, kind, number, size in top["masters"]
             if name.startswith("RM_IHPSG13_") and kind == "BLOCK"]
    lanes = sum(number for name, kind, number, size in top["masters"] if name == "lane" and kind == "BLOCK")
    if not srams:
        fail(f"{args.top}: no SRAM macro (RM_IHPSG13_*)")
    if not lanes:
        fail(f"{args.top}: no instance of the lane")
    if lane["block"] != "lane":
        fail(f"{args.lane}: block {lane['block']}, not the lane")

    # Pads and their spacers and bond pads stand outside the core, so they are
    # left out. Any other block at the top is unexpected.
    def top_allowed(name, kind):
        return (kind == "BLOCK" and (name == "lane" or name.startswith("RM_IHPSG13_"))) \
            or kind.startswith("PAD") or kind == "COVER"

    top_count, top_area, top_left = cell_area(top["masters"], args.top, top_allowed)
    lane_count, lane_area, lane_left = cell_area(lane["masters"], args.lane, lambda name, kind: False)

    core = box_area(top["core"])
    notch, notch_area = notch_of(top, args.top)
    usable = core - notch_area
    sram_count = sum(number for number, area in srams)
    sram_area = sum(area for number, area in srams)
    used = sram_area + top_area + lanes * lane_area
    utilization = 100.0 * used / usable

    rows = [
        ("SRAM macros", sram_count, sram_area),
        ("top standard cells", top_count, top_area),
        (f"lane standard cells ({lanes} x {lane_count})", lanes * lane_count, lanes * lane_area),
        ("used", None, used),
        ("core", None, core),
        ("notch", None, notch_area),
        ("core less notch", None, usable),
    ]
    print(f"{'item':<40} {'count':>8} {'area (mm2)':>11}")
    for item, count, area in rows:
        print(f"{item:<40} {'' if count is None else count:>8} {area / 1e6:>11.4f}")
    print(f"notch {notch[0]:g} {notch[1]:g} {notch[2]:g} {notch[3]:g} um; taps and antenna cells counted, "
          f"{top_left} fill and decap at the top and {lane_left} in a lane left out")
    print(f"utilization {utilization:.2f}%")

    if args.max is not None and utilization > args.max:
        print(f"UTILIZATION FAIL: {utilization:.2f}% is over {args.max:g}%")
        sys.exit(1)
    if args.min is not None and utilization < args.min:
        print(f"UTILIZATION FAIL: {utilization:.2f}% is under {args.min:g}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
