#!/usr/bin/env python3
"""Tables and RC fit from the output folder of flow/oleander/rc_correlation.tcl."""
import argparse
import json
import pathlib
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
ALL_LAYERS = ["Metal1"] + LAYERS
UNIT_LENGTH_C = 1e-3  # pF/um, the one-layer probes of rc_correlation.tcl
LONG_NET_PF = 0.1


class CorrelationError(Exception):
    pass


def read_platform_rc(path):
    layers = {}
    wire = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        settings = [word for word in words[1:] if word not in ("-clock", "-signal")]
        options = dict(zip(settings[0::2], settings[1::2]))
        if words[0] == "set_layer_rc" and "-layer" in options:
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif words[0] == "set_wire_rc":
            kind = "clock" if "-clock" in words else "signal"
            wire[kind] = (float(options["-resistance"]), float(options["-capacitance"]))
    for name in ALL_LAYERS:
        if name not in layers:
            raise CorrelationError(f"{path}: no set_layer_rc for {name}")
    for kind in ("signal", "clock"):
        if kind not in wire:
            raise CorrelationError(f"{path}: no set_wire_rc -{kind}")
    return layers, wire


def read_path(path):
    checks = json.loads(path.read_text())["checks"]
    if len(checks) != 1:
        raise CorrelationError(f"{path}: {len(checks)} paths, not one")
    check = checks[0]
    data_nets = []
    for point in check["source_path"]:
        net = point.get("net")
        if net and net not in data_nets:
            data_nets.append(net)
    clock_nets = []
    for key in ("source_clock_path", "target_clock_path"):
        for point in check.get(key, []):
            net = point.get("net")
            if net and net not in clock_nets:
                clock_nets.append(net)
    points = [point for key in ("source_clock_path", "source_path", "target_clock_path") for point in check.get(key, [])]
    ports = {point["pin"] for point in points if "/" not in point["pin"]}
    return {
        "port_nets": ports & set(data_nets + clock_nets),
        "start": check["startpoint"],
        "end": check["endpoint"],
        "slack": check["slack"] * 1e9,
        "arrival": check["data_arrival_time"] * 1e9,
        "data_nets": data_nets,
        "clock_nets": clock_nets,
    }


def read_view(folder, view, pairs):
    paths = []
    for index, (start, end) in enumerate(pairs):
        file = folder / view / f"{index:02d}.json"
        if not file.is_file():
            raise CorrelationError(f"{file} is missing")
        path = read_path(file)
        if path["start"] != start or path["end"] != end:
            raise CorrelationError(f"{file}: {path['start']} to {path['end']}, not {start} to {end}")
        paths.append(path)
    return paths


UNITS = {"PF": 1.0, "FF": 1e-3, "OHM": 1e-3, "KOHM": 1.0}


