"""Floorplan of the Oleander-PCM chip, derived from the plan's sizes and the macros' LEFs."""

import argparse
import json
import math
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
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
        if with_lanes:
            self.place_lanes()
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
        lines += ["}", ""]
        return "\n".join(lines) + padring.pad_tcl(self.pads, self.pad_width)

    def make(self):
        c = self.core
        return (f"export DIE_AREA = 0 0 {self.die_side:g} {self.die_side:g}\n"
                f"export CORE_AREA = {c[0]:g} {c[1]:g} {c[2]:g} {c[3]:g}\n")


def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for the generated files")
    parser.add_argument("--lane-lef", help="the lane's abstract")
    args = parser.parse_args()
    plan = Floorplan(args.lane_lef)
    args.out.mkdir(parents=True, exist_ok=True)
    write_if_changed(args.out / "floorplan.tcl", plan.tcl())
    write_if_changed(args.out / "floorplan.mk", plan.make())
    write_if_changed(args.out / "floorplan.json", json.dumps(plan.data(), indent=1) + "\n")
    print(args.out)


if __name__ == "__main__":
    main()
