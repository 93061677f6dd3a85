"""Wire, track and area budgets of the hub parts and bank channels of a floorplan."""

import bisect
import heapq
import math
import os
import pathlib
import re
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

FIGURES = HERE / "path_budget.tsv"
SDC = ROOT / "flow/constraints/oleander_func.sdc"
CONFIG = ROOT / "flow/oleander/config.mk"
TRACKS = ROOT / "flow/oleander/tracks.tcl"
ADJUSTMENTS = ROOT / "flow/oleander/fastroute.tcl"
PDN = ROOT / "flow/oleander/pdn.tcl"
CORRELATION = ROOT / "runs/excerpts/rc_corr_hub5.txt"
TECH_LEF = FLOW_HOME / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"

UTILIZATION_CEILING = 0.53

PATH_CLASSES = ("lane_request", "lane_grant", "hub_grant", "hub_arbiter", "bank_request", "bank_return", "lane_return")

# bus widths of rtl/xbar_hub.sv
BANK_REQUEST_NETS = 86
BANK_READ_NETS = 75

# Bank inputs that the request register drives. A_BM and A_DLY are tied, so
# they need no hold cells.
HOLD_PINS = ("A_DIN", "A_ADDR", "A_MEN", "A_WEN", "A_REN")


class BudgetError(Exception):
    """An input that cannot be read, so no budget can be judged."""


# inputs

def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise BudgetError(f"{path} not found")
    return path.read_text()


def read_figures(path=FIGURES):
    figures = {}
    for line in read_text(path).splitlines():
        if line.startswith("#") or line.startswith("figure\t") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not re.fullmatch(r"-?\d+(\.\d+)?", fields[1]):
            raise BudgetError(f"{path}: cannot read the line {line!r}")
        figures[fields[0]] = float(fields[1])
    return figures


def setting(text, pattern, source, flags=re.M):
    match = re.search(pattern, text, flags)
    if not match:
        raise BudgetError(f"{source}: no match for {pattern}")
    return match.group(1)


def cycle_budget(sdc=SDC):
    text = read_text(sdc)
    period = float(setting(text, r"^create_clock -name core_clk -period ([\d.]+)", sdc))
    uncertainty = float(setting(text, r"^set_clock_uncertainty -setup ([\d.]+) \[get_clocks core_clk\]", sdc))
    derate = float(setting(text, r"^set_timing_derate -late ([\d.]+) -cell_delay", sdc))
    return period, uncertainty, derate


def routing_layers():
    """Direction, track pitch and global-route adjustment of each signal layer."""
    config = read_text(CONFIG)
    low = setting(config, r"^export MIN_ROUTING_LAYER = (\S+)", CONFIG)
    high = setting(config, r"^export MAX_ROUTING_LAYER = (\S+)", CONFIG)
    tech = read_text(TECH_LEF)
    order = re.findall(r"^LAYER (\S+)\s+TYPE\s+ROUTING", tech, re.M)
    if low not in order or high not in order:
        raise BudgetError(f"{TECH_LEF}: no routing layer {low} or {high}")
    tracks = read_text(TRACKS)
    loop = re.search(r"^foreach layer \{([^}]*)\} \{\s*make_tracks \$layer .*?-x_pitch ([\d.]+).*?-y_pitch ([\d.]+)",
                     tracks, re.M | re.S)
    if not loop:
        raise BudgetError(f"{TRACKS}: no make_tracks loop over the signal layers")
    adjustments = dict(re.findall(r"^set_global_routing_layer_adjustment (\S+) ([\d.]+)", read_text(ADJUSTMENTS), re.M))
    layers = {}
    for layer in order[order.index(low):order.index(high) + 1]:
        if layer not in loop.group(1).split():
            raise BudgetError(f"{TRACKS}: no tracks for {layer}")
        direction = setting(tech, rf"^LAYER {layer}\s.*?DIRECTION\s+(\w+)", TECH_LEF, re.M | re.S).lower()
        pitch = float(loop.group(2) if direction == "vertical" else loop.group(3))
        layers[layer] = (direction, pitch, float(adjustments.get(layer, 0.0)))
    return layers