def read_spef(path, wanted):
    """Wire C (pF) and summed R (kohm) of the wanted nets."""
    if not path.is_file():
        raise CorrelationError(f"{path} is missing")
    names = {}
    values = {}
    c_unit = r_unit = None
    section = None
    net = None
    with path.open() as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                c_unit = float(words[1]) * UNITS[words[2].upper()]
            elif head == "*R_UNIT":
                r_unit = float(words[1]) * UNITS[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                section = "net"
                name = names.get(words[1], words[1]).replace("\\", "")
                net = name if wanted is None or name in wanted else None
                if net:
                    values[net] = [float(words[2]), 0.0]
            elif head in ("*CONN", "*CAP"):
                section = head
            elif head == "*RES":
                section = "res"
            elif head == "*END":
                section = None
                net = None
            elif section == "map" and len(words) == 2 and head[1:].isdigit():
                names[head] = words[1]
            elif section == "map":
                section = None
            elif section == "res" and net:
                values[net][1] += float(words[3])
    if c_unit is None or r_unit is None:
        raise CorrelationError(f"{path}: no *C_UNIT or *R_UNIT line")
    return {net: (c * c_unit, r * r_unit) for net, (c, r) in values.items()}


def port_nets(paths):
    """Nets of the paths that carry a top-level port's name."""
    ports = set()
    for path in paths:
        ports.update(path["port_nets"])
    return ports


def fit_layers(nets, lengths, target, offset):
    """Per-layer values (per um) with target ~ offset + sum(value * length), none negative."""
    rows = numpy.array([[lengths[layer][net] for layer in LAYERS] for net in nets])
    goal = numpy.array([target[net] - offset.get(net, 0.0) for net in nets])
    active = list(range(len(LAYERS)))
    while True:
        solution, *_ = numpy.linalg.lstsq(rows[:, active], goal, rcond=None)
        if (solution > 0).all():
            break
        active = [a for a, s in zip(active, solution) if s > 0]
        if not active:
            raise CorrelationError("no layer value came out positive")
    values = {layer: 0.0 for layer in LAYERS}
    for a, s in zip(active, solution):
        values[LAYERS[a]] = float(s)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path, help="RC_OUT of rc_correlation.tcl")
    parser.add_argument("--platform-rc", type=pathlib.Path, required=True, help="the platform's setRC.tcl")
    parser.add_argument("--candidate-rc", type=pathlib.Path, help="the RC file timed as the candidate")
    parser.add_argument("--train", type=int, default=20, help="paths that the fit uses (the rest check it)")
    parser.add_argument("--fit", type=pathlib.Path, help="write fitted set_layer_rc / set_wire_rc commands here")
    parser.add_argument("--rst", type=pathlib.Path, help="write the tables as reStructuredText here")
    args = parser.parse_args()
    folder = args.folder

    pairs = [line.split("\t") for line in (folder / "pairs.txt").read_text().splitlines() if line]
    if len(pairs) <= args.train:
        raise CorrelationError(f"{len(pairs)} paths in pairs.txt, none left to check the fit")
    views = ["extraction", "placement", "global_route"]
    if args.candidate_rc:
        views += ["placement_candidate", "global_route_candidate"]
    paths = {view: read_view(folder, view, pairs) for view in views + ["extraction_again"]}

    # The extraction read again after the estimates must give the same paths,
    # and an estimate that reads exactly as the extraction did not replace it.
    for first, again in zip(paths["extraction"], paths["extraction_again"]):
        if abs(first["slack"] - again["slack"]) > 0.001:
            raise CorrelationError(f"extraction read twice gives {first['slack']:.3f} and {again['slack']:.3f} ns at {first['end']}")
    for view in views[1:]:
        if all(abs(a["slack"] - b["slack"]) < 0.0005 for a, b in zip(paths["extraction"], paths[view])):
            raise CorrelationError(f"{view} reads the same slack as the extraction on every path")

    # nets on the paths, as the extraction times them
    wanted = {net for path in paths["extraction"] for net in path["data_nets"] + path["clock_nets"]}
    spefs = {"extraction": folder / "6_final_slow.spef",
             "placement": folder / "placement_slow.spef",
             "global_route": folder / "global_route_slow.spef"}
    if args.candidate_rc:
        spefs["placement_candidate"] = folder / "placement_candidate_slow.spef"
        spefs["global_route_candidate"] = folder / "global_route_candidate_slow.spef"
    parasitics = {view: read_spef(path, wanted) for view, path in spefs.items()}
    lengths = {}
    for layer in ALL_LAYERS:
        probe = read_spef(folder / f"length_{layer}_slow.spef", wanted)
        lengths[layer] = {net: probe.get(net, (0.0, 0.0))[0] / UNIT_LENGTH_C for net in wanted}
    # The ports' nets outside the pads are not extracted, and are left out.
    missing = sorted(net for net in wanted if net not in parasitics["extraction"])
    inside = [net for net in missing if net not in port_nets(paths["extraction"])]
    if inside:
        raise CorrelationError(f"{len(inside)} path nets have no extracted parasitics, first {inside[0]}")
    if missing:
        print(f"not extracted, left out: {' '.join(missing)}")
    for path in (path for view in paths.values() for path in view):
        path["data_nets"] = [net for net in path["data_nets"] if net not in missing]
        path["clock_nets"] = [net for net in path["clock_nets"] if net not in missing]

    platform_layers, platform_wire = read_platform_rc(args.platform_rc)

    def net_sums(view, path, kind):
        values = parasitics[view]
        nets = path[kind]
        return (sum(values.get(net, (0, 0))[0] for net in nets), sum(values.get(net, (0, 0))[1] for net in nets))

    # fit on the training paths' nets
    train_data = sorted({net for path in paths["extraction"][:args.train] for net in path["data_nets"]})
    train_clock = sorted({net for path in paths["extraction"][:args.train] for net in path["clock_nets"]})
    extracted = parasitics["extraction"]
    fit_lines = ["# paths, placement estimate"]
    summary = {}
    for kind, nets in (("signal", train_data), ("clock", train_clock)):
        r_old, c_old = platform_wire[kind]
        steiner = {net: parasitics["placement"].get(net, (0, 0))[0] / c_old for net in nets}
        total = sum(steiner.values())
        c_new = sum(extracted[net][0] for net in nets) / total
        r_new = sum(extracted[net][1] for net in nets) / total
        summary[kind] = (len(nets), total, r_new, c_new)
        fit_lines.append(f"set_wire_rc -{kind} -resistance {r_new:.5E} -capacitance {c_new:.5E}")
    all_train = train_data + [net for net in train_clock if net not in train_data]
    c_layers = fit_layers(all_train, lengths, {n: extracted[n][0] for n in all_train}, {})
    via_resistance = {}
    for net in all_train:
        wire = sum(platform_layers[layer][0] * lengths[layer][net] for layer in ALL_LAYERS)
        via_resistance[net] = parasitics["global_route"].get(net, (0, 0))[1] - wire
        via_resistance[net] += platform_layers["Metal1"][0] * lengths["Metal1"][net]
    # Metal2 to Metal5 have one sheet resistance and one minimum width in the
    # technology LEF, so they share one resistance per um. A free fit per
    # layer swings with how the layers' lengths go together on so few nets.
    routed = sum(lengths[layer][net] for layer in LAYERS for net in all_train)
    shared = sum(extracted[net][1] - via_resistance[net] for net in all_train) / routed
    r_layers = {layer: shared for layer in LAYERS}
    free_r = fit_layers(all_train, lengths, {n: extracted[n][1] for n in all_train}, via_resistance)
    fit_lines.append("# paths, global-route estimate")
    for layer in LAYERS:
        fit_lines.append(f"set_layer_rc -layer {layer} -resistance {r_layers[layer]:.5E} -capacitance {c_layers[layer]:.5E}")

    print(f"fit on paths 0 to {args.train - 1}: {len(train_data)} data nets, {len(train_clock)} clock nets")
    for kind, (count, total, r_new, c_new) in summary.items():
        r_old, c_old = platform_wire[kind]
        print(f"  placement {kind}: {count} nets, {total:.0f} um of Steiner length, "
              f"R {r_old:.3E} -> {r_new:.3E} kohm/um, C {c_old:.3E} -> {c_new:.3E} pF/um")
    for layer in LAYERS:
        r_old, c_old = platform_layers[layer]
        length = sum(lengths[layer][net] for net in all_train)
        print(f"  global route {layer}: {length:.0f} um, R {r_old:.3E} -> {r_layers[layer]:.3E} kohm/um, "
              f"C {c_old:.3E} -> {c_layers[layer]:.3E} pF/um")
    print("  free per-layer R fit, not used: " + ", ".join(f"{layer} {free_r[layer]:.3E}" for layer in LAYERS))

    # The same ratio over every net of the chip, for the placement estimate.
    every_net = read_spef(spefs["extraction"], None)
    every_placement = read_spef(spefs["placement"], None)
    clock_file = folder / "clock_nets.txt"
    if not clock_file.is_file():
        raise CorrelationError(f"{clock_file} is missing")
    clock_names = {name.replace("\\", "") for name in clock_file.read_text().split()}
    if not clock_names:
        raise CorrelationError("clock_nets.txt is empty")
    fit_lines.append("# every net of the chip, placement estimate")
    for kind in ("signal", "clock"):
        r_old, c_old = platform_wire[kind]
        nets = [net for net in every_net if net in every_placement and (net in clock_names) == (kind == "clock")]
        total = sum(every_placement[net][0] for net in nets) / c_old
        c_new = sum(every_net[net][0] for net in nets) / total
        r_new = sum(every_net[net][1] for net in nets) / total
        print(f"  every {kind} net: {len(nets)} nets, {total:.0f} um of Steiner length, "
              f"R {r_new:.3E} kohm/um, C {c_new:.3E} pF/um")
        fit_lines.append(f"set_wire_rc -{kind} -resistance {r_new:.5E} -capacitance {c_new:.5E}")
    if args.fit:
        args.fit.write_text("\n".join(fit_lines) + "\n")

    # per path: slack of each view, and the data nets' summed wire C and R
    rows = []
    for index, extraction in enumerate(paths["extraction"]):
        row = {"index": index, "end": extraction["end"], "start": extraction["start"]}
        for view in views:
            row[f"{view}_slack"] = paths[view][index]["slack"]
            row[f"{view}_arrival"] = paths[view][index]["arrival"]
            row[f"{view}_c"], row[f"{view}_r"] = net_sums(view, extraction, "data_nets")
        rows.append(row)

    print()
    header = f"{'#':>2} {'endpoint':42} " + " ".join(f"{v[:14]:>14}" for v in views)
    print("slack (data arrival), ns")
    print(header)
    for row in rows:
        print(f"{row['index']:2d} {row['end'][:42]:42} "
              + " ".join(f"{row[v + '_slack']:6.2f} ({row[v + '_arrival']:5.2f})" for v in views))
    print("data-path wire C (pF) / summed R (kohm)")
    for row in rows:
        print(f"{row['index']:2d} {row['end'][:42]:42} "
              + " ".join(f"{row[v + '_c']:6.3f}/{row[v + '_r']:6.2f}" for v in views))

    # residual: extraction minus estimate, per set of paths
    print()
    print("extraction minus estimate, slack (ns): mean, standard deviation, least, most, spread")
    residuals = {}
    sets = {"fit": rows[:args.train], "check": rows[args.train:], "all": rows}
    for view in views[1:]:
        for name, chosen in sets.items():
            delta = numpy.array([row["extraction_slack"] - row[f"{view}_slack"] for row in chosen])
            residuals[(view, name)] = (f"{chosen[0]['index']} to {chosen[-1]['index']}", delta.mean(), delta.std(),
                                       delta.min(), delta.max(), delta.max() - delta.min())
            print(f"  {view:24} {name:5} paths: " + " ".join(f"{value:7.3f}" for value in residuals[(view, name)][1:]))

    # every net of the chip with a long extracted wire
    print()
    print(f"wire C of every net over {LONG_NET_PF} pF extracted, estimate over extraction: "
          "nets, 10th percentile, median, 90th percentile")
    long_nets = {net: value for net, value in every_net.items() if value[0] > LONG_NET_PF}
    spreads = {}
    for view in views[1:]:
        estimate = read_spef(spefs[view], set(long_nets))
        ratios = numpy.array([estimate[net][0] / long_nets[net][0] for net in long_nets if net in estimate])
        spreads[view] = (len(ratios), *numpy.percentile(ratios, [10, 50, 90]))
        print(f"  {view:24} {spreads[view][0]:6d} {spreads[view][1]:6.2f} {spreads[view][2]:6.2f} {spreads[view][3]:6.2f}")

    if args.rst:
        write_rst(args.rst, rows, views, residuals, args.train, spreads)
    return 0


