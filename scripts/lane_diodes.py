#!/usr/bin/env python3
"""Antenna diodes beside the lane's input gates, checked on the routed lane."""

import argparse
import os
import re
import sys
import time
import traceback
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
LAYER_MAP = PDK_ROOT / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
DIODE = "sg13g2_antennanp"
DIODE_PIN = "A"

# x' = a x + b y, y' = c x + d y for each DEF orientation
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


class CheckFailed(Exception):
    pass


def read_text(path, what):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckFailed(f"{path}: cannot read the {what} ({error})")


def number(token, path, what):
    try:
        return float(token)
    except (TypeError, ValueError):
        raise CheckFailed(f"{path}: '{token}' is not a number in {what}")


# LEF

def lef_tokens(text):
    tokens = re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;"]+', text)
    return [token for token in tokens if not token.startswith("#")]


def read_macro(tokens, index, path, macros):
    name = tokens[index]
    macro = {"size": None, "pins": {}}
    pin_name = pin = layer = None
    index += 1
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if token == "END":
            if pin is not None and following == pin_name:
                pin = None
                index += 2
            elif pin is None and following == name:
                macros[name] = macro
                return index + 2
            else:
                index += 1
            continue
        if token == "SIZE":
            if index + 3 >= len(tokens) or tokens[index + 2] != "BY":
                raise CheckFailed(f"{path}: MACRO {name} has a garbled SIZE")
            macro["size"] = (number(tokens[index + 1], path, f"MACRO {name} SIZE"),
                             number(tokens[index + 3], path, f"MACRO {name} SIZE"))
            index += 4
        elif token == "PIN":
            pin_name = following
            pin = {"direction": None, "use": None, "rects": {}}
            macro["pins"][pin_name] = pin
            layer = None
            index += 2
        elif token == "DIRECTION" and pin is not None:
            pin["direction"] = following
            index += 2
        elif token == "USE" and pin is not None:
            pin["use"] = following
            index += 2
        elif token == "PORT":
            layer = None
            index += 1
        elif token == "LAYER":
            layer = following
            index += 2
        elif token == "RECT" and pin is not None:
            end = next((place for place in range(index + 1, min(index + 8, len(tokens))) if tokens[place] == ";"), None)
            if end is None:
                raise CheckFailed(f"{path}: MACRO {name} PIN {pin_name} has a RECT without ';'")
            values = tokens[index + 1:end]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if len(values) != 4:
                raise CheckFailed(f"{path}: MACRO {name} PIN {pin_name} has a garbled RECT")
            rect = [number(value, path, f"MACRO {name} PIN {pin_name}") for value in values]
            pin["rects"].setdefault(layer, []).append(rect)
            index = end + 1
        else:
            index += 1
    raise CheckFailed(f"{path}: MACRO {name} has no END {name}")


def read_lef(paths):
    macros = {}
    layers = {}
    for path in paths:
        tokens = lef_tokens(read_text(path, "LEF"))
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "LAYER" and index + 3 < len(tokens) and tokens[index + 2] == "TYPE":
                layers.setdefault(tokens[index + 1], tokens[index + 3])
                index += 4
            elif token == "PROPERTYDEFINITIONS":
                index += 1
                while index < len(tokens) and tokens[index - 1:index + 1] != ["END", "PROPERTYDEFINITIONS"]:
                    index += 1
                index += 1
            elif token == "MACRO" and index + 1 < len(tokens):
                index = read_macro(tokens, index + 1, path, macros)
            else:
                index += 1
    return macros, layers


def routing_stack(layers):
    """Routing and cut layers from the lowest routing layer up, in the tech LEF's order."""
    names = list(layers)
    kinds = [layers[name] for name in names]
    if "ROUTING" not in kinds:
        raise CheckFailed("no ROUTING layer in the LEF files (is the tech LEF given?)")
    start = kinds.index("ROUTING")
    return [(name, kind) for name, kind in zip(names[start:], kinds[start:]) if kind in ("ROUTING", "CUT")]


def read_layer_map(path):
    entries = {}
    for line in read_text(path, "layer map").splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            raise CheckFailed(f"{path}: line '{line.strip()}' not understood")
        for purpose in fields[1].split(","):
            entries.setdefault((fields[0], purpose), (int(fields[2]), int(fields[3])))
    return entries


