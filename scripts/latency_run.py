#!/usr/bin/env python3
"""Bank read latency of every lane and bank, from the bench's latency run on the RTL or on final netlists."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = [
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
CELL_MODELS = [
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    KIT / "sg13g2_io/verilog/sg13g2_io.v",
]

BANKS = 8
LIMIT = 6
CLOCK_TO_OUTPUT_NS = 0.1

LATENCY_LINE = re.compile(r"^read latency lane (\d+) bank (\d+): (\d+) cycles$")
FIGURE_LINE = re.compile(r"^FIGURE bank_read_latency_cycles (\d+)$")


class CannotRun(Exception):
    pass


def package_lanes():
    text = (ROOT / "rtl/oleander_pkg.sv").read_text()
    found = re.search(r"\bLANES\s*=\s*(\d+)\s*;", text)
    if not found:
        raise CannotRun("LANES not found in rtl/oleander_pkg.sv")
    return int(found.group(1))


def judge(log, lanes):
    """Return the lane-by-bank table, the printed figure and every problem found in a run's log."""
    table = {}
    figure = None
    problems = []
    verdicts = []
    for line in log.splitlines():
        line = line.strip()
        if line.startswith("read latency"):
            found = LATENCY_LINE.match(line)
            if not found:
                problems.append(f"unparsed line: {line}")
                continue
            lane, bank, cycles = map(int, found.groups())
            if (lane, bank) in table:
                problems.append(f"lane {lane} bank {bank} printed twice")
            table[(lane, bank)] = cycles
        elif line.startswith("FIGURE bank_read_latency_cycles"):
            found = FIGURE_LINE.match(line)
            if not found or figure is not None:
                problems.append(f"unparsed or repeated figure line: {line}")
                continue
            figure = int(found.group(1))
        elif line.startswith("BENCH "):
            verdicts.append(line)
        elif line.startswith("%Error") or "$error" in line or "Assertion failed" in line:
            problems.append(f"simulator error: {line}")

    for lane in range(lanes):
        for bank in range(BANKS):
            cycles = table.get((lane, bank))
            if cycles is None:
                problems.append(f"lane {lane} bank {bank} missing")
            elif cycles == 0:
                problems.append(f"lane {lane} bank {bank} reads 0: the lane never read the bank")
            elif cycles > LIMIT:
                problems.append(f"lane {lane} bank {bank} takes {cycles} cycles, above {LIMIT}")
    extra = sorted(key for key in table if key[0] >= lanes or key[1] >= BANKS)
    if extra:
        problems.append(f"lane and bank out of range: {extra}")

    if figure is None:
        problems.append("no FIGURE bank_read_latency_cycles")
    elif table and figure != max(table.values()):
        problems.append(f"figure {figure} is not the largest line, {max(table.values())}")
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(v.startswith("BENCH FAIL") for v in verdicts):
        problems.append(f"bench verdict: {verdicts or 'none'}")
    return table, figure, problems


def gate_models(work, simulator):
    """Copy the kit's cell models into the build folder, edited for a zero-delay run."""
    work.mkdir(parents=True, exist_ok=True)
    copies = []
    for model in CELL_MODELS + SRAM_MODELS:
        copies.append(work / model.name)
        shutil.copyfile(model, copies[-1])

    # Give every flop and latch output a small delay. The clock tree is zero
    # delay here, so a register on a deep leaf would otherwise see the new
    # value of one on a shallow leaf in the same edge.
    cells = work / "sg13g2_stdcell.v"
    text = cells.read_text()
    modules = re.split(r"(?=^module )", text, flags=re.M)
    delayed = 0
    for index, module in enumerate(modules):
        if re.search(r"^\s*ihp_(dff|latch)", module, re.M):
            module, count = re.subn(r"^(\s*)buf \((Q|Q_N),", rf"\1buf #({CLOCK_TO_OUTPUT_NS}) (\2,", module, flags=re.M)
            modules[index] = module
            delayed += count
    if not delayed:
        raise CannotRun(f"no flop or latch output found to delay in {cells}")

    # Verilator leaves the specify blocks out, and with them the timing
    # checks' delayed copies of D, CLK and the rest, so drive those directly.
    text = "".join(modules)
    if simulator == "verilator":
        def copy_signals(found):
            names = [name.strip() for name in found.group(1).split(",")]
            return found.group(0) + "".join(f"\n\tassign {name} = {name[len('delayed_'):]};" for name in names)
        text, count = re.subn(r"^\s*wire\s+(delayed_[^;]*);", copy_signals, text, flags=re.M)
        if not count:
            raise CannotRun(f"no delayed timing-check signal found in {cells}")
    cells.write_text(text)

    # Verilator can't drive a chip input through an inout, so the pads get
    # their direction and the supply pins become inputs.
    if simulator == "verilator":
        pads = work / "sg13g2_io.v"
        modules = re.split(r"(?=^module )", pads.read_text(), flags=re.M)
        for index, module in enumerate(modules):
            if module.startswith("module sg13g2_IOPadIn "):
                module = re.sub(r"^(\s*)inout pad;", r"\1input pad;", module, flags=re.M)
            elif module.startswith("module sg13g2_IOPadOut"):
                module = re.sub(r"^(\s*)inout pad;", r"\1output pad;", module, flags=re.M)
            modules[index] = re.sub(r"^(\s*)inout (iovdd|iovss|vdd|vss);", r"\1input \2;", module, flags=re.M)
        pads.write_text("".join(modules))
    return copies