def short(name):
    name = re.sub(r"^u_core/", "", name)
    return name.replace("$_DFF_P_/D", "").replace("$_DFF_PN0_/Q", "")


def write_rst(path, rows, views, residuals, train, spreads):
    titles = {"extraction": "Extraction", "placement": "Placement", "global_route": "Global route",
              "placement_candidate": "Placement, new RC", "global_route_candidate": "Global route, new RC"}
    lines = [".. list-table:: Setup slack and, in parentheses, data arrival at the slow corner (ns)",
             "   :header-rows: 1", "",
             "   * - #", "     - Endpoint"]
    lines += [f"     - {titles[view]}" for view in views]
    for row in rows:
        lines.append(f"   * - {row['index']}")
        lines.append(f"     - ``{short(row['end'])}``")
        lines += [f"     - {row[view + '_slack']:.3f} ({row[view + '_arrival']:.2f})" for view in views]
    lines += ["", f".. list-table:: Data-path wire C (pF) and summed wire R (kohm), paths 0 to {train - 1}",
              "   :header-rows: 1", "",
              "   * - #"]
    lines += [f"     - {titles[view]}" for view in views]
    for row in rows[:train]:
        lines.append(f"   * - {row['index']}")
        lines += [f"     - {row[view + '_c']:.3f} / {row[view + '_r']:.2f}" for view in views]
    lines += ["", ".. list-table:: Extraction minus estimate, setup slack (ns)", "   :header-rows: 1", "",
              "   * - Estimate", "     - Paths", "     - Mean", "     - Deviation", "     - Least", "     - Most",
              "     - Spread"]
    for (view, name), (label, *values) in residuals.items():
        lines += [f"   * - {titles[view]}", f"     - {label}"] + [f"     - {value:.3f}" for value in values]
    lines += ["", f".. list-table:: Nets over {LONG_NET_PF} pF extracted, estimated over extracted wire C", "   :header-rows: 1", "",
              "   * - Estimate", "     - Nets", "     - 10th percentile", "     - Median", "     - 90th percentile"]
    for view, (count, low, middle, high) in spreads.items():
        lines += [f"   * - {titles[view]}", f"     - {count}", f"     - {low:.2f}", f"     - {middle:.2f}", f"     - {high:.2f}"]
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CorrelationError as error:
        print(f"rc_correlation: {error}", file=sys.stderr)
        sys.exit(1)