# DEF

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def def_section(text, keyword, path, required=True):
    pattern = rf"^[ \t]*{keyword}[ \t]+(\d+)[ \t]*;(.*?)^[ \t]*END[ \t]+{keyword}\b"
    found = re.findall(pattern, text, re.S | re.M)
    if not found and not required:
        return []
    if len(found) != 1:
        raise CheckFailed(f"{path}: {len(found)} {keyword} sections, expected 1")
    count, body = found[0]
    statements = [statement.strip() for statement in body.split(";") if statement.strip()]
    for statement in statements:
        if not statement.startswith("- "):
            raise CheckFailed(f"{path}: {keyword} statement '{statement[:60]}' does not start with '-'")
    if len(statements) != int(count):
        raise CheckFailed(f"{path}: {keyword} holds {len(statements)} statements, its header says {count}")
    return statements


def read_components(statements, path):
    components = {}
    for statement in statements:
        tokens = statement.split()
        if len(tokens) < 3:
            raise CheckFailed(f"{path}: component '{statement[:60]}' garbled")
        placement = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                place = tokens[index + 1:index + 6]
                if (len(place) != 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS
                        or not re.fullmatch(r"-?\d+", place[1]) or not re.fullmatch(r"-?\d+", place[2])):
                    raise CheckFailed(f"{path}: component {tokens[1]} has a garbled placement")
                placement = (int(place[1]), int(place[2]), place[4])
        components[unescape(tokens[1])] = (tokens[2], placement)
    return components


def read_pins(statements, path):
    pins = {}
    for statement in statements:
        tokens = statement.split()
        pin = {"net": None, "direction": None, "use": None, "layers": []}
        for index in range(1, len(tokens) - 1):
            token = tokens[index]
            if tokens[index - 1] != "+":
                continue
            if token == "NET":
                pin["net"] = unescape(tokens[index + 1])
            elif token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif token == "USE":
                pin["use"] = tokens[index + 1]
            elif token in ("LAYER", "POLYGON"):
                pin["layers"].append(tokens[index + 1])
        if len(tokens) < 2 or pin["net"] is None:
            raise CheckFailed(f"{path}: pin '{statement[:60]}' has no NET")
        pins[unescape(tokens[1])] = pin
    return pins


def read_connections(statements, wanted, path):
    nets = {}
    for statement in statements:
        head = statement.split(None, 2)
        name = unescape(head[1]) if len(head) > 1 else ""
        if name not in wanted:
            continue
        tokens = statement.split()
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            try:
                close = tokens.index(")", index)
            except ValueError:
                raise CheckFailed(f"{path}: net {name} has an unclosed connection")
            if close - index < 3 or "(" in tokens[index + 1:close]:
                raise CheckFailed(f"{path}: net {name} has a garbled connection")
            connections.append((unescape(tokens[index + 1]), tokens[index + 2]))
            index = close + 1
        if index < len(tokens) and tokens[index] != "+":
            raise CheckFailed(f"{path}: net {name}: '{tokens[index]}' where a connection or '+' was expected")
        nets[name] = connections
    return nets


def read_def(path, top):
    text = read_text(path, "DEF")
    design = re.search(r"^[ \t]*DESIGN[ \t]+(\S+)[ \t]*;", text, re.M)
    if not design:
        raise CheckFailed(f"{path}: no DESIGN line")
    if design.group(1) != top:
        raise CheckFailed(f"{path}: DESIGN is {design.group(1)}, expected {top}")
    units = re.search(r"^[ \t]*UNITS[ \t]+DISTANCE[ \t]+MICRONS[ \t]+(\d+)[ \t]*;", text, re.M)
    if not units or int(units.group(1)) == 0:
        raise CheckFailed(f"{path}: no UNITS DISTANCE MICRONS line")
    components = read_components(def_section(text, "COMPONENTS", path), path)
    pins = read_pins(def_section(text, "PINS", path), path)
    supplies = {unescape(statement.split()[1]) for statement in def_section(text, "SPECIALNETS", path, False)}
    inputs = {name: pin for name, pin in pins.items()
              if pin["direction"] == "INPUT" and pin["net"] not in supplies and pin["use"] not in ("POWER", "GROUND")}
    nets = read_connections(def_section(text, "NETS", path), {pin["net"] for pin in inputs.values()}, path)
    return int(units.group(1)), components, inputs, nets


