#!/usr/bin/env python3
"""Space beside wide lines on one layer of a GDS (TM2.bR by default)."""

# The kit's TM2.bR is a separation between TopMetal2 and its own wide part,
# which KLayout does not report where both edges lie on the wide part, so two
# wide lines side by side pass it. Here every space under the rule with a
# long enough run is taken, and kept when either edge belongs to a wide line.

import argparse
import sys
from pathlib import Path


def bad_case(path, gap_um):
    """Two 12 um lines 200 um long, gap_um apart."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("wide_space")
    layer = layout.layer(134, 0)
    gap = round(gap_um * 1000)
    cell.shapes(layer).insert(db.Box(0, 0, 200000, 12000))
    cell.shapes(layer).insert(db.Box(0, 12000 + gap, 200000, 24000 + gap))
    layout.write(str(path))


def violations(gds, top, layer, width_um, space_um, run_um):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(gds))
    cell = layout.cell(top)
    if cell is None:
        raise ValueError(f"no cell {top} in {gds}")
    number, datatype = layer
    index = layout.find_layer(number, datatype)
    if index is None:
        raise ValueError(f"no layer {number}/{datatype} in {gds}")
    scale = 1 / layout.dbu
    shapes = db.Region(cell.begin_shapes_rec(index)).merged()
    if shapes.is_empty():
        raise ValueError(f"layer {number}/{datatype} of {top} is empty")
    half = round(width_um * scale / 2)
    wide = shapes.sized(-half).sized(half) & shapes
    pairs = shapes.space_check(round(space_um * scale), False, db.Metrics.Euclidian, None,
                               round(run_um * scale) + 1, None)
    found = []
    for pair in pairs.each():
        near_wide = any(db.Edges([edge]).interacting(wide).count() for edge in (pair.first, pair.second))
        if near_wide:
            box = pair.bbox()
            found.append((box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu,
                          box.top * layout.dbu, pair.distance() * layout.dbu))
    return found


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path)
    parser.add_argument("--top")
    parser.add_argument("--layer", default="134/0", help="GDS layer/datatype (TopMetal2 drawing)")
    parser.add_argument("--width", type=float, default=5.0, help="a wide line is wider than this, um")
    parser.add_argument("--space", type=float, default=5.0, help="least space beside a wide line, um")
    parser.add_argument("--run", type=float, default=50.0, help="over a parallel run longer than this, um")
    parser.add_argument("--write-case", type=Path, help="write a two-line test layout and stop")
    parser.add_argument("--gap", type=float, default=3.0, help="gap of the test layout, um")
    args = parser.parse_args(argv)

    if args.write_case:
        bad_case(args.write_case, args.gap)
        return 0
    if not args.gds or not args.top:
        print("WIDE SPACE ERROR: --gds and --top are needed")
        return 2
    try:
        layer = tuple(int(part) for part in args.layer.split("/"))
        if len(layer) != 2:
            raise ValueError(f"layer {args.layer} is not NUMBER/DATATYPE")
        if not args.gds.is_file():
            raise ValueError(f"{args.gds} not found")
        found = violations(args.gds, args.top, layer, args.width, args.space, args.run)
    except ImportError:
        print("WIDE SPACE FAIL: the klayout Python module is missing (run with $PYTHON_EXE)")
        return 1
    except ValueError as error:
        print(f"WIDE SPACE FAIL: {error}")
        return 1

    rule = f"{args.space:g} um beside lines wider than {args.width:g} um over runs over {args.run:g} um"
    for left, bottom, right, top, distance in found:
        print(f"space {distance:.3f} um at ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {top:.3f})")
    if found:
        print(f"WIDE SPACE FAIL: {len(found)} spaces under {rule} on {args.layer}")
        return 1
    print(f"WIDE SPACE PASS: no space under {rule} on {args.layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
