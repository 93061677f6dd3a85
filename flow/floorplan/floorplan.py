"""Floorplan of the Oleander-PCM chip, derived from the plan's sizes and the macros' LEFs."""

import argparse
import json
import math
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import budget  # noqa: E402
import pads as padring  # noqa: E402

ROOT = padring.ROOT
PDK = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

BANK_MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
PLAYOUT_MACRO = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# plan
CORE_SIDE = 2955.0
SEAL_RING = 70.0
RING_GAP = 40.0
NOTCH_WIDTH = 0.30
NOTCH_HEIGHT = 0.35
BANK_CHANNEL = 160.0
PAIR_GAP = 60.0
FIRST_PAIR_Y = 60.0
WEST_PAIRS = 3
PLAYOUT_GAP = 40.0
PLAYOUT_CHANNEL = 100.0
LANE_CLEARANCE = 20.0
UTILIZATION_TARGET = 0.52

# hub parts and bank channels (doc/floorplan.rst, "Hub parts and bank
# channels"): the density of a hub part's box, the gap between boxes, and the
# part table that flow/oleander/part_areas.tcl writes from the floorplan's
# database
HUB_DENSITY = 0.40
RETURN_DENSITY = 0.25
HUB_GAP = 20.0
CHANNEL_MOUTH = 40.0
PART_TABLE = pathlib.Path(__file__).resolve().parent / "hub_parts.tsv"

# placement grid of the standard cells
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GRID = 0.005


def lef_macro(path, name):
    """Size and pin rectangles of one macro in a LEF file."""
    text = pathlib.Path(path).read_text()
    body = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not body:
        raise SystemExit(f"{path}: no macro {name}")
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1)).groups())
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body.group(1), re.M | re.S):
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        rects = []
        for port in re.finditer(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin.group(2), re.S):
            for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", port.group(2)):
                rects.append((port.group(1),) + tuple(map(float, rect.groups())))
        pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "rects": rects}
    return {"width": width, "height": height, "pins": pins}


def snap(value, step=GRID):
    return round(round(value / step) * step, 3)


def transform(x, y, width, height, orient):
    """A point of a macro in its own frame, after orientation, relative to the placed lower left."""
    return {
        "R0": (x, y),
        "MY": (width - x, y),
        "MX": (x, height - y),
        "R180": (width - x, height - y),
    }[orient]


def lanes_from_package():
    text = (ROOT / "rtl/oleander_pkg.sv").read_text()
    return int(re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)", text).group(1))


def default_lane_lef():
    return os.environ.get("LANE_LEF") or str(ROOT / "build/lane/results/ihp-sg13g2/lane/base/lane.lef")


