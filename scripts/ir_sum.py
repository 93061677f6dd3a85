#!/usr/bin/env python3
"""Static IR drop of the chip: the top's drop and the lane's drop add up at the lane's cells."""

import argparse
import hashlib
import json
import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"IR SUM ERROR: {message}", file=sys.stderr)
    sys.exit(2)


def drop(path, design):
    """The ir check's ir_drop_pct from a sign-off report, the worst of the level's supply nets."""
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    if not isinstance(report, dict) or report.get("top") != design:
        fail(f"{path}: not a report of {design}")
    try:
        value = report["checks"]["ir"]["figures"]["ir_drop_pct"]["value"]
    except (KeyError, TypeError):
        fail(f"{path}: no ir_drop_pct from the ir check")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
        fail(f"{path}: ir_drop_pct is {value!r}, not a drop")
    return float(value)


def same_database(path, database):
    """Fail unless the sign-off run read this very database."""
    database = Path(database)
    if not database.is_file():
        fail(f"{database}: not found")
    resolved = database.resolve()
    key = str(resolved.relative_to(ROOT)) if resolved.is_relative_to(ROOT) else str(database)
    inputs = json.loads(Path(path).read_text()).get("inputs")
    if not isinstance(inputs, dict) or key not in inputs:
        fail(f"{path}: {key} is not among the run's inputs")
    digest = hashlib.sha256()
    with open(database, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != inputs[key]:
        fail(f"{path}: the run read another {key} than the one there now")


def net_drops(path):
    """The ir check's own line for each supply net."""
    items = json.loads(Path(path).read_text())["checks"]["ir"].get("items")
    drops = [(item["name"].partition("/")[2], item["text"]) for item in items or []
             if isinstance(item, dict) and str(item.get("name", "")).startswith("drop/")]
    if not drops:
        fail(f"{path}: no drop/ item in the ir check")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default=ROOT / "build/signoff/oleander/report.json", help="the top's report.json")
    parser.add_argument("--lane", default=ROOT / "build/signoff/lane/report.json", help="the lane's report.json")
    parser.add_argument("--limit", type=float, default=3.0, help="limit of the sum, in percent of the supply")
    parser.add_argument("--top-odb", help="fail unless the top's run read this database")
    parser.add_argument("--lane-odb", help="fail unless the lane's run read this database")
    parser.add_argument("--nets", action="store_true", help="also print each level's drop on each supply net")
    args = parser.parse_args()

    top = drop(args.top, "oleander")
    lane = drop(args.lane, "lane")
    total = top + lane
    if args.top_odb:
        same_database(args.top, args.top_odb)
    if args.lane_odb:
        same_database(args.lane, args.lane_odb)
    if args.nets:
        print(f"{'level':<10} {'net':<6} drop as the ir check gives it")
        for level, path in (("oleander", args.top), ("lane", args.lane)):
            for net, text in net_drops(path):
                print(f"{level:<10} {net:<6} {text}")
        print()

    # The plan's shares are 2% at the top and 1% in the lane. Only the sum is
    # judged here, since each level's own run holds it to its share.
    print(f"{'level':<10} {'drop (%)':>9} {'budget (%)':>11}")
    print(f"{'oleander':<10} {top:>9.4f} {2.0:>11.1f}")
    print(f"{'lane':<10} {lane:>9.4f} {1.0:>11.1f}")
    print(f"{'sum':<10} {total:>9.4f} {args.limit:>11.1f}")
    if total > args.limit:
        print(f"IR SUM FAIL: {total:.4f}% is over {args.limit:g}%")
        sys.exit(1)
    print("IR drop of both levels within the limit")


if __name__ == "__main__":
    main()
