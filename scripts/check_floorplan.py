#!/usr/bin/env python3
"""Hold a placed Oleander-PCM database and the flow's settings to the floorplan targets."""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "flow/floorplan"))
import floorplan  # noqa: E402

DUMP = r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set out [open $::env(CHECK_OUT) w]
proc um {value} { return [ord::dbu_to_microns $value] }
proc box {b} { return "[um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]" }
puts $out "core\t[box [$block getCoreArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "inst\t[$inst getName]\t[$master getName]\t[$master getType]\t[$inst getOrient]\t[$inst getPlacementStatus]\t[box [$inst getBBox]]\t[um [expr {[$master getWidth] * [$master getHeight] / 1000}]]"
}
foreach blockage [$block getBlockages] {
  puts $out "blockage\t[$blockage isSoft]\t[box [$blockage getBBox]]"
}
foreach obstruction [$block getObstructions] {
  puts $out "obstruction\t[[[$obstruction getBBox] getTechLayer] getName]\t[box [$obstruction getBBox]]"
}
foreach row [$block getRows] {
  puts $out "row\t[box [$row getBBox]]"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        puts $out "supply\t[$net getName]\t[[$shape getTechLayer] getName]\t[box $shape]"
      }
    }
  }
  # a routed net by its bounding box, which is enough to find one in the notch
  if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    puts $out "wire\t[$net getName]\t-\t[box [[$net getWire] getBBox]]"
  }
}
# cells on each bank macro's signal pins, for the distance from pin to register
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    set pin [$iterm getBBox]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} { continue }
      puts $out "pin\t[$inst getName]\t[[$iterm getMTerm] getName]\t[box $pin]\t[$cell getName]\t[[$cell getMaster] getName]\t[box [$cell getBBox]]\t[$other getIoType]"
    }
  }
}
# scan chains, traced back from each scan output through pads, buffers and lockup latches
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} { continue }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[string match "PAD*" [[[$iterm getInst] getMaster] getType]]} { set net [[[$iterm getInst] findITerm c2p] getNet] }
  }
  set flops 0
  set blocks {}
  set end ""
  for {set step 0} {$step < 200000 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm } }
    if {$driver eq ""} {
      foreach b [$net getBTerms] { if {[$b getIoType] eq "INPUT"} { set end [$b getName] } }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "PAD*" [[$inst getMaster] getType]]} {
      foreach b [[[$inst findITerm pad] getNet] getBTerms] { set end [$b getName] }
      break
    } elseif {[string match "sg13g2_sdf*" $master]} {
      incr flops
      set net [[$inst findITerm SCD] getNet]
    } elseif {[[$inst getMaster] getType] eq "BLOCK" && [regexp {scan_out\[(\d+)\]} [[$driver getMTerm] getName] -> sub]} {
      lappend blocks "[$inst getName]:$sub"
      set net [[$inst findITerm "scan_in\[$sub\]"] getNet]
    } elseif {[string match "sg13g2_dl*" $master]} {
      set net [[$inst findITerm D] getNet]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] { if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} { lappend inputs $iterm } }
      if {[llength $inputs] != 1} { set end "a $master" ; break }
      set net [[lindex $inputs 0] getNet]
    }
  }
  puts $out "chain\t$chain\t$flops\t$end\t$blocks"
}
close $out
"""


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, ok, text):
        print(("PASS  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1

    def note(self, text):
        print("      " + text)


def dump(odb):
    if not pathlib.Path(odb).exists():
        raise SystemExit(f"FAIL  database {odb} not found")
    with tempfile.TemporaryDirectory() as scratch:
        script = pathlib.Path(scratch) / "dump.tcl"
        out = pathlib.Path(scratch) / "dump.tsv"
        script.write_text(DUMP)
        env = dict(os.environ, CHECK_ODB=str(odb), CHECK_OUT=str(out))
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                             env=env, capture_output=True, text=True)
        if run.returncode != 0 or not out.exists():
            raise SystemExit(f"FAIL  openroad could not read {odb}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        rows = [line.split("\t") for line in out.read_text().splitlines()]
    data = {"inst": [], "blockage": [], "obstruction": [], "row": [], "supply": [], "wire": [], "chain": [], "pin": []}
    for row in rows:
        if row[0] == "core":
            data["core"] = list(map(float, row[1].split()))
        else:
            data[row[0]].append(row[1:])
    return data


def rect(text):
    return tuple(map(float, text.split()))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.001):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def make_variable(path, name):
    text = pathlib.Path(path).read_text()
    found = re.findall(rf"^export\s+{name}\s*\??=\s*(\S+)", text, re.M)
    return found[-1] if found else None


def lane_cells(lane_odb):
    """Standard cell area of one lane, without fill and decap."""
    lane = dump(lane_odb)
    return sum(float(i[6]) for i in lane["inst"] if i[2] == "CORE" and not re.match(r"sg13g2_(fill|decap)", i[1]))


def check(args):
    report = Report()
    plan = floorplan.Floorplan(args.lane_lef)
    db = dump(args.odb)
    insts = {i[0]: i for i in db["inst"]}
    notch = plan.notch

    # utilization as the plan defines it
    srams = [i for i in db["inst"] if i[1].startswith("RM_IHPSG13_")]
    sram_area = sum(float(i[6]) for i in srams)
    top_cells = sum(float(i[6]) for i in db["inst"] if i[2] == "CORE" and not re.match(r"sg13g2_(fill|decap)", i[1]))
    lanes = [i for i in db["inst"] if i[1] == "lane"]
    if args.lane_odb and pathlib.Path(args.lane_odb).exists():
        per_lane = lane_cells(args.lane_odb)
        source = f"lane cells from {args.lane_odb}"
    elif args.lane_cell_area is not None:
        per_lane = args.lane_cell_area
        source = f"lane cells given as {per_lane:.0f} um2 a lane (estimate)"
    else:
        per_lane = None
    if per_lane is None:
        report.item(False, "utilization: no lane database to count the lane's cells (--lane-odb)")
    else:
        used = sram_area + top_cells + per_lane * len(lanes)
        utilization = used / plan.utilization_area()
        report.note(f"SRAMs {sram_area / 1e6:.3f} mm2, top cells {top_cells / 1e6:.3f} mm2, "
                    f"{len(lanes)} lanes x {per_lane / 1e6:.3f} mm2 ({source})")
        low = floorplan.UTILIZATION_TARGET - args.min_margin
        high = floorplan.UTILIZATION_TARGET + args.margin
        report.item(low <= utilization <= high,
                    f"utilization {100 * utilization:.1f}% of {plan.utilization_area() / 1e6:.3f} mm2 "
                    f"(target {100 * floorplan.UTILIZATION_TARGET:.0f}%, at least {100 * low:.0f}% "
                    f"and at most {100 * high:.0f}%)")

    # notch keep-out
    inside = [i[0] for i in db["inst"] if i[2] != "PAD" and not i[2].startswith("PAD") and overlap(rect(i[5]), notch)]
    report.item(not inside, f"no instance in the notch {notch}" + (f": {inside[:5]}" if inside else ""))
    report.item(not any(overlap(rect(r[0]), notch) for r in db["row"]), "no row reaches into the notch")
    hard = [rect(b[1]) for b in db["blockage"] if b[0] == "0"]
    stage_needs = args.stage != "floorplan"
    report.item(any(covers(b, notch) for b in hard) or not stage_needs,
                "hard placement blockage over the notch" + ("" if stage_needs else " (not before placement)"))
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        report.item(any(o[0] == layer and covers(rect(o[1]), notch) for o in db["obstruction"]),
                    f"routing obstruction on {layer} over the notch")
    straps = [s for s in db["supply"] if overlap(rect(s[2]), notch)]
    report.item(not straps, "no supply strap in the notch" + (f": {straps[:3]}" if straps else ""))
    wires = [w for w in db["wire"] if overlap(rect(w[2]), notch)]
    report.item(not wires, "no signal wire in the notch" + (f": {wires[:3]}" if wires else ""))

    # pads: edge, order, position, notch-facing supply
    die = plan.die_side
    row_depth = plan.pad_height
    low = plan.row_start - plan.corner
    for edge in ("west", "south", "east", "north"):
        pads = [p for p in plan.pads if p.edge == edge]
        problems = []
        along = []
        for pad in pads:
            inst = insts.get(pad.instance)
            if inst is None:
                problems.append(f"{pad.instance} missing")
                continue
            x0, y0, x1, y1 = rect(inst[5])
            band = {"west": x0 >= low - 0.01 and x1 <= low + row_depth + 0.01,
                    "east": x1 <= die - low + 0.01 and x0 >= die - low - row_depth - 0.01,
                    "south": y0 >= low - 0.01 and y1 <= low + row_depth + 0.01,
                    "north": y1 <= die - low + 0.01 and y0 >= die - low - row_depth - 0.01}[edge]
            if not band:
                problems.append(f"pin {pad.pin} {pad.instance} not in the {edge} pad row")
            position = y0 if edge in ("west", "east") else x0
            if abs(position - pad.low) > 1.0:
                problems.append(f"pin {pad.pin} {pad.instance} at {position:g}, planned {pad.low:g}")
            along.append(position)
            span = (notch[1], notch[3]) if edge == "east" else (notch[0], notch[2]) if edge == "north" else None
            if span and position + plan.pad_width > span[0] and position < span[1] and not pad.supply:
                problems.append(f"pin {pad.pin} {pad.instance} faces the notch but is a signal")
        expected = sorted(along) if edge in ("south", "east") else sorted(along, reverse=True)
        if along != expected:
            problems.append("pads out of bonding order")
        report.item(not problems, f"{edge} pads: {len(pads)} in bonding order on their edge"
                    + (": " + "; ".join(problems[:4]) if problems else ""))
    extra = [i[0] for i in db["inst"] if i[2].startswith("PAD") and i[1].startswith("sg13g2_IOPad")
             and i[0] not in {p.instance for p in plan.pads}]
    report.item(not extra, "no pad cell outside the bonding order" + (f": {extra}" if extra else ""))

    # macros: orientation and place
    roles = {}
    for inst in db["inst"]:
        if inst[2] != "BLOCK":
            continue
        bank = re.search(r"gen_bank\\?\[(\d+)\\?\]", inst[0])
        lane = re.search(r"gen_lane\\?\[(\d+)\\?\]", inst[0])
        half = re.search(r"u_playout_(lo|hi)", inst[0])
        if inst[1] == floorplan.BANK_MACRO and bank:
            roles[f"bank {bank.group(1)}"] = inst
        elif inst[1] == floorplan.PLAYOUT_MACRO and half:
            roles[f"playout {0 if half.group(1) == 'lo' else 1}"] = inst
        elif inst[1] == "lane" and lane:
            roles[f"lane {lane.group(1)}"] = inst
        else:
            report.item(False, f"macro {inst[0]} ({inst[1]}) has no role in the floorplan")
    for role, target in plan.macros.items():
        inst = roles.get(role)
        if inst is None:
            report.item(False, f"{role}: no macro in the database")
            continue
        if role.startswith("bank"):
            want = "MX" if int(role.split()[1]) % 2 == 0 else "R0"
            rule = "lower bank of a pair MX" if want == "MX" else "upper bank of a pair R0"
        elif role.startswith("playout"):
            want, rule = "MX", "pins north"
        else:
            want, rule = target["orient"], "pins toward the hub"
        x0, y0 = rect(inst[5])[:2]
        moved = abs(x0 - target["x"]) > 0.01 or abs(y0 - target["y"]) > 0.01
        report.item(inst[3] == want and not moved and inst[4] in ("FIRM", "LOCKED", "COVER"),
                    f"{role} {inst[3]} at {x0:g} {y0:g}, {inst[4]} ({rule}, planned {want} at {target['x']:g} {target['y']:g})")

    # bank slices: the request and read registers at the bank's pins
    if args.stage != "floorplan":
        far = {}
        for macro, pin, pin_box, cell, master, cell_box, direction in db["pin"]:
            # a read register takes a data output, a request register drives an input
            read = pin.startswith("A_DOUT")
            if direction != ("INPUT" if read else "OUTPUT") or re.match(r"sg13g2_(tie|antenna)", master):
                continue
            p, q = rect(pin_box), rect(cell_box)
            distance = abs((p[0] + p[2]) / 2 - (q[0] + q[2]) / 2) + abs((p[1] + p[3]) / 2 - (q[1] + q[3]) / 2)
            bank = re.search(r"gen_bank\\?\[(\d+)\\?\]", macro).group(1)
            kind = "read" if read else "request"
            if distance > far.get((bank, kind), (0.0, ""))[0]:
                far[(bank, kind)] = (distance, f"{cell} on {pin}")
        for bank in sorted({key[0] for key in far}):
            for kind in ("request", "read"):
                distance, where = far.get((bank, kind), (0.0, "none"))
                report.item(distance <= args.pin_reach,
                            f"bank {bank} {kind} registers within {distance:.0f} um of the pins (at most {args.pin_reach:g}; farthest {where})")

    # routing layers
    top_config = args.top_config
    lane_config = args.lane_config
    metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
    top = (make_variable(top_config, "MIN_ROUTING_LAYER"), make_variable(top_config, "MAX_ROUTING_LAYER"))
    report.item(top[0] in metals and top[1] == "Metal5", f"top routes signals on {top[0]} to {top[1]}, within Metal1 to Metal5")
    lane = (make_variable(lane_config, "MIN_ROUTING_LAYER"), make_variable(lane_config, "MAX_ROUTING_LAYER"))
    report.item(lane == ("Metal2", "Metal4"), f"lane routes signals on {lane[0]} to {lane[1]} (Metal2 to Metal4)")
    lef_layers = {layer for pin in plan.lane["pins"].values() if pin["use"] == "SIGNAL" for layer, *_ in pin["rects"]}
    report.item(lef_layers <= {"Metal2", "Metal3", "Metal4"}, f"lane signal pins on {sorted(lef_layers)}")

    # scan chains
    flops = [i for i in db["inst"] if i[1].startswith("sg13g2_sdf")]
    lane_chain = {}
    if flops and args.lane_odb and pathlib.Path(args.lane_odb).exists():
        lane_chain = {int(c[0]): int(c[1]) for c in dump(args.lane_odb)["chain"] if c[2].startswith("scan_in")}
    if not flops and not args.require_scan:
        report.note("scan: no scan flip-flops in this database, chains not checked")
    else:
        chains = {int(c[0]): c for c in db["chain"]}
        lengths = []
        for chain in range(4):
            entry = chains.get(chain)
            ok = entry is not None and entry[2] == f"scan_in[{chain}]"
            length = int(entry[1]) if entry else 0
            sub = entry[3].split() if entry and len(entry) > 3 else []
            if sub:
                if not lane_chain:
                    ok = False
                else:
                    length += sum(lane_chain.get(int(s.strip("{}").rsplit(":", 1)[1]), 0) for s in sub)
            lengths.append(length)
            report.item(ok and length > 0, f"scan chain {chain}: {length} flops, {len(sub)} lane sub-chains, "
                        f"from {entry[2] if entry else 'nowhere'}")
        if lengths and min(lengths) > 0:
            spread = (max(lengths) - min(lengths)) / max(lengths)
            report.item(spread <= 0.10, f"scan chains balanced within {100 * spread:.1f}% (at most 10%)")

    print(f"{report.failures} failed" if report.failures else "floorplan check passed")
    return 1 if report.failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed top database")
    parser.add_argument("--stage", choices=("floorplan", "place"), default="place")
    built = ROOT / "build/oleander/floorplan/floorplan.json"
    lane_lef = json.loads(built.read_text())["lane_lef"] if built.exists() else floorplan.default_lane_lef()
    parser.add_argument("--lane-lef", default=lane_lef, help="the lane abstract that the flow used")
    parser.add_argument("--lane-odb", help="placed lane database, for its cell area and sub-chains")
    parser.add_argument("--lane-cell-area", type=float, help="lane cell area in um2, an estimate in place of --lane-odb")
    parser.add_argument("--margin", type=float, default=0.03, help="allowed utilization above the target")
    parser.add_argument("--min-margin", type=float, default=0.03,
                        help="allowed utilization below the target: placement reads about 49.6%%, "
                             "before the tree and the repairs add their cells")
    parser.add_argument("--top-config", default=ROOT / "flow/oleander/config.mk")
    parser.add_argument("--lane-config", default=ROOT / "flow/lane/config.mk")
    parser.add_argument("--pin-reach", type=float, default=100.0, help="farthest register from a bank pin, um")
    parser.add_argument("--require-scan", action="store_true", help="fail when no scan chain is found")
    sys.exit(check(parser.parse_args()))


if __name__ == "__main__":
    main()
