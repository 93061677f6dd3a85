#!/usr/bin/env python3
"""Flat timing of the chip with the lane's netlist and parasitics in every lane, in each mode at each corner."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"
TOP_RESULTS = ROOT / "build/oleander/results/ihp-sg13g2/oleander/eco"
LANE_RESULTS = ROOT / "build/lane/results/ihp-sg13g2/lane/base"

# The standard cells are the flow's platform copy, which the flow and sign-off
# read. The kit's own copy is a later release with pin capacitance ranges. On
# the paths that run flat-r15-2 compared it read hold 18 to 34 ps tighter.
CELL_LIBERTY = {
    "slow": "sg13g2_stdcell_slow_1p08V_125C.lib",
    "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib",
}
LIBERTY = {
    "slow": ["sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
             "sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib",
             "sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib"],
    "fast": ["sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib",
             "sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib",
             "sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib"],
}

# Sign-off times the slow corner at maximum and the fast corner at minimum RC,
# which for this kit is the flow's extraction with its capacitance 12% above
# or below nominal and the resistance as extracted. Each corner reads a copy
# of both SPEFs with the capacitance unit scaled to match.
CORNER_CAPACITANCE = {"slow": 1.12, "fast": 0.88}
C_UNIT = re.compile(r"^\*C_UNIT\s+(\d+(?:\.\d*)?)\s+(FF|PF)\s*$")

# The final netlists leave out physical-only cells, which the SPEF still
# names. Diodes are put back, and a bond pad, which has no timing, is passed over.
DIODE = "sg13g2_antennanp"
BOND_PAD = "bondpad_70x70"
SPEF_MISSING = re.compile(r"^Warning 16(?:48|50): (\S+) line \d+, (?:instance|net) ([^:\s]+)(?::\S+)? not found\.$")

RESULT = re.compile(r"^FLAT RESULT (setup|hold) (all|from_lane|into_lane) (?:none|(-?\d+\.\d+) (\S+) (\S+))$")
UNANNOTATED = re.compile(r"^FLAT UNANNOTATED (unannotated|partially) (top|lane) (\d+) (\S+)$")
# OpenSTA finds no common period for core_clk (9.765625 ns) and host_clk
# (40 ns). Every path between them is bounded by set_max_delay and has no
# hold check, so the warning changes no result.
KNOWN = [re.compile(r"^Warning 1010: No common period was found between clocks (core_clk and host_clk|host_clk and core_clk)\.$"),
         re.compile(r"^FLAT LANE \S+$"),
         re.compile(r"^FLAT DIODES \d+$"),
         re.compile(r"^FLAT SPEF \S+$"),
         re.compile(r"^FLAT NEEDS NO PARASITICS \d+ \d+$"),
         re.compile(r"^FLAT UNLINKED .*$")]


class InputError(Exception):
    pass


PATH_FIELD = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (\S+)")
PATH_SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)$")


def path_list(report):
    """Slack, group, startpoint and endpoint of every path in a report_checks report, worst first."""
    if not report.is_file():
        raise InputError(f"{report}: not written")
    paths = []
    fields = {}
    for line in report.read_text().splitlines():
        match = PATH_FIELD.match(line)
        if match:
            fields[match.group(1)] = match.group(2)
            continue
        match = PATH_SLACK.match(line)
        if match:
            if len(fields) != 4:
                raise InputError(f"{report}: a slack without its path's start, end, group and type")
            paths.append((float(match.group(1)), fields["Path Group"], fields["Startpoint"], fields["Endpoint"]))
            fields = {}
    if fields or not paths:
        raise InputError(f"{report}: no complete path")
    return sorted(paths, key=lambda path: path[0])


def stop(message):
    print(f"FLAT TIMING ERROR: {message}", file=sys.stderr)
    sys.exit(2)


def physical_cells(spef):
    """Diode pins (instance, pin, master, net) and bond pad instances that the SPEF names."""
    names = {}
    diodes = []
    pads = set()
    net = None
    in_map = False

    # OpenSTA keeps the escape only before a divider, a bracket or an escape
    def resolve(name):
        name = names.get(name[1:], name) if name.startswith("*") else name
        return re.sub(r"\\(.)", lambda match: match.group(0) if match.group(1) in "/[]\\" else match.group(1), name)

    with open(spef, errors="replace") as text:
        for line in text:
            if not line.startswith("*"):
                continue
            fields = line.split()
            if fields[0] in ("*NAME_MAP", "*PORTS", "*D_NET"):
                in_map = fields[0] == "*NAME_MAP"
            if in_map and len(fields) == 2:
                names[fields[0][1:]] = fields[1]
            elif fields[0] == "*D_NET":
                net = resolve(fields[1])
            elif fields[0] == "*I" and len(fields) >= 5 and fields[3] == "*D" and fields[4] in (DIODE, BOND_PAD):
                instance, _, pin = fields[1].rpartition(":")
                if fields[4] == DIODE:
                    diodes.append((resolve(instance), pin, DIODE, net))
                else:
                    pads.add(resolve(instance))
    return diodes, pads


def corner_spef(source, scale, target):
    """A copy of an extraction with its capacitance unit scaled for one corner."""
    target.parent.mkdir(parents=True, exist_ok=True)
    with open(source, "rb") as text, open(target, "wb") as copy:
        for line in text:
            match = C_UNIT.match(line.decode("ascii", "replace"))
            if match:
                copy.write(f"*C_UNIT {float(match.group(1)) * scale:g} {match.group(2)}\n".encode())
                shutil.copyfileobj(text, copy)
                return
            if line.startswith((b"*C_UNIT", b"*NAME_MAP", b"*PORTS", b"*D_NET")):
                raise InputError(f"{source}: no '*C_UNIT N FF' or '*C_UNIT N PF' line in the header, "
                                 f"first '{line.decode('ascii', 'replace').strip()}'")
            copy.write(line)
    raise InputError(f"{source}: no '*C_UNIT' line")


def run_session(args, mode, corner, sdc, liberty, netlists, spefs, physical, folder):
    folder.mkdir(parents=True, exist_ok=True)
    diode_files = []
    for spef, level in zip(spefs, ("top", "lane")):
        diode_files.append("")
        if spef:
            diode_files[-1] = str(folder / f"{level}_diodes.txt")
            Path(diode_files[-1]).write_text("".join(" ".join(diode) + "\n" for diode in physical[spef][0]))
    env = dict(os.environ,
               FLAT_TOP=args.design,
               FLAT_NETLISTS=" ".join(map(str, netlists)),
               FLAT_LIBERTY=" ".join(map(str, liberty)),
               FLAT_SDC=str(sdc),
               FLAT_REPORTS=str(folder),
               FLAT_TOP_SPEF=str(spefs[0] or ""),
               FLAT_LANE_MASTER=args.lane_master if args.level == "chip" else "",
               FLAT_LANE_SPEF=str(spefs[1] or ""),
               FLAT_TOP_DIODES=diode_files[0],
               FLAT_LANE_DIODES=diode_files[1],
               FLAT_UNEXTRACTED="1" if args.no_top_spef else "0",
               FLAT_PATH_COUNT=str(args.paths))
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SCRIPT)]
    start = time.monotonic()
    try:
        done = subprocess.run(command, env=env, capture_output=True, text=True, timeout=args.timeout, cwd=ROOT)
    except FileNotFoundError:
        raise InputError("sta is not on the PATH")
    except subprocess.TimeoutExpired:
        raise InputError(f"{mode} {corner}: sta ran past {args.timeout} s")
    seconds = time.monotonic() - start
    (folder / "sta.log").write_text(done.stdout + done.stderr)

    errors = [line for line in (done.stdout + done.stderr).splitlines() if line.startswith("FLAT ERROR")]
    if errors or done.returncode != 0:
        raise InputError(f"{mode} {corner}: " + ("; ".join(errors) or f"sta stopped with code {done.returncode}")
                         + f" (log {folder / 'sta.log'})")

    results = {}
    missing = {}
    lanes = []
    passed_over = 0
    unparsed = []
    pads = {str(spef): physical[spef][1] for spef in spefs if spef}
    for line in (done.stdout + done.stderr).splitlines():
        if not line.strip():
            continue
        match = RESULT.match(line)
        if match:
            check, scope, slack, endpoint, startpoint = match.groups()
            results[check, scope] = None if slack is None else (float(slack), endpoint, startpoint)
            continue
        match = UNANNOTATED.match(line)
        if match:
            section, side, count, first = match.groups()
            missing[section, side] = (int(count), first)
            continue
        match = SPEF_MISSING.match(line)
        if match and match.group(2) in pads.get(match.group(1), ()):
            passed_over += 1
            continue
        if line.startswith("FLAT LANE "):
            lanes.append(line.split()[2])
        if line == "FLAT DONE" or any(pattern.match(line) for pattern in KNOWN):
            continue
        unparsed.append(line)
    if unparsed:
        raise InputError(f"{mode} {corner}: {len(unparsed)} unparsed lines from sta, first: {unparsed[0]}")
    if "FLAT DONE" not in done.stdout.splitlines():
        raise InputError(f"{mode} {corner}: sta stopped before the end of the script")

    scopes = ["all"] + (["from_lane", "into_lane"] if args.level == "chip" else [])
    for check in ("setup", "hold"):
        for scope in scopes:
            if (check, scope) not in results:
                raise InputError(f"{mode} {corner}: no {check} {scope} result")
            if results[check, scope] is None:
                raise InputError(f"{mode} {corner}: no constrained {check} path ({scope})")
    if args.level == "chip" and len(lanes) != args.lanes:
        raise InputError(f"{mode} {corner}: {len(lanes)} lane instances, expected {args.lanes}")

    # Without the top's file only a lane's own drivers must be annotated in whole.
    for (section, side), (count, first) in missing.items():
        if args.no_top_spef and (side == "top" or section == "partially"):
            continue
        raise InputError(f"{mode} {corner}: {count} drivers ({section}, {side}) without parasitics, first {first}"
                         f" ({folder / 'parasitics.rpt'})")
    return results, seconds, passed_over


def session_paths(args, mode, corner, results):
    """Lines of paths.txt for one session. The worst path of each report must be the one that sta gave."""
    lines = []
    scopes = ["all"] + (["from_lane", "into_lane"] if args.level == "chip" else [])
    for check in ("setup", "hold"):
        for scope in scopes:
            name = check if scope == "all" else f"{check}_{scope}"
            paths = path_list(args.out / mode / corner / f"{name}.rpt")
            if abs(paths[0][0] - results[check, scope][0]) > 0.0015:
                raise InputError(f"{mode} {corner}: worst {name} path at {paths[0][0]:.3f} ns in the report, "
                                 f"{results[check, scope][0]:.4f} ns from sta")
            for slack, group, start, end in paths:
                lines.append(f"{mode:<6} {corner:<6} {name:<15} {slack:9.3f}  {group:<12} {start} -> {end}")
    return lines


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exit status: 0 every slack met, 1 a negative slack, 2 a missing or bad input or a failed run, "
               "3 no negative slack but the top unextracted (--no-top-spef).")
    parser.add_argument("--level", choices=["chip", "lane"], default="chip",
                        help="lane: the lane alone, with its own netlist, parasitics and SDC")
    parser.add_argument("--top-netlist", type=Path, default=TOP_RESULTS / "6_final.v")
    parser.add_argument("--top-spef", type=Path, default=TOP_RESULTS / "6_final.spef")
    parser.add_argument("--lane-netlist", type=Path, default=LANE_RESULTS / "6_final.v")
    parser.add_argument("--lane-spef", type=Path, default=LANE_RESULTS / "6_final.spef")
    parser.add_argument("--no-top-spef", action="store_true",
                        help="development only: time the top's wires as zero and mark every result unextracted")
    parser.add_argument("--lane-master", default="lane")
    parser.add_argument("--lanes", type=int, default=4, help="lane instances expected at the top")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", choices=sorted(LIBERTY), default=["slow", "fast"])
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of a mode (default flow/constraints/DESIGN_MODE.sdc)")
    parser.add_argument("--out", type=Path, default=ROOT / "build/flat_timing")
    parser.add_argument("--paths", type=int, default=10, help="paths reported in each path group")
    parser.add_argument("--path-list", action="store_true",
                        help="also write paths.txt, a line for each reported path, worst first in each report")
    parser.add_argument("--threads", type=int, choices=range(1, 5), default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each mode and corner")
    args = parser.parse_args()

    if args.level == "lane":
        if args.no_top_spef:
            parser.error("--no-top-spef applies to the chip only")
        args.design = args.lane_master
        netlists = [args.lane_netlist]
        spefs = (args.lane_spef, None)
    else:
        args.design = "oleander"
        netlists = [args.top_netlist, args.lane_netlist]
        spefs = (None if args.no_top_spef else args.top_spef, args.lane_spef)

    sdc = {mode: ROOT / f"flow/constraints/{args.design}_{mode}.sdc" for mode in args.modes}
    for item in args.sdc:
        mode, _, file = item.partition("=")
        if mode not in sdc or not file:
            parser.error(f"--sdc {item}: give MODE=FILE for one of {' '.join(args.modes)}")
        sdc[mode] = Path(file)

    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"
    liberty = {corner: [platform / CELL_LIBERTY[corner], *[kit / name for name in LIBERTY[corner]]]
               for corner in args.corners}
    inputs = [*netlists, *[spef for spef in spefs if spef], *sdc.values()]
    inputs += [file for files in liberty.values() for file in files]
    missing = [str(file) for file in inputs if not file.is_file()]
    if missing:
        stop(f"not found: {' '.join(missing)}")

    physical = {spef: physical_cells(spef) for spef in spefs if spef}
    rows = []
    notes = []
    listed = []
    failed = False
    try:
        corner_spefs = {}
        corner_physical = dict(physical)
        for corner in args.corners:
            copies = []
            for spef, name in zip(spefs, (args.design, args.lane_master)):
                if spef:
                    copy = args.out / "parasitics" / f"{name}_{corner}.spef"
                    corner_spef(spef, CORNER_CAPACITANCE[corner], copy)
                    corner_physical[copy] = physical[spef]
                    spef = copy
                copies.append(spef)
            corner_spefs[corner] = tuple(copies)

        for mode in args.modes:
            for corner in args.corners:
                results, seconds, passed_over = run_session(args, mode, corner, sdc[mode], liberty[corner], netlists,
                                                            corner_spefs[corner], corner_physical,
                                                            args.out / mode / corner)
                notes.append(f"{mode} {corner}: {seconds:.0f} s, {passed_over} SPEF warnings on bond pads passed over")
                if args.path_list:
                    listed.extend(session_paths(args, mode, corner, results))
                for check in ("setup", "hold"):
                    slack, endpoint, _ = results[check, "all"]
                    crossing = [results[check, scope] for scope in ("from_lane", "into_lane")
                                if (check, scope) in results]
                    cross = min(value[0] for value in crossing) if crossing else None
                    worst = min([slack] + ([cross] if crossing else []))
                    if worst < 0:
                        failed = True
                        status = "VIOLATED"
                    else:
                        status = "met"
                    if args.no_top_spef:
                        status += ", unextracted"
                    rows.append((mode, corner, check, slack, endpoint, cross, status))
    except InputError as error:
        stop(error)

    header = f"{'mode':<6} {'corner':<6} {'check':<5} {'slack (ns)':>10} {'crossing (ns)':>13}  {'status':<22} endpoint"
    lines = [header]
    for mode, corner, check, slack, endpoint, cross, status in rows:
        crossing = f"{cross:13.3f}" if cross is not None else f"{'-':>13}"
        lines.append(f"{mode:<6} {corner:<6} {check:<5} {slack:10.3f} {crossing}  {status:<22} {endpoint}")
    for spef, (diodes, pads) in physical.items():
        lines.append(f"{spef}: {len(diodes)} antenna diodes put back, {len(pads)} bond pads")
    lines.append("parasitics: " + ", ".join(f"{corner} at {CORNER_CAPACITANCE[corner]:g} times the extracted capacitance"
                                            for corner in args.corners))
    lines.append("standard cells: " + ", ".join(str(liberty[corner][0]) for corner in args.corners))
    lines += notes
    if args.no_top_spef:
        lines.append("unextracted: the top's wires are timed as zero, so this is no sign-off result")
    verdict = "FAIL" if failed else ("UNEXTRACTED" if args.no_top_spef else "PASS")
    lines.append(f"FLAT TIMING {verdict}")
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    if args.path_list:
        header = f"{'mode':<6} {'corner':<6} {'report':<15} {'slack (ns)':>9}  {'group':<12} startpoint -> endpoint"
        (args.out / "paths.txt").write_text("\n".join([header] + listed) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 3 if args.no_top_spef else 0)


if __name__ == "__main__":
    main()
