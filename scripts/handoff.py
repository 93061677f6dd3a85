#!/usr/bin/env python3
"""Steps of `make handoff` that are not tool sessions."""
import argparse
import hashlib
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORNERS = ("slow", "typ", "fast")


class HandoffError(Exception):
    pass


def read_tsv(path, columns):
    path = pathlib.Path(path)
    if not path.is_file():
        raise HandoffError(f"{path} not found")
    rows = []
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise HandoffError(f"{path}: header is not {' '.join(columns)}")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise HandoffError(f"{path}:{number}: {len(fields)} fields, not {len(columns)}")
        rows.append(dict(zip(columns, fields)))
    return rows


# GDS

def check_gds(report, layout):
    """The sealed and filled GDS must come from this variant's routed layout."""
    report = pathlib.Path(report)
    if not report.is_file():
        raise HandoffError(f"{report} not found")
    first = report.read_text().splitlines()[:1]
    match = re.match(r"input (\S+), top ([^\s,]+)", first[0]) if first else None
    if not match:
        raise HandoffError(f"{report}: no 'input ..., top ...' line")
    source = pathlib.Path(match.group(1)).resolve()
    if source != pathlib.Path(layout).resolve():
        raise HandoffError(f"{report}: the GDS was made from {source}, not {pathlib.Path(layout).resolve()}")
    gds = report.parent / f"{match.group(2)}.gds"
    if not gds.is_file():
        raise HandoffError(f"{gds} not found")
    if gds.stat().st_mtime < source.stat().st_mtime:
        raise HandoffError(f"{gds} is older than {source}")
    print(f"handoff: {gds} was made from {source}")


# constraints for the timing models

def model_sdc(source, target):
    """A copy of an SDC without set_driving_cell, for write_timing_model."""
    source = pathlib.Path(source)
    lines = source.read_text().splitlines()
    kept = [line for line in lines if not re.match(r"\s*set_driving_cell\b", line)]
    removed = len(lines) - len(kept)
    if removed == 0:
        raise HandoffError(f"{source} has no set_driving_cell")
    if any("set_driving_cell" in line for line in kept):
        raise HandoffError(f"{source}: set_driving_cell inside another command")
    header = f"# {source.name} without set_driving_cell, written by scripts/handoff.py for the timing models"
    pathlib.Path(target).write_text("\n".join([header] + kept) + "\n")
    print(f"handoff: {target}, {removed} set_driving_cell line(s) left out")


