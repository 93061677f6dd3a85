"""The register model of ECO 1 (STATUS.FILL_END, CTRL.FILL_IRQ_EN), taken
from eco/eco1.patch applied to a copy of the sources."""

import importlib.util
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]


@pytest.fixture(scope="module")
def om(tmp_path_factory):
    copy = tmp_path_factory.mktemp("eco1")
    for name in ("rtl", "tb", "model", "flow/constraints"):
        shutil.copytree(ROOT / name, copy / name)
    shutil.copy2(ROOT / "design.json", copy / "design.json")
    subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(copy), "-i", str(ROOT / "eco" / "eco1.patch")],
                   check=True, capture_output=True)
    spec = importlib.util.spec_from_file_location("eco1_model", copy / "model" / "oleander_model.py")
    module = importlib.util.module_from_spec(spec)
    sys.modules[spec.name] = module
    spec.loader.exec_module(module)
    return module


def test_fill_end_after_power_up(om):
    chip = om.ChipModel()
    assert chip.status_byte() == 0x00
    chip.fill_ended()
    assert chip.status_byte() == 0x60
    assert not chip.irq()


def test_irq_needs_both_enables(om):
    for ctrl, expected in ((0x00, False), (0x40, False), (0x80, False), (0xC0, True)):
        chip = om.ChipModel()
        chip.fill_ended()
        chip.write_ctrl(ctrl)
        assert chip.irq() is expected, hex(ctrl)
        assert chip.ctrl_byte() == ctrl


def test_write_of_one_clears_and_a_fill_end_wins(om):
    chip = om.ChipModel()
    chip.write_ctrl(0xC0)
    chip.fill_ended()
    chip.write_status(0x40)
    assert chip.status_byte() == 0x20 and not chip.irq()
    chip.write_status(0x40, fill_end_now=True)
    assert chip.status_byte() == 0x60 and chip.irq()


def test_release_1_1_service_leaves_fill_end_quiet(om):
    chip = om.ChipModel()
    chip.write_ctrl(0x80)
    chip.fill_ended()
    chip.status["range"] = True
    assert chip.irq()
    chip.write_status(chip.status_byte() & 0x1F)
    assert chip.status_byte() == 0x60
    assert not chip.irq()


def test_tdm_reset_wins_over_a_fill_end(om):
    chip = om.ChipModel()
    chip.fill_ended()
    chip.write_ctrl(0xC4)
    assert chip.status_byte() == 0x00
    chip.fill_ended()
    assert chip.status_byte() == 0x00
    chip.tdm_reset_ended()
    chip.fill_ended()
    assert chip.status_byte() == 0x60 and chip.irq()


def test_core_and_host_resets_set_no_fill_end(om):
    chip = om.ChipModel()
    chip.fill_ended()
    chip.write_status(0x40)
    chip.write_ctrl(0xC1)
    assert chip.status_byte() == 0x20
    assert chip.ctrl_byte() == 0x00
    chip.write_ctrl(0xC2)
    assert chip.status_byte() == 0x20
    assert chip.ctrl_byte() == 0xC0


def test_fill_end_during_a_core_reset_sets_only_fill_done(om):
    chip = om.ChipModel()
    chip.fill_ended()
    chip.write_status(0x40)
    chip.write_ctrl(0xC4)
    chip.tdm_reset_ended()
    chip.write_ctrl(0xC1)
    chip.fill_ended()
    chip.core_reset_ended()
    chip.write_ctrl(0xC0)
    assert chip.status_byte() == 0x20
    assert not chip.irq()
