"""scripts/handoff.py on small inputs, good and bad."""

import hashlib
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "handoff"
SCRIPT = ROOT / "scripts" / "handoff.py"


def handoff(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], cwd=ROOT,
                          capture_output=True, text=True, timeout=60)


def manifest(case, target):
    return handoff("manifest", "--views", CASES / case / "views.tsv", "--folder", CASES / case / "out",
                   "--run", "handoff-test", "--variant", "eco8", target)


# manifest

def test_manifest_lists_every_view(tmp_path):
    target = tmp_path / "MANIFEST.tsv"
    result = manifest("manifest_good", target)
    assert result.returncode == 0, result.stderr

    commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "HEAD"],
                            capture_output=True, text=True, check=True).stdout.strip()
    lines = target.read_text().splitlines()
    assert lines[0].startswith(f"# hand-off views of run handoff-test, commit {commit} (")
    assert lines[1].split("\t") == ["file", "bytes", "sha256", "source", "run", "commit", "tree"]
    rows = [line.split("\t") for line in lines[2:]]
    assert [row[0] for row in rows] == ["chip/chip.v", "chip/chip_slow.lib", "readback.tsv"]
    for name, size, digest, source, run, row_commit, tree in rows:
        data = (CASES / "manifest_good" / "out" / name).read_bytes()
        assert int(size) == len(data)
        assert digest == hashlib.sha256(data).hexdigest()
        assert "{variant}" not in source
        assert (run, row_commit) == ("handoff-test", commit)
        assert tree in ("clean", "dirty")
    assert rows[0][3] == "build/chip/eco8/6_final.odb"


def test_manifest_fails_on_a_missing_view(tmp_path):
    target = tmp_path / "MANIFEST.tsv"
    result = manifest("manifest_missing", target)
    assert result.returncode == 1
    assert "missing in" in result.stderr and "chip/chip_slow.lib" in result.stderr
    assert not target.exists()


def test_manifest_fails_on_an_unlisted_file(tmp_path):
    result = manifest("manifest_unlisted", tmp_path / "MANIFEST.tsv")
    assert result.returncode == 1
    assert "not in" in result.stderr and "chip/chip_typ.lib" in result.stderr


# read-back of the timing models

def compare(case, target):
    return handoff("compare", "--comparisons", CASES / case / "comparisons.tsv", "--work", CASES / case,
                   "--tolerance", "0.05", target)


def test_readback_within_tolerance(tmp_path):
    target = tmp_path / "readback.tsv"
    result = compare("readback_good", target)
    assert result.returncode == 0, result.stderr
    rows = [line.split("\t") for line in target.read_text().splitlines()[2:]]
    assert [(row[0], row[5], row[6], row[9]) for row in rows] == [
        ("slow", "4.720", "4.720", "pass"), ("typ", "2.743", "2.743", "pass"), ("fast", "1.711", "1.711", "pass")]


def test_readback_fails_on_a_model_from_another_corner(tmp_path):
    target = tmp_path / "readback.tsv"
    result = compare("readback_far", target)
    assert result.returncode == 1
    assert "1 model figures differ" in result.stderr
    assert target.read_text().splitlines()[-1].split("\t")[-3:] == ["+4.198", "host_ready", "FAIL"]


def test_readback_fails_without_a_path(tmp_path):
    result = compare("readback_no_path", tmp_path / "readback.tsv")
    assert result.returncode == 1
    assert "model_typ_host_ready_clock_to_out.json: 0 paths, not 1" in result.stderr


# inputs

def test_gds_from_the_variant(tmp_path):
    layout = tmp_path / "6_final.gds"
    layout.write_text("layout\n")
    gds = tmp_path / "chip.gds"
    gds.write_text("sealed\n")
    os.utime(layout, (1000, 1000))
    report = tmp_path / "seal_fill.rpt"
    report.write_text(f"input {layout}, top chip, die 700 x 700 um\n")
    result = handoff("check-gds", "--report", report, "--layout", layout)
    assert result.returncode == 0, result.stderr


def test_gds_from_another_layout_fails():
    result = handoff("check-gds", "--report", CASES / "gds" / "seal_fill.rpt",
                     "--layout", CASES / "gds" / "6_final.gds")
    assert result.returncode == 1
    assert "the GDS was made from" in result.stderr


def test_model_sdc_drops_only_the_driving_cell(tmp_path):
    source = ROOT / "flow" / "constraints" / "oleander_func.sdc"
    target = tmp_path / "model.sdc"
    result = handoff("model-sdc", source, target)
    assert result.returncode == 0, result.stderr
    kept = target.read_text().splitlines()
    assert kept[0].startswith("# oleander_func.sdc without set_driving_cell")
    assert [line for line in source.read_text().splitlines() if "set_driving_cell" not in line] == kept[1:]


def test_model_sdc_fails_without_a_driving_cell(tmp_path):
    result = handoff("model-sdc", CASES / "no_driving_cell.sdc", tmp_path / "model.sdc")
    assert result.returncode == 1
    assert "has no set_driving_cell" in result.stderr
