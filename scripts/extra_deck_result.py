#!/usr/bin/env python3
"""Result of the drc check with the extra rule decks"""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of a sign-off run with --only drc")
    parser.add_argument("--allow", nargs="*", default=[], help="rules that may fail, each under a pending row")
    parser.add_argument("--absent", nargs="*", default=[], help="rules that must not fail")
    args = parser.parse_args()

    # Read the drc check
    path = Path(args.report)
    if not path.is_file():
        sys.exit(f"extra decks: no report {path}")
    report = json.loads(path.read_text())
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        sys.exit(f"extra decks: {path} has no drc check")
    for note in drc.get("notes", []):
        print(f"extra decks: note: {note}")
    if any("extra rules" in note and ("not run" in note or "left out" in note) for note in drc.get("notes", [])):
        sys.exit("extra decks: the run left the extra rules out")

    # Show how many rules ran
    for item in drc.get("items", []):
        if item.get("name") == "deck":
            print(f"extra decks: {item.get('text', '')}")

    # Sort the failed rules
    problems = []
    failed = [item for item in drc.get("items", []) if item.get("status") != "pass"]
    for item in failed:
        name = item.get("name", "")
        rule = name.split("/", 1)[1] if name.startswith("rule/") else None
        print(f"extra decks: {item.get('status')} {name}: {item.get('text', '')}")
        if rule in args.allow:
            if "pending" not in item:
                problems.append(f"{name} fails with no pending row")
        else:
            problems.append(f"{name} fails")
    for rule in args.absent:
        if any(item.get("name") == f"rule/{rule}" for item in failed):
            problems.append(f"rule/{rule} is still broken")
    if drc.get("status") not in ("pass", "open"):
        problems.append(f"the drc check ended as {drc.get('status')}")
    for problem in problems:
        print(f"extra decks: {problem}")
    if problems:
        sys.exit(1)
    allowed = ", ".join(item["name"] for item in failed) or "none"
    print(f"extra decks: drc {drc.get('status')} in {drc.get('seconds', 0):.0f} s, {len(drc.get('items', []))} items, "
          f"failed only under pending rows: {allowed}; no marker of {', '.join(args.absent)}")


if __name__ == "__main__":
    main()
