#!/usr/bin/env python3
"""Seal ring and Activ, GatPoly and metal fill in the top cell of a streamed GDS."""

import argparse
import concurrent.futures
import dataclasses
import math
import multiprocessing
import pathlib
import shutil
import signal
import sys
import time

import klayout.db as db

# kit layers
DIE_BOUNDARY = [(189, 0), (189, 4)]
EDGE_SEAL = (39, 0)
EDGE_SEAL_BOUNDARY = (39, 4)
FILL = 22
NOFILL = 23
SLIT = 24
TRANS = 26
NO_METAL_FILL = (160, 0)
ACTIV = 1
GATPOLY = 5
WIRING_LAYERS = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}
DEVICE_LAYERS = {1, 5, 6, 7, 13, 14, 24, 26, 28, 31, 32, 44, 46, 128}

# A top-level cell this large, drawn on more than wires and vias, is a macro,
# pad or bond pad and gets no fill over it. The widest standard cell is 19.2 um.
BLOCK_SIZE = 20.0

SEAL_CLEARANCE = 5.0
GRID = 0.005

# Activ and GatPoly fill stays this far from every cell outline, which
# covers the kit's largest front-end spacing (1.5 um to PWell:block), and
# keeps device layers off the cells.
CELL_CLEARANCE = 2.0


@dataclasses.dataclass
class Metal:
    layer: int
    clearance: float
    trans_clearance: float
    gap: float
    tiles: list


# tiles: width, height, x pitch, y pitch (um), largest first. The first
# tile is 69% dense and the top metals' 58%, below the kit's 75% limit for
# any 800 um window, so open ground such as the notch can carry the routed
# areas, where little fill fits. Strips 1 um wide run along each metal's
# routing direction (Metal1 and Metal3 horizontal, Metal2 and Metal4
# vertical), where they cover more of a channel between two parallel wires
# than 1 um squares do.
SQUARES = [(4.0, 4.0, 4.8, 4.8), (2.0, 2.0, 2.6, 2.6)]
HORIZONTAL_TILES = SQUARES + [(4.0, 1.0, 4.5, 1.5), (1.0, 4.0, 1.5, 4.5), (2.0, 1.0, 2.5, 1.5),
                              (1.0, 2.0, 1.5, 2.5), (1.0, 1.0, 1.5, 1.5)]
VERTICAL_TILES = SQUARES + [(1.0, 4.0, 1.5, 4.5), (4.0, 1.0, 4.5, 1.5), (1.0, 2.0, 1.5, 2.5),
                            (2.0, 1.0, 2.5, 1.5), (1.0, 1.0, 1.5, 1.5)]
LOWER_TILES = SQUARES + [(1.0, 1.0, 1.5, 1.5)]
METAL5_TILES = [(4.0, 4.0, 5.6, 5.6), (2.0, 2.0, 3.0, 3.0), (1.0, 1.0, 1.8, 1.8)]
TOP_TILES = [(10.0, 10.0, 13.1, 13.1), (5.0, 10.0, 8.1, 13.1), (10.0, 5.0, 13.1, 8.1), (5.0, 5.0, 8.1, 8.1)]

# Fill keeps 0.8 um from signal wires on Metal4 and Metal5, about twice the
# rule, to limit the coupling that extraction does not see. Metal1 keeps
# 0.6 um, so that fill fits between the rails of filler cells. Metal2 and
# Metal3 keep 0.6 um as well, because the lanes and the hub route them so
# densely that the 800 um windows over them stay below 25% at 0.8 um.
# Metal5 takes squares only, spaced wider than on the lower metals: filled
# over the SRAMs too, the 3,675 um die's Metal5 came above the kit's 60%
# global maximum (M5.k, run top-final-2) at the lower metals' pitch. The top metals keep 3.1 um
# rather than the rule's 3.0, which the kit reports as giving stray
# markers. The gap is the least space between two fill shapes.
METALS = {
    "Metal1": Metal(8, 0.6, 1.1, 0.5, HORIZONTAL_TILES),
    "Metal2": Metal(10, 0.6, 1.1, 0.5, VERTICAL_TILES),
    "Metal3": Metal(30, 0.6, 1.1, 0.5, HORIZONTAL_TILES),
    "Metal4": Metal(50, 0.8, 1.1, 0.5, VERTICAL_TILES),
    "Metal5": Metal(67, 0.8, 1.1, 0.5, METAL5_TILES),
    "TopMetal1": Metal(126, 3.1, 5.0, 3.1, TOP_TILES),
    "TopMetal2": Metal(134, 3.1, 5.0, 3.1, TOP_TILES),
}

