"""Strict antenna check: the deck copy, the judge on stored reports and the full check on GDS cases."""

import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/antenna"
SCRIPT = ROOT / "scripts/antenna_strict.py"
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
RULE_DECKS = PDK_ROOT / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
PYTHON_EXE = os.environ.get("PYTHON_EXE", "/opt/eda/bin/python3")
GDS_CASES = ("plate_no_diode", "plate_diode_metal2", "plate_diode_metal3", "plate_standing")


def strict(*args, env=None, timeout=120):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)],
                          capture_output=True, text=True, timeout=timeout, env=env)


def last_line(done):
    return done.stdout.strip().splitlines()[-1]


# deck

FAKE_DECK = """\
def get_drc_values(logger)
  script_dir = File.expand_path(File.dirname(__FILE__))
end
layers.each do |layer, ratio_name, var|
  antenna_ratios[ratio_name] = evaluate_nets(
    gate,
    { var => eval(layer.to_s) },
    "put('#{ratio_name}', area(#{var}) / area)"
  )
end
diode_presence = evaluate_nets(gate, { 'd' => diode }, "put('has_diode', area(d) > 0.16 ? 1 : 0)")
"""


def test_deck_on_fake_kit_text(tmp_path):
    kit = tmp_path / "antenna.drc"
    kit.write_text(FAKE_DECK)
    done = strict("deck", "--out", tmp_path / "strict.drc", "--kit-deck", kit)
    assert done.returncode == 0, done.stdout + done.stderr
    deck = (tmp_path / "strict.drc").read_text().splitlines()
    assert deck[1] == f"script_dir = '{RULE_DECKS}'"
    assert deck[6] == '    { "d" => diode, var => eval(layer.to_s) },'
    assert deck[7] == "    \"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""
    assert deck[10].endswith("\"put('has_diode', 0)\")")


KIT_TEXT = [("area(d) > 0.16 ? 1 : 0", "area(d) > 0.2 ? 1 : 0"),
            ("{ var =>", "{ var=>"),
            ("area(#{var})", "area(#{var}, true)"),
            ("script_dir = File", "script_dir ||= File")]


@pytest.mark.parametrize("text, changed", KIT_TEXT)
@pytest.mark.parametrize("count", [0, 2])
def test_deck_refuses_changed_kit_text(tmp_path, text, changed, count):
    line = next(line for line in FAKE_DECK.splitlines(keepends=True) if text in line)
    edited = FAKE_DECK.replace(text, changed) if count == 0 else FAKE_DECK + line
    kit = tmp_path / "antenna.drc"
    kit.write_text(edited)
    done = strict("deck", "--out", tmp_path / "strict.drc", "--kit-deck", kit)
    assert done.returncode == 1
    assert f"matched {count} times, expected 1" in done.stdout
    assert not (tmp_path / "strict.drc").exists()


def test_deck_without_kit_deck(tmp_path):
    done = strict("deck", "--out", tmp_path / "strict.drc", "--kit-deck", tmp_path / "antenna.drc")
    assert done.returncode == 1
    assert "kit antenna deck not found" in done.stdout


def test_deck_equals_reference_sed(tmp_path):
    kit = RULE_DECKS / "antenna.drc"
    assert kit.is_file(), f"{kit}: not found"
    done = strict("deck", "--out", tmp_path / "strict.drc")
    assert done.returncode == 0, done.stdout + done.stderr
    sed = subprocess.run(
        ["sed", "-e", r"s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/",
         "-e", f"s|^ *script_dir = .*|script_dir = '{RULE_DECKS}'|", str(kit)],
        capture_output=True, text=True, check=True)
    assert (tmp_path / "strict.drc").read_text() == sed.stdout
    assert sed.stdout != kit.read_text()


# run, on a stand-in for klayout

def fake_klayout(tmp_path, body):
    path = tmp_path / "klayout"
    path.write_text(f"#!{sys.executable}\nimport sys, time\nargs = sys.argv\n{body}\n")
    path.chmod(0o755)
    return dict(os.environ, KLAYOUT=str(path))


def fake_run(tmp_path, env, *extra):
    gds = tmp_path / "case.gds"
    gds.write_bytes(b"")
    return strict("run", "--gds", gds, "--top", "antenna_case", "--out", tmp_path / "out", *extra, env=env)


