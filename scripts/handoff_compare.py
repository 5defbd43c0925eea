#!/usr/bin/env python3
"""Hand-off timing model against sign-off, port by port."""

import argparse
import hashlib
import json
import math
import re
import sys
from pathlib import Path

SETUP_ROLES = {"setup", "recovery", "output setup", "latch setup"}
HOLD_ROLES = {"hold", "removal", "output hold"}


def fail(message):
    print(f"handoff compare: {message}")
    sys.exit(1)


def signoff_ports(sta_tsv, ports):
    """Worst setup and hold slack of each port in one sign-off timing run."""
    if not sta_tsv.is_file():
        fail(f"missing {sta_tsv}")
    worst = {}
    ended = False
    for number, line in enumerate(sta_tsv.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            fail(f"{sta_tsv}:{number}: unparsed slack line")
        _, side, role, is_port, slack, end, start = fields
        check = "setup" if role in SETUP_ROLES else "hold" if role in HOLD_ROLES else None
        if check is None:
            fail(f"{sta_tsv}:{number}: unknown check {role!r}")
        if (side == "max") != (check == "setup"):
            fail(f"{sta_tsv}:{number}: {role} on the {side} side")
        for pin in (end, start):
            if pin in ports:
                key = (pin, check)
                worst[key] = min(worst.get(key, math.inf), float(slack))
    if not ended:
        fail(f"{sta_tsv} stops before its end line")
    return worst


def readback_ports(table):
    if not table.is_file():
        fail(f"missing {table}")
    lines = table.read_text().splitlines()
    header = lines[0].split("\t")
    rows = {}
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        if len(row) != len(header):
            fail(f"{table}: unparsed line {line!r}")
        rows[row["port"]] = row
    return rows


def liberty_pins(library):
    """Each pin's body in a Liberty file, by pin name."""
    if not library.is_file():
        fail(f"missing {library}")
    text = library.read_text()
    pins = {}
    for match in re.finditer(r'\bpin\("?([^")]+)"?\)\s*\{', text):
        depth, at = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, at)
            if brace is None:
                fail(f"{library}: pin {match.group(1)} never closes")
            depth += 1 if brace.group() == "{" else -1
            at = brace.end()
        pins[match.group(1)] = text[match.end():at]
    return pins


def timing_groups(body):
    return [group for group in re.split(r"\btiming\s*\(\s*\)", body)[1:]]