# Activ and GatPoly share one 6 x 5 um tile, 48% and 19% dense, and never
# overlap, so no GatPoly end cap over Activ fill is needed. Margins inside
# the tile keep the kit's spaces (0.42 um Activ, 0.8 um GatPoly) to any
# neighbouring tile.
FEOL_PITCH = (6.0, 5.0)
FEOL_SHAPES = {
    ACTIV: (0.25, 0.4, 3.65, 4.6),
    GATPOLY: (4.25, 0.45, 5.65, 4.55),
}


class StageError(Exception):
    pass


# shared with the forked workers
LAYOUT = None
TOP = None
INNER = None
BLOCKS = []
BLOCK_BOXES = None
# block masters open to fill on some metals only: {metal name: {cell index: boxes}}
OPEN_BLOCKS = {}
CELL_BOXES = None
WORK = None
TIMEOUT = None


def um(value):
    return int(round(value / LAYOUT.dbu))


def on_grid(value):
    """Database units, rounded up to the manufacturing grid."""
    return math.ceil(round(value / GRID, 6)) * um(GRID)


def layers_numbered(number, datatypes=None):
    found = []
    for index in LAYOUT.layer_indexes():
        info = LAYOUT.get_info(index)
        if info.layer == number and (datatypes is None or info.datatype in datatypes):
            found.append(index)
    return found


def flat(indexes, skip_blocks=True, depth=None, open_blocks=()):
    region = db.Region()
    skipped = [block for block in BLOCKS if block not in open_blocks]
    for index in indexes:
        shapes = TOP.begin_shapes_rec(index)
        if skip_blocks and skipped:
            shapes.unselect_cells(skipped)
        if depth is not None:
            shapes.max_depth = depth
        region.insert(shapes)
    region.merge()
    return region


