"""scripts/eco_slack_check.py on met, missed, unreadable and missing tables."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "eco_slack"


def run(*tables):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "eco_slack_check.py"), *map(str, tables)],
                          capture_output=True, text=True)


def test_met():
    result = run(CASES / "met.tsv")
    assert result.returncode == 0, result.stdout
    assert "ECO SLACK PASS: 2 endpoint checks" in result.stdout


def test_missed():
    result = run(CASES / "met.tsv", CASES / "missed.tsv")
    assert result.returncode == 1
    assert "missed: func fast hold" in result.stdout and "1 of 4" in result.stdout


def test_unreadable_and_missing():
    assert run(CASES / "unreadable.tsv").returncode == 1
    assert run(CASES / "absent.tsv").returncode == 1
