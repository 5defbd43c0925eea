#!/usr/bin/env python3
"""Write a copy of the RTL whose core builds the correction lanes with one lane

The copy holds every file of design.json. In decoupage_core.sv the lane count of the correction_lanes instance becomes 1,
on its own line, so every other line keeps its number. With --patch, a patch of the RTL is applied to the copy first,
with no fuzz and at its own lines. The script stops unless the instance and its lane count are found exactly once.
"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORE = "rtl/decoupage_core.sv"
INSTANCE = "correction_lanes #("
TWO_LANES = ".LANES (2)"
ONE_LANE = ".LANES (1)"


def fail(message):
    print(f"one-lane: FAIL {message}")
    sys.exit(1)


def set_one_lane(path):
    lines = path.read_text().splitlines(keepends=True)
    instances = [number for number, line in enumerate(lines) if line.strip() == INSTANCE]
    counts = [number for number, line in enumerate(lines) if ".LANES" in line]
    if len(instances) != 1:
        fail(f"{CORE} has {len(instances)} lines '{INSTANCE}', not 1")
    if counts != [instances[0] + 1] or lines[counts[0]].strip() != TWO_LANES:
        fail(f"{CORE} does not set the lane count as '{TWO_LANES}' on the line after '{INSTANCE}' alone")
    lines[counts[0]] = lines[counts[0]].replace(TWO_LANES, ONE_LANE)
    path.write_text("".join(lines))
    return counts[0] + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", type=Path, help="folder of the copy; its rtl/ is written anew")
    parser.add_argument("--patch", type=Path, help="a patch of the RTL to apply to the copy")
    arguments = parser.parse_args()

    files = json.loads((ROOT / "design.json").read_text())["files"]
    if CORE not in files:
        fail(f"design.json does not list {CORE}")
    copy = arguments.copy.resolve()
    if (copy / "rtl").exists():
        shutil.rmtree(copy / "rtl")
    for name in files:
        target = copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, target)

    if arguments.patch:
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-i",
                                 str(arguments.patch.resolve())], cwd=copy, capture_output=True, text=True)
        if result.returncode != 0 or "offset" in result.stdout:
            fail(f"{arguments.patch} does not apply at its own lines: {result.stdout.strip()} {result.stderr.strip()}")
        print(f"one-lane: {arguments.patch} applied to the copy in {copy}")

    line = set_one_lane(copy / CORE)
    print(f"one-lane: {copy / CORE} line {line} sets {ONE_LANE}")


if __name__ == "__main__":
    main()