def run_tiles(region, tiles, layers, origin):
    layout = db.Layout()
    layout.dbu = LAYOUT.dbu
    holder = layout.create_cell("FILL")
    targets = {number: layout.layer(number, FILL) for number in layers}
    remaining = region
    for order, tile in enumerate(tiles):
        pattern = layout.create_cell(f"TILE{order}")
        for number, box in tile["shapes"].items():
            pattern.shapes(targets[number]).insert(db.DBox(*box).to_itype(layout.dbu))
        # fill_region returns the polygons that took no tile apart from the
        # remainder of those that did. Both go on to the next size, or the
        # narrow gaps between wires, where no large tile fits, stay empty.
        left = db.Region()
        untouched = db.Region()
        holder.fill_region(remaining, pattern.cell_index(), db.DBox(*tile["box"]).to_itype(layout.dbu),
                           db.Vector(um(tile["pitch"][0]), 0), db.Vector(0, um(tile["pitch"][1])),
                           origin if order == 0 else None, left, tile["spread"], untouched)
        remaining = left + untouched

    # Tiles that the fill placed on a grid of its own choosing go down and
    # left onto the manufacturing grid. They move by 4 nm at most, well
    # inside every margin above.
    grid = um(GRID)
    for instance in list(holder.each_inst()):
        shift = instance.trans.disp
        instance.trans = db.Trans(db.Vector(shift.x // grid * grid, shift.y // grid * grid))
    holder.flatten(True)
    return layout, holder, targets


def fill_metal(name):
    metal = METALS[name]
    margin = metal.gap / 2
    opened = OPEN_BLOCKS.get(name, {})
    drawn = flat(layers_numbered(metal.layer, set(range(256)) - {FILL, NOFILL, SLIT}), open_blocks=opened)
    keep = drawn.sized(um(metal.clearance - margin))
    closed = BLOCK_BOXES.dup()
    for boxes in opened.values():
        closed -= boxes
    keep += closed.sized(um(metal.clearance - margin))
    keep += flat(layers_numbered(TRANS), skip_blocks=False).sized(um(metal.trans_clearance - margin))
    keep += flat(layers_numbered(metal.layer, {NOFILL, SLIT}), skip_blocks=False)
    keep += flat(layers_numbered(NO_METAL_FILL[0], {NO_METAL_FILL[1]}), skip_blocks=False)
    region = INNER - keep

    # Each tile's box reaches half the gap beyond its shape, and boxes never
    # overlap, so shapes keep the gap even where two pieces of the region
    # meet and were filled on different grids.
    tiles = []
    for width, height, pitch_x, pitch_y in metal.tiles:
        if min(um(pitch_x - width), um(pitch_y - height)) < um(metal.gap):
            raise StageError(f"{name} tile {width} x {height} at {pitch_x} x {pitch_y} is closer than {metal.gap}")
        # Spread each box over its whole pitch when taking it out of the
        # region, so that the next tile size does not work through a mesh of
        # slivers between the boxes, which costs minutes on a full die.
        spread = db.Vector(on_grid((pitch_x - width - metal.gap) / 2), on_grid((pitch_y - height - metal.gap) / 2))
        tiles.append({"box": (-margin, -margin, width + margin, height + margin), "pitch": (pitch_x, pitch_y),
                      "spread": spread, "shapes": {metal.layer: (0, 0, width, height)}})
    return finish(name, *run_tiles(region, tiles, [metal.layer], db.Point(0, 0)))


def fill_feol(name):
    keep = CELL_BOXES.sized(um(CELL_CLEARANCE))
    own = [index for index in LAYOUT.layer_indexes() if LAYOUT.get_info(index).layer in DEVICE_LAYERS]
    keep += flat(own, depth=0).sized(um(CELL_CLEARANCE))
    keep += flat(layers_numbered(ACTIV, {NOFILL}) + layers_numbered(GATPOLY, {NOFILL}), skip_blocks=False)
    region = INNER - keep

    tile = {"box": (0, 0) + FEOL_PITCH, "pitch": FEOL_PITCH, "spread": db.Vector(0, 0), "shapes": FEOL_SHAPES}
    return finish(name, *run_tiles(region, [tile], list(FEOL_SHAPES), db.Point(0, 0)))


def finish(name, layout, holder, targets):
    figures = {}
    for number, index in targets.items():
        shapes = holder.shapes(index)
        area = db.Region(shapes).area() * layout.dbu ** 2
        figures[number] = (shapes.size(), area)
    path = WORK / f"{name}.oas"
    layout.write(str(path))
    return name, str(path), figures


def work(name):
    # The alarm's default action kills a worker stuck inside KLayout, which
    # breaks the pool and stops the stage, where a Python handler would wait.
    signal.signal(signal.SIGALRM, signal.SIG_DFL)
    signal.alarm(TIMEOUT)
    started = time.time()
    result = fill_feol(name) if name == "Activ+GatPoly" else fill_metal(name)
    return result + (time.time() - started,)


def die_box(args):
    boxes = []
    for layer, datatype in DIE_BOUNDARY:
        index = LAYOUT.find_layer(layer, datatype)
        if index is not None:
            boxes += [shape.dbbox() for shape in TOP.shapes(index).each()]
    found = {(box.left, box.bottom, box.right, box.top) for box in boxes}
    if len(found) > 1:
        raise StageError(f"top cell {TOP.name} has {len(found)} different die boundaries on 189/0 and 189/4")
    if not found and args.die is None:
        raise StageError(f"top cell {TOP.name} has no die boundary (189/0 or 189/4) and no --die was given")

    box = db.DBox(*found.pop()) if found else db.DBox(0, 0, *args.die)
    if box.left != 0 or box.bottom != 0:
        raise StageError(f"die origin is ({box.left:g}, {box.bottom:g}), not (0, 0)")
    if args.die is not None and (abs(box.width() - args.die[0]) > 1e-3 or abs(box.height() - args.die[1]) > 1e-3):
        raise StageError(f"die is {box.width():g} x {box.height():g} um, not the expected "
                         f"{args.die[0]:g} x {args.die[1]:g} um")
    if not TOP.dbbox().inside(box):
        raise StageError(f"layout extent {TOP.dbbox()} reaches outside the die {box}")
    return box


def seal_ring(path, die):
    ring = db.Layout()
    ring.read(str(path))
    if len(ring.top_cells()) != 1:
        raise StageError(f"{path}: expected one top cell, found {len(ring.top_cells())}")
    cell = ring.top_cells()[0]
    cell.flatten(True)
    if abs(ring.dbu - LAYOUT.dbu) > 1e-12:
        raise StageError(f"{path}: database unit {ring.dbu} differs from the input's {LAYOUT.dbu}")

    boundary = ring.find_layer(*EDGE_SEAL_BOUNDARY)
    boxes = [shape.dbbox() for shape in cell.shapes(boundary).each()] if boundary is not None else []
    if len(boxes) != 1 or boxes[0] != die:
        raise StageError(f"{path}: EdgeSeal boundary {[str(b) for b in boxes]} does not match the die {die}")

    edge = ring.find_layer(*EDGE_SEAL)
    holes = db.Region(cell.shapes(edge)).merged().holes() if edge is not None else db.Region()
    if holes.count() != 1:
        raise StageError(f"{path}: EdgeSeal drawing has {holes.count()} inner openings, expected one")
    inner = holes.sized(-int(round(SEAL_CLEARANCE / ring.dbu)))
    return ring, cell, inner


def check_input(args):
    missing = [p for p in (args.input, args.seal_ring) if not p.is_file()]
    if missing:
        raise StageError(f"missing input: {', '.join(map(str, missing))}")

    global LAYOUT, TOP
    LAYOUT = db.Layout()
    LAYOUT.read(str(args.input))
    TOP = LAYOUT.cell(args.top)
    if TOP is None:
        names = ", ".join(cell.name for cell in LAYOUT.top_cells())
        raise StageError(f"{args.input}: no cell '{args.top}' (top cells: {names})")
    if TOP.parent_cells() != 0:
        raise StageError(f"{args.input}: '{args.top}' is placed inside another cell, not a top cell")

    for index in LAYOUT.layer_indexes():
        info = LAYOUT.get_info(index)
        if (info.datatype == FILL or info.layer == EDGE_SEAL[0]) and not TOP.shapes(index).is_empty():
            raise StageError(f"top cell already holds {info} shapes: the input has been sealed or filled before")


def classify(fill_over):
    """Top-level blocks, and the outlines of every instance that is not a via.

    fill_over names a block that takes metal fill over its own layout, on
    every metal or, as CELL:METAL,METAL, on those only.
    """
    everywhere = set()
    partly = {}
    for entry in fill_over:
        name, _, metals = entry.partition(":")
        if not metals:
            everywhere.add(name)
            continue
        for metal in metals.split(","):
            if metal not in METALS:
                raise StageError(f"--fill-over {entry}: {metal} is not a fill metal")
            partly.setdefault(name, set()).add(metal)
    wiring_only = {}
    for index in LAYOUT.each_cell_bottom_up():
        cell = LAYOUT.cell(index)
        own = all(cell.shapes(layer).is_empty() or LAYOUT.get_info(layer).layer in WIRING_LAYERS
                  for layer in LAYOUT.layer_indexes())
        wiring_only[index] = own and cell.child_cells() == 0

    blocks = set()
    block_boxes = db.Region()
    cell_boxes = db.Region()
    opened = {}
    for instance in TOP.each_inst():
        cell = instance.cell
        if cell.is_empty():
            raise StageError(f"{cell.name} is placed in {TOP.name} but has no layout in the GDS")
        size = cell.dbbox()
        if wiring_only[cell.cell_index()]:
            continue
        cell_boxes.insert(instance.bbox())
        if max(size.width(), size.height()) >= BLOCK_SIZE and cell.name not in everywhere:
            blocks.add(cell.cell_index())
            block_boxes.insert(instance.bbox())
            for metal in partly.get(cell.name, ()):
                opened.setdefault(metal, {}).setdefault(cell.cell_index(), db.Region()).insert(instance.bbox())

    unknown = (everywhere | set(partly)) - {instance.cell.name for instance in TOP.each_inst()}
    if unknown:
        raise StageError(f"--fill-over names no cell placed in {TOP.name}: {', '.join(sorted(unknown))}")

    for index in blocks:
        parents = {LAYOUT.cell(parent).name for parent in LAYOUT.cell(index).each_parent_cell()}
        if parents != {TOP.name}:
            raise StageError(f"block {LAYOUT.cell(index).name} is also placed inside {sorted(parents - {TOP.name})}")
    return sorted(blocks), block_boxes.merged(), cell_boxes.merged(), opened


def stop(signum, frame):
    raise StageError(f"stage ran past its time-out of {TIMEOUT} s")


def run(args):
    global INNER, BLOCKS, BLOCK_BOXES, CELL_BOXES, WORK, OPEN_BLOCKS
    started = time.time()
    lines = []

    def log(text):
        print(text, flush=True)
        lines.append(text)

    check_input(args)
    die = die_box(args)
    ring, ring_cell, INNER = seal_ring(args.seal_ring, die)
    BLOCKS, BLOCK_BOXES, CELL_BOXES, OPEN_BLOCKS = classify(args.fill_over)
    log(f"input {args.input}, top {TOP.name}, die {die.width():g} x {die.height():g} um")
    log(f"{len(BLOCKS)} block masters: {', '.join(sorted(LAYOUT.cell(i).name for i in BLOCKS))}")
    log(f"read and classified in {time.time() - started:.0f} s")

    WORK = args.output.parent / f"{args.output.stem}.fill"
    WORK.mkdir(parents=True, exist_ok=True)
    names = ["Activ+GatPoly"] + list(METALS)
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(args.jobs, mp_context=context) as pool:
        results = list(pool.map(work, names))

    # seal ring, without its registration labels
    for index in ring.layer_indexes():
        target = LAYOUT.layer(ring.get_info(index))
        for shape in ring_cell.shapes(index).each(db.Shapes.SAll - db.Shapes.STexts):
            TOP.shapes(target).insert(shape)

    die_area = die.area()
    log("")
    log(f"{'layer':<10} {'shapes':>10} {'area mm2':>9} {'of die':>7} {'time s':>7}")
    expected = {}
    for name, path, figures, seconds in results:
        piece = db.Layout()
        piece.read(path)
        cell = piece.cell("FILL")
        for number, (count, area) in sorted(figures.items()):
            if count == 0:
                raise StageError(f"{name} left layer {number} without fill")
            source = piece.find_layer(number, FILL)
            TOP.shapes(LAYOUT.layer(number, FILL)).insert(cell.shapes(source))
            expected[(number, FILL)] = count
            label = name if len(figures) == 1 else ("Activ" if number == ACTIV else "GatPoly")
            log(f"{label:<10} {count:>10} {area / 1e6:>9.3f} {100 * area / die_area:>6.1f}% {seconds:>7.0f}")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    options.write_context_info = False
    args.output.parent.mkdir(parents=True, exist_ok=True)
    LAYOUT.write(str(args.output), options)

    # read back
    check = db.Layout()
    check.read(str(args.output))
    top = check.cell(args.top)
    if top is None or [cell.name for cell in check.top_cells()] != [cell.name for cell in LAYOUT.top_cells()]:
        raise StageError(f"{args.output} does not hold top cell {args.top} as written")
    for (number, datatype), count in expected.items():
        index = check.find_layer(number, datatype)
        if index is None or top.shapes(index).size() != count:
            raise StageError(f"{args.output} lost fill on {number}/{datatype}")

    shutil.rmtree(WORK)
    log("")
    log(f"wrote {args.output} in {time.time() - started:.0f} s")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", type=pathlib.Path, required=True, help="streamed GDS of the design")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--seal-ring", type=pathlib.Path, required=True,
                        help="the kit's seal ring, drawn by its sealring.py at the die's size")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="expected die size in um, checked against the GDS's boundary")
    parser.add_argument("--fill-over", action="append", default=[], metavar="CELL[:METAL,...]",
                        help="block that takes metal fill over its own layout, on every metal or on those "
                             "named (never Activ or GatPoly)")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--report", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the whole stage")
    args = parser.parse_args()

    global TIMEOUT
    TIMEOUT = args.timeout
    signal.signal(signal.SIGALRM, stop)
    signal.alarm(args.timeout)
    try:
        run(args)
    except StageError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1
    except concurrent.futures.process.BrokenProcessPool:
        print(f"ERROR: a fill worker died, by a crash or by the time-out of {TIMEOUT} s", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
