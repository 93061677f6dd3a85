#!/usr/bin/env python3
"""Strict antenna check of a GDS on a copy of the kit's antenna deck."""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
RULE_DECKS = PDK_ROOT / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
KIT_DECK = RULE_DECKS / "antenna.drc"
KLAYOUT = os.environ.get("KLAYOUT", "klayout")

DECK_NAME = "antenna_strict.drc"
REPORT_NAME = "antenna.lyrdb"
LOG_NAME = "klayout.log"
JUDGE_NAME = "judge.txt"
LAST_RULE_LINE = "Executing rule Ant.i"

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")

# property behind each cumulative category, as the deck names it
RATIO_KEYS = dict(
    [(f"Ant.b_{metal}", key) for metal, key in zip(
        METALS, ("m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"))]
    + [(f"Ant.d_{via}", key) for via, key in zip(
        VIAS, ("sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"))])

CATEGORIES = (["Ant.a", "Ant.c"]
              + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
              + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"]
              + ["Ant.g", "Ant.h", "Ant.i"])


class CheckFailed(Exception):
    pass


# deck

# The kit's deck clears every cumulative ratio of a net that has a diffusion
# over 0.16 um2 anywhere on it, even when only a higher metal reaches that
# diffusion. The copy zeroes a layer's ratio only where the metal up to that
# layer already joins the diffusion, and keeps has_diode at 0, so every
# cumulative violation lands in Ant.b or Ant.d.
SUBSTITUTIONS = [
    ("area(d) > 0.16 ? 1 : 0", "0", False),
    ("{ var =>", '{ "d" => diode, var =>', False),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", False),
    ("^ *script_dir = .*$", f"script_dir = '{RULE_DECKS}'", True),
]


def strict_deck(text):
    for pattern, replacement, is_regex in SUBSTITUTIONS:
        text, count = re.subn(pattern if is_regex else re.escape(pattern), lambda match: replacement, text,
                              flags=re.M)
        if count != 1:
            raise CheckFailed(f"kit deck: '{pattern}' matched {count} times, expected 1. "
                              "The kit's antenna.drc has changed and the strict copy must be reworked.")
    return text


def write_deck(out, source=None):
    source = Path(source) if source else KIT_DECK
    if not source.is_file():
        raise CheckFailed(f"{source}: kit antenna deck not found")
    out = Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(strict_deck(source.read_text()))
    return out


# run

def run(gds, top, out, threads=4, timeout=3600):
    gds = Path(gds).resolve()
    out = Path(out).resolve()
    if not gds.is_file():
        raise CheckFailed(f"{gds}: GDS not found")
    deck = write_deck(out / DECK_NAME)
    report = out / REPORT_NAME
    log = out / LOG_NAME
    report.unlink(missing_ok=True)

    # The report path is absolute because klayout puts a relative one beside the GDS.
    command = [KLAYOUT, "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    start = time.monotonic()
    with log.open("w") as stream:
        try:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckFailed(f"{KLAYOUT}: not found")
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"klayout timed out after {timeout} s, log in {log}")
    seconds = time.monotonic() - start

    if done.returncode != 0:
        raise CheckFailed(f"klayout exited with {done.returncode}, log in {log}")
    if LAST_RULE_LINE not in log.read_text(errors="replace"):
        raise CheckFailed(f"{log}: no line '{LAST_RULE_LINE}', the deck did not reach its last rule")
    if not report.is_file():
        raise CheckFailed(f"klayout wrote no report {report}")
    print(f"antenna strict run: {gds.name} top {top} in {seconds:.1f} s, report {report}")
    return report


# judge

# An item's values are its gate polygon and the net's properties, e.g.
#   polygon: (0.65,0.59;0.65,1.33;0.78,1.33;0.78,0.59)
#   [#sum_m1_m2] float: 400.016335815
NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"
POLYGON = re.compile(rf"polygon: \(({NUMBER},{NUMBER}(?:;{NUMBER},{NUMBER})+)\)")
PROPERTY = re.compile(rf"\[#(\w+)\] float: ({NUMBER})")


