"""scripts/wide_space.py on two wide lines at and under the space, and on bad inputs."""

import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "wide_space.py"
PYTHON_EXE = os.environ.get("PYTHON_EXE", "/opt/eda/bin/python3")


def run(*arguments):
    return subprocess.run([PYTHON_EXE, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)


def case(folder, gap):
    path = folder / f"lines_{gap}.gds"
    made = run("--write-case", path, "--gap", gap)
    assert made.returncode == 0, made.stdout + made.stderr
    return path


def test_lines_too_close(tmp_path):
    result = run("--gds", case(tmp_path, 3.0), "--top", "wide_space")
    assert result.returncode == 1
    assert "space 3.000 um at (0.000, 12.000) to (200.000, 15.000)" in result.stdout
    assert "WIDE SPACE FAIL: 1 spaces" in result.stdout


def test_just_under(tmp_path):
    result = run("--gds", case(tmp_path, 4.99), "--top", "wide_space")
    assert result.returncode == 1


def test_lines_apart(tmp_path):
    result = run("--gds", case(tmp_path, 5.0), "--top", "wide_space")
    assert result.returncode == 0, result.stdout
    assert "WIDE SPACE PASS" in result.stdout


def test_short_run_passes(tmp_path):
    result = run("--gds", case(tmp_path, 3.0), "--top", "wide_space", "--run", "250")
    assert result.returncode == 0, result.stdout


def test_bad_inputs(tmp_path):
    path = case(tmp_path, 5.0)
    assert run("--gds", path, "--top", "other").returncode == 1
    assert run("--gds", path, "--top", "wide_space", "--layer", "126/0").returncode == 1
    assert run("--gds", tmp_path / "absent.gds", "--top", "wide_space").returncode == 1
    assert run("--gds", path).returncode == 2