# geometry

def placed_box(size, placement, units):
    """Cell box in DEF units, kept in integers so that abutting cells meet exactly."""
    x, y, orient = placement
    width, height = (round(side * units) for side in size)
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def placed_point(point, size, placement, units):
    x, y, orient = placement
    a, b, c, d = ORIENTATIONS[orient]
    corners = [(a * px + b * py, c * px + d * py) for px, py in ((0, 0), size)]
    left = min(corner[0] for corner in corners)
    bottom = min(corner[1] for corner in corners)
    px, py = point
    return (x / units + a * px + b * py - left, y / units + c * px + d * py - bottom)


def box_gap(first, second):
    dx = max(0, first[0] - second[2], second[0] - first[2])
    dy = max(0, first[1] - second[3], second[1] - first[3])
    return max(dx, dy)


def probe_point(macro, pin_name, layer, name):
    pin = macro["pins"].get(pin_name)
    rects = pin["rects"].get(layer) if pin else None
    if not rects:
        raise CheckFailed(f"no {layer} port rectangle for pin {pin_name} of {name} in the LEF")
    x1, y1, x2, y2 = max(rects, key=lambda rect: (rect[2] - rect[0]) * (rect[3] - rect[1]))
    return ((x1 + x2) / 2, (y1 + y2) / 2)


# gates and diodes

def find_gates(def_data, macros, stack):
    units, components, inputs, nets = def_data
    layer_order = [name for name, _ in stack]
    net_layers = {}
    for name, pin in inputs.items():
        layers = [layer for layer in pin["layers"] if layer in layer_order]
        if not layers or len(layers) != len(pin["layers"]):
            raise CheckFailed(f"input pin {name} is on layers {pin['layers'] or 'none'}, "
                              f"not all of them routing layers of the LEF")
        top_layer = max(layers, key=layer_order.index)
        if dict(stack)[top_layer] != "ROUTING":
            raise CheckFailed(f"input pin {name} is on cut layer {top_layer}")
        known = net_layers.get(pin["net"])
        if known is None or layer_order.index(top_layer) > layer_order.index(known):
            net_layers[pin["net"]] = top_layer

    def cell(name):
        if name not in components:
            raise CheckFailed(f"component {name} is on a net but not in COMPONENTS")
        macro_name, placement = components[name]
        if macro_name not in macros:
            raise CheckFailed(f"macro {macro_name} of {name} is not in the LEF files")
        if placement is None:
            raise CheckFailed(f"component {name} is not placed")
        macro = macros[macro_name]
        if macro["size"] is None:
            raise CheckFailed(f"macro {macro_name} has no SIZE in the LEF")
        return macro_name, macro, placement

    gates = []
    diodes = {}
    for net, layer in sorted(net_layers.items()):
        if net not in nets:
            raise CheckFailed(f"input net {net} is not in NETS")
        on_net = []
        for component, pin_name in nets[net]:
            if component == "PIN":
                continue
            macro_name, macro, placement = cell(component)
            if pin_name not in macro["pins"]:
                raise CheckFailed(f"macro {macro_name} has no pin {pin_name} (component {component})")
            item = {"net": net, "layer": layer, "name": component, "pin": pin_name, "macro": macro_name,
                    "box": placed_box(macro["size"], placement, units), "macro_data": macro,
                    "placement": placement}
            if macro_name == DIODE:
                if pin_name == DIODE_PIN:
                    on_net.append(item)
            elif macro["pins"][pin_name]["direction"] == "INPUT":
                gates.append(item)
        diodes[net] = on_net

    # Each cell's supply pins are probed too, so that a probe point placed wrongly onto a rail is seen.
    for item in gates + [diode for on_net in diodes.values() for diode in on_net]:
        macro = item["macro_data"]
        point = probe_point(macro, item["pin"], stack[0][0], item["name"])
        item["probe"] = placed_point(point, macro["size"], item["placement"], units)
        supplies = [name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")]
        if not supplies:
            raise CheckFailed(f"macro {item['macro']} has no supply pin in the LEF")
        item["supply_probes"] = [
            (name, placed_point(probe_point(macro, name, stack[0][0], item["name"]), macro["size"],
                                item["placement"], units))
            for name in supplies]
    return gates, diodes


# join

def join_nets(gds, top, stack, layer_map, gates, diodes):
    """Net of every probe point, on the layers from the bottom up to each net's pin layer."""
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        raise CheckFailed(f"{gds}: cannot read the GDS ({error})")
    cell = layout.cell(top)
    if cell is None:
        raise CheckFailed(f"{gds}: no cell {top}")

    items = gates + [diode for on_net in diodes.values() for diode in on_net]
    order = [name for name, _ in stack]
    extractions = {}
    for item in items:
        layer = item["layer"]
        if layer not in extractions:
            layers = stack[:order.index(layer) + 1]
            extractor = db.LayoutToNetlist(top, layout.dbu)
            regions = []
            for name, kind in layers:
                purpose = "NET" if kind == "ROUTING" else "VIA"
                if (name, purpose) not in layer_map:
                    raise CheckFailed(f"layer map has no {purpose} entry for {name}")
                index = layout.find_layer(*layer_map[(name, purpose)])
                region = db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region()
                extractor.register(region, name)
                regions.append(region)
            if regions[0].is_empty():
                raise CheckFailed(f"{gds}: no {layers[0][0]} shapes in {top}")
            for region in regions:
                extractor.connect(region)
            for lower, upper in zip(regions, regions[1:]):
                extractor.connect(lower, upper)
            extractor.extract_netlist()
            extractions[layer] = (extractor, regions[0], layers)
        extractor, bottom, _ = extractions[layer]
        net = extractor.probe_net(bottom, db.DPoint(*item["probe"]))
        item["gds_net"] = (layer, net.cluster_id) if net is not None else None
        item["supply_nets"] = {}
        for name, point in item["supply_probes"]:
            net = extractor.probe_net(bottom, db.DPoint(*point))
            item["supply_nets"][name] = (layer, net.cluster_id) if net is not None else None
    return {layer: [name for name, _ in layers] for layer, (_, _, layers) in extractions.items()}


# Liberty

GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
SIMPLE = re.compile(r"(\w+)\s*:\s*(.*?)\s*;?")
COMPLEX = re.compile(r"(\w+)\s*\((.*)\)\s*;?")
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}


