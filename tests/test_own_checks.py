"""The project's own sign-off scripts on small inputs, good and bad."""

import importlib.util
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/own_checks"
SCRIPTS = ROOT / "scripts"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
TECH_LEF = KIT / "sg13g2_stdcell/lef/sg13g2_tech.lef"
LIBERTY = [KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
           KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib"]


def run(script, *args, env=None):
    return subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, args)],
                          capture_output=True, text=True, timeout=600, env=env)


def openroad(script, **settings):
    done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                          capture_output=True, text=True, timeout=600, env=dict(os.environ, **settings))
    assert done.returncode == 0, done.stdout + done.stderr


def without_openroad():
    # only the folder of this Python, so that openroad can't be found
    return dict(os.environ, PATH=str(Path(sys.executable).parent))


# utilization

@pytest.fixture(scope="module")
def utilization_dbs(tmp_path_factory):
    folder = tmp_path_factory.mktemp("utilization")
    databases = {}
    for case in ("top", "top_no_notch", "lane"):
        databases[case] = folder / case / f"{case}.odb"
        databases[case].parent.mkdir()
        openroad(CASES / "utilization_db.tcl", UTILIZATION_CASE=case, UTILIZATION_ODB=str(databases[case]))
    return databases


def test_utilization_figure(utilization_dbs):
    # two banks, 20 flops and 4 antenna cells at the top, two lanes of 10
    # buffers; fill and decap left out; core 960 x 945 less a 192 x 207.9 notch
    used = 2 * 784.48 * 336.46 + 20 * 12.96 * 3.78 + 4 * 1.44 * 3.78 + 2 * 10 * 1.92 * 3.78
    expected = 100 * used / (960 * 945 - 192 * 207.9)
    done = run("utilization.py", "--top", utilization_dbs["top"], "--lane", utilization_dbs["lane"], "--max", 62)
    assert done.returncode == 0, done.stdout + done.stderr
    figure = float(re.search(r"^utilization ([0-9.]+)%$", done.stdout, re.M).group(1))
    assert figure == pytest.approx(expected, abs=0.01)


def test_utilization_over_limit(utilization_dbs):
    done = run("utilization.py", "--top", utilization_dbs["top"], "--lane", utilization_dbs["lane"], "--max", 52)
    assert done.returncode == 1
    assert "UTILIZATION FAIL" in done.stdout


def test_utilization_under_limit(utilization_dbs):
    done = run("utilization.py", "--top", utilization_dbs["top"], "--lane", utilization_dbs["lane"], "--min", 62)
    assert done.returncode == 1
    assert "is under 62%" in done.stdout


@pytest.mark.parametrize("top, lane, message", [
    ("top_no_notch", "lane", "hard placement blockage"),
    ("lane", "lane", "no SRAM macro"),
    ("top", "top", "not the lane"),
])
def test_utilization_bad_databases(utilization_dbs, top, lane, message):
    done = run("utilization.py", "--top", utilization_dbs[top], "--lane", utilization_dbs[lane])
    assert done.returncode == 2
    assert message in done.stderr


def test_utilization_missing_input(utilization_dbs, tmp_path):
    done = run("utilization.py", "--top", tmp_path / "none.odb", "--lane", utilization_dbs["lane"])
    assert done.returncode == 2 and "not found" in done.stderr
    done = run("utilization.py", "--top", utilization_dbs["top"], "--lane", utilization_dbs["lane"],
               env=without_openroad())
    assert done.returncode == 2 and "openroad is not on the PATH" in done.stderr


# current density

def density(folder, shapes=CASES / "density_shapes.tsv", lef=TECH_LEF):
    return run("current_density.py", "--run", folder, "--shapes", shapes, "--lef", lef)


def test_density_within_limits():
    done = density(CASES / "density")
    assert done.returncode == 0, done.stdout + done.stderr
    # the via stack carries 33.66 uA through five cuts of 0.4 mA each
    assert re.search(r"^VDD\s+Via1\s+1\s+0\.0337\s+5 cuts\s+2\.0000\s+1\.68%", done.stdout, re.M)
    assert re.search(r"^VDD\s+Metal1\s+2\s+.*0\.26 um", done.stdout, re.M)


def test_density_over_limit():
    done = density(CASES / "density_over")
    assert done.returncode == 1
    assert "105.00%" in done.stdout and "CURRENT DENSITY FAIL: 1 segments" in done.stdout


def test_density_bad_inputs(tmp_path):
    assert density(CASES / "density_garbled").returncode == 2
    assert density(tmp_path).returncode == 2

    table = density(CASES / "density", lef=CASES / "density_table.lef")
    assert table.returncode == 2 and "not a single AVERAGE value" in table.stderr

    # a via that the database lacks
    shapes = tmp_path / "shapes.tsv"
    lines = (CASES / "density_shapes.tsv").read_text().splitlines(keepends=True)
    shapes.write_text("".join(line for line in lines if "\tVia3\t" not in line))
    missing = density(CASES / "density", shapes=shapes)
    assert missing.returncode == 2 and "no Via3 via" in missing.stderr

    shapes.write_text("".join(lines[:-1]))
    assert density(CASES / "density", shapes=shapes).returncode == 2


# IR drop of both levels

