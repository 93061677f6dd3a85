"""scripts/lane_diodes.py on small lanes built from the kit's cells, and on bad inputs."""

import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "lane_diodes.py"
MAKE_CASE = ROOT / "tests" / "cases" / "lane_diodes" / "make_case.py"
PYTHON_EXE = os.environ.get("PYTHON_EXE", "/opt/eda/bin/python3")
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
LEF_DIR = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef"
LEFS = [LEF_DIR / "sg13g2_tech.lef", LEF_DIR / "sg13g2_stdcell.lef"]


def make(folder, *options):
    made = subprocess.run([PYTHON_EXE, str(MAKE_CASE), "--out", str(folder), *options],
                          capture_output=True, text=True)
    assert made.returncode == 0, made.stdout + made.stderr
    return folder


def run(folder, *extra, gds=None, env=None):
    arguments = ["--def", folder / "lane.def", "--gds", gds or folder / "lane.gds",
                 "--lib", folder / "new.lib", folder / "base.lib"]
    for lef in LEFS:
        arguments += ["--lef", lef]
    return subprocess.run([PYTHON_EXE, str(SCRIPT), *map(str, arguments), *map(str, extra)],
                          capture_output=True, text=True, env=env, timeout=120)


def last_line(result):
    lines = result.stdout.strip().splitlines()
    return lines[-1] if lines else ""