def readback_top(netlist, module, cell, target):
    """A one-instance top for the timing model, with the chip's own ports."""
    text = pathlib.Path(netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        raise HandoffError(f"{netlist}: no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", body, re.M)
    if not ports:
        raise HandoffError(f"{netlist}: module {module} declares no port")
    names = [name for _, _, name in ports]
    lines = [f"// Top for reading back the {cell} timing model, written by scripts/handoff.py",
             f"module readback_top ({', '.join(names)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width.strip() + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {cell} model (\n    {connections});", "endmodule", ""]
    pathlib.Path(target).write_text("\n".join(lines))
    print(f"handoff: {target}, {len(names)} ports")


# read-back of the timing models

READBACK_COLUMNS = ["corner", "interface", "port", "clock", "check", "model_ns", "flat_ns",
                    "difference_ns", "flat_endpoint", "result"]


def report_name(stem, port, check):
    """The name that flow/handoff/figures.tcl gives a path's report."""
    return f"{stem}_{port.replace('[', '_').replace(']', '')}_{check}.json"


def path_figure(report, check):
    """A port's figure from its worst path, in the form of the model's arcs (ns).

    setup          data arrival - capture clock latency + setup time
    hold           capture clock latency - data arrival + hold time
    clock_to_out   output arrival - launching clock edge
    """
    report = pathlib.Path(report)
    if not report.is_file():
        raise HandoffError(f"{report} not found")
    try:
        checks = json.loads(report.read_text())["checks"]
    except (ValueError, KeyError) as error:
        raise HandoffError(f"{report}: not a JSON path report ({error})")
    if len(checks) != 1:
        raise HandoffError(f"{report}: {len(checks)} paths, not 1")
    path = checks[0]
    try:
        # The arrival at the port is read from the last point, since a
        # max_delay -ignore_clock_latency path leaves the launching clock's
        # latency out of data_arrival_time.
        source = path.get("source_clock_path") or path["source_path"]
        launch = source[0]["arrival"]
        arrival = path["source_path"][-1]["arrival"] - launch
        if check == "clock_to_out":
            figure = arrival
        else:
            capture = path["target_clock_path"]
            latency = capture[-1]["arrival"] - capture[0]["arrival"]
            margin = path["margin"]
            figure = arrival - latency + margin if check == "setup" else latency - arrival + margin
    except (KeyError, IndexError, TypeError) as error:
        raise HandoffError(f"{report}: no {error} in the {check} path")
    return figure * 1e9, path["endpoint"]


def compare(comparisons, work, tolerance, target):
    """Model figure against flat figure for each listed port, at each corner."""
    wanted = read_tsv(comparisons, ["# interface", "port", "clock", "check"])
    if not wanted:
        raise HandoffError(f"{comparisons} lists no comparison")
    work = pathlib.Path(work)
    rows = []
    failed = 0
    for corner in CORNERS:
        for item in wanted:
            port, clock, check = item["port"], item["clock"], item["check"]
            model, _ = path_figure(work / report_name(f"model_{corner}", port, check), check)
            flat, endpoint = path_figure(work / report_name(f"flat_{corner}", port, check), check)
            difference = model - flat
            result = "pass" if abs(difference) <= tolerance else "FAIL"
            failed += result == "FAIL"
            rows.append([corner, item["# interface"], port, clock, check, f"{model:.3f}", f"{flat:.3f}",
                         f"{difference:+.3f}", endpoint, result])
    lines = [f"# timing models read back against the flat chip, tolerance {tolerance:.3f} ns",
             "\t".join(READBACK_COLUMNS)] + ["\t".join(row) for row in rows]
    pathlib.Path(target).write_text("\n".join(lines) + "\n")
    worst = max(abs(float(row[7])) for row in rows)
    print(f"handoff: {len(rows)} comparisons, worst difference {worst:.3f} ns, {failed} over {tolerance:.3f} ns")
    if failed:
        raise HandoffError(f"{failed} model figures differ from the flat chip by more than {tolerance:.3f} ns")


# manifest

def git(*args):
    result = subprocess.run(["git", "-C", str(ROOT), *args], capture_output=True, text=True)
    if result.returncode:
        raise HandoffError(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def manifest(views, folder, run, variant, target):
    """Every listed view with its size, hash, source, run and commit; nothing unlisted."""
    folder = pathlib.Path(folder)
    listed = read_tsv(views, ["# file", "source"])
    if not listed:
        raise HandoffError(f"{views} lists no file")
    names = [row["# file"] for row in listed]
    if len(set(names)) != len(names):
        raise HandoffError(f"{views} lists a file twice")

    missing = [name for name in names if not (folder / name).is_file()]
    if missing:
        raise HandoffError(f"missing in {folder}: {', '.join(missing)}")
    empty = [name for name in names if (folder / name).stat().st_size == 0]
    if empty:
        raise HandoffError(f"empty in {folder}: {', '.join(empty)}")
    skipped = {pathlib.Path(target).resolve()}
    present = {str(path.relative_to(folder)) for path in folder.rglob("*")
               if path.is_file() and path.relative_to(folder).parts[0] != "work" and path.resolve() not in skipped}
    unlisted = sorted(present - set(names))
    if unlisted:
        raise HandoffError(f"not in {views}: {', '.join(unlisted)}")

    commit = git("rev-parse", "HEAD").strip()
    dirty = "dirty" if git("status", "--porcelain").strip() else "clean"
    lines = [f"# hand-off views of run {run}, commit {commit} ({dirty} tree)",
             "\t".join(["file", "bytes", "sha256", "source", "run", "commit", "tree"])]
    total = 0
    for row in listed:
        path = folder / row["# file"]
        size = path.stat().st_size
        total += size
        source = row["source"].replace("{variant}", variant)
        lines.append("\t".join([row["# file"], str(size), sha256(path), source, run, commit, dirty]))
    pathlib.Path(target).write_text("\n".join(lines) + "\n")
    print(f"handoff: {target}, {len(listed)} files, {total} bytes, run {run}, commit {commit[:12]} ({dirty})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("check-gds")
    step.add_argument("--report", required=True)
    step.add_argument("--layout", required=True)

    step = steps.add_parser("model-sdc")
    step.add_argument("source")
    step.add_argument("target")

    step = steps.add_parser("readback-top")
    step.add_argument("--netlist", required=True)
    step.add_argument("--module", required=True)
    step.add_argument("--cell", required=True)
    step.add_argument("target")

    step = steps.add_parser("compare")
    step.add_argument("--comparisons", required=True)
    step.add_argument("--work", required=True)
    step.add_argument("--tolerance", type=float, required=True)
    step.add_argument("target")

    step = steps.add_parser("manifest")
    step.add_argument("--views", required=True)
    step.add_argument("--folder", required=True)
    step.add_argument("--run", required=True)
    step.add_argument("--variant", required=True)
    step.add_argument("target")

    args = parser.parse_args()
    try:
        if args.step == "check-gds":
            check_gds(args.report, args.layout)
        elif args.step == "model-sdc":
            model_sdc(args.source, args.target)
        elif args.step == "readback-top":
            readback_top(args.netlist, args.module, args.cell, args.target)
        elif args.step == "compare":
            compare(args.comparisons, args.work, args.tolerance, args.target)
        else:
            manifest(args.views, args.folder, args.run, args.variant, args.target)
    except HandoffError as error:
        print(f"handoff ERROR: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