def macro_straps(plan, layers):
    """Supply straps on signal layers, as (layer, rectangle), from the macro grids of pdn.tcl."""
    text = read_text(PDN).replace("\\\n", " ")
    grids = {}
    for line in text.splitlines():
        if line.startswith("define_pdn_grid"):
            name = setting(line, r"-name (\S+)", PDN)
            cells = re.search(r"-cells \{([^}]*)\}|-cells (\S+)", line)
            grids[name] = (cells.group(1) or cells.group(2)).split() if "-macro" in line and cells else None
    straps = []
    for line in text.splitlines():
        if not line.startswith("add_pdn_stripe"):
            continue
        layer = setting(line, r"-layer (\S+)", PDN)
        if layer not in layers:
            continue
        grid = setting(line, r"-grid (\S+)", PDN)
        if grids.get(grid) is None:
            raise BudgetError(f"{PDN}: straps on {layer} across the core are not counted by the track budget")
        width = float(setting(line, r"-width ([\d.]+)", PDN))
        pitch = float(setting(line, r"-pitch ([\d.]+)", PDN))
        offset = float(setting(line, r"-offset ([\d.]+)", PDN))
        module = sys.modules[type(plan).__module__]
        masters = {"bank": module.BANK_MACRO, "playout": module.PLAYOUT_MACRO}
        vertical = layers[layer][0] == "vertical"
        for key, macro in plan.macros.items():
            if masters.get(key.split()[0]) not in grids[grid]:
                continue
            x0, y0, x1, y1 = rectangle(macro)
            position = (x0 if vertical else y0) + offset
            while position + width / 2 <= (x1 if vertical else y1):
                if vertical:
                    straps.append((layer, (position - width / 2, y0, position + width / 2, y1)))
                else:
                    straps.append((layer, (x0, position - width / 2, x1, position + width / 2)))
                position += pitch
    return straps


def correlation_spread(path=CORRELATION):
    """Spread of extraction less global-route slack over the correlated paths, with its least and most, in ns.

    The global route stage keeps the largest offset as its margin. The budget's figures come from the extraction,
    which already carries an offset, so the budget keeps the spread: a path that the estimate reads closest to the
    extraction must still show that margin at global route."""
    pattern = r"^(?:\d+[-:])?\s+global_route_candidate\s+all\s+paths:((?:\s+-?\d+\.\d+){5})\s*$"
    *_, least, most, spread = map(float, setting(read_text(path), pattern, path).split())
    if least > most or abs(most - least - spread) > 0.002:
        raise BudgetError(f"{path}: least {least}, most {most} and spread {spread} do not agree")
    return most - least, least, most


def repeater_spacing():
    return float(setting(read_text(CONFIG), r"^export GRT_MAX_WIRE_LENGTH = ([\d.]+)", CONFIG))


# geometry

def rectangle(macro):
    return (macro["x"], macro["y"], macro["x"] + macro["width"], macro["y"] + macro["height"])


def inside(point, box):
    return box[0] < point[0] < box[2] and box[1] < point[1] < box[3]


def between(low0, high0, low1, high1):
    """The span between two intervals, or their overlap, and the gap across it."""
    if high0 <= low1:
        return (high0, low1), low1 - high0
    if high1 <= low0:
        return (high1, low0), low0 - high1
    return (max(low0, low1), min(high0, high1)), 0.0


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def pin_point(plan, pin, macro):
    """A pin's place in the core, moved onto the nearest edge of its macro so that routes can reach it."""
    rect = pin["rects"][0]
    module = sys.modules[type(plan).__module__]
    px, py = module.transform((rect[1] + rect[3]) / 2, (rect[2] + rect[4]) / 2, macro["width"], macro["height"],
                              macro["orient"])
    x, y = macro["x"] + px, macro["y"] + py
    box = rectangle(macro)
    gaps = [(x - box[0], (box[0], y)), (box[2] - x, (box[2], y)), (y - box[1], (x, box[1])), (box[3] - y, (x, box[3]))]
    return min(gaps)[1]


