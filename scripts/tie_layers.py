#!/usr/bin/env python3
"""Layers between each tied SRAM input and its tie cell, from a routed DEF."""

# A tie cell's drain guards the SRAM input that it drives only from the
# metal that joins them. The net has just those two pins and perhaps the
# flow's diodes, so on a net without a diode the highest layer of its route
# is where the join happens.

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")


class CheckFailed(Exception):
    pass


def lef_pin_layers(paths, macros):
    """Layer of each signal pin's first port shape, by macro and pin."""
    layers = {}
    for path in paths:
        macro = pin = None
        in_port = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro in macros:
                pin = words[1]
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "LAYER" and in_port and pin is not None:
                layers.setdefault((macro, pin), words[1])
                in_port = False
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                in_port = False
    return layers


def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckFailed(f"no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def tied_inputs(def_text, macro_prefix, tie_prefix, pin_layers):
    masters = {}
    for statement in def_section(def_text, "COMPONENTS"):
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise CheckFailed(f"unparsed component: {statement[:80]}")
        masters[words[1]] = words[2]
    found = []
    for statement in def_section(def_text, "NETS"):
        words = statement.split()
        if words[0] != "-":
            raise CheckFailed(f"unparsed net: {statement[:80]}")
        head = statement.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        ties = [inst for inst, _ in pins if masters.get(inst, "").startswith(tie_prefix)]
        srams = [(inst, pin) for inst, pin in pins if masters.get(inst, "").startswith(macro_prefix)]
        if not ties or not srams:
            continue
        diodes = [inst for inst, _ in pins if masters.get(inst, "") == "sg13g2_antennanp"]
        if len(pins) - len(diodes) != 2:
            raise CheckFailed(f"tie net {words[1]} has {len(pins) - len(diodes)} pins besides its diodes")
        inst, pin = srams[0]
        key = (masters[inst], pin.replace("\\", ""))
        if key not in pin_layers:
            raise CheckFailed(f"no LEF layer for {key[0]} pin {key[1]}")
        routed = set(re.findall(r"\b(" + "|".join(LAYERS) + r")\b", statement.split("+", 1)[1] if "+" in statement else ""))
        if not routed:
            raise CheckFailed(f"tie net {words[1]} has no route")
        top = max(routed, key=LAYERS.index)
        found.append((words[1], f"{inst}/{pin}", pin_layers[key], top, len(diodes)))
    return found


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True, help="the SRAMs' LEFs")
    parser.add_argument("--macro-prefix", default="RM_IHPSG13_")
    parser.add_argument("--tie-prefix", default="sg13g2_tie")
    parser.add_argument("--list", action="store_true", help="print every input joined above its pin's layer")
    args = parser.parse_args(argv)

    try:
        for path in [args.def_path, *args.lef]:
            if not path.is_file():
                raise CheckFailed(f"{path} not found")
        text = args.def_path.read_text()
        macros = set(re.findall(r"^\s*- \S+ (" + re.escape(args.macro_prefix) + r"\S+)", text, re.M))
        if not macros:
            raise CheckFailed(f"no {args.macro_prefix}* component in {args.def_path}")
        found = tied_inputs(text, args.macro_prefix, args.tie_prefix, lef_pin_layers(args.lef, macros))
        if not found:
            raise CheckFailed("no tied SRAM input found")
    except CheckFailed as error:
        print(f"TIE LAYERS FAIL: {error}")
        return 1

    above = [item for item in found if LAYERS.index(item[3]) > LAYERS.index(item[2]) and not item[4]]
    for (pin_layer, top, diodes), count in sorted(Counter((item[2], item[3], bool(item[4])) for item in found).items()):
        print(f"pin on {pin_layer}, route up to {top}{', with a diode' if diodes else ''}: {count}")
    if args.list:
        for net, pin, pin_layer, top, _ in above:
            print(f"above: {pin} net {net} pin {pin_layer} route {top}")
    if above:
        print(f"TIE LAYERS FAIL: {len(above)} of {len(found)} tied SRAM inputs without a diode join their tie cell above the pin's layer")
        return 1
    print(f"TIE LAYERS PASS: {len(found)} tied SRAM inputs, each joined at or below its pin's layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
