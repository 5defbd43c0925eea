#!/usr/bin/env python3
"""Pad table of the design plan against the routed layout."""

import argparse
import csv
import re
import sys
from pathlib import Path

COLUMNS = ["No.", "Edge", "Port", "Cell", "Instance", "Pad centre (um)", "Bond pad centre (um)"]
START = ".. pad table start"
END = ".. pad table end"


def fail(message):
    print(f"pad table: {message}")
    sys.exit(1)


def layout_pads(path):
    if not path.is_file():
        fail(f"missing {path}")
    lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows:
        fail(f"{path} lists no pads")
    for number, row in enumerate(rows, 1):
        if row["number"] != str(number):
            fail(f"{path}: pad {row['instance']} is numbered {row['number']}, not {number}")
    return [[row["number"], row["edge"], row["net"], row["cell"], row["instance"],
             f"{float(row['x_um']):.2f}, {float(row['y_um']):.2f}",
             f"{float(row['bond_x_um']):.2f}, {float(row['bond_y_um']):.2f}"] for row in rows]


def plan_table(plan):
    """The rows of the plan's pad table, as written."""
    text = plan.read_text()
    if START not in text or END not in text:
        fail(f"{plan} has no pad table between '{START}' and '{END}'")
    block = text.split(START, 1)[1].split(END, 1)[0]
    rows = []
    for line in block.splitlines():
        if not re.match(r"^\d+\s", line):
            continue
        words = re.split(r"\s{2,}", line.strip())
        if len(words) != len(COLUMNS):
            fail(f"{plan}: unparsed pad row {line!r}")
        rows.append(words)
    if not rows:
        fail(f"{plan}: the pad table has no rows")
    return text, rows


def render(rows):
    widths = [max(len(column), *(len(row[at]) for row in rows)) for at, column in enumerate(COLUMNS)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(COLUMNS), rule, *(line(row) for row in rows), rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pads", type=Path, required=True, help="pads.csv of the hand-off")
    parser.add_argument("--plan", type=Path, default=Path("doc/plan.rst"))
    parser.add_argument("--write", action="store_true", help="write the layout's table into the plan")
    arguments = parser.parse_args()

    layout = layout_pads(arguments.pads)
    text, planned = plan_table(arguments.plan)

    # Write the table from the layout
    if arguments.write:
        before, rest = text.split(START, 1)
        after = rest.split(END, 1)[1]
        arguments.plan.write_text(f"{before}{START}\n\n{render(layout)}\n\n{END}{after}")
        print(f"pad table: wrote {len(layout)} pads into {arguments.plan}")
        return

    # Compare the order, edge, port, cell and instance of every pad
    print(f"pad table: {len(planned)} pads in {arguments.plan}, {len(layout)} in {arguments.pads}")
    faults = []
    for number in range(max(len(planned), len(layout))):
        plan_row = planned[number][:5] if number < len(planned) else ["-"] * 5
        layout_row = layout[number][:5] if number < len(layout) else ["-"] * 5
        if plan_row != layout_row:
            faults.append(f"pad {number + 1}: plan {' '.join(plan_row[1:])}, layout {' '.join(layout_row[1:])}")
    for fault in faults:
        print(f"pad table: {fault}")
    if faults:
        fail(f"the layout's pads differ from the plan's table in {len(faults)} places")

    # Note positions that moved
    moved = [row[0] for row, placed in zip(planned, layout) if row[5:] != placed[5:]]
    if moved:
        print(f"pad table: note: the positions of pads {', '.join(moved)} differ from the plan's; `make pad-table` rewrites them")
    print(f"pad table: {len(layout)} passed, 0 failed")


if __name__ == "__main__":
    main()