class Router:
    """Shortest rectilinear routes round the macros, lanes and notch, on the Hanan grid of their corners."""

    def __init__(self, plan, terminals):
        self.blocks = [rectangle(macro) for macro in plan.macros.values()] + [tuple(plan.notch)]
        core = plan.core
        xs = {core[0], core[2]}
        ys = {core[1], core[3]}
        for box in self.blocks:
            xs.update((box[0], box[2]))
            ys.update((box[1], box[3]))
        for x, y in terminals:
            xs.add(x)
            ys.add(y)
        self.xs = sorted(x for x in xs if core[0] <= x <= core[2])
        self.ys = sorted(y for y in ys if core[1] <= y <= core[3])
        self.column = {x: i for i, x in enumerate(self.xs)}
        self.row = {y: j for j, y in enumerate(self.ys)}

        # grid nodes and edges strictly inside a block
        self.closed = set()
        for x0, y0, x1, y1 in self.blocks:
            columns = range(bisect.bisect_left(self.xs, x0), bisect.bisect_right(self.xs, x1))
            rows = range(bisect.bisect_left(self.ys, y0), bisect.bisect_right(self.ys, y1))
            for i in columns:
                for j in rows:
                    inner_x = x0 < self.xs[i] < x1
                    inner_y = y0 < self.ys[j] < y1
                    if inner_x and inner_y:
                        self.closed.add((i, j))
                    if inner_y and i + 1 in columns:
                        self.closed.add((i, j, i + 1, j))
                    if inner_x and j + 1 in rows:
                        self.closed.add((i, j, i, j + 1))

    def blocked(self, point):
        return any(inside(point, box) for box in self.blocks)

    def distances(self, source):
        """Route length from source to every grid node that it reaches."""
        if self.blocked(source):
            raise BudgetError(f"({source[0]:.1f}, {source[1]:.1f}) lies inside a macro, a lane or the notch")
        xs, ys, closed = self.xs, self.ys, self.closed
        start = (self.column[source[0]], self.row[source[1]])
        best = {start: 0.0}
        queue = [(0.0, start)]
        while queue:
            length, (i, j) = heapq.heappop(queue)
            if length > best[(i, j)]:
                continue
            for a, b in ((i + 1, j), (i - 1, j), (i, j + 1), (i, j - 1)):
                if not (0 <= a < len(xs) and 0 <= b < len(ys)) or (a, b) in closed:
                    continue
                if (min(i, a), min(j, b), max(i, a), max(j, b)) in closed:
                    continue
                step = length + abs(xs[a] - xs[i]) + abs(ys[b] - ys[j])
                if step < best.get((a, b), math.inf):
                    best[(a, b)] = step
                    heapq.heappush(queue, (step, (a, b)))
        return {(xs[i], ys[j]): length for (i, j), length in best.items()}


