"""Pad ring check on a small ring and on a ring drawn from the floorplan's own table."""

import importlib.util
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/pads"
SCRIPT = ROOT / "scripts/check_pads.py"


def check(def_path, *extra):
    return subprocess.run([sys.executable, str(SCRIPT), "--def", str(def_path), *map(str, extra)],
                          capture_output=True, text=True, timeout=300)


def small(def_path, table="table.json"):
    return check(def_path, "--lef", CASES / "pads.lef", "--table", CASES / table)


def edited(tmp_path, *replacements):
    text = (CASES / "ring.def").read_text()
    for old, new in replacements:
        assert old in text
        text = text.replace(old, new)
    path = tmp_path / "ring.def"
    path.write_text(text)
    return path


# small ring

def test_small_ring_matches():
    done = small(CASES / "ring.def")
    assert done.returncode == 0, done.stdout + done.stderr
    assert "PAD CHECK PASS: 8 pads" in done.stdout


def test_swapped_list_fails():
    done = small(CASES / "ring.def", "table_swapped.json")
    assert done.returncode == 1
    assert "pin 5 u_pad_d: centre at 590.000 um, the table says 410.000" in done.stdout
    assert "east edge out of order at position 1: u_pad_c for u_pad_d" in done.stdout


def test_pads_swapped_across_edges_fail(tmp_path):
    ring = edited(tmp_path, ("- u_pad_c pad_in", "- SWAP pad_in"), ("- u_pad_e pad_in", "- u_pad_c pad_in"),
                  ("- SWAP pad_in", "- u_pad_e pad_in"))
    done = small(ring)
    assert done.returncode == 1
    assert "pin 5 u_pad_c: on the north edge, the table says east" in done.stdout
    assert "pin 8 u_pad_e: on the east edge, the table says north" in done.stdout


def test_moved_pad_fails(tmp_path):
    done = small(edited(tmp_path, ("FIXED ( 370000 140000 ) N", "FIXED ( 371000 140000 ) N")))
    assert done.returncode == 1
    assert "pin 3 u_pad_b: centre at 411.000 um, the table says 410.000" in done.stdout
    assert "pin 3 u_pad_b: bond pad centre at 410.000 um, the pad's at 411.000" in done.stdout


def test_pad_outside_the_list_fails(tmp_path):
    ring = edited(tmp_path, ("COMPONENTS 19 ;", "COMPONENTS 20 ;\n    - u_pad_spare pad_in + FIXED ( 460000 140000 ) N ;"))
    done = small(ring)
    assert done.returncode == 1
    assert "u_pad_spare: pad cell pad_in in the DEF but not in the bonding order" in done.stdout


@pytest.mark.parametrize("replacements, message", [
    ((("END COMPONENTS\n", ""),), "no complete COMPONENTS section"),
    ((("COMPONENTS 19 ;", "COMPONENTS 18 ;"),), "19 components where the section declares 18"),
    ((("IO_BOND_u_pad_e bond_70", "IO_BOND_u_pad_e bond_80"),), "no LEF macro bond_80"),
    ((("    - u_pad_a pad_in + FIXED", "    - u_pad_a pad_in FIXED"),), "unreadable placement of u_pad_a"),
    ((("    - u_pad_b pad_out", "    u_pad_b pad_out"),), "unreadable component"),
])
def test_bad_ring(tmp_path, replacements, message):
    done = small(edited(tmp_path, *replacements))
    assert done.returncode == 2 and message in done.stderr


def test_missing_inputs(tmp_path):
    assert small(tmp_path / "none.def").returncode == 2
    done = check(CASES / "ring.def", "--lef", CASES / "pads.lef", "--table", tmp_path / "none.json")
    assert done.returncode == 2


# the floorplan's own table, from the RTL and the kit's LEFs

def load_check():
    spec = importlib.util.spec_from_file_location("check_pads", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def floorplan_ring(path, swap=()):
    """A DEF of the pad ring as the table places it, optionally with two instance names exchanged."""
    module = load_check()
    table, _ = module.floorplan_table()
    macros = module.read_lef(module.IO_LEFS)
    bond_side = macros["bondpad_70x70"]["size"][0]
    die = table["die"][2]
    row = table["bond_inset"] + bond_side / 2
    names = {pad["instance"]: pad["instance"] for pad in table["pads"]}
    if swap:
        names[swap[0]], names[swap[1]] = swap[1], swap[0]
    lines = []
    for pad in table["pads"]:
        width, depth = macros[pad["cell"]]["size"]
        low = pad["centre"] - width / 2
        bond_low = pad["centre"] - bond_side / 2
        bond_row = table["bond_inset"] - bond_side / 2
        place = {
            "west": ((row, low), (bond_row, bond_low), "FW"),
            "south": ((low, row), (bond_low, bond_row), "N"),
            "east": ((die - row - depth, low), (die - bond_row - bond_side, bond_low), "W"),
            "north": ((low, die - row - depth), (bond_low, die - bond_row - bond_side), "FS"),
        }[pad["edge"]]
        (x, y), (bx, by), orient = place
        name = names[pad["instance"]]
        lines.append(f"    - {name} {pad['cell']} + FIXED ( {round(x * 1000)} {round(y * 1000)} ) {orient} ;")
        lines.append(f"    - IO_BOND_{name} bondpad_70x70 + FIXED ( {round(bx * 1000)} {round(by * 1000)} ) {orient} ;")
    path.write_text("VERSION 5.8 ;\nDESIGN oleander ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                    f"DIEAREA ( 0 0 ) ( {round(die * 1000)} {round(die * 1000)} ) ;\n"
                    f"COMPONENTS {len(lines)} ;\n" + "\n".join(lines) + "\nEND COMPONENTS\nEND DESIGN\n")
    return path


@pytest.fixture
def bonding_list(tmp_path):
    path = tmp_path / "pads.rst"
    done = subprocess.run([sys.executable, str(ROOT / "flow/floorplan/pads.py"), "--rst", str(path)],
                          capture_output=True, text=True, timeout=300)
    assert done.returncode == 0, done.stderr
    return path


def test_floorplan_ring_matches(tmp_path, bonding_list):
    done = check(floorplan_ring(tmp_path / "ring.def"), "--rst", bonding_list)
    assert done.returncode == 0, done.stdout + done.stderr
    assert "PAD CHECK PASS: 64 pads" in done.stdout


def test_floorplan_ring_with_swapped_pads_fails(tmp_path, bonding_list):
    ring = floorplan_ring(tmp_path / "ring.def", swap=("u_pad_host_data_7", "u_pad_host_data_6"))
    done = check(ring, "--rst", bonding_list)
    assert done.returncode == 1
    assert re.search(r"^west edge out of order at position 1: u_pad_host_data_6 for u_pad_host_data_7", done.stdout, re.M)


def test_stale_bonding_list_fails(tmp_path, bonding_list):
    text = bonding_list.read_text()
    centre = re.search(r"^     - (\d+\.\d)$", text, re.M)
    bonding_list.write_text(text.replace(centre.group(0), f"     - {float(centre.group(1)) + 1:.1f}", 1))
    done = check(floorplan_ring(tmp_path / "ring.def"), "--rst", bonding_list)
    assert done.returncode == 1
    assert "is not what pads.py writes now" in done.stdout
