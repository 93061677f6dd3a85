"""Flat timing's corner parasitics and libraries on the small two-lane case."""

import importlib.util
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts/flat_timing.py"
CASES = ROOT / "tests/cases/flat_timing"


def flat_timing():
    spec = importlib.util.spec_from_file_location("flat_timing", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def run(out, top_spef=CASES / "chip.spef"):
    return subprocess.run([sys.executable, str(SCRIPT), "--top-netlist", CASES / "chip.v", "--top-spef", top_spef,
                           "--lane-netlist", CASES / "lane.v", "--lane-spef", CASES / "lane.spef",
                           "--lanes", "2", "--modes", "func", "--sdc", f"func={CASES / 'func.sdc'}",
                           "--out", out, "--threads", "1"],
                          capture_output=True, text=True, timeout=600, cwd=ROOT)


def c_unit(spef):
    return next(line for line in spef.read_text().splitlines() if line.startswith("*C_UNIT"))


# corner copies of an extraction

def test_corner_spef_scales_only_the_unit(tmp_path):
    module = flat_timing()
    for corner, unit in (("slow", "*C_UNIT 1.12 FF"), ("fast", "*C_UNIT 0.88 FF")):
        copy = tmp_path / f"{corner}.spef"
        module.corner_spef(CASES / "chip.spef", module.CORNER_CAPACITANCE[corner], copy)
        assert c_unit(copy) == unit
        original = (CASES / "chip.spef").read_text().splitlines()
        scaled = copy.read_text().splitlines()
        assert [line for line in scaled if not line.startswith("*C_UNIT")] == \
            [line for line in original if not line.startswith("*C_UNIT")]


def test_corner_spef_without_unit_fails(tmp_path):
    module = flat_timing()
    with pytest.raises(module.InputError, match="no '\\*C_UNIT N FF' or '\\*C_UNIT N PF' line in the header"):
        module.corner_spef(CASES / "chip_no_c_unit.spef", 0.88, tmp_path / "fast.spef")


# whole runs

def test_sessions_read_corner_copies_and_flow_cells(tmp_path):
    done = run(tmp_path)
    assert done.returncode == 0, done.stdout + done.stderr
    for corner, unit in (("slow", "1.12"), ("fast", "0.88")):
        for name in ("oleander", "lane"):
            assert c_unit(tmp_path / f"parasitics/{name}_{corner}.spef") == f"*C_UNIT {unit} FF"
        read = re.findall(r"^FLAT SPEF (\S+)$", (tmp_path / f"func/{corner}/sta.log").read_text(), re.M)
        assert read == [str(tmp_path / f"parasitics/{name}_{corner}.spef") for name in ("oleander", "lane")]
    assert "parasitics: slow at 1.12 times the extracted capacitance, fast at 0.88" in done.stdout
    cells = re.search(r"^standard cells: (.*)$", done.stdout, re.M).group(1).split(", ")
    assert [Path(cell).parent.name for cell in cells] == ["lib", "lib"]
    assert all("platforms/ihp-sg13g2/lib/sg13g2_stdcell_" in cell for cell in cells)


def test_spef_without_unit_stops_the_run(tmp_path):
    done = run(tmp_path, CASES / "chip_no_c_unit.spef")
    assert done.returncode == 2
    assert "chip_no_c_unit.spef: no '*C_UNIT N FF' or '*C_UNIT N PF' line in the header" in done.stderr
