"""scripts/tie_layers.py on small DEFs of one tied SRAM input."""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "tie_layers.py"
SRAM_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / \
    "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"

DEF = """VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS {count} ;
    - u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 100000 100000 ) N ;
    - u_tie sg13g2_tielo + PLACED ( 10000 10000 ) N ;
{extra}END COMPONENTS
NETS 1 ;
    - tied ( u_macro A_BM[0] ) ( u_tie L_LO ){diode} + USE SIGNAL
      + ROUTED Metal2 ( 11000 10000 ) ( * 20000 )
      NEW {layer} ( 11000 20000 ) ( 111260 * ) ;
END NETS
END DESIGN
"""


def run(tmp_path, layer="Metal2", diode=False, text=None):
    path = tmp_path / "tiny.def"
    if text is None:
        text = DEF.format(
            count=3 if diode else 2, layer=layer,
            extra="    - u_diode sg13g2_antennanp + PLACED ( 12000 10000 ) N ;\n" if diode else "",
            diode=" ( u_diode A )" if diode else "")
    path.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), "--def", str(path), "--lef", str(SRAM_LEF)],
                          capture_output=True, text=True)


def test_joined_on_the_pin_layer(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "TIE LAYERS PASS: 1 tied SRAM inputs" in result.stdout


def test_joined_above(tmp_path):
    result = run(tmp_path, layer="Metal3")
    assert result.returncode == 1
    assert "pin on Metal2, route up to Metal3: 1" in result.stdout
    assert "TIE LAYERS FAIL: 1 of 1" in result.stdout


def test_a_diode_on_the_net(tmp_path):
    result = run(tmp_path, layer="Metal4", diode=True)
    assert result.returncode == 0, result.stdout
    assert "route up to Metal4, with a diode: 1" in result.stdout


def test_bad_inputs(tmp_path):
    assert run(tmp_path, text="VERSION 5.8 ;\n").returncode == 1
    unrouted = DEF.format(count=2, layer="Metal2", extra="", diode="").replace(
        "+ USE SIGNAL\n      + ROUTED Metal2 ( 11000 10000 ) ( * 20000 )\n      NEW Metal2 ( 11000 20000 ) ( 111260 * )",
        "+ USE SIGNAL")
    assert "has no route" in run(tmp_path, text=unrouted).stdout
    no_tie = DEF.format(count=2, layer="Metal2", extra="", diode="").replace("sg13g2_tielo", "sg13g2_buf_1")
    assert "no tied SRAM input" in run(tmp_path, text=no_tie).stdout
    missing = subprocess.run([sys.executable, str(SCRIPT), "--def", str(tmp_path / "absent.def"),
                              "--lef", str(SRAM_LEF)], capture_output=True, text=True)
    assert missing.returncode == 1