WRITE_REPORT = """
report = next(arg[7:] for arg in args if arg.startswith("report="))
open(report, "w").write(open(%r).read())
"""


def test_run_without_klayout(tmp_path):
    done = fake_run(tmp_path, dict(os.environ, KLAYOUT=str(tmp_path / "klayout")))
    assert done.returncode == 1
    assert re.search(r"^ANTENNA STRICT FAIL: .*klayout: not found$", done.stdout, re.M)


def test_run_fake_klayout_good(tmp_path):
    env = fake_klayout(tmp_path, "print('Executing rule Ant.i')" + WRITE_REPORT % str(CASES / "passing.lyrdb"))
    done = fake_run(tmp_path, env)
    assert done.returncode == 0, done.stdout + done.stderr
    assert (tmp_path / "out/antenna.lyrdb").is_file()
    assert "Executing rule Ant.i" in (tmp_path / "out/klayout.log").read_text()


@pytest.mark.parametrize("body, message", [
    ("print('Executing rule Ant.i')", "klayout wrote no report"),
    (WRITE_REPORT % str(CASES / "passing.lyrdb"), "no line 'Executing rule Ant.i'"),
    ("print('Executing rule Ant.i')" + WRITE_REPORT % str(CASES / "passing.lyrdb") + "sys.exit(1)",
     "klayout exited with 1"),
    ("time.sleep(30)", "klayout timed out after 1.0 s"),
])
def test_run_fake_klayout_bad(tmp_path, body, message):
    done = fake_run(tmp_path, fake_klayout(tmp_path, body), "--timeout", 1)
    assert done.returncode == 1
    assert message in last_line(done)


# judge on stored reports

@pytest.mark.parametrize("name, code, summary", [
    ("passing", 0, "ANTENNA STRICT PASS: 0 failing, 0 standing"),
    ("standing", 0, "ANTENNA STRICT PASS: 0 failing, 12 standing"),
    ("over", 1, "ANTENNA STRICT FAIL: 12 failing, 0 standing"),
    ("missing_category", 1, "ANTENNA STRICT FAIL: .*categories missing from the report: Ant.i$"),
    ("unreadable", 1, "ANTENNA STRICT FAIL: .*unreadable report"),
])
def test_judge_stored_reports(name, code, summary):
    done = strict("judge", CASES / f"{name}.lyrdb")
    assert done.returncode == code, done.stdout + done.stderr
    assert re.match(summary, last_line(done))


def test_judge_lists_standing_items():
    done = strict("judge", CASES / "standing.lyrdb")
    items = done.stdout.strip().splitlines()[:-1]
    assert len(items) == 12
    assert items[0] == "STANDING Ant.b_Metal2 antenna_case ratio 209.98 over 200 at (0.650, 0.590) to (0.780, 1.330) um"
    assert all(item.startswith("STANDING Ant.b_") for item in items)


def test_judge_limits_from_the_command_line():
    done = strict("judge", CASES / "standing.lyrdb", "--stand", 205)
    assert done.returncode == 1
    assert last_line(done).startswith("ANTENNA STRICT FAIL: 12 failing")


def edited_report(tmp_path, old, new, count=1):
    text = (CASES / "standing.lyrdb").read_text()
    assert old in text
    path = tmp_path / "edited.lyrdb"
    path.write_text(text.replace(old, new, count))
    return path


FIRST_RATIO = "[#sum_m1_m2] float: 209.98325062"
FIRST_CATEGORY = "<category>'Ant.b_Metal2'</category>"