def read_liberty(path, top):
    text = re.sub(r"/\*.*?\*/", "", read_text(path, "Liberty file"), flags=re.S)
    stack = []
    library = None
    unit = None
    has_top = False
    pins = {}
    continued = False
    for line_number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if continued or not line:
            continued = line.endswith("\\")
            continue
        if line.endswith("\\"):
            continued = True
            continue
        group = GROUP.fullmatch(line)
        simple = SIMPLE.fullmatch(line)
        complex_attribute = COMPLEX.fullmatch(line)
        if group:
            name = group.group(2).strip().strip('"')
            stack.append((group.group(1), name, {}))
            if group.group(1) == "library" and len(stack) == 1:
                library = name
        elif re.fullmatch(r"\}\s*;?", line):
            if not stack:
                raise CheckFailed(f"{path}:{line_number}: '}}' without a group")
            kind, name, attributes = stack.pop()
            in_top = any(outer[0] == "cell" and outer[1] == top for outer in stack)
            direction = attributes.get("direction")
            if direction is None and stack and stack[-1][0] in ("bus", "bundle"):
                direction = stack[-1][2].get("direction")
            if kind == "pin" and in_top and direction == "input":
                values = [attributes[key] for key in ("capacitance", "rise_capacitance", "fall_capacitance")
                          if key in attributes]
                if not values:
                    raise CheckFailed(f"{path}: input pin {name} has no capacitance")
                try:
                    pins[name] = max(float(value) for value in values)
                except ValueError:
                    raise CheckFailed(f"{path}: input pin {name} has capacitance '{' '.join(values)}'")
            if kind == "cell" and name == top:
                has_top = True
        elif simple:
            if stack:
                stack[-1][2][simple.group(1)] = simple.group(2).strip().strip('"')
        elif complex_attribute:
            if complex_attribute.group(1) == "capacitive_load_unit":
                fields = [field.strip().strip('"') for field in complex_attribute.group(2).split(",")]
                if len(fields) != 2 or fields[1].lower() not in CAPACITANCE_UNITS:
                    raise CheckFailed(f"{path}:{line_number}: capacitive_load_unit '{line}' not understood")
                unit = number(fields[0], path, "capacitive_load_unit") * CAPACITANCE_UNITS[fields[1].lower()]
        else:
            raise CheckFailed(f"{path}:{line_number}: line '{line[:60]}' not understood")
    if stack:
        raise CheckFailed(f"{path}: group {stack[-1][0]}({stack[-1][1]}) is never closed")
    if library is None:
        raise CheckFailed(f"{path}: no library group")
    if unit is None:
        raise CheckFailed(f"{path}: no capacitive_load_unit line")
    if not has_top:
        raise CheckFailed(f"{path}: no cell {top}")
    return library, {name: value * unit for name, value in pins.items()}