def test_abutting_diodes_pass(tmp_path):
    result = run(make(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "lane: 2 inputs, 2 gates, 2 diodes on input nets" in result.stdout
    assert "join on Metal1 Via1 Metal2 Via2 Metal3 for pins on Metal3" in result.stdout
    assert "largest gap 0.000 um" in result.stdout
    assert "largest capacitance rise 1.200 fF: din[0] in lane_slow" in result.stdout
    assert last_line(result).startswith("LANE DIODES PASS:")


def test_diode_too_far(tmp_path):
    folder = make(tmp_path, "--diode-x", "20.16")
    result = run(folder)
    assert result.returncode == 1
    assert "gap: in_buf[0] A (sg13g2_buf_1) on din[0], nearest diode diode_0 at 8.160 um" in result.stdout
    assert last_line(result) == "LANE DIODES FAIL: 1 gap"
    assert run(folder, "--max-gap", "8.2").returncode == 0


def test_diode_missing(tmp_path):
    result = run(make(tmp_path, "--no-diode"))
    assert result.returncode == 1
    assert "missing: no sg13g2_antennanp on the net of in_buf[0] A (sg13g2_buf_1) on din[0]" in result.stdout
    assert last_line(result) == "LANE DIODES FAIL: 1 missing diode"


@pytest.mark.parametrize("join", ["metal4", "none"])
def test_not_joined_below_the_pin_layer(tmp_path, join):
    result = run(make(tmp_path, "--join", join))
    assert result.returncode == 1
    assert "join: in_buf[0] A (sg13g2_buf_1) on din[0] is not joined to diode_0 A on Metal3 and below" in result.stdout
    assert last_line(result) == "LANE DIODES FAIL: 1 join"


def test_metal4_join_under_a_metal4_pin(tmp_path):
    result = run(make(tmp_path, "--join", "metal4", "--pin-layer", "Metal4"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "join on Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 for pins on Metal4" in result.stdout


def test_capacitance_rise(tmp_path):
    folder = make(tmp_path, "--cap-rise", "2.5")
    result = run(folder)
    assert result.returncode == 1
    assert "capacitance: lane_slow din[0] 6.000 fF against 3.500 fF, rise 2.500 fF over 2 fF" in result.stdout
    assert last_line(result) == "LANE DIODES FAIL: 1 capacitance"
    assert run(folder, "--max-cap-rise", "3").returncode == 0


def test_pin_missing_from_view(tmp_path):
    result = run(make(tmp_path, "--drop-pin", "din[0]"))
    assert result.returncode == 1
    assert "capacitance: input pin din[0] is missing from" in result.stdout


@pytest.mark.parametrize("old, new, reason", [
    ("capacitance : 0.0047;", "capacitance : 0.00x47;", "has capacitance '0.00x47'"),
    ("  capacitive_load_unit (1,pF);\n", "", "no capacitive_load_unit line"),
    ("direction : input;", "direction : output;", "has no input pins"),
    ("  }\n}\n", "  }\n", "is never closed"),
    ("    area : 208.000 \n", "    area = 208\n", "not understood"),
])
def test_bad_view(tmp_path, old, new, reason):
    folder = make(tmp_path)
    lib = folder / "new.lib"
    text = lib.read_text()
    assert old in text
    lib.write_text(text.replace(old, new))
    result = run(folder)
    assert result.returncode == 1
    assert reason in result.stdout
    assert last_line(result).startswith("LANE DIODES FAIL:")


def test_gds_of_another_placement(tmp_path):
    folder = make(tmp_path / "near")
    other = make(tmp_path / "far", "--diode-x", "20.16")
    result = run(folder, gds=other / "lane.gds")
    assert result.returncode == 1
    assert "probe: no Metal1 under diode_0 A" in result.stdout


@pytest.mark.parametrize("name", ["lane.def", "lane.gds", "new.lib", "base.lib"])
def test_missing_file(tmp_path, name):
    folder = make(tmp_path)
    (folder / name).unlink()
    result = run(folder)
    assert result.returncode == 1
    assert last_line(result) == f"LANE DIODES FAIL: {folder / name} not found"


def test_missing_lef_macro(tmp_path):
    folder = make(tmp_path)
    result = subprocess.run([PYTHON_EXE, str(SCRIPT), "--def", str(folder / "lane.def"), "--gds",
                             str(folder / "lane.gds"), "--lef", str(LEFS[0]), "--lib", str(folder / "new.lib"),
                             str(folder / "base.lib")], capture_output=True, text=True)
    assert result.returncode == 1
    assert last_line(result) == "LANE DIODES FAIL: no MACRO sg13g2_antennanp in the LEF files"


def test_no_klayout(tmp_path):
    folder = make(tmp_path / "case")
    fake = tmp_path / "fake" / "klayout"
    fake.mkdir(parents=True)
    (fake / "__init__.py").write_text('raise ImportError("no klayout here")\n')
    env = dict(os.environ, PYTHONPATH=str(fake.parent))
    result = run(folder, env=env)
    assert result.returncode == 1
    assert "the klayout Python module is missing" in last_line(result)


@pytest.mark.parametrize("old, new, reason", [
    ("END NETS\n", "", "0 NETS sections"),
    ("COMPONENTS 5 ;", "COMPONENTS 6 ;", "COMPONENTS holds 5 statements, its header says 6"),
    ("PLACED ( 12000 7560 ) FS", "PLACED ( 12000 7560 ) XY", "diode_0 has a garbled placement"),
    ("( diode_0 A )", "( diode_0 A", "garbled connection"),
    ("UNITS DISTANCE MICRONS 1000 ;", "UNITS DISTANCE 1000 ;", "no UNITS DISTANCE MICRONS"),
    ("DESIGN lane ;", "DESIGN chip ;", "DESIGN is chip"),
    ("+ LAYER Metal3 ( -360 -100 ) ( 360 100 )\n        + PLACED ( 360 9240 )",
     "+ LAYER Metal9 ( -360 -100 ) ( 360 100 )\n        + PLACED ( 360 9240 )", "input pin din[0] is on layers"),
])
def test_garbled_def(tmp_path, old, new, reason):
    folder = make(tmp_path)
    path = folder / "lane.def"
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new, 1))
    result = run(folder)
    assert result.returncode == 1
    assert last_line(result).startswith("LANE DIODES FAIL:")
    assert reason in last_line(result)


def test_usage(tmp_path):
    folder = make(tmp_path)
    base = [PYTHON_EXE, str(SCRIPT), "--def", str(folder / "lane.def"), "--gds", str(folder / "lane.gds"),
            "--lef", str(LEFS[0]), "--lef", str(LEFS[1])]
    assert subprocess.run(base, capture_output=True).returncode == 2
    assert subprocess.run(base + ["--lib", str(folder / "new.lib")], capture_output=True).returncode == 2
    assert run(folder, "--max-gap", "-1").returncode == 2
