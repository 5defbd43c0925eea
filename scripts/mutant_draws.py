#!/usr/bin/env python3
"""Mutant draws summary"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

SURVIVOR = re.compile(r"^survivor (\d+) \((all|control)\): (\S+?):(\d+): (.*)$")
COUNT = re.compile(r"(\d+) of (\d+) caught")


def fail(message):
    print(f"mutant-draws: FAIL {message}")
    sys.exit(1)


# Read one draw's report
def read_draw(folder):
    report_path = folder / "report.json"
    if not report_path.is_file():
        fail(f"no report in {folder}")
    try:
        report = json.loads(report_path.read_text())
        check = report["checks"]["mutants"]
        items = {item["name"]: item for item in check["items"]}
        notes = check.get("notes", [])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{report_path} cannot be read: {error}")
    # A check that failed only under a pending row ends as open, and its items still say pass or fail
    if check.get("status") not in ("pass", "fail", "open"):
        fail(f"{folder.name}: the mutant check ended as {check.get('status')}")

    counts = {}
    for draw in ("all", "control"):
        if draw not in items:
            fail(f"{folder.name}: no '{draw}' item in the report")
        match = COUNT.search(items[draw]["text"])
        if not match:
            fail(f"{folder.name}: cannot read '{items[draw]['text']}'")
        counts[draw] = (int(match.group(1)), int(match.group(2)), items[draw]["status"])

    survivors = []
    for note in notes:
        if not note.startswith("survivor"):
            continue
        match = SURVIVOR.match(note)
        if not match:
            fail(f"{folder.name}: cannot read the note '{note}'")
        number, draw, path, line, change = match.groups()
        survivors.append({"number": int(number), "draw": draw, "file": Path(path).name, "line": int(line),
                          "change": change})
    listed = {draw: sum(1 for survivor in survivors if survivor["draw"] == draw) for draw in ("all", "control")}
    return counts, survivors, listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("seeds", nargs="+")
    arguments = parser.parse_args()

    rows = []
    misses = []
    for seed in arguments.seeds:
        folder = arguments.folder / seed
        counts, survivors, listed = read_draw(folder)
        caught_all, total_all, status_all = counts["all"]
        caught_control, total_control, status_control = counts["control"]
        verdict = "meets" if status_all == "pass" and status_control == "pass" else "misses"
        print(f"mutant-draws: draw {seed}: all {caught_all} of {total_all}, "
              f"control {caught_control} of {total_control}, {verdict} the bars")
        if verdict == "misses":
            misses.append(seed)
        for survivor in survivors:
            print(f"    {survivor['draw']:8s} {survivor['file']}:{survivor['line']}: {survivor['change']}")
            rows.append({"seed": seed, **survivor})
        if not survivors and (caught_all < total_all or caught_control < total_control):
            print(f"    (survivors not listed in the report: {total_all - caught_all} and "
                  f"{total_control - caught_control}, notes give {listed['all']} and {listed['control']})")

    # Write every survivor
    table = arguments.folder / "survivors.csv"
    with table.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, ["seed", "number", "draw", "file", "line", "change"])
        writer.writeheader()
        writer.writerows(rows)
    print(f"mutant-draws: {len(rows)} survivors written to {table}")

    if misses:
        print(f"mutant-draws: FAIL {len(misses)} draws miss the bars: {' '.join(misses)}")
        sys.exit(1)
    print("mutant-draws: PASS every draw meets the bars")


if __name__ == "__main__":
    main()
