#!/usr/bin/env python3
"""Writes path_budget.tsv, the cell and wire figures of the floorplan's budget, from a routed chip read flat."""

import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
SESSION = HERE / "path_figures.tcl"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"

CLASSES = ("lane_request", "lane_grant", "hub_grant", "hub_arbiter", "bank_request", "bank_return", "lane_return")
LIBERTY = [PLATFORM / "lib/sg13g2_stdcell_slow_1p08V_125C.lib",
           KIT / "sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
           KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib",
           KIT / "sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib"]

# The resizer names the buffers that it puts on long wires wireN, the hold
# repair its delay cells holdN, and its other repair buffers by their cause.
REPEATER = re.compile(r"^wire\d+$")
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(fanout|load_slew|max_cap|rebuffer|split)\d+$")
REPAIRED_UNITS = re.compile(r"^u_core/(u_hub|gen_bank\\?\[\d+\\?\]\.u_bank)/")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)")

# crossbar buses: the hub's request and return registers and the bank slices'
# read registers
BUS_REGISTER = re.compile(r"^u_core/(u_hub/bank_req_|u_hub/rsp_|gen_bank\[\d+\]\.u_bank/rsp_)")
BANK_SLICE = re.compile(r"^u_core/gen_bank\[\d+\]\.u_bank/")

OUT_ROW = re.compile(r"^\s*\d+\s+-?\d+\.\d+\s+-?\d+\.\d+\s+(-?\d+\.\d+)\s+-?\d+\.\d+\s+[\^v]\s+(\S+)\s+\((\S+)\)$")
IN_ROW = re.compile(r"^\s+-?\d+\.\d+\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$")
TIME_ROW = re.compile(r"^\s+-?\d+\.\d+\s+[\^v]\s+\S+\s+\(\S+\)$")
VALUE_ROW = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock .+|clock network delay \(\w+\)|clock uncertainty|"
                       r"clock reconvergence pessimism|library setup time)$")
TOTAL_ROW = re.compile(r"^\s+-?\d+\.\d+\s+(data arrival time|data required time)$")
SLACK_ROW = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): |^\s+\(.*\)$|^-+$|"
                    r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")


class FigureError(Exception):
    pass


Path = collections.namedtuple("Path", "start end rows setup slack")


def read_paths(report):
    """Paths of a full report_checks report, with the data rows (kind, pin, cell, delay) after the launch clock pin."""
    if not pathlib.Path(report).is_file():
        raise FigureError(f"{report} not found")
    text = pathlib.Path(report).read_text()
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    if blocks[0].strip():
        raise FigureError(f"{report}: text before the first path")
    paths = []
    for block in blocks[1:]:
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        rows = []
        setup = slack = None
        arrived = False
        for line in block.splitlines():
            if not line.strip() or HEADER.match(line) or TOTAL_ROW.match(line) or TIME_ROW.match(line):
                arrived = arrived or "data arrival time" in line
                continue
            match = VALUE_ROW.match(line)
            if match:
                if match.group(3) == "library setup time":
                    setup = -float(match.group(1))
                continue
            match = SLACK_ROW.match(line)
            if match:
                slack = float(match.group(1))
                continue
            match = OUT_ROW.match(line)
            if match and not arrived:
                rows.append(("out", match.group(2), match.group(3), float(match.group(1))))
                continue
            match = IN_ROW.match(line)
            if match and not arrived:
                rows.append(("in", match.group(3), match.group(4), float(match.group(1))))
                continue
            raise FigureError(f"{report}: cannot read the line {line!r}")
        if not end or setup is None or slack is None or not rows or rows[0][0] != "in":
            raise FigureError(f"{report}: the path from {start} has no endpoint, setup time, slack "
                              f"or launching clock pin")
        paths.append(Path(start, end.group(1), rows[1:], setup, slack))
    if not paths:
        raise FigureError(f"{report}: no path")
    return paths


def instance(pin):
    return pin.rsplit("/", 1)[0]


def leaf(name):
    return name.rsplit("/", 1)[-1]


def path_delay(path, derate):
    """Delay of the path from the launching register's output to the capturing pin, without the derating."""
    return sum(delay for _, _, _, delay in path.rows) / derate