def forwarded_credit(pins, capture_pin, spread):
    """The common clock path credit that the model can't give an output captured by a clock forwarded through the die.

    The credit is at most the derate spread over the rising insertion delay of the clock that the forwarded one comes from."""
    body = pins.get(capture_pin)
    if body is None or not re.search(r"\bclock\s*:\s*true\s*;", body) or not re.search(r"\bdirection\s*:\s*output\s*;", body):
        return 0.0
    sources = {re.search(r'related_pin\s*:\s*"([^"]+)"', group).group(1)
               for group in timing_groups(body) if re.search(r"timing_type\s*:\s*combinational\s*;", group)}
    if len(sources) != 1:
        fail(f"forwarded clock {capture_pin} has no single combinational arc in the model: {sources}")
    source = sources.pop()
    delays = []
    for group in timing_groups(pins.get(source, "")):
        if re.search(r"timing_type\s*:\s*max_clock_tree_path\s*;", group):
            for values in re.findall(r'cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(([^)]*)\)', group):
                delays += [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", values)]
    if not delays:
        fail(f"clock pin {source} has no insertion delay in the model")
    return spread * max(delays)


def derate_spread(constraints):
    found = {}
    for file in sorted(constraints.glob("*.sdc")):
        for line in file.read_text().splitlines():
            match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$", line)
            if match:
                found.setdefault(match.group(1), set()).add(float(match.group(2)))
    if set(found) != {"early", "late"} or any(len(values) != 1 for values in found.values()):
        fail(f"the constraints in {constraints} give no single early and late derate: {found}")
    return found["late"].pop() - found["early"].pop()


def figure(text):
    return None if text == "-" else float(text)


def reported_worst(report, name):
    """The worst slack that sign-off's own report gives for one item."""
    for item in report["checks"]["slack"]["items"]:
        if item["name"] == name:
            match = re.match(r"(-?[0-9.]+) ns", item["text"])
            if not match:
                fail(f"sign-off item {name} reads {item['text']!r}")
            return float(match.group(1))
    fail(f"sign-off report has no item {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--readback", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit-ns", type=float, default=0.1)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--asynchronous", nargs="*", default=[])
    parser.add_argument("--gds", type=Path, required=True, help="the hand-off GDS, which the sign-off run must have read")
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    report_file = arguments.signoff / "report.json"
    if not report_file.is_file():
        fail(f"missing {report_file}")
    report = json.loads(report_file.read_text())

    # Hold the sign-off run to the same layout
    # The run also reads the GDS of each macro that the layout draws itself (the bond pad), so the chip's GDS must be
    # one of the files that it read.
    signed = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".gds")}
    if not signed:
        fail(f"{report_file} names no GDS file")
    if not arguments.gds.is_file():
        fail(f"missing {arguments.gds}")
    digest = hashlib.sha256()
    with arguments.gds.open("rb") as layout:
        for block in iter(lambda: layout.read(1 << 20), b""):
            digest.update(block)
    read = [name for name, signed_digest in signed.items() if signed_digest == digest.hexdigest()]
    if not read:
        fail(f"the sign-off run read none of {arguments.gds} ({digest.hexdigest()[:12]}): it read "
             + ", ".join(f"{name} {signed_digest[:12]}" for name, signed_digest in sorted(signed.items())))
    print(f"handoff compare: sign-off run {report['name']} read this layout as {read[0]}, GDS {digest.hexdigest()[:12]}")

    spread = derate_spread(arguments.constraints)
    rows = []
    faults = []
    for corner in arguments.corners:
        ours = readback_ports(arguments.readback / f"ports_{corner}.tsv")
        pins = liberty_pins(arguments.views / f"decoupage_{corner}.lib")
        for port in arguments.asynchronous:
            if port not in ours:
                fail(f"asynchronous port {port} is not on the die")
        theirs = signoff_ports(arguments.signoff / "timing" / arguments.mode / corner / "sta.tsv", set(ours))
        print(f"handoff compare: {corner}, {len(ours)} ports against {arguments.signoff}")

        # Check the parse against sign-off's own worst output slack
        for check in ("setup", "hold"):
            reported = reported_worst(report, f"output_{check}/{arguments.mode}/{corner}")
            parsed = min(slack for (port, side), slack in theirs.items() if side == check and ours[port]["direction"] == "output")
            if abs(reported - parsed) > 0.001:
                fail(f"{corner}: sign-off reports output {check} {reported} ns, its timing table gives {parsed} ns")

        # Compare every port, and hold the asynchronous inputs to no figure in the model
        for port, row in ours.items():
            credit = forwarded_credit(pins, row["capture_pin"], spread) if row["direction"] == "output" else 0.0
            for check in ("setup", "hold"):
                model = figure(row[f"{check}_slack_ns"])
                flat = theirs.get((port, check))
                if port in arguments.asynchronous:
                    if model is not None:
                        faults.append((corner, port, row["direction"], check, flat, model, math.inf, 0.0, None))
                    continue
                if model is None and flat is None:
                    continue
                difference = math.inf if model is None or flat is None else model - flat
                rows.append((corner, port, row["direction"], check, flat, model, difference, credit,
                             figure(row[f"{check}_arrival_ns"])))
                if difference > arguments.limit_ns or difference < -arguments.limit_ns - credit:
                    faults.append(rows[-1])

    def number(value):
        return "none" if value is None else f"{value:.3f}"

    lines = [
        f"Hand-off timing model against sign-off, mode {arguments.mode}, sign-off run {arguments.signoff}",
        f"Slack in ns. Difference is the model's slack less sign-off's, within {arguments.limit_ns:.3f} ns either way.",
        "Credit is the common clock path credit that the model can't give an output captured by a forwarded clock,",
        f"the derate spread {spread:.3f} over the insertion delay of its source clock; a model may be that much lower besides.",
        "Asynchronous inputs, which the model leaves without an arc: " + (", ".join(arguments.asynchronous) or "none"),
        "Pad is the model's clock-to-pad delay of an output, latest for setup and earliest for hold, from the clock's board pin.",
        "",
        f"{'Corner':<18}{'Port':<13}{'Dir':<8}{'Check':<7}{'Sign-off':>10}{'Model':>10}{'Diff':>10}{'Credit':>10}{'Pad':>10}",
    ]
    for corner, port, direction, check, flat, model, difference, credit, arrival in rows:
        over = difference > arguments.limit_ns or difference < -arguments.limit_ns - credit
        pad = "" if arrival is None else f"{arrival:.3f}"
        lines.append(f"{corner:<18}{port:<13}{direction:<8}{check:<7}{number(flat):>10}{number(model):>10}"
                     f"{number(difference):>10}{credit:>10.3f}{pad:>10}{'  over' if over else ''}")
    lines.append("")
    for corner in arguments.corners:
        ranked = sorted((row for row in rows if row[0] == corner), key=lambda row: -abs(row[6]))
        if ranked:
            port, check, difference = ranked[0][1], ranked[0][3], ranked[0][6]
            lines.append(f"Worst difference at {corner}: {difference:+.3f} ns, {check} of {port}, {len(ranked)} figures")
        plain = [row for row in ranked if row[7] == 0.0]
        if plain:
            port, check, difference = plain[0][1], plain[0][3], plain[0][6]
            lines.append(f"Worst difference at {corner} without a forwarded clock: {difference:+.3f} ns, {check} of {port}")
    arguments.output.write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith("Worst")))
    print(f"handoff compare: wrote {arguments.output}")

    if not rows:
        fail("no port was timed")
    if faults:
        for corner, port, _, check, flat, model, difference, credit, _ in faults[:20]:
            print(f"handoff compare: {corner} {port} {check}: sign-off {number(flat)} ns, model {number(model)} ns")
        fail(f"{len(faults)} figures differ by more than {arguments.limit_ns:.3f} ns")
    print(f"handoff compare: {len(rows)} passed, 0 failed")


if __name__ == "__main__":
    main()