def compare_views(pairs, top, max_rise):
    failures = []
    largest = None
    for new_path, base_path in pairs:
        view, new = read_liberty(new_path, top)
        base_view, base = read_liberty(base_path, top)
        if view != base_view:
            failures.append(f"view: {new_path} is library {view} but {base_path} is {base_view}")
        for path, pins in ((new_path, new), (base_path, base)):
            if not pins:
                failures.append(f"view: {path} has no input pins on cell {top}")
        for name in sorted(set(new) | set(base)):
            if name not in new or name not in base:
                missing = new_path if name not in new else base_path
                failures.append(f"capacitance: input pin {name} is missing from {missing}")
                continue
            rise = new[name] - base[name]
            if largest is None or rise > largest[0]:
                largest = (rise, name, view)
            if rise > max_rise:
                failures.append(f"capacitance: {view} {name} {new[name]:.3f} fF against {base[name]:.3f} fF, "
                                f"rise {rise:.3f} fF over {max_rise:g} fF")
        print(f"view {view}: {len(new)} input pins against {len(base)} in the base")
    return failures, largest


# judge

def judge_gates(gates, diodes, max_gap, bottom, units):
    bound = round(max_gap * units)
    failures = {"missing": [], "gap": [], "join": [], "probe": []}
    largest = None
    for gate in gates:
        label = f"{gate['name']} {gate['pin']} ({gate['macro']}) on {gate['net']}"
        candidates = sorted(((box_gap(gate["box"], diode["box"]),
                              gate["gds_net"] is not None and diode["gds_net"] == gate["gds_net"], diode)
                             for diode in diodes[gate["net"]]), key=lambda candidate: candidate[0])
        if not candidates:
            failures["missing"].append(f"missing: no {DIODE} on the net of {label}")
            continue
        within = [candidate for candidate in candidates if candidate[0] <= bound]
        good = [candidate for candidate in within if candidate[1]]
        gap, joined, diode = (good or within or candidates)[0]
        gap /= units
        if largest is None or gap > largest[0]:
            largest = (gap, gate, diode)
        if good:
            continue
        if not within:
            failures["gap"].append(f"gap: {label}, nearest diode {diode['name']} at {gap:.3f} um, "
                                   f"over {max_gap:g} um")
        if not joined:
            failures["join"].append(f"join: {label} is not joined to {diode['name']} {DIODE_PIN} "
                                    f"on {gate['layer']} and below")
    failures["probe"] = probe_failures(gates + [diode for on_net in diodes.values() for diode in on_net], bottom)
    return failures, largest