def build_and_run(sources, bench, out, simulator, period, threads, timeout):
    program = out / "bench"
    plusargs = ["+test=latency", f"+period_ns={period}"]
    if simulator == "verilator":
        build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-DFUNCTIONAL",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
                 "--x-initial", "unique", "--x-assign", "unique",
                 "--output-split", "20000", "--output-split-cfuncs", "2000",
                 "-j", str(threads), "--Mdir", str(out / "obj"), "--top-module", "oleander_tb",
                 "-o", str(program), *map(str, sources), *map(str, bench)]
        command = [str(program), *plusargs, "+verilator+rand+reset+2", "+verilator+seed+1"]
    else:
        build = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "oleander_tb", "-o", str(program),
                 *map(str, sources), *map(str, bench)]
        command = ["vvp", "-n", str(program), *plusargs]

    for tool in (build[0], "vvp" if simulator == "icarus" else None):
        if tool and not shutil.which(tool):
            raise CannotRun(f"{tool} not found")
    (out / "build.cmd").write_text(" ".join(build) + "\n")
    (out / "run.cmd").write_text(" ".join(command) + "\n")

    try:
        built = subprocess.run(build, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        (out / "build.log").write_text(built.stdout + built.stderr)
        if built.returncode:
            raise CannotRun(f"{build[0]} stopped with exit {built.returncode}, see {out / 'build.log'}")
        with open(out / "latency.log", "w") as log_file:
            ran = subprocess.run(command, cwd=ROOT, stdout=log_file, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        raise CannotRun(f"no end within {timeout} s: {' '.join(map(str, expired.cmd[:2]))}")
    log = (out / "latency.log").read_text()
    if ran.returncode:
        log += f"\nBENCH FAIL simulator exit {ran.returncode}\n"
    return log


def report(table, figure, lanes):
    lines = ["lane  " + "  ".join(f"bank {bank}" for bank in range(BANKS))]
    for lane in range(lanes):
        cells = [str(table.get((lane, bank), "-")).rjust(6) for bank in range(BANKS)]
        lines.append(f"{lane:>4}  " + "  ".join(cells))
    lines.append(f"bank_read_latency_cycles {figure if figure is not None else '-'}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", action="store_true", help="simulate the RTL of design.json")
    source.add_argument("--netlist", nargs=2, metavar=("CHIP", "LANE"), help="the chip's and the lane's final netlists")
    source.add_argument("--log", help="judge the log of an earlier run, and simulate nothing")
    parser.add_argument("--design", default="design.json",
                        help="design file whose bench (and RTL, with --rtl) is run, such as an ECO's patched copy's")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--out", default="build/latency/run", help="build folder, emptied first")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the build, and again for the run")
    args = parser.parse_args()

    try:
        lanes = package_lanes()
        if args.log:
            path = Path(args.log)
            if not path.is_file():
                raise CannotRun(f"{path} not found")
            log = path.read_text()
        else:
            design_file = ROOT / args.design
            if not design_file.is_file():
                raise CannotRun(f"{design_file} not found")
            design = json.loads(design_file.read_text())
            period = design["clocks"][0]["period_ns"]
            bench = [ROOT / name for name in design["bench"]["files"]]
            out = ROOT / args.out
            if out.exists():
                shutil.rmtree(out)
            out.mkdir(parents=True)
            if args.rtl:
                sources = [ROOT / name for name in design["files"]]
            else:
                sources = [Path(name).resolve() for name in args.netlist]
            missing = [str(path) for path in sources + CELL_MODELS + SRAM_MODELS + bench if not path.is_file()]
            if missing:
                raise CannotRun(f"missing files: {' '.join(missing)}")
            models = gate_models(out / "models", args.simulator)
            log = build_and_run(models + sources, bench, out, args.simulator, period, args.threads, args.timeout)
    except CannotRun as reason:
        print(f"LATENCY FAIL: {reason}")
        sys.exit(2)

    table, figure, problems = judge(log, lanes)
    print(report(table, figure, lanes))
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print("LATENCY FAIL")
        sys.exit(1)
    print("LATENCY PASS")


if __name__ == "__main__":
    main()