class Budget:
    def __init__(self, plan, figures=None, room=None):
        self.plan = plan
        self.figures = read_figures() if figures is None else figures
        needed = [f"{kind}.{name}" for kind in ("cells", "setup") for name in PATH_CLASSES]
        needed += ["wire.delay", "area.repeater", "area.hold", "repair.fraction", "area.used", "area.own"]
        missing = [name for name in needed if name not in self.figures]
        if missing:
            raise BudgetError(f"{FIGURES}: no figure {', '.join(missing)}")
        self.period, self.uncertainty, self.derate = cycle_budget()
        self.margin = correlation_spread()[0]
        self.limit = self.period - self.uncertainty - self.margin
        if room is None:
            base = self.figures["area.used"] - self.figures["area.own"]
            room = UTILIZATION_CEILING * plan.utilization_area() - base
        self.room = room
        self.failures = []

        # lanes and their pin groups
        self.lanes = {}
        for key, macro in plan.macros.items():
            if key.startswith("lane "):
                self.lanes[int(key.split()[1])] = macro
        if not self.lanes:
            raise BudgetError("the floorplan has no lanes")
        groups = {"request": [], "grant": [], "return": [], "other": []}
        for name, pin in plan.lane["pins"].items():
            if pin["use"] != "SIGNAL":
                continue
            group = "grant" if name.startswith("mem_req_grant") else "request" if name.startswith("mem_req_") \
                else "return" if name.startswith("mem_rsp_") else "other"
            groups[group].append(pin)
        if not all(groups.values()):
            raise BudgetError(f"{plan.lane_lef}: no mem_req_grant, mem_req_, mem_rsp_ or other signal pin")
        self.pin_counts = {group: len(pins) for group, pins in groups.items()}
        self.pin_counts["request"] += self.pin_counts.pop("grant")
        self.lane_points = {}
        for lane, macro in self.lanes.items():
            for group, pins in groups.items():
                points = [pin_point(plan, pin, macro) for pin in pins]
                ends = {min(points, key=lambda p: p[1]), max(points, key=lambda p: p[1]),
                        min(points, key=lambda p: p[0]), max(points, key=lambda p: p[0])}
                self.lane_points[lane, group] = sorted(ends)

        # banks, their channel mouths and farthest pins
        self.banks = {}
        for channel in plan.channels:
            mouth = tuple(channel["mouth"])
            for bank in channel["banks"]:
                macro = plan.macros[f"bank {bank}"]
                far = {}
                for kind, prefixes in (("request", HOLD_PINS), ("read", ("A_DOUT",))):
                    points = [pin_point(plan, pin, macro) for name, pin in plan.bank["pins"].items()
                              if re.sub(r"\[.*", "", name) in prefixes]
                    if not points:
                        raise BudgetError(f"bank macro: no pin {' '.join(prefixes)}")
                    far[kind] = max(points, key=lambda p: abs(p[0] - mouth[0]) + abs(p[1] - mouth[1]))
                holds = sum(1 for name in plan.bank["pins"] if re.sub(r"\[.*", "", name) in HOLD_PINS)
                self.banks[bank] = {"mouth": mouth, "far": far, "holds": holds}

        # parts by region
        self.part_region = {}
        for region in plan.regions:
            for member in region["members"]:
                self.part_region[member] = region
        parts = [f"request_{bank}" for bank in self.banks] + [f"return_{m}" for m in range(len(self.lanes) + 1)]
        parts += ["hub"] + [f"channel_{bank}" for bank in self.banks]
        missing = [part for part in parts if part not in self.part_region]
        if missing:
            raise BudgetError(f"no placement box holds {', '.join(missing)}")
        self.request_regions = sorted({self.part_region[f"request_{bank}"]["name"] for bank in self.banks})

        # routes from every hub box
        terminals = [point for points in self.lane_points.values() for point in points]
        for bank in self.banks.values():
            terminals += [bank["mouth"], *bank["far"].values()]
        sources = {}
        for region in plan.regions:
            if not region["name"].startswith("channel_"):
                sources[region["name"]] = centre(region["box"])
        terminals += list(sources.values())
        self.router = Router(plan, terminals)
        self.routes = {}
        for name, point in sources.items():
            try:
                self.routes[name] = self.router.distances(point)
            except BudgetError as error:
                raise BudgetError(f"{name}: its centre {error}") from None
        self.centres = sources

    def route(self, region, point):
        length = self.routes[region].get(point)
        if length is None:
            raise BudgetError(f"no route from {region} to ({point[0]:.1f}, {point[1]:.1f})")
        return length

    def lane_route(self, region, lane, group):
        return max(self.route(region, point) for point in self.lane_points[lane, group])

    def region_of(self, part):
        return self.part_region[part]["name"]

    # wires against the cycle

    def path(self, kind, label, length):
        wire = self.figures["wire.delay"] * length / 1000
        cells = self.figures[f"cells.{kind}"]
        total = (cells + wire) * self.derate + self.figures[f"setup.{kind}"]
        slack = self.limit - total
        if slack < 0:
            self.failures.append(f"{label}: {total:.3f} ns with {length / 1000:.2f} mm of wire, "
                                 f"budget {self.limit:.3f} ns")
        return (label, length / 1000, wire, cells, total, slack)

    def wires(self):
        rows = []
        lanes = sorted(self.lanes)
        hub = self.region_of("hub")
        for lane in lanes:
            for region in self.request_regions:
                rows.append(self.path("lane_request", f"lane {lane} to {region}",
                                      self.lane_route(region, lane, "request")))
        # The arbiters' gates feed both a bank's request mux and the grant OR,
        # so no part holds them and the placer puts them on the way. The
        # grant OR and the arbiter state stand in the hub part's box, so the
        # loop runs from a lane's request pins to that box and back to every
        # lane's grant pin.
        for lane in lanes:
            worst = max((self.lane_route(hub, lane, "request") + self.lane_route(hub, other, "grant"), other)
                        for other in lanes)
            rows.append(self.path("lane_grant", f"lane {lane} through {hub} to lane {worst[1]}'s grant", worst[0]))
        for lane in lanes:
            rows.append(self.path("hub_grant", f"lane {lane} to {hub}", self.lane_route(hub, lane, "request")))
        for region in self.request_regions:
            rows.append(self.path("hub_arbiter", f"{hub} to {region}", self.route(region, self.centres[hub])))
        for bank, data in sorted(self.banks.items()):
            region = self.region_of(f"request_{bank}")
            mouth = self.route(region, data["mouth"])
            rows.append(self.path("bank_request", f"{region} to bank {bank} (mouth {mouth / 1000:.2f} mm)",
                                  self.route(region, data["far"]["request"])))
        returns = sorted({self.region_of(f"return_{m}") for m in range(len(lanes) + 1)})
        for bank, data in sorted(self.banks.items()):
            length, region = max((self.route(region, data["far"]["read"]), region) for region in returns)
            rows.append(self.path("bank_return", f"bank {bank} to {region}", length))
        for lane in lanes:
            region = self.region_of(f"return_{lane}")
            rows.append(self.path("lane_return", f"{region} to lane {lane}", self.lane_route(region, lane, "return")))
        return rows

    # tracks through lane 3's exits

    def corridor(self):
        """Lane 0, the east pair's lower bank and the playout macro under lane 0, which bound lane 3's corridor."""
        macros = self.plan.macros
        west = rectangle(macros["lane 0"])
        east_bank = min((key for key in macros if key.startswith("bank ") and macros[key]["x"] > west[2]),
                        key=lambda key: macros[key]["y"])
        playout = max((rectangle(macro) for key, macro in macros.items() if key.startswith("playout")),
                      key=lambda box: min(box[2], west[2]) - max(box[0], west[0]))
        return west, east_bank, rectangle(macros[east_bank]), playout

    def tracks(self):
        layers = routing_layers()
        straps = macro_straps(self.plan, layers)
        west, east_bank, bank, playout = self.corridor()
        gaps = [(f"{east_bank}'s south-west corner", west, bank), ("channel under lane 0", west, playout)]
        rows = []
        capacity = 0
        for name, a, b in gaps:
            (wx0, wx1), across_x = between(a[0], a[2], b[0], b[2])
            (wy0, wy1), across_y = between(a[1], a[3], b[1], b[3])
            window = (wx0, wy0, wx1, wy1)
            across = {"vertical": across_x, "horizontal": across_y}
            total = 0
            for layer, (direction, pitch, adjustment) in layers.items():
                count = math.floor(across[direction] / pitch + 1e-9)
                # a strap closes the tracks under it and one beside it
                for strap_layer, box in straps:
                    crosses = box[0] < window[2] and window[0] < box[2] and box[1] < window[3] and window[1] < box[3]
                    if strap_layer == layer and crosses:
                        span = box[2] - box[0] if direction == "vertical" else box[3] - box[1]
                        count -= math.ceil(span / pitch) + 1
                total += math.floor(max(count, 0) * (1 - adjustment) + 1e-9)
            rows.append((name, across["vertical"], across["horizontal"], total))
            capacity += total

        # nets with pins both inside and outside the corridor
        def within(point):
            return point[0] > west[2] and point[1] < bank[1]

        def at(part):
            if part.startswith("lane "):
                return within(centre(rectangle(self.plan.macros[part])))
            if part == "outside":
                return False
            return within(centre(self.part_region[part]["box"]))

        requests = [f"request_{b}" for b in self.banks]
        masters = sorted(self.lanes)
        returns = [f"return_{m}" for m in range(len(masters) + 1)]
        bundles = []
        for lane in masters:
            bundles.append((f"lane {lane} other pins", self.pin_counts["other"], [f"lane {lane}", "outside"]))
            bundles.append((f"lane {lane} requests", self.pin_counts["request"], [f"lane {lane}"] + requests))
            bundles.append((f"lane {lane} returns", self.pin_counts["return"], [f"return_{lane}", f"lane {lane}"]))
        bundles.append(("loader requests", BANK_REQUEST_NETS, ["outside"] + requests))
        bundles.append(("loader returns", BANK_READ_NETS, [f"return_{len(masters)}", "outside"]))
        bundles.append(("arbiter state", 2 * len(returns), ["hub"] + requests))
        for b in self.banks:
            bundles.append((f"bank {b} requests", BANK_REQUEST_NETS, [f"request_{b}", f"channel_{b}"]))
            bundles.append((f"bank {b} reads", BANK_READ_NETS, [f"channel_{b}"] + returns))
        crossing = []
        for name, nets, ends in bundles:
            sides = {at(end) for end in ends}
            if len(sides) == 2:
                crossing.append((name, nets))
        nets = sum(count for _, count in crossing)
        if nets > capacity:
            self.failures.append(f"{nets} nets must leave lane {max(self.lanes)}'s corridor through "
                                 f"{capacity} tracks")
        return rows, crossing, capacity, nets

    # added cells against the room below the utilization ceiling

    def area(self):
        spacing = repeater_spacing()
        lanes = sorted(self.lanes)
        repeaters = 0
        for lane in lanes:
            for region in self.request_regions:
                length = self.lane_route(region, lane, "request")
                repeaters += self.pin_counts["request"] * math.floor(length / spacing)
        returns = {self.region_of(f"return_{m}") for m in range(len(lanes) + 1)}
        for bank, data in self.banks.items():
            length = self.route(self.region_of(f"request_{bank}"), data["far"]["request"])
            repeaters += BANK_REQUEST_NETS * math.floor(length / spacing)
            for region in returns:
                repeaters += BANK_READ_NETS * math.floor(self.route(region, data["far"]["read"]) / spacing)
        for lane in lanes:
            length = self.lane_route(self.region_of(f"return_{lane}"), lane, "return")
            repeaters += self.pin_counts["return"] * math.floor(length / spacing)
        holds = sum(bank["holds"] for bank in self.banks.values())
        parts = sum(region["area_um2"] for region in self.plan.regions)
        rows = [(f"wire repeaters, one each {spacing:g} um", repeaters, repeaters * self.figures["area.repeater"]),
                ("hold cells at the bank inputs", holds, holds * self.figures["area.hold"]),
                (f"repair, {100 * self.figures['repair.fraction']:.2f}% of {parts:,.0f} um2 of parts", None,
                 parts * self.figures["repair.fraction"])]
        added = sum(row[2] for row in rows)
        if added > self.room:
            self.failures.append(f"{added:,.0f} um2 of added cells against {self.room:,.0f} um2 left below "
                                 f"{100 * UTILIZATION_CEILING:g}% utilization")
        return rows, added