@pytest.mark.parametrize("old, new, code, line", [
    (FIRST_RATIO, "[#sum_m1_m2] float: 220", 0, "STANDING Ant.b_Metal2 antenna_case ratio 220.00 over 200"),
    (FIRST_RATIO, "[#sum_m1_m2] float: 220.01", 1, "FAIL Ant.b_Metal2 antenna_case ratio 220.01 over 220"),
    (FIRST_RATIO, "[#sum_m1_m2] float: 199.9", 1, "FAIL Ant.b_Metal2 antenna_case ratio 199.90 under 200"),
    (FIRST_RATIO, "[#sum_m1_m2] float: 2o9.98", 1, "FAIL Ant.b_Metal2 antenna_case unreadable item: value"),
    (FIRST_RATIO, "[#sum_m1_m2] int: 209", 1, "FAIL Ant.b_Metal2 antenna_case unreadable item: value"),
    (FIRST_RATIO, "[#m2_ratio] float: 1", 1, "FAIL Ant.b_Metal2 antenna_case unreadable item: property m2_ratio given twice"),
    (FIRST_RATIO, "[#sum_m1_m3] float: 209", 1, "FAIL Ant.b_Metal2 antenna_case unreadable item: no property sum_m1_m2"),
    ("polygon: (0.65,0.59;", "polygon: (0.65,0.59/", 1, "FAIL Ant.b_Metal2 antenna_case unreadable item: value"),
    (FIRST_CATEGORY, "<category>'Ant.e_Metal2'</category>", 1, "FAIL Ant.e_Metal2 antenna_case at (0.650, 0.590)"),
    (FIRST_CATEGORY, "<category>'Ant.a'</category>", 1, "FAIL Ant.a antenna_case at (0.650, 0.590)"),
    (FIRST_CATEGORY, "<category>'Ant.h'</category>", 1, "FAIL Ant.h antenna_case at (0.650, 0.590)"),
    (FIRST_CATEGORY, "<category>'Ant.x'</category>", 1, "item in unknown category 'Ant.x'"),
])
def test_judge_edited_items(tmp_path, old, new, code, line):
    done = strict("judge", edited_report(tmp_path, old, new))
    assert done.returncode == code, done.stdout
    assert line in done.stdout


@pytest.mark.parametrize("ratio, code, word", [(21, 0, "STANDING"), (22.5, 1, "FAIL")])
def test_judge_via_items(tmp_path, ratio, code, word):
    path = edited_report(tmp_path, FIRST_CATEGORY + "\n", "<category>'Ant.d_Via1'</category>\n")
    text = path.read_text().replace("<value>[#has_diode]", f"<value>[#sum_v1] float: {ratio}</value>\n    <value>[#has_diode]", 1)
    path.write_text(text)
    done = strict("judge", path)
    assert done.returncode == code
    assert done.stdout.splitlines()[0].startswith(f"{word} Ant.d_Via1 antenna_case ratio {ratio:.2f}")


# full check on GDS cases

@pytest.fixture(scope="module")
def gds_cases(tmp_path_factory):
    """Case folder and expected verdicts, or why they could not be built."""
    if not shutil.which(os.environ.get("KLAYOUT", "klayout")):
        return "klayout not found, the GDS cases cannot run"
    if not Path(PYTHON_EXE).is_file():
        return f"{PYTHON_EXE}: not found"
    folder = tmp_path_factory.mktemp("antenna")
    done = subprocess.run([PYTHON_EXE, str(CASES / "make_cases.py"), "--out", str(folder)],
                          capture_output=True, text=True, timeout=120)
    if done.returncode != 0:
        return done.stdout + done.stderr
    return folder, json.loads((folder / "expected.json").read_text())


@pytest.mark.parametrize("name", GDS_CASES)
def test_check_on_gds_case(gds_cases, name):
    # a missing tool fails these tests rather than skipping them
    assert not isinstance(gds_cases, str), gds_cases
    folder, expected = gds_cases
    assert sorted(expected) == sorted(GDS_CASES)
    case = expected[name]
    out = folder / f"check_{name}"
    done = strict("check", "--gds", folder / f"{name}.gds", "--top", case["top"], "--out", out,
                  "--threads", 2, "--timeout", 60)
    assert done.returncode == (0 if case["verdict"] == "PASS" else 1), done.stdout + done.stderr
    judged = (out / "judge.txt").read_text()
    assert done.stdout.endswith(judged)
    assert judged.splitlines()[-1].startswith(f"ANTENNA STRICT {case['verdict']}: ")

    items = judged.splitlines()[:-1]
    metal2 = [item for item in items if " Ant.b_Metal2 " in item]
    if case["verdict"] == "FAIL" or case.get("standing"):
        word = "STANDING" if case.get("standing") else "FAIL"
        assert metal2, judged
        for item in metal2:
            ratio = float(re.match(rf"{word} Ant.b_Metal2 \S+ ratio ([\d.]+) ", item).group(1))
            assert ratio == pytest.approx(case["plate_ratio"], abs=0.05)
        assert all(item.startswith(f"{word} Ant.b_") for item in items)
    else:
        assert items == []
