#!/usr/bin/env python3
"""Pad ring of the chip's final DEF against the bonding order that flow/floorplan/pads.py gives."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOORPLAN_DIR = ROOT / "flow/floorplan"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
IO_LEFS = [FLOW_HOME / "platforms/ihp-sg13g2/lef/sg13g2_io.lef",
           FLOW_HOME / "platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
DEF = ROOT / "build/oleander/results/ihp-sg13g2/oleander/eco/6_final.def"

EDGES = ("west", "south", "east", "north")
# direction of travel along each row in bonding order: axis and sign
TRAVEL = {"west": ("y", -1), "south": ("x", 1), "east": ("y", 1), "north": ("x", -1)}
# place_bondpad names each bond pad after its pad cell
BOND_PREFIX = "IO_BOND_"


class BadInput(Exception):
    pass


def read_lef(paths):
    """Size and class of every macro."""
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            raise BadInput(f"{path}: not found")
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            if not size or not kind:
                raise BadInput(f"{path}: macro {name} has no SIZE or CLASS")
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "class": kind.group(1).split()}
    if not macros:
        raise BadInput(f"no macro in {' '.join(map(str, paths))}")
    return macros


def is_pad(macro):
    return macro["class"][0] == "PAD" and macro["class"][1:] != ["SPACER"]


def read_def(path):
    """Units, die box and every component's master and placement."""
    if not Path(path).is_file():
        raise BadInput(f"{path}: not found")
    units = die = count = None
    components = {}
    statement = ""
    finished = False
    with open(path, errors="replace") as text:
        for line in text:
            stripped = line.strip()
            if count is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    points = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    if len(points) != 4:
                        raise BadInput(f"{path}: the die is not a rectangle")
                    die = points
                elif re.match(r"^COMPONENTS \d+ ;$", stripped):
                    count = int(stripped.split()[1])
                continue
            if stripped.startswith("END COMPONENTS"):
                finished = True
                break
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            match = re.match(r"^ - (\S+) (\S+)(.*);$", statement)
            if not match:
                raise BadInput(f"{path}: unreadable component: {statement.strip()[:80]}")
            name, master, rest = match.groups()
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if not place and re.search(r"\b(?:FIXED|PLACED|COVER)\b", rest):
                raise BadInput(f"{path}: unreadable placement of {name}")
            components[name] = (master, *((int(place.group(1)), int(place.group(2)), place.group(3))
                                          if place else (None, None, None)))
            statement = ""
    if not finished:
        raise BadInput(f"{path}: no complete COMPONENTS section")
    if units is None or die is None:
        raise BadInput(f"{path}: no UNITS or DIEAREA before the components")
    if len(components) != count:
        raise BadInput(f"{path}: {len(components)} components where the section declares {count}")
    return units, [value / units for value in die], components


def outline(size, x, y, orient, units):
    """Placed box in um: DEF gives the lower left corner of the box after orientation."""
    width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
    return (x / units, y / units, x / units + width, y / units + height)


def nearest_edge(box, die):
    distance = {"west": box[0] - die[0], "south": box[1] - die[1],
                "east": die[2] - box[2], "north": die[3] - box[3]}
    ranked = sorted(distance, key=distance.get)
    if distance[ranked[0]] == distance[ranked[1]]:
        return None
    return ranked[0]


def along(box, edge):
    if TRAVEL[edge][0] == "y":
        return (box[1] + box[3]) / 2
    return (box[0] + box[2]) / 2


def inset(box, edge, die):
    """Distance of the box's centre from the die edge that it faces."""
    return {"west": (box[0] + box[2]) / 2 - die[0], "east": die[2] - (box[0] + box[2]) / 2,
            "south": (box[1] + box[3]) / 2 - die[1], "north": die[3] - (box[1] + box[3]) / 2}[edge]


def floorplan_table():
    """The bonding order and pad centres as pads.py and floorplan.py compute them now."""
    sys.path.insert(0, str(FLOORPLAN_DIR))
    try:
        import floorplan
        plan = floorplan.Floorplan(with_lanes=False)
    except (SystemExit, Exception) as error:
        raise BadInput(f"floorplan: {error}")
    pads = [{"pin": pad.pin, "edge": pad.edge, "instance": pad.instance, "cell": pad.cell,
             "centre": pad.centre(plan.pad_width)} for pad in plan.pads]
    table = {"die": [0.0, 0.0, plan.die_side, plan.die_side],
             "bond_inset": floorplan.SEAL_RING + plan.bond / 2, "pads": pads}
    return table, plan


def json_table(path):
    """A table in the same form from a file, for small cases."""
    try:
        table = json.loads(Path(path).read_text())
        pads = table["pads"]
        die = [float(value) for value in table["die"]]
        table["bond_inset"] = float(table["bond_inset"])
        for pad in pads:
            pad["pin"], pad["centre"] = int(pad["pin"]), float(pad["centre"])
            if pad["edge"] not in EDGES or not pad["instance"] or not pad["cell"]:
                raise ValueError(f"bad row {pad}")
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise BadInput(f"{path}: {error}")
    if len(die) != 4:
        raise BadInput(f"{path}: the die is not four numbers")
    table["die"] = die
    return table


def check_table(table):
    pins = [pad["pin"] for pad in table["pads"]]
    if pins != list(range(1, len(pins) + 1)):
        raise BadInput("the table's pins are not numbered 1 to N in order")
    names = [pad["instance"] for pad in table["pads"]]
    if len(set(names)) != len(names):
        raise BadInput("an instance stands twice in the table")


