#!/usr/bin/env python3
"""Copy the frozen design's sources and apply an ECO patch to the copy."""

import argparse
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# what the patch may change: sources, bench, model, constraints and the design file
COPIED = ["rtl", "tb", "model", "design.json", "flow/constraints"]


def prefixed(path: str, folder: Path) -> str:
    """A design.json path, moved into the copy where the copy holds it."""
    if (ROOT / folder / path).exists():
        return str(folder / path)
    return path


def write_design(folder: Path):
    design_file = ROOT / folder / "design.json"
    design = json.loads(design_file.read_text())
    design["files"] = [prefixed(path, folder) for path in design["files"]]
    design["bench"]["files"] = [prefixed(path, folder) for path in design["bench"]["files"]]
    design["model"] = prefixed(design["model"], folder)
    design["flow"]["sdc"] = [prefixed(path, folder) for path in design["flow"]["sdc"]]
    design_file.write_text(json.dumps(design, indent=2) + "\n")


def digest(copy: Path) -> str:
    sha = hashlib.sha256()
    for path in sorted(copy.rglob("*")):
        if path.is_file() and path.name != "SOURCES.sha256":
            sha.update(str(path.relative_to(copy)).encode())
            sha.update(path.read_bytes())
    return sha.hexdigest()


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="patch for patch -p1")
    parser.add_argument("--out", required=True, help="the copy's folder, under build/")
    args = parser.parse_args(argv)

    # Paths in the copy's design.json count from the project's root, as
    # signoff reads them, so the copy is named by its path under build/.
    folder = Path(args.out)
    if folder.is_absolute() or folder.parts[0] != "build" or ".." in folder.parts:
        print(f"eco_copy: {args.out} is not a relative path under build/", file=sys.stderr)
        return 2
    copy = ROOT / folder
    patch = Path(args.patch).resolve()
    if not patch.is_file():
        print(f"eco_copy: no patch {args.patch}", file=sys.stderr)
        return 2

    # fresh copy
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    for name in COPIED:
        source = ROOT / name
        if source.is_dir():
            shutil.copytree(source, copy / name)
        else:
            shutil.copy2(source, copy / name)

    # A patch that does not apply whole stops here, with patch's own lines.
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                             "-d", str(copy), "-i", str(patch)],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or list(copy.rglob("*.rej")):
        print(result.stderr, end="", file=sys.stderr)
        print(f"eco_copy: {args.patch} does not apply to this checkout", file=sys.stderr)
        return 1

    write_design(folder)
    (copy / "SOURCES.sha256").write_text(digest(copy) + "\n")
    print(f"eco_copy: {args.patch} applied in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