def read_item(values):
    """Bounding box of the item's polygon and its properties."""
    boxes = []
    properties = {}
    for value in values:
        value = value.strip()
        polygon = POLYGON.fullmatch(value)
        prop = PROPERTY.fullmatch(value)
        if polygon:
            points = [tuple(map(float, point.split(","))) for point in polygon.group(1).split(";")]
            xs, ys = zip(*points)
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
        elif prop and prop.group(1) in properties:
            raise CheckFailed(f"property {prop.group(1)} given twice")
        elif prop:
            properties[prop.group(1)] = float(prop.group(2))
        else:
            raise CheckFailed(f"value '{value}' not understood")
    if len(boxes) != 1:
        raise CheckFailed(f"{len(boxes)} polygons, expected 1")
    return boxes[0], properties


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckFailed(f"{path}: unreadable report ({error})")
    if root.tag != "report-database":
        raise CheckFailed(f"{path}: not a KLayout report database")

    categories = {name.text.strip() for name in root.findall("./categories/category/name") if name.text}
    missing = [name for name in CATEGORIES if name not in categories]
    if missing:
        raise CheckFailed(f"{path}: categories missing from the report: {' '.join(missing)}")

    items = []
    for item in root.findall("./items/item"):
        category = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        values = [value.text or "" for value in item.findall("./values/value")]
        if category not in categories:
            raise CheckFailed(f"{path}: item in unknown category '{category}'")
        items.append((category, cell, values))
    return items


def judge(path, limit=200.0, stand=220.0, via_limit=20.0, via_stand=22.0):
    lines = []
    failed = standing = 0
    for category, cell, values in read_report(path):
        try:
            (x1, y1, x2, y2), properties = read_item(values)
            if category in RATIO_KEYS and RATIO_KEYS[category] not in properties:
                raise CheckFailed(f"no property {RATIO_KEYS[category]}")
        except CheckFailed as error:
            lines.append(f"FAIL {category} {cell} unreadable item: {error}")
            failed += 1
            continue
        place = f"({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f}) um"
        if category not in RATIO_KEYS:
            lines.append(f"FAIL {category} {cell} at {place}")
            failed += 1
            continue

        low, high = (limit, stand) if category.startswith("Ant.b") else (via_limit, via_stand)
        ratio = properties[RATIO_KEYS[category]]
        if ratio > high:
            lines.append(f"FAIL {category} {cell} ratio {ratio:.2f} over {high:g} at {place}")
            failed += 1
        elif ratio >= low:
            lines.append(f"STANDING {category} {cell} ratio {ratio:.2f} over {low:g} at {place}")
            standing += 1
        else:
            # the deck reports only ratios at or over the limit
            lines.append(f"FAIL {category} {cell} ratio {ratio:.2f} under {low:g}, report does not match the deck")
            failed += 1

    summary = (f"{failed} failing, {standing} standing up to {stand:g} (via {via_stand:g}), "
               f"limit {limit:g} (via {via_limit:g})")
    lines.append(f"ANTENNA STRICT {'FAIL' if failed else 'PASS'}: {summary}")
    return failed == 0, lines


def finish(passed, lines, out=None):
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if out:
        Path(out).write_text(text)
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    deck = commands.add_parser("deck", help="write the strict deck")
    deck.add_argument("--out", type=Path, required=True)
    deck.add_argument("--kit-deck", type=Path, default=KIT_DECK)

    # Vias are held to Ant.d's 20 with the same 10% margin as the metals.
    def limits(command):
        command.add_argument("--limit", type=float, default=200.0)
        command.add_argument("--stand", type=float, default=220.0)
        command.add_argument("--via-limit", type=float, default=20.0)
        command.add_argument("--via-stand", type=float, default=22.0)

    def target(command):
        command.add_argument("--gds", type=Path, required=True)
        command.add_argument("--top", required=True)
        command.add_argument("--out", type=Path, required=True)
        command.add_argument("--threads", type=int, default=4)
        command.add_argument("--timeout", type=float, default=3600)

    target(commands.add_parser("run", help="run the strict deck on a GDS"))
    check = commands.add_parser("check", help="run, then judge the report")
    target(check)
    limits(check)
    judged = commands.add_parser("judge", help="judge a report")
    judged.add_argument("lyrdb", type=Path)
    limits(judged)
    args = parser.parse_args()

    judge_file = args.out / JUDGE_NAME if args.command == "check" else None
    try:
        if args.command == "deck":
            print(write_deck(args.out, args.kit_deck))
            return 0
        if args.command in ("run", "check"):
            args.out.mkdir(parents=True, exist_ok=True)
            report = run(args.gds, args.top, args.out, args.threads, args.timeout)
            if args.command == "run":
                return 0
        else:
            report = args.lyrdb
        passed, lines = judge(report, args.limit, args.stand, args.via_limit, args.via_stand)
    except CheckFailed as error:
        passed, lines = False, [f"ANTENNA STRICT FAIL: {error}"]
    return finish(passed, lines, judge_file)

if __name__ == "__main__":
    sys.exit(main())
