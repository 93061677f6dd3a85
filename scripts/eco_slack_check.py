#!/usr/bin/env python3
"""Slack of an ECO's new and changed nets, as eco/eco1_timing.tcl wrote it:
every endpoint must be met, in every mode and at every corner."""

import argparse
import csv
import sys
from pathlib import Path


def misses(path: Path):
    with path.open() as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path} lists no endpoint")
    found = []
    for row in rows:
        try:
            slack = float(row["slack_ns"])
        except (KeyError, TypeError, ValueError):
            raise ValueError(f"{path}: unreadable line {row}")
        if slack < 0:
            found.append(f"{row['mode']} {row['corner']} {row['check']} {row['pin']} {slack:+.4f} ns")
    return len(rows), found


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", type=Path, help="the TSV of each mode")
    args = parser.parse_args(argv)
    total = 0
    failed = []
    for path in args.tables:
        try:
            count, found = misses(path)
        except (OSError, ValueError) as error:
            print(f"ECO SLACK FAIL: {error}")
            return 1
        total += count
        failed += found
    for line in failed:
        print(f"missed: {line}")
    if failed:
        print(f"ECO SLACK FAIL: {len(failed)} of {total} endpoint checks missed")
        return 1
    print(f"ECO SLACK PASS: {total} endpoint checks of new and changed nets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