# report

def tables(budget):
    wires = budget.wires()
    gaps, crossing, capacity, nets = budget.tracks()
    cells, added = budget.area()
    lines = [f"Wires against {budget.period:.3f} ns less {budget.uncertainty:.3f} ns uncertainty and "
             f"{budget.margin:.3f} ns correlation spread, {budget.limit:.3f} ns",
             f"  total = (cells + wire) x {budget.derate:g} + setup, wire {budget.figures['wire.delay']:.3f} ns/mm",
             f"  {'path':<48} {'mm':>5} {'wire':>5} {'cells':>5} {'total':>6} {'slack':>6}"]
    for label, length, wire, cell, total, slack in wires:
        lines.append(f"  {label:<48} {length:5.2f} {wire:5.2f} {cell:5.2f} {total:6.2f} {slack:6.3f}"
                     f"{'' if slack >= 0 else '  over'}")
    lines.append(f"  loader (master {len(budget.lanes)}): its request registers have no box, so its wires "
                 "are not checked")
    lines += ["", f"Tracks out of lane {max(budget.lanes)}'s corridor",
              f"  {'gap':<36} {'wide':>7} {'tall':>7} {'tracks':>6}"]
    for name, across_x, across_y, total in gaps:
        lines.append(f"  {name:<36} {across_x:7.2f} {across_y:7.2f} {total:6d}")
    for name, count in crossing:
        lines.append(f"  {name:<52} {count:6d}")
    lines.append(f"  {'nets through the gaps':<52} {nets:6d} of {capacity}{'' if nets <= capacity else '  over'}")
    lines += ["", "Added cells",
              f"  {'item':<52} {'cells':>6} {'um2':>8}"]
    for name, count, area in cells:
        lines.append(f"  {name:<52} {'' if count is None else count:>6} {area:8,.0f}")
    room = f"total, against the room below {100 * UTILIZATION_CEILING:g}% utilization"
    lines.append(f"  {room:<52} {'':>6} {added:8,.0f} of "
                 f"{budget.room:,.0f}{'' if added <= budget.room else '  over'}")
    return "\n".join(lines)


def check(plan, figures=None, room=None):
    """Tables of the three budgets and the list of failures."""
    budget = Budget(plan, figures, room)
    return tables(budget), budget.failures