def stages(path):
    """Each driver on the path with the pin that it drives next and the delay of both rows."""
    rows = path.rows
    return [(instance(first[1]), instance(second[1]), first[3] + second[3])
            for first, second in zip(rows, rows[1:]) if (first[0], second[0]) == ("out", "in")]


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def path_length(path, places):
    """Length of the path's route: from its launching cell to its capturing cell by way of its farthest cell, in um."""
    points = [places[name] for name in dict.fromkeys(instance(pin) for _, pin, _, _ in path.rows) if name in places]
    if instance(path.rows[0][1]) not in places or instance(path.rows[-1][1]) not in places:
        raise FigureError(f"no place for the path from {path.start} to {path.end}")
    start, end = points[0], points[-1]
    return max(distance(start, point) + distance(point, end) for point in points)


def wire_slope(paths, places, derate):
    """Least-squares slope of stage delay against the stage's length, ns/mm, with the count, longest stage and
    intercept."""
    seen = {}
    for path in paths:
        for driver, load, delay in stages(path):
            if driver in places and load in places:
                seen[driver, load] = (distance(places[driver], places[load]) / 1000, delay / derate)
    if len(seen) < 20:
        raise FigureError(f"{len(seen)} placed stages on the reported paths, too few for a wire delay")
    lengths = [length for length, _ in seen.values()]
    delays = [delay for _, delay in seen.values()]
    mean_length = sum(lengths) / len(lengths)
    mean_delay = sum(delays) / len(delays)
    spread = sum((length - mean_length) ** 2 for length in lengths)
    if spread <= 0:
        raise FigureError("every placed stage has the same length")
    slope = sum((length - mean_length) * (delay - mean_delay) for length, delay in zip(lengths, delays)) / spread
    if slope <= 0:
        raise FigureError(f"stage delay falls with stage length ({slope:.3f} ns/mm) over {len(seen)} stages")
    return slope, len(seen), max(lengths), mean_delay - slope * mean_length


def def_components(def_file):
    """Master, lower left corner (um) and orientation of every placed component of a DEF."""
    components = {}
    scale = None
    inside = False
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.startswith("    - "):
                match = re.match(r"^\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and scale:
                    name = match.group(1).replace("\\", "")
                    components[name] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale,
                                        match.group(5))
    if not components:
        raise FigureError(f"{def_file}: no placed component")
    return components


