#!/usr/bin/env python3
"""Board-level I/O timing of the integration notes, from a sign-off run."""

import argparse
import json
import math
import re
import sys
import textwrap
from pathlib import Path

START = ".. board timing start"
END = ".. board timing end"
SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
CORNER_NAMES = {SLOW: "Slow", FAST: "Fast"}

# Interfaces: name, mode, direction, ports
INTERFACES = [
    ("Video in", "func", "input", r"VIN_D\[\d+\]|VIN_DE|VIN_HS|VIN_VS"),
    ("Panel out", "func", "output", r"VOUT_D\[\d+\]|VOUT_DE|VOUT_LS|VOUT_FS"),
    ("Status", "func", "output", r"BIST_DONE|BIST_FAIL|IRQ"),
    ("Reset", "func", "reset", r"RESET_N"),
    ("Scan and capture in", "shift", "input", r"SCAN_EN|VIN_D\[\d+\]|VIN_DE|VIN_HS|VIN_VS"),
    ("Scan and capture out", "shift", "output", r"VOUT_D\[\d+\]|VOUT_DE|VOUT_LS|VOUT_FS|BIST_DONE|BIST_FAIL|IRQ"),
]


def fail(message):
    print(f"board timing: {message}")
    sys.exit(1)


class Run:
    """One mode and corner of a sign-off timing run."""

    def __init__(self, path):
        if not path.is_file():
            fail(f"missing {path}")
        self.path = path
        self.slacks = []
        self.delays = {}
        self.uncertainty = {}
        self.periods = {}
        self.max_delay = {}
        self.macro_pins = set()
        self.pads = set()
        ended = False
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            kind = fields[0]
            if kind == "end":
                ended = True
            elif kind == "slack":
                if len(fields) != 7:
                    fail(f"{path}:{number}: unparsed slack line")
                self.slacks.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
            elif kind == "clock":
                self.periods[fields[1]] = float(fields[2])
            elif kind == "macro_pin":
                self.macro_pins.add(fields[1])
            elif kind == "pad":
                self.pads.add(fields[1])
            elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                words = fields[2:]
                side = "max" if "-max" in words else "min" if "-min" in words else "both"
                clock = words[words.index("-clock") + 1].removeprefix("clocks:")
                port = words[-1].removeprefix("ports:")
                for each in (("max", "min") if side == "both" else (side,)):
                    self.delays[(port, each)] = (float(words[0]), clock)
            elif kind == "sdc" and fields[1] == "set_clock_uncertainty":
                self.uncertainty[(fields[4], fields[2].lstrip("-"))] = float(fields[3])
            elif kind == "sdc" and fields[1] == "set_max_delay" and fields[-2].startswith("ports:"):
                self.max_delay[fields[-2].removeprefix("ports:")] = float(fields[-1])
        if not ended:
            fail(f"{path} stops before its end line")

    def worst(self, port, side, direction):
        found = [slack for slack_side, role, slack, end, start in self.slacks
                 if slack_side == side and (end == port if direction == "output" else start == port)]
        return min(found) if found else None

    def sram_hold(self):
        pads = tuple(f"{pad}/" for pad in self.pads)
        srams = {pin for pin in self.macro_pins if not pin.startswith(pads)}
        found = [(slack, end) for side, role, slack, end, start in self.slacks if side == "min" and end in srams]
        return min(found) if found else None


def one(values, what):
    values = set(values)
    if len(values) != 1:
        fail(f"{what} is not alike over the interface: {sorted(values)}")
    return values.pop()