def compare(table, units, die, components, macros):
    """Every difference between the DEF's pad ring and the table, as text."""
    problems = []
    tolerance = 0.5 / units
    if any(abs(a - b) > tolerance for a, b in zip(die, table["die"])):
        problems.append(f"die {die} in the DEF, {table['die']} in the table")

    def size(master):
        if master not in macros:
            raise BadInput(f"no LEF macro {master}")
        return macros[master]["size"]

    # pads by position
    found = {}
    for name, (master, x, y, orient) in components.items():
        if master in macros and is_pad(macros[master]):
            if x is None:
                problems.append(f"{name}: not placed")
                continue
            box = outline(size(master), x, y, orient, units)
            found[name] = {"master": master, "box": box, "edge": nearest_edge(box, die)}

    rows = []
    listed = {pad["instance"] for pad in table["pads"]}
    for pad in table["pads"]:
        name = pad["instance"]
        where = f"pin {pad['pin']} {name}"
        placed = found.get(name)
        if placed is None and name in components:
            size(components[name][0])
        if placed is None:
            problems.append(f"{where}: no placed pad cell of that name in the DEF")
            rows.append((pad, None, None))
            continue
        if placed["master"] != pad["cell"]:
            problems.append(f"{where}: cell {placed['master']}, the table says {pad['cell']}")
        if placed["edge"] != pad["edge"]:
            problems.append(f"{where}: on the {placed['edge'] or 'corner'} edge, the table says {pad['edge']}")
            rows.append((pad, None, None))
            continue
        centre = along(placed["box"], pad["edge"])
        if abs(centre - pad["centre"]) > tolerance:
            problems.append(f"{where}: centre at {centre:.3f} um, the table says {pad['centre']:.3f}")

        # the bond pad that the wire lands on
        bond = components.get(BOND_PREFIX + name)
        bond_centre = None
        if bond is None or bond[1] is None:
            problems.append(f"{where}: no placed bond pad {BOND_PREFIX + name}")
        else:
            box = outline(size(bond[0]), *bond[1:], units)
            bond_centre = along(box, pad["edge"])
            if abs(bond_centre - centre) > tolerance:
                problems.append(f"{where}: bond pad centre at {bond_centre:.3f} um, the pad's at {centre:.3f}")
            depth = inset(box, pad["edge"], die)
            if abs(depth - table["bond_inset"]) > tolerance:
                problems.append(f"{where}: bond pad {depth:.3f} um in from the die edge, "
                                f"the table says {table['bond_inset']:.3f}")
        rows.append((pad, centre, bond_centre))

    for name in sorted(set(found) - listed):
        problems.append(f"{name}: pad cell {found[name]['master']} in the DEF but not in the bonding order")

    # order along each edge, as the DEF places them
    for edge in EDGES:
        sign = TRAVEL[edge][1]
        expected = [pad["instance"] for pad in table["pads"] if pad["edge"] == edge]
        placed = sorted((name for name in found if found[name]["edge"] == edge),
                        key=lambda name: sign * along(found[name]["box"], edge))
        if placed != expected:
            moved = [f"{index + 1}: {have} for {want}" for index, (have, want) in
                     enumerate(zip(placed, expected)) if have != want]
            if len(placed) != len(expected):
                moved.append(f"{len(placed)} pads where the table has {len(expected)}")
            problems.append(f"{edge} edge out of order at position " + ", ".join(moved))
    return rows, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exit status: 0 the ring matches, 1 a difference, 2 a missing or bad input.")
    parser.add_argument("--def", dest="def_path", type=Path, default=DEF, help="the chip's final DEF")
    parser.add_argument("--lef", type=Path, nargs="+", default=IO_LEFS, help="LEFs of the pad and bond pad cells")
    parser.add_argument("--table", type=Path,
                        help="a pad table in JSON (die, bond_inset, pads) instead of the floorplan's")
    parser.add_argument("--rst", type=Path, help="also fail if this bonding list is not what pads.py writes now")
    args = parser.parse_args()
    if args.table and args.rst:
        parser.error("--rst compares with the floorplan's own table, so it can't go with --table")

    stale = []
    try:
        if args.table:
            table = json_table(args.table)
        else:
            table, plan = floorplan_table()
        check_table(table)
        if args.rst:
            import pads
            written = pads.bonding_list(plan.pads, plan.pad_width, table["bond_inset"])
            if not args.rst.is_file():
                raise BadInput(f"{args.rst}: not found")
            if args.rst.read_text() != written:
                stale.append(f"{args.rst} is not what pads.py writes now: run 'make -C flow/oleander pads-doc'")
        macros = read_lef(args.lef)
        units, die, components = read_def(args.def_path)
        rows, problems = compare(table, units, die, components, macros)
    except BadInput as error:
        print(f"PAD CHECK ERROR: {error}", file=sys.stderr)
        sys.exit(2)

    print(f"{'pin':>3} {'edge':<6} {'instance':<22} {'cell':<20} {'table (um)':>10} {'DEF (um)':>10} {'bond (um)':>10}")
    for pad, centre, bond in rows:
        placed = f"{centre:10.3f}" if centre is not None else f"{'-':>10}"
        landed = f"{bond:10.3f}" if bond is not None else f"{'-':>10}"
        print(f"{pad['pin']:>3} {pad['edge']:<6} {pad['instance']:<22} {pad['cell']:<20} "
              f"{pad['centre']:10.3f} {placed} {landed}")
    problems += stale
    for problem in problems:
        print(problem)
    if problems:
        print(f"PAD CHECK FAIL: {len(problems)} differences")
        sys.exit(1)
    size = table["die"][2] - table["die"][0]
    print(f"PAD CHECK PASS: {len(rows)} pads in bonding order on the {size:g} um die of {args.def_path}")


if __name__ == "__main__":
    main()