class Floorplan:
    def __init__(self, lane_lef=None, lanes=None, with_lanes=True):
        sram_lef = PDK / "libs.ref/sg13g2_sram/lef"
        io_lef = FLOW_HOME / "platforms/ihp-sg13g2/lef"
        self.bank = lef_macro(sram_lef / f"{BANK_MACRO}.lef", BANK_MACRO)
        self.playout = lef_macro(sram_lef / f"{PLAYOUT_MACRO}.lef", PLAYOUT_MACRO)
        pad = lef_macro(io_lef / "sg13g2_io.lef", "sg13g2_IOPadIn")
        corner = lef_macro(io_lef / "sg13g2_io.lef", "sg13g2_Corner")
        bond = lef_macro(io_lef / "bondpad_70x70.lef", "bondpad_70x70")
        self.lane_lef = lane_lef or default_lane_lef()
        self.lane_count = lanes or lanes_from_package()
        if with_lanes:
            if not pathlib.Path(self.lane_lef).exists():
                raise SystemExit(f"lane abstract {self.lane_lef} not found: build the lane first, or set LANE_LEF")
            self.lane = lef_macro(self.lane_lef, "lane")

        # die and core
        self.pad_width = pad["width"]
        self.pad_height = pad["height"]
        self.bond = bond["width"]
        self.corner = corner["width"]
        self.margin = SEAL_RING + self.bond + self.pad_height + RING_GAP
        self.die_side = CORE_SIDE + 2 * self.margin
        # The core starts on the row grid, counted from the die's origin, and
        # holds whole sites and rows, so it is a little lower than the plan's
        # square.
        x0 = math.ceil(self.margin / SITE_WIDTH - 1e-9) * SITE_WIDTH
        y0 = math.ceil(self.margin / ROW_HEIGHT - 1e-9) * ROW_HEIGHT
        self.sites = math.floor((self.die_side - self.margin - x0) / SITE_WIDTH + 1e-9)
        self.rows = math.floor((self.die_side - self.margin - y0) / ROW_HEIGHT + 1e-9)
        self.core_width = snap(self.sites * SITE_WIDTH)
        self.core_height = snap(self.rows * ROW_HEIGHT)
        self.core = (snap(x0), snap(y0), snap(x0 + self.core_width), snap(y0 + self.core_height))
        # The notch is rounded outward to whole sites and rows, so that it is
        # never smaller than the plan's fractions.
        notch_x = math.floor(self.core_width * (1 - NOTCH_WIDTH) / SITE_WIDTH + 1e-9) * SITE_WIDTH
        notch_y = math.floor(self.core_height * (1 - NOTCH_HEIGHT) / ROW_HEIGHT + 1e-9) * ROW_HEIGHT
        self.notch_core = (snap(notch_x), snap(notch_y), self.core_width, self.core_height)
        self.notch = (snap(x0 + notch_x), snap(y0 + notch_y), self.core[2], self.core[3])
        self.row_start = SEAL_RING + self.bond + self.corner
        self.row_end = self.die_side - self.row_start

        # pads
        self.pads = padring.read_pad_cells(padring.bonding_order(), ROOT / "rtl/oleander.sv")
        padring.place(self.pads, self.die_side, self.row_start, self.row_end, self.notch, self.pad_width)

        self.macros = {}
        self.place_banks()
        self.place_playout()
        self.part_areas = read_part_table(PART_TABLE)
        self.regions = []
        if with_lanes:
            self.place_lanes()
            self.place_hub()
        self.check_overlaps()

    def core_point(self, x, y):
        return (snap(self.core[0] + x), snap(self.core[1] + y))

    def add(self, key, x, y, width, height, orient):
        lx, ly = self.core_point(x, y)
        self.macros[key] = {"x": lx, "y": ly, "width": width, "height": height, "orient": orient}

    def place_banks(self):
        width, height = self.bank["width"], self.bank["height"]
        self.pair_height = 2 * height + BANK_CHANNEL
        pairs = []
        for pair in range(WEST_PAIRS):
            pairs.append((0.0, FIRST_PAIR_Y + pair * (self.pair_height + PAIR_GAP), "east"))
        east_y = self.notch_core[1] - PAIR_GAP - self.pair_height
        pairs.append((self.core_width - width, east_y, "west"))
        self.channels = []
        for pair, (x, y, opening) in enumerate(pairs):
            lower, upper = 2 * pair, 2 * pair + 1
            # the lower bank is mirrored so that both pin rows face the channel
            self.add(f"bank {lower}", x, y, width, height, "MX")
            self.add(f"bank {upper}", x, y + height + BANK_CHANNEL, width, height, "R0")
            channel_low = y + height
            middle = channel_low + BANK_CHANNEL / 2
            mouth_x = x + width if opening == "east" else x
            self.channels.append({"pair": pair, "banks": [lower, upper], "y_low": snap(self.core[1] + channel_low),
                                  "y_high": snap(self.core[1] + channel_low + BANK_CHANNEL),
                                  "mouth": self.core_point(mouth_x, middle), "opens": opening})
        west_middle = self.channels[WEST_PAIRS // 2]["mouth"]
        east = self.channels[-1]["mouth"]
        self.hub = (snap((west_middle[0] + east[0]) / 2), snap((west_middle[1] + east[1]) / 2))

    def place_playout(self):
        width, height = self.playout["width"], self.playout["height"]
        tdm = [pad.centre(self.pad_width) for pad in self.pads if pad.name.startswith("tdm_")]
        centre = sum(tdm) / len(tdm) - self.core[0]
        # Centred over the TDM pads, but kept a pair gap east of the lowest
        # west pair, whose channel mouth must stay open.
        left = max(centre - PLAYOUT_GAP / 2 - width, self.bank["width"] + PAIR_GAP)
        # pins face north, away from the pads and toward the logic
        self.add("playout 0", left, 0.0, width, height, "MX")
        self.add("playout 1", left + width + PLAYOUT_GAP, 0.0, width, height, "MX")

    def place_lanes(self):
        width, height = self.lane["width"], self.lane["height"]
        hx, hy = self.hub[0] - self.core[0], self.hub[1] - self.core[1]
        # One column east of the hub, with the lanes' pins facing west, so that
        # no bank bus crosses a lane. The west pairs' channels open straight
        # into the ground west of the column, and the east pair's bus runs
        # into it through the gap that the column leaves at its channel. The
        # column's east edge stays clear of the notch.
        notch_x = self.notch_core[0]
        column = notch_x - LANE_CLEARANCE - width
        east = self.channels[-1]
        east_low, east_high = east["y_low"] - self.core[1], east["y_high"] - self.core[1]
        playout_top = max(m["y"] + m["height"] for k, m in self.macros.items() if k.startswith("playout")) - self.core[1]
        south = playout_top + PLAYOUT_CHANNEL
        north = east_high + LANE_CLEARANCE
        slots = [(column, south), (column, north), (column, north + height + LANE_CLEARANCE)]
        if south + height + LANE_CLEARANCE > east_low:
            raise SystemExit("the south lane of the column reaches the east pair's channel")
        # The fourth lane stands east of the playout row, under the east pair.
        # Its bus turns north between it and the column and joins the east
        # pair's.
        playout_east = max(m["x"] + m["width"] for k, m in self.macros.items() if k.startswith("playout")) - self.core[0]
        east_pair = self.macros[f"bank {2 * WEST_PAIRS}"]["y"] - self.core[1]
        slots.append((playout_east + LANE_CLEARANCE, east_pair - LANE_CLEARANCE - height))
        if self.lane_count > len(slots):
            raise SystemExit(f"{self.lane_count} lanes of {width:g} x {height:g} um: "
                             f"the floorplan has slots for {len(slots)}")
        signal = [rect for pin in self.lane["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
        cx = sum((r[1] + r[3]) / 2 for r in signal) / len(signal)
        cy = sum((r[2] + r[4]) / 2 for r in signal) / len(signal)
        for lane in range(self.lane_count):
            x, y = slots[lane]

            # turn the pin side toward the hub
            def distance(orient):
                px, py = transform(cx, cy, width, height, orient)
                return abs(x + px - hx) + abs(y + py - hy)
            orient = min(("R0", "MY", "MX", "R180"), key=distance)
            self.add(f"lane {lane}", x, y, width, height, orient)

    def box(self, name, members, area, anchor, side, aspect=1.0, density=HUB_DENSITY):
        """A region of the given cell area at the given density, width / height =
        aspect, standing on the anchor point by its named side (east, west,
        north, south or centre)."""
        need = area / density
        width = snap(math.sqrt(need * aspect))
        height = snap(need / width)
        ax, ay = anchor
        x0, y0 = {
            "east": (ax - width, ay - height / 2),
            "west": (ax, ay - height / 2),
            "north": (ax - width / 2, ay - height),
            "south": (ax - width / 2, ay),
            "centre": (ax - width / 2, ay - height / 2),
        }[side]
        region = {"name": name, "members": members, "area_um2": round(area, 1),
                  "box": [snap(x0), snap(y0), snap(x0 + width), snap(y0 + height)]}
        self.regions.append(region)
        return region["box"]

    def area_of(self, members):
        missing = [m for m in members if m not in self.part_areas]
        if missing:
            raise SystemExit(f"{PART_TABLE}: no area for {', '.join(missing)}")
        return sum(self.part_areas[m] for m in members)

    def place_hub(self):
        """Boxes for the hub's parts and the banks' gated cells."""
        column = sorted((m for k, m in self.macros.items() if k.startswith("lane") and m["orient"] in ("R0", "MX")
                         and abs(m["x"] - min(l["x"] for n, l in self.macros.items() if n.startswith("lane"))) < 1),
                        key=lambda m: m["y"])
        column_west = column[0]["x"] - LANE_CLEARANCE
        hx, hy = self.hub
        # the return parts at the hub point against the lane column, where
        # the read buses meet
        returns = [f"return_{m}" for m in range(self.lane_count + 1)]
        self.box("hub_return", returns, self.area_of(returns), (column_west, hy), "east", aspect=1.0,
                 density=RETURN_DENSITY)
        # The request parts stand in the gap between the column's lower two
        # lanes, within reach of every lane's request pins, lane 3's through
        # the throat at bank 6's corner: the east pair's at its channel
        # mouth, the west pairs' stacked against the column's west edge in
        # the order of their channels.
        east = self.channels[-1]
        east_x = self.macros[f"bank {east['banks'][0]}"]["x"]
        gap_west = column[0]["x"] + LANE_CLEARANCE
        gap_low = column[0]["y"] + column[0]["height"] + LANE_CLEARANCE
        gap_high = column[1]["y"] - LANE_CLEARANCE
        members = [f"request_{b}" for b in east["banks"]]
        area = self.area_of(members)
        side = math.sqrt(area / HUB_DENSITY)
        box67 = self.box("hub_request_" + "".join(map(str, east["banks"])), members, area,
                         (east_x - HUB_GAP, gap_high - side / 2), "east")
        # The arbiter state (granted_last, refused_last and the grant OR),
        # which every arbiter reads, stands among the request boxes: below
        # the east pair's box and beside the second west pair's. In the
        # return box it left 0.6 mm between granted_last and the arbiters
        # (eco2-hub-5's last setup miss, runs/release_1_1.rst).
        area = self.area_of(["hub"])
        side = snap(math.sqrt(area / HUB_DENSITY))
        self.box("hub_state", ["hub"], area, (box67[0] + side / 2, box67[1] - HUB_GAP), "north")
        width = snap(box67[0] - HUB_GAP - gap_west)
        y = gap_low
        for channel in self.channels[:WEST_PAIRS]:
            members = [f"request_{b}" for b in channel["banks"]]
            area = self.area_of(members)
            height = snap(area / HUB_DENSITY / width)
            self.regions.append({"name": "hub_request_" + "".join(map(str, channel["banks"])), "members": members,
                                 "area_um2": round(area, 1), "box": [snap(gap_west), snap(y), snap(gap_west + width),
                                                                     snap(y + height)]})
            y += height + HUB_GAP
        if y - HUB_GAP > gap_high:
            raise SystemExit("the west pairs' request boxes do not fit between the column's lower two lanes")

        # Each bank's gated cells go in its half of its pair's channel, a row
        # clear of the middle and CHANNEL_MOUTH clear of the mouth, since
        # legalization moves a cell by a row or two. The floorplan check holds
        # them to the whole channel between the macros.
        for channel in self.channels:
            lower_bank, upper_bank = channel["banks"]
            x0 = self.macros[f"bank {lower_bank}"]["x"]
            x1 = x0 + self.bank["width"]
            if channel["opens"] == "east":
                x1 -= CHANNEL_MOUTH
            else:
                x0 += CHANNEL_MOUTH
            low, high = channel["y_low"], channel["y_high"]
            middle = self.core[1] + round((low + high) / 2 - self.core[1]) // ROW_HEIGHT * ROW_HEIGHT
            halves = {lower_bank: (low, middle - ROW_HEIGHT), upper_bank: (middle + ROW_HEIGHT, high)}
            whole = [snap(self.macros[f"bank {lower_bank}"]["x"]), snap(low),
                     snap(self.macros[f"bank {lower_bank}"]["x"] + self.bank["width"]), snap(high)]
            for bank, (y0, y1) in halves.items():
                members = [f"channel_{bank}"]
                self.regions.append({"name": f"channel_{bank}", "members": members,
                                     "area_um2": round(self.area_of(members), 1),
                                     "box": [snap(x0), snap(y0), snap(x1), snap(y1)], "channel": whole})

    def check_overlaps(self):
        keepouts = [(name, m["x"], m["y"], m["x"] + m["width"], m["y"] + m["height"]) for name, m in self.macros.items()]
        keepouts.append(("notch", *self.notch))
        for index, (name, *a) in enumerate(keepouts):
            if name != "notch" and not (self.core[0] <= a[0] and a[2] <= self.core[2] + 1e-6
                                        and self.core[1] <= a[1] and a[3] <= self.core[3] + 1e-6):
                raise SystemExit(f"{name} lies outside the core")
            for other, *b in keepouts[index + 1:]:
                gap = LANE_CLEARANCE if name.startswith("lane") or other.startswith("lane") else 0.0
                if a[0] < b[2] + gap and b[0] < a[2] + gap and a[1] < b[3] + gap and b[1] < a[3] + gap:
                    raise SystemExit(f"{name} and {other} overlap or stand closer than {gap:g} um")

    def utilization_area(self):
        """Core less the notch, the plan's denominator of utilization, in um2."""
        notch = (self.notch[2] - self.notch[0]) * (self.notch[3] - self.notch[1])
        return self.core_width * self.core_height - notch

    def data(self):
        return {
            "die": [0.0, 0.0, self.die_side, self.die_side],
            "core": list(self.core),
            "notch": list(self.notch),
            "usable_core_um2": self.utilization_area(),
            "utilization_target": UTILIZATION_TARGET,
            "hub": list(self.hub),
            "lane_lef": str(self.lane_lef),
            "lanes": self.lane_count,
            "macros": self.macros,
            "channels": self.channels,
            "regions": self.regions,
            "pad_width": self.pad_width,
            "pads": [{"pin": p.pin, "edge": p.edge, "name": p.name, "instance": p.instance, "cell": p.cell,
                      "supply": p.supply, "low": p.low, "facing_notch": p.facing_notch} for p in self.pads],
        }

    def tcl(self):
        lines = [
            f"set fp_die {{0 0 {self.die_side:g} {self.die_side:g}}}",
            "set fp_core {%g %g %g %g}" % self.core,
            "set fp_notch {%g %g %g %g}" % self.notch,
            f"set fp_lane_lef {self.lane_lef}",
            "",
            "# macros by role: lower left x y, orientation",
            "set fp_macros {",
        ]
        for key, macro in self.macros.items():
            lines.append(f"  {{{key}}} {{{macro['x']:g} {macro['y']:g} {macro['orient']}}}")
        lines += ["}", "", "# placement boxes: name, parts, lower left and upper right", "set fp_regions {"]
        for region in self.regions:
            lines.append("  {%s {%s} {%g %g %g %g}}" % (region["name"], " ".join(region["members"]), *region["box"]))
        lines += ["}", ""]
        return "\n".join(lines) + padring.pad_tcl(self.pads, self.pad_width)

    def make(self):
        c = self.core
        return (f"export DIE_AREA = 0 0 {self.die_side:g} {self.die_side:g}\n"
                f"export CORE_AREA = {c[0]:g} {c[1]:g} {c[2]:g} {c[3]:g}\n")


def read_part_table(path):
    """Cell area of each hub part and bank channel part, um2."""
    areas = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("#") or line.startswith("part\t") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise SystemExit(f"{path}: cannot read the line {line!r}")
        areas[fields[0]] = float(fields[3])
    return areas


def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for the generated files")
    parser.add_argument("--lane-lef", help="the lane's abstract")
    parser.add_argument("--budget", action="store_true",
                        help="also check the hub parts' wire, track and area budgets, and fail on a miss")
    args = parser.parse_args()
    plan = Floorplan(args.lane_lef)
    args.out.mkdir(parents=True, exist_ok=True)
    write_if_changed(args.out / "floorplan.tcl", plan.tcl())
    write_if_changed(args.out / "floorplan.mk", plan.make())
    write_if_changed(args.out / "floorplan.json", json.dumps(plan.data(), indent=1) + "\n")
    print(args.out)

    if not args.budget:
        return

    # wire, track and area budgets of the hub parts
    try:
        tables, failures = budget.check(plan)
    except budget.BudgetError as error:
        raise SystemExit(f"floorplan budget cannot be judged: {error}")
    print(tables)
    if failures:
        raise SystemExit("floorplan budget not met:\n  " + "\n  ".join(failures))


if __name__ == "__main__":
    main()