def def_size(def_file):
    with open(def_file) as text:
        for line in text:
            match = re.match(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", line)
            if match:
                return int(match.group(1)) / 1000, int(match.group(2)) / 1000
    raise FigureError(f"{def_file}: no DIEAREA from the origin")


def def_nets(def_file):
    """The net on each (instance, pin) and the pins of each net, from a DEF's NETS section."""
    pins = {}
    inside = False
    name = None
    routed = True
    with open(def_file) as text:
        for line in text:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                name = line.split()[1].replace("\\", "")
                pins[name] = []
                routed = False
            if routed:
                continue
            head = re.split(r"(?:^|\s)\+ ", line)[0]
            routed = head != line
            pins[name] += [(cell.replace("\\", ""), pin) for cell, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    if not pins:
        raise FigureError(f"{def_file}: no net")
    return {pin: net for net, members in pins.items() for pin in members}, pins


def places(top, lane_components, lane_size):
    """Every placed cell of the chip, those inside the lanes too, by name, at its lower left corner (um)."""
    found = {name: (x, y) for name, (_, x, y, _) in top.items()}
    width, height = lane_size
    for block, (master, bx, by, orient) in top.items():
        if master != "lane":
            continue
        for name, (_, x, y, _) in lane_components.items():
            if orient in ("FN", "S"):
                x = width - x
            if orient in ("FS", "S"):
                y = height - y
            found[f"{block}/{name}"] = (bx + x, by + y)
    return found


def cell_areas(lef):
    text = pathlib.Path(lef).read_text()
    return {match.group(1): float(match.group(2)) * float(match.group(3))
            for match in re.finditer(r"^MACRO (\S+)\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S)}


def used_area(top, lane_components, areas):
    """SRAMs and standard cells of both levels without fill and decap, in um2, as the utilization counts them."""
    def cells(components):
        return sum(areas[master] for master, *_ in components.values()
                   if master in areas and not NOT_COUNTED.match(master) and not master.startswith("RM_IHPSG13"))
    lanes = sum(1 for master, *_ in top.values() if master == "lane")
    macros = [master for master, *_ in top.values() if master.startswith("RM_IHPSG13")]
    missing = sorted(set(macro for macro in macros if macro not in areas))
    if missing or not lanes:
        raise FigureError(f"no LEF size for {' '.join(missing)}" if missing else "no lane in the chip's DEF")
    return cells(top) + lanes * cells(lane_components) + sum(areas[macro] for macro in macros)


def bus_cells(top, nets, areas):
    """Area and count of the repeaters on the crossbar's buses and of the hold cells before the banks.

    A bus runs from a lane's request pin or a hub or bank slice register through buffers. A hold cell counts
    when it reaches a bank slice or macro through buffers and other hold cells."""
    pin_net, net_pins = nets

    def fanout(pin):
        """Loads beyond the buffers and hold cells that follow the pin, and those cells."""
        passed, loads = [], []
        queue = [pin]
        seen = set()
        while queue:
            net = pin_net.get(queue.pop())
            if net is None or net in seen:
                continue
            seen.add(net)
            for cell, load in net_pins[net]:
                master = top.get(cell, ("",))[0]
                if load == "A" and BUFFER.match(master):
                    passed.append(cell)
                    queue.append((cell, "X"))
                elif (cell, load) != pin:
                    loads.append(cell)
        return passed, loads

    starts = [(cell, "Q") for cell in top if BUS_REGISTER.match(cell)]
    starts += [pin for pin in pin_net if pin[0] in top and top[pin[0]][0] == "lane" and pin[1].startswith("mem_req_")]
    repeaters = set()
    for pin in starts:
        repeaters.update(cell for cell in fanout(pin)[0] if REPEATER.match(leaf(cell)))
    holds = set()
    for cell in top:
        if HOLD.match(leaf(cell)) and cell not in holds:
            passed, loads = fanout((cell, "X"))
            if any(BANK_SLICE.match(load) for load in loads):
                holds.add(cell)
                holds.update(other for other in passed if HOLD.match(leaf(other)))
    if not starts or not repeaters:
        raise FigureError("no crossbar bus or no repeater on one in the DEF")
    return (sum(areas[top[cell][0]] for cell in repeaters), len(repeaters),
            sum(areas[top[cell][0]] for cell in holds), len(holds))


def derating(sdc):
    match = re.search(r"^set_timing_derate -late ([\d.]+) -cell_delay", pathlib.Path(sdc).read_text(), re.M)
    if not match:
        raise FigureError(f"{sdc}: no late cell derating")
    return float(match.group(1))


def run_session(args, reports):
    flat = args.flat
    env = dict(os.environ,
               FLAT_TOP="oleander",
               FLAT_NETLISTS=f"{args.top_results / '6_final.v'} {args.lane_results / '6_final.v'}",
               FLAT_LIBERTY=" ".join(map(str, LIBERTY)),
               FLAT_SDC=str(args.sdc),
               FLAT_REPORTS=str(reports),
               FLAT_TOP_SPEF=str(flat / "parasitics/oleander_slow.spef"),
               FLAT_LANE_MASTER="lane",
               FLAT_LANE_SPEF=str(flat / "parasitics/lane_slow.spef"),
               FLAT_TOP_DIODES=str(flat / "func/slow/top_diodes.txt"),
               FLAT_LANE_DIODES=str(flat / "func/slow/lane_diodes.txt"),
               PATH_REPORTS=str(reports),
               PATH_COUNT=str(args.paths))
    needed = [args.top_results / "6_final.v", args.lane_results / "6_final.v", *LIBERTY, args.sdc,
              flat / "parasitics/oleander_slow.spef", flat / "parasitics/lane_slow.spef",
              flat / "func/slow/top_diodes.txt", flat / "func/slow/lane_diodes.txt"]
    missing = [str(file) for file in needed if not pathlib.Path(file).is_file()]
    if missing:
        raise FigureError("not found: " + " ".join(missing))
    reports.mkdir(parents=True, exist_ok=True)
    done = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SESSION)],
                          env=env, capture_output=True, text=True, cwd=ROOT)
    (reports / "sta.log").write_text(done.stdout + done.stderr)
    if done.returncode != 0 or "PATHS DONE" not in done.stdout.splitlines():
        raise FigureError(f"sta stopped (log {reports / 'sta.log'})")


def figures(args, reports):
    derate = derating(args.sdc)
    top_def = args.top_results / "6_final.def"
    lane_def = args.lane_results / "6_final.def"
    for file in (top_def, lane_def):
        if not file.is_file():
            raise FigureError(f"{file} not found")
    top = def_components(top_def)
    lane = def_components(lane_def)
    placed = places(top, lane, def_size(lane_def))
    every = {name: read_paths(reports / f"{name}.rpt") for name in CLASSES}

    # wire against length
    slope, count, longest, intercept = wire_slope([path for paths in every.values() for path in paths], placed, derate)
    rows = []

    # The cells of a class are its worst path's delay less the wire on the
    # path's own length. On a long wire the driving gate slows as well, so
    # a path's cell delays alone would count that wire a second time.
    for name, paths in every.items():
        worst = min(paths, key=lambda path: path.slack)
        length = path_length(worst, placed) / 1000
        delay = path_delay(worst, derate)
        rows.append((f"cells.{name}", f"{delay - slope * length:.3f}", "ns",
                     f"worst slack of {len(paths)} paths, {delay:.2f} ns over {length:.2f} mm less the wire, "
                     f"{worst.start} -> {worst.end}"))
        rows.append((f"setup.{name}", f"{worst.setup:.3f}", "ns", "the same path's capturing register"))
    rows.append(("wire.delay", f"{slope:.3f}", "ns/mm",
                 f"slope of {count} stage delays on these paths against their length (up to {longest:.2f} mm), "
                 f"intercept {intercept:.3f} ns"))

    # cells that repair adds
    areas = cell_areas(PLATFORM / "lef/sg13g2_stdcell.lef")
    masters = {"repeater": collections.Counter(), "hold": collections.Counter()}
    repaired = base = 0.0
    for name, (master, *_) in top.items():
        kind = "repeater" if REPEATER.match(leaf(name)) else "hold" if HOLD.match(leaf(name)) else None
        if kind:
            masters[kind][master] += 1
        if master not in areas or not REPAIRED_UNITS.match(name):
            continue
        if REPAIR.match(leaf(name)):
            repaired += areas[master]
        elif not kind:
            base += areas[master]
    for kind, counts in masters.items():
        if not counts:
            raise FigureError(f"no {kind} cell in the DEF")
        master, count = counts.most_common(1)[0]
        rows.append((f"area.{kind}", f"{areas[master]:.2f}", "um2",
                     f"{master}, {count} of {sum(counts.values())} {kind} cells"))
    rows.append(("repair.fraction", f"{repaired / base:.4f}", "-",
                 f"{repaired:.0f} um2 of fanout, slew, capacitance and rebuffer cells over {base:.0f} um2 "
                 f"of other cells in u_hub and the bank slices"))

    # The budget estimates these cells afresh for a floorplan, so the room
    # below the ceiling counts from the chip without them.
    macros = dict(areas)
    for macro in sorted({master for master, *_ in top.values() if master.startswith("RM_IHPSG13")}):
        macros.update(cell_areas(KIT / f"sg13g2_sram/lef/{macro}.lef"))
    used = used_area(top, lane, macros)
    repeaters, repeater_count, holds, hold_count = bus_cells(top, def_nets(top_def), areas)
    rows.append(("area.used", f"{used:.0f}", "um2", "SRAMs and standard cells of both levels, without fill and decap"))
    rows.append(("area.own", f"{repeaters + holds + repaired:.0f}", "um2",
                 f"{repeater_count} repeaters on the crossbar's buses ({repeaters:.0f} um2), {hold_count} hold cells "
                 f"before the banks ({holds:.0f} um2) and the repair above"))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the run that built the databases, as runs/ names it")
    parser.add_argument("--flat-run", required=True, help="the flat timing run whose parasitics are read")
    parser.add_argument("--top-results", type=pathlib.Path,
                        default=ROOT / "build/oleander/results/ihp-sg13g2/oleander/eco")
    parser.add_argument("--lane-results", type=pathlib.Path, default=ROOT / "build/lane/results/ihp-sg13g2/lane/base")
    parser.add_argument("--flat", type=pathlib.Path, default=ROOT / "build/flat_timing", help="flat_timing.py's output")
    parser.add_argument("--sdc", type=pathlib.Path, default=ROOT / "flow/constraints/oleander_func.sdc")
    parser.add_argument("--reports", type=pathlib.Path, default=ROOT / "build/path_figures")
    parser.add_argument("--table", type=pathlib.Path, default=HERE / "path_budget.tsv")
    parser.add_argument("--paths", type=int, default=40, help="paths reported in each class")
    parser.add_argument("--threads", type=int, choices=range(1, 5), default=4)
    args = parser.parse_args()
    try:
        run_session(args, args.reports)
        rows = figures(args, args.reports)
    except FigureError as error:
        print(f"path figures: {error}", file=sys.stderr)
        sys.exit(2)
    lines = [f"# Generated by flow/floorplan/path_figures.py from the final databases of run {args.run}, read flat "
             f"at the slow corner in func mode with the parasitics of run {args.flat_run}; derating taken out; "
             f"do not edit.",
             "figure\tvalue\tunit\tmeasured on"]
    lines += ["\t".join(row) for row in rows]
    args.table.write_text("\n".join(lines) + "\n")
    print(args.table)


if __name__ == "__main__":
    main()
