"""eco_corner_spef (flow/oleander/eco_common.tcl): the third ECO round's
per-corner copy of the flow's extraction. It must scale only a '*C_UNIT 1 PF'
header line and refuse anything else."""
import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "eco_spef"

DRIVER = r"""
set src [open [lindex $argv 0]]; set text [read $src]; close $src
if {![regexp {proc eco_corner_spef .*?\n\}\n} $text body]} { puts "no proc"; exit 3 }
eval $body
if {[catch {eco_corner_spef [lindex $argv 1] [lindex $argv 2] [lindex $argv 3]} message]} {
  puts $message
  exit 2
}
"""


def run(tmp_path, case, scale="0.88"):
    tclsh = shutil.which("tclsh")
    assert tclsh, "tclsh is needed for this test"
    driver = tmp_path / "driver.tcl"
    driver.write_text(DRIVER)
    out = tmp_path / "out.spef"
    result = subprocess.run(
        [tclsh, str(driver), str(ROOT / "flow/oleander/eco_common.tcl"), str(CASES / case), scale, str(out)],
        capture_output=True, text=True, timeout=60)
    return result, out


def test_scales_only_the_unit(tmp_path):
    result, out = run(tmp_path, "good.spef")
    assert result.returncode == 0, result.stdout + result.stderr
    source = (CASES / "good.spef").read_text().splitlines()
    scaled = out.read_text().splitlines()
    assert len(source) == len(scaled)
    changed = [(a, b) for a, b in zip(source, scaled) if a != b]
    assert changed == [("*C_UNIT 1 PF", "*C_UNIT 0.88 PF")]


@pytest.mark.parametrize("case,message", [
    ("bad.spef", "not '*C_UNIT 1 PF'"),
    ("late.spef", "no '*C_UNIT' line in the header"),
])
def test_refuses(tmp_path, case, message):
    result, _ = run(tmp_path, case)
    assert result.returncode == 2
    assert message in result.stdout