def figures(run, direction, ports):
    """Budget, chip figure and margin of each check of one interface, in ns."""
    rows = []
    if direction == "reset":
        slacks = [run.worst(port, "max", "input") for port in ports]
        bound = one((run.max_delay.get(port) for port in ports), "the reset bound")
        if bound is None or None in slacks:
            fail(f"{run.path}: no bound or slack on {ports}")
        margin = min(slacks)
        return "the pad", [("Release at the synchronizers after the pad, latest", bound, bound - margin, margin)]
    timed = [port for port in ports if run.worst(port, "max", direction) is not None]
    if not timed:
        fail(f"{run.path}: no port of {ports} is timed")
    setup = min(run.worst(port, "max", direction) for port in timed)
    holds = [run.worst(port, "min", direction) for port in timed]
    if None in holds:
        fail(f"{run.path}: a port of {timed} has no hold figure")
    hold = min(holds)
    late, clock = one((run.delays[(port, "max")] for port in timed), "the late delay")
    early, _ = one((run.delays[(port, "min")] for port in timed), "the early delay")
    if direction == "input":
        rows.append(("Data valid after the edge, latest", late, late + setup, setup))
        rows.append(("Data held after the edge, least", early, early - hold, hold))
    else:
        period = run.periods[clock]
        budget = period - late - run.uncertainty.get((clock, "setup"), 0.0)
        rows.append(("Data changes after the edge, latest", budget, budget - setup, setup))
        budget = -early + run.uncertainty.get((clock, "hold"), 0.0)
        rows.append(("Data changes after the edge, earliest", budget, budget + hold, hold))
    return clock, rows


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule, *(line(row) for row in rows), rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, required=True, help="the sign-off run's folder")
    parser.add_argument("--label", required=True, help="how the section names the run")
    parser.add_argument("--guide", type=Path, default=Path("doc/integration.rst"))
    arguments = parser.parse_args()

    report_file = arguments.signoff / "report.json"
    if not report_file.is_file():
        fail(f"missing {report_file}")
    report = json.loads(report_file.read_text())
    gds = next((digest for name, digest in report.get("inputs", {}).items() if name.endswith(".gds")), None)
    if gds is None:
        fail(f"{report_file} names no GDS")
    print(f"board timing: sign-off run {report['name']}, verdict {report['verdict']}, GDS {gds[:12]}")

    runs = {}
    for mode in sorted({mode for _, mode, _, _ in INTERFACES}):
        for corner in (SLOW, FAST):
            runs[(mode, corner)] = Run(arguments.signoff / "timing" / mode / corner / "sta.tsv")

    # Collect each interface's figures at both corners
    rows = []
    skew = {}
    for name, mode, direction, pattern in INTERFACES:
        slow_run = runs[(mode, SLOW)]
        ports = sorted({port for port, _ in slow_run.delays if re.fullmatch(pattern, port)} |
                       ({port for port in slow_run.max_delay if re.fullmatch(pattern, port)} if direction == "reset" else set()))
        if not ports:
            fail(f"no port of {name} is constrained in mode {mode}")
        results = {corner: figures(runs[(mode, corner)], direction, ports) for corner in (SLOW, FAST)}
        clock = results[SLOW][0]
        for at, (check, budget, chip, margin) in enumerate(results[SLOW][1]):
            _, fast_budget, fast_chip, fast_margin = results[FAST][1][at]
            if not math.isclose(budget, fast_budget, abs_tol=1e-6):
                fail(f"{name}: the budget differs between the corners")
            rows.append([name if at == 0 else "", f"{clock} ({mode})" if at == 0 else "", check, f"{budget:.2f}",
                         f"{chip:.2f}", f"{margin:.2f}", f"{fast_chip:.2f}", f"{fast_margin:.2f}"])
        if name == "Panel out":
            skew = {corner: (results[corner][1][1][2], results[corner][1][0][2], runs[(mode, corner)].periods[clock])
                    for corner in (SLOW, FAST)}

    # Write the section's generated part
    def prose(text):
        return textwrap.wrap(text, 84, break_on_hyphens=False)

    lines = [
        *prose(f"The figures below were written by ``make board-timing`` (``scripts/board_timing.py``) from the "
               f"sign-off run ``{report['name']}`` on {arguments.label}, verdict {report['verdict']}, whose GDS has a "
               f"SHA-256 beginning ``{gds[:12]}``. Times are in ns. The margin is the chip's figure against the budget, "
               "the least over the interface's pins."),
        "",
        *table(["Interface", "Reference", "Check", "Budget", "Slow", "Margin", "Fast", "Margin"], rows),
        "",
        *prose("At the pads, VOUT_D, VOUT_DE, VOUT_LS and VOUT_FS change within the window below after each rising "
               "edge of VOUT_CLK, and are stable from then until the same time after the next edge. The clock "
               "uncertainty is counted in the window."),
        "",
        *table(["Corner", "Earliest change", "Latest change", "Stable before the next edge"],
               [[CORNER_NAMES[corner], f"{early:.2f}", f"{late:.2f}", f"{period - late:.2f}"]
                for corner, (early, late, period) in skew.items()]),
        "",
    ]
    sram = [(corner, runs[("func", corner)].sram_hold()) for corner in (SLOW, FAST)]
    if any(found is None for _, found in sram):
        fail("no hold figure at an SRAM pin")
    lines += prose("The least hold slack at an SRAM pin in this run is " +
                   " and ".join(f"{slack:.3f} ns at the {CORNER_NAMES[corner].lower()} corner (``{pin}``)"
                                for corner, (slack, pin) in sram) + ".")

    text = arguments.guide.read_text()
    if START not in text or END not in text:
        fail(f"{arguments.guide} has no block between '{START}' and '{END}'")
    before, rest = text.split(START, 1)
    after = rest.split(END, 1)[1]
    arguments.guide.write_text(before + START + "\n\n" + "\n".join(lines) + "\n\n" + END + after)
    print(f"board timing: wrote {len(rows)} rows into {arguments.guide}")


if __name__ == "__main__":
    main()
