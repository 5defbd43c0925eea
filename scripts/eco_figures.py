# ECO figures

import argparse
import collections
import json
import re
import sys

KINDS = ["setup", "hold", "output_setup", "output_hold"]


def slacks(report_path):
    report = json.load(open(report_path))
    found = {}
    for item in report["checks"]["slack"]["items"]:
        kind, mode, corner = item["name"].split("/")
        value = re.match(r"(-?[0-9.]+) ns", item["text"])
        if kind in KINDS and value:
            found[(kind, mode, corner)] = (float(value.group(1)), item["text"].split(", ", 1)[1])
    return report, found


def main():
    parser = argparse.ArgumentParser(description="Print the ECO's figures against release 1.0's")
    parser.add_argument("--before", required=True, help="report.json of the release 1.0 sign-off run")
    parser.add_argument("--after", required=True, help="report.json of the ECO's sign-off run")
    parser.add_argument("--cells", required=True, help="the ECO's list of new cells")
    arguments = parser.parse_args()

    # Compare the slack of each mode and corner
    print("eco figures: reading %s and %s" % (arguments.before, arguments.after))
    _, before = slacks(arguments.before)
    after_report, after = slacks(arguments.after)
    if not before or not after:
        sys.exit("eco figures: no slack items found")
    print("\n%-13s %-5s %-16s %9s %9s" % ("check", "mode", "corner", "1.0 ns", "1.1 ns"))
    for key in sorted(after, key=lambda k: (KINDS.index(k[0]), k[1], k[2])):
        if key[2].startswith("typ"):
            continue
        if key not in before:
            sys.exit("eco figures: %s missing in the release 1.0 run" % "/".join(key))
        print("%-13s %-5s %-16s %9.3f %9.3f" % (key[0], key[1], key[2], before[key][0], after[key][0]))

    # Read the new cells
    new_cells = {}
    for line in open(arguments.cells):
        if not line.startswith("#"):
            name, master = line.split()[:2]
            new_cells[name] = master

    # Count the new cells by type
    print("\nnew cells by type, as spare cells a metal-only ECO would have needed:")
    for master, count in sorted(collections.Counter(new_cells.values()).items()):
        print("  %-22s %4d" % (master, count))
    print("  %-22s %4d" % ("total", len(new_cells)))

    # Print the ECO figures of the frozen check and the goals
    print("\nfrozen and goal figures of the ECO run:")
    for figure in ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]:
        if figure not in after_report["figures"]:
            sys.exit("eco figures: the ECO run has no figure %s" % figure)
        print("  %-14s %s" % (figure, after_report["figures"][figure]))


if __name__ == "__main__":
    main()
