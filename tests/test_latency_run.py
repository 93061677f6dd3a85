"""scripts/latency_run.py on kept logs, good and bad, and without its inputs."""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/latency_run"
SCRIPT = ROOT / "scripts/latency_run.py"


def run(*args, env=None):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)],
                          capture_output=True, text=True, timeout=600, env=env)


def test_pass():
    done = run("--log", CASES / "pass.log")
    assert done.returncode == 0, done.stdout
    assert done.stdout.splitlines()[-1] == "LATENCY PASS"
    assert "bank_read_latency_cycles 6" in done.stdout


@pytest.mark.parametrize("case, message", [
    ("slow_bank.log", "lane 2 bank 6 takes 7 cycles, above 6"),
    ("missing_bank.log", "lane 3 bank 7 missing"),
    ("unread_bank.log", "lane 1 bank 4 reads 0"),
    ("cut.log", "no FIGURE bank_read_latency_cycles"),
    ("garbled.log", "unparsed line: read latency lane 0 bank 3: six cycles"),
])
def test_bad_logs(case, message):
    done = run("--log", CASES / case)
    assert done.returncode == 1, done.stdout
    assert message in done.stdout
    assert done.stdout.splitlines()[-1] == "LATENCY FAIL"


def test_missing_log(tmp_path):
    done = run("--log", tmp_path / "none.log")
    assert done.returncode == 2
    assert "not found" in done.stdout


def test_missing_netlist(tmp_path):
    done = run("--netlist", tmp_path / "chip.v", tmp_path / "lane.v", "--out", tmp_path / "out")
    assert done.returncode == 2
    assert "missing files" in done.stdout and "chip.v" in done.stdout


def test_missing_simulator(tmp_path):
    # only the folder of this Python, so that verilator can't be found
    env = dict(os.environ, PATH=str(Path(sys.executable).parent))
    done = run("--rtl", "--out", tmp_path / "out", env=env)
    assert done.returncode == 2
    assert "verilator not found" in done.stdout


def test_kit_models_unlike_expected(tmp_path):
    # a kit whose flop has no UDP output to delay: the run must stop, not go on
    # with zero-delay registers
    env = dict(os.environ, PDK_ROOT=str(CASES / "kit"))
    done = run("--netlist", CASES / "pass.log", CASES / "pass.log", "--out", tmp_path / "out", env=env)
    assert done.returncode == 2
    assert "no flop or latch output found to delay" in done.stdout