def probe_failures(items, bottom):
    failures = []
    def_nets = {}
    for item in items:
        x, y = item["probe"]
        label = f"{item['name']} {item['pin']} at ({x:.3f}, {y:.3f})"
        if item["gds_net"] is None:
            failures.append(f"probe: no {bottom} under {label}")
            continue
        def_nets.setdefault(item["gds_net"], set()).add(item["net"])
        for name, net in item["supply_nets"].items():
            if net is None:
                failures.append(f"probe: no {bottom} under {item['name']} {name}")
            elif net == item["gds_net"]:
                failures.append(f"probe: {label} lands on the net of {name}")
    for nets in def_nets.values():
        if len(nets) > 1:
            failures.append(f"probe: nets {' '.join(sorted(nets))} meet at or below their pin layer")
    return failures


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def check(args):
    started = time.monotonic()
    for path in [args.def_file, args.gds, args.layer_map, *args.lef, *[path for pair in args.lib for path in pair]]:
        if not Path(path).is_file():
            raise CheckFailed(f"{path} not found")

    macros, layers = read_lef(args.lef)
    if DIODE not in macros:
        raise CheckFailed(f"no MACRO {DIODE} in the LEF files")
    stack = routing_stack(layers)
    layer_map = read_layer_map(args.layer_map)
    def_data = read_def(args.def_file, args.top)
    gates, diodes = find_gates(def_data, macros, stack)
    inputs = def_data[2]
    diode_count = sum(len(on_net) for on_net in diodes.values())
    print(f"{args.top}: {len(inputs)} inputs, {len(gates)} gates, {diode_count} diodes on input nets")
    if not gates:
        raise CheckFailed(f"no gates on the {len(inputs)} input nets")
    parsed = time.monotonic()

    try:
        joins = join_nets(args.gds, args.top, stack, layer_map, gates, diodes)
    except ImportError:
        raise CheckFailed("the klayout Python module is missing (run with $PYTHON_EXE)")
    for layer, names in sorted(joins.items()):
        print(f"join on {' '.join(names)} for pins on {layer}")
    joined = time.monotonic()

    gate_failures, largest_gap = judge_gates(gates, diodes, args.max_gap, stack[0][0], def_data[0])
    print(f"gap bound {args.max_gap:g} um")
    if largest_gap:
        gap, gate, diode = largest_gap
        print(f"largest gap {gap:.3f} um: {gate['name']} {gate['pin']} to {diode['name']} on {gate['net']}")

    print(f"capacitance rise bound {args.max_cap_rise:g} fF")
    cap_failures, largest_rise = compare_views(args.lib, args.top, args.max_cap_rise)
    if largest_rise:
        rise, pin, view = largest_rise
        print(f"largest capacitance rise {rise:.3f} fF: {pin} in {view}")
    print(f"time: DEF and LEF {parsed - started:.1f} s, GDS {joined - parsed:.1f} s, "
          f"Liberty {time.monotonic() - joined:.1f} s")

    kinds = (("missing", "missing diode"), ("gap", "gap"), ("join", "join"), ("probe", "probe"))
    for kind, _ in kinds:
        for line in gate_failures[kind]:
            print(line)
    for line in cap_failures:
        print(line)
    counts = [plural(len(gate_failures[kind]), label) for kind, label in kinds if gate_failures[kind]]
    if cap_failures:
        counts.append(plural(len(cap_failures), "capacitance"))
    if largest_rise is None and not cap_failures:
        counts.append("no input pin compared")
    if counts:
        raise CheckFailed(", ".join(counts))
    print(f"LANE DIODES PASS: {len(gates)} gates, each with a joined diode within {args.max_gap:g} um, "
          f"capacitance rise at most {largest_rise[0]:.3f} fF (bound {args.max_cap_rise:g} fF)")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF of the lane")
    parser.add_argument("--lef", type=Path, action="append", required=True, help="tech and cell LEF, repeatable")
    parser.add_argument("--gds", type=Path, required=True, help="GDS of the lane")
    parser.add_argument("--top", default="lane")
    parser.add_argument("--lib", type=Path, nargs=2, action="append", required=True, metavar=("NEW", "BASE"),
                        help="a new timing view and the release view of the same corner, repeatable")
    parser.add_argument("--max-gap", type=float, default=0.0, help="um between gate and diode boxes")
    parser.add_argument("--max-cap-rise", type=float, default=2.0, help="fF over the release view")
    parser.add_argument("--layer-map", type=Path, default=LAYER_MAP, help="kit layer map, LEF name to GDS layer")
    args = parser.parse_args(argv)
    if args.max_gap < 0 or args.max_cap_rise < 0:
        parser.error("--max-gap and --max-cap-rise must not be negative")

    try:
        check(args)
    except CheckFailed as error:
        print(f"LANE DIODES FAIL: {error}")
        return 1
    except Exception as error:
        traceback.print_exc()
        print(f"LANE DIODES FAIL: the check crashed ({type(error).__name__}: {error})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
