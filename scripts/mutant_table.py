#!/usr/bin/env python3
"""Mutant survivors table"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

START = ".. survivors start"
END = ".. survivors end"
RELEASES = {"1_0": "1.0", "1_1": "1.1"}
ANSWERS = {"test": "Test", "proof": "Proof", "open": "Open"}


def fail(message):
    print(f"mutant-table: FAIL {message}")
    sys.exit(1)


def read_answers(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    for row in rows:
        if row.get("answer") not in ANSWERS or not row.get("evidence") or not row.get("match"):
            fail(f"{path}: incomplete answer {row}")
    return rows


# Read the draws' figures and survivors
def read_draws(folder, seeds):
    figures = {}
    survivors = []
    for release, name in RELEASES.items():
        for seed in seeds:
            report = folder / f"{release}_{seed}" / "report.json"
            if not report.is_file():
                fail(f"no report {report}")
            check = json.loads(report.read_text())["checks"]["mutants"]
            counts = {}
            for item in check["items"]:
                match = re.search(r"(\d+) of (\d+) caught", item["text"])
                if not match:
                    fail(f"{report}: cannot read '{item['text']}'")
                counts[item["name"]] = (int(match.group(1)), int(match.group(2)), item["status"])
            figures[(name, seed)] = counts
    table = folder / "survivors.csv"
    if not table.is_file():
        fail(f"no survivor list {table}")
    with open(table, newline="") as handle:
        survivors = list(csv.DictReader(handle))
    return figures, survivors


def answer_of(survivor, answers):
    found = [row for row in answers if row["file"] == survivor["file"] and row["match"] in survivor["change"]]
    if len(found) != 1:
        fail(f"{len(found)} answers for {survivor['file']}:{survivor['line']} {survivor['change']}")
    return found[0]


def figure_text(counts):
    caught_all, total_all, status_all = counts["all"]
    caught_control, total_control, status_control = counts["control"]
    verdict = "meets" if status_all == "pass" and status_control == "pass" else "misses"
    return f"{caught_all}/{total_all}, {caught_control}/{total_control} ({verdict})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", type=Path, required=True)
    parser.add_argument("--after", type=Path, required=True)
    parser.add_argument("--answers", type=Path, default=Path("formal/survivor_answers.csv"))
    parser.add_argument("--seeds", nargs="+", default=["own", "2", "3", "4", "5", "6", "7", "8"])
    parser.add_argument("--record", type=Path, required=True)
    parser.add_argument("--label", required=True)
    arguments = parser.parse_args()

    answers = read_answers(arguments.answers)
    figures_before, survivors_before = read_draws(arguments.before, arguments.seeds)
    figures_after, survivors_after = read_draws(arguments.after, arguments.seeds)

    # Figures of every draw
    lines = [START, "", f"Written by ``scripts/mutant_table.py`` from {arguments.label}.", "",
             "Caught of 30 over all modules and of 20 in control logic, with sign-off's verdict on its bars.", ""]
    header = ("Release", "Draw", "Before", "After")
    rows = [(release, seed, figure_text(figures_before[(release, seed)]), figure_text(figures_after[(release, seed)]))
            for release in RELEASES.values() for seed in arguments.seeds]
    lines += rst_table(header, rows)

    # One row for each survivor, in either list
    distinct = {}
    for when, survivors in (("before", survivors_before), ("after", survivors_after)):
        for survivor in survivors:
            answer = answer_of(survivor, answers)
            key = (survivor["file"], answer["match"])
            entry = distinct.setdefault(key, {"answer": answer, "lines": set(), "before": set(), "after": set(),
                                              "change": survivor["change"]})
            entry["lines"].add(f"{survivor['line']} ({survivor['release']})")
            entry[when].add(f"{survivor['release']}/{survivor['seed']}")

    rows = []
    for (file, _), entry in sorted(distinct.items()):
        lines_text = ", ".join(sorted({line.split()[0] for line in entry["lines"]}, key=int))
        change = re.sub(r" \(Yosys's [^)]*\)", "", entry["change"])
        rows.append((f"{file}:{lines_text}", change, " ".join(sorted(entry["before"])) or "none",
                     " ".join(sorted(entry["after"])) or "none",
                     f"{ANSWERS[entry['answer']['answer']]}: {entry['answer']['evidence']}"))
    lines += ["", f"{len(rows)} distinct survivors. Draws are named RELEASE/SEED.", ""]
    lines += rst_table(("Place", "Change", "Survived before", "Survives after", "Answer"), rows)
    lines += ["", END]

    # Replace the part between the markers
    text = arguments.record.read_text()
    if START not in text or END not in text:
        fail(f"{arguments.record} has no '{START}' and '{END}' lines")
    head, rest = text.split(START, 1)
    tail = rest.split(END, 1)[1]
    arguments.record.write_text(head + "\n".join(lines) + tail)
    tests = sum(1 for row in rows if row[4].startswith("Test"))
    proofs = sum(1 for row in rows if row[4].startswith("Proof"))
    print(f"mutant-table: {len(rows)} survivors, {tests} tests, {proofs} proofs, {len(rows) - tests - proofs} open")


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    out.append(rule)
    return out


if __name__ == "__main__":
    main()
