"""Hand-off report options of the flat timing and IR drop scripts on small cases."""

import importlib.util
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPTS = ROOT / "scripts"
CASES = ROOT / "tests/cases/reports"
OWN_CASES = ROOT / "tests/cases/own_checks"
TIMING_CASES = ROOT / "tests/cases/flat_timing"


def run(script, *args):
    return subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, args)],
                          capture_output=True, text=True, timeout=600, cwd=ROOT)


# IR drop of both levels, tied to the databases

def ir_sum(top, *extra):
    return run("ir_sum.py", "--top", CASES / top, "--lane", OWN_CASES / "lane_report.json", *extra)


def test_ir_sum_same_database_and_nets():
    done = ir_sum("top_report.json", "--top-odb", "tests/cases/reports/top_database.txt", "--nets")
    assert done.returncode == 0, done.stdout + done.stderr
    assert re.search(r"^oleander\s+VSS\s+1\.31 % \(at most 2\), 15\.7 mV at clkbuf_3", done.stdout, re.M)
    assert re.search(r"^lane\s+VDD\s+0\.053167 %", done.stdout, re.M)
    assert re.search(r"^sum\s+1\.6732\s", done.stdout, re.M)


def test_ir_sum_other_database_fails():
    done = ir_sum("top_report_other_database.json", "--top-odb", CASES / "top_database.txt")
    assert done.returncode == 2 and "the run read another" in done.stderr


def test_ir_sum_database_not_read_fails():
    done = ir_sum("top_report.json", "--top-odb", CASES / "top_report.json")
    assert done.returncode == 2 and "is not among the run's inputs" in done.stderr
    done = ir_sum("top_report.json", "--top-odb", CASES / "missing.odb")
    assert done.returncode == 2 and "not found" in done.stderr


def test_ir_sum_no_net_lines_fails():
    done = ir_sum("top_report_no_nets.json", "--nets")
    assert done.returncode == 2 and "no drop/ item" in done.stderr


# flat timing's path list

def test_flat_timing_path_list(tmp_path):
    done = run("flat_timing.py", "--top-netlist", TIMING_CASES / "chip.v", "--top-spef", TIMING_CASES / "chip.spef",
               "--lane-netlist", TIMING_CASES / "lane.v", "--lane-spef", TIMING_CASES / "lane.spef",
               "--lanes", 2, "--modes", "func", "--sdc", f"func={TIMING_CASES / 'func.sdc'}",
               "--out", tmp_path, "--paths", 3, "--threads", 1, "--path-list")
    assert done.returncode == 0, done.stdout + done.stderr
    lines = (tmp_path / "paths.txt").read_text().splitlines()
    assert lines[0].startswith("mode   corner report")
    for corner in ("slow", "fast"):
        for report in ("setup", "setup_from_lane", "setup_into_lane", "hold", "hold_from_lane", "hold_into_lane"):
            rows = [line.split() for line in lines[1:] if line.split()[1:3] == [corner, report]]
            assert rows, (corner, report)
            slacks = [float(row[3]) for row in rows]
            assert slacks == sorted(slacks)
    # the worst setup path of the slow corner is the one in the summary
    summary = re.search(r"^func\s+slow\s+setup\s+(-?\d+\.\d+)", done.stdout, re.M).group(1)
    first = next(line for line in lines if line.split()[1:3] == ["slow", "setup"])
    assert float(first.split()[3]) == pytest.approx(float(summary), abs=0.001)
    assert "u_core/capture -> dout" in first


def test_flat_timing_garbled_report():
    spec = importlib.util.spec_from_file_location("flat_timing", SCRIPTS / "flat_timing.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    with pytest.raises(module.InputError, match="without its path's start, end, group and type"):
        module.path_list(CASES / "setup_no_endpoint.rpt")
    with pytest.raises(module.InputError, match="not written"):
        module.path_list(CASES / "missing.rpt")