def ir_sum(top, lane=CASES / "lane_report.json"):
    return run("ir_sum.py", "--top", top, "--lane", lane)


def test_ir_sum_within_limit():
    done = ir_sum(CASES / "top_report.json")
    assert done.returncode == 0, done.stdout + done.stderr
    assert re.search(r"^sum\s+1\.6732\s", done.stdout, re.M)


def test_ir_sum_over_limit():
    done = ir_sum(CASES / "top_report_high.json")
    assert done.returncode == 1 and "IR SUM FAIL" in done.stdout


@pytest.mark.parametrize("top, lane", [
    ("top_report_no_ir.json", "lane_report.json"),
    ("top_report_text.json", "lane_report.json"),
    ("lane_report.json", "lane_report.json"),
    ("top_report.json", "top_report.json"),
    ("top_report.json", "missing.json"),
])
def test_ir_sum_bad_reports(top, lane):
    assert ir_sum(CASES / top, CASES / lane).returncode == 2


# clock report

@pytest.fixture(scope="module")
def clock_dbs(tmp_path_factory):
    folder = tmp_path_factory.mktemp("clock")
    databases = {}
    for name in ("clock_tree", "clock_tree_late"):
        databases[name] = folder / f"{name}.odb"
        openroad(CASES / "clock_db.tcl", CLOCK_NETLIST=str(CASES / f"{name}.v"), CLOCK_OUT=str(databases[name]))
    return databases


def clock_report(odb, sdc="clock.sdc", *extra, env=None):
    return run("clock_report.py", "--odb", odb, "--sdc", CASES / sdc, "--liberty", *LIBERTY, *extra, env=env)


def test_clock_report(clock_dbs):
    done = clock_report(clock_dbs["clock_tree"], "clock.sdc", "--clocks", "clk")
    assert done.returncode == 0, done.stdout + done.stderr
    row = re.search(r"^clk\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)$", done.stdout, re.M)
    sinks, low, mean, high, spread = int(row.group(1)), *map(float, row.groups()[1:])
    assert sinks == 3
    assert 0 < low <= mean <= high and spread == pytest.approx(high - low, abs=0.002)
    assert re.search(r"^bank\s+A_CLK\s+clk\s+[0-9.]+\s+1\s+[0-9.]+\s+ok$", done.stdout, re.M)


def test_clock_report_late_sram(clock_dbs):
    done = clock_report(clock_dbs["clock_tree_late"])
    assert done.returncode == 1 and "LATE" in done.stdout


def test_clock_report_bad_inputs(clock_dbs, tmp_path):
    idle = clock_report(clock_dbs["clock_tree"], "clock_idle.sdc")
    assert idle.returncode == 1 and "clock idle reaches no register" in idle.stdout

    unknown = clock_report(clock_dbs["clock_tree"], "clock.sdc", "--clocks", "clk", "core_clk")
    assert unknown.returncode == 1 and "core_clk is not defined" in unknown.stdout

    missing = clock_report(tmp_path / "none.odb")
    assert missing.returncode == 1 and "not found" in missing.stdout

    no_tool = clock_report(clock_dbs["clock_tree"], env=without_openroad())
    assert no_tool.returncode == 1 and "openroad is not on the PATH" in no_tool.stderr


# signal layers

LAYER_CASES = CASES.parent / "signal_layers"


def signal_layers(name):
    return run("signal_layers.py", "--def", LAYER_CASES / f"{name}.def")


def test_signal_layers_pass():
    done = signal_layers("good")
    assert done.returncode == 0, done.stdout + done.stderr
    assert "1 ports above Metal5, each on a bondpad_70x70" in done.stdout
    assert re.search(r"^Metal5\s+1 route segments", done.stdout, re.M)


@pytest.mark.parametrize("name, message", [
    ("wire_high", "above Metal5: a on TopMetal1"),
    ("pin_off_pad", "port above Metal5 off the bond pads: a on TopMetal2"),
])
def test_signal_layers_fail(name, message):
    done = signal_layers(name)
    assert done.returncode == 1
    assert message in done.stdout and "SIGNAL LAYERS FAIL" in done.stdout


@pytest.mark.parametrize("name, message", [
    ("truncated", "no complete NETS section"),
    ("unknown_via", "unknown via Via9_ZZ"),
])
def test_signal_layers_bad_input(name, message):
    done = signal_layers(name)
    assert done.returncode == 2 and message in done.stderr


def test_density_placement_orientations():
    # a 2 x 1 pin box at (1, 0) in a 10 x 4 master, as each orientation places it at (100, 200)
    spec = importlib.util.spec_from_file_location("current_density", ROOT / "scripts/current_density.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    box = (1, 0, 3, 1)
    expected = {
        "R0": (101, 200, 103, 201), "R180": (107, 203, 109, 204),
        "MX": (101, 203, 103, 204), "MY": (107, 200, 109, 201),
        "R90": (103, 201, 104, 203), "R270": (100, 207, 101, 209),
        "MXR90": (100, 201, 101, 203), "MYR90": (103, 207, 104, 209),
    }
    for orient, placed in expected.items():
        assert module.place(box, orient, 100, 200, 10, 4) == placed, orient
    assert module.place(box, "FN", 100, 200, 10, 4) is None
