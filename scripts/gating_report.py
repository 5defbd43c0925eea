# Clock gating report

import argparse
import csv
import os
import re
import sys

REGISTER = re.compile(r"^sg13g2_s?df")
# Scan lockup latches may sit on a gated clock
LATCH = re.compile(r"^sg13g2_dl[lh]")
# Clock buffers and inverters, each with its input and output pin
BUFFER = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv)_")
BUFFER_PINS = (("A", "X"), ("A", "Y"))
GATE_CELL = "sg13g2_slgcp_1"
CLOSED_LIMIT = 0.999
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


class ReportError(Exception):
    pass


def plain(name):
    """Name without the escape of a Verilog identifier"""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def stem(name):
    """Register name without the flavour that synthesis appends"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def read_netlist(path):
    """Return each instance's cell and pins, and each net's loads"""
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule\b", text, re.S)
    if body is None:
        raise ReportError("no module in %s" % path)
    instances = {}
    loads = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|assign|supply[01])\b", statement):
            continue
        match = INSTANCE.match(statement)
        if match is None:
            raise ReportError("unparsed statement in %s: %s" % (path, statement.split("\n")[0][:100]))
        cell, name, connections = match.groups()
        pins = {pin: plain(net) for pin, net in PIN.findall(connections) if net.strip()}
        instances[plain(name)] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((plain(name), pin))
    return instances, loads


def behind(gate, instances, loads):
    """Registers and clock buffers that a gate's GCLK reaches through buffers"""
    registers, buffers, others = [], [], []
    pending = [instances[gate][1].get("GCLK")]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            # Skip the drivers of the net
            if pin == "GCLK" or (BUFFER.match(cell) and pin in {sink for _, sink in BUFFER_PINS}):
                continue
            if REGISTER.match(cell) and pin == "CLK":
                registers.append(name)
            elif BUFFER.match(cell) and any(pin == source and sink in pins for source, sink in BUFFER_PINS):
                buffers.append(name)
                pending += [pins[sink] for source, sink in BUFFER_PINS if pin == source and sink in pins]
            elif not cell.startswith("sg13g2_antenna") and not LATCH.match(cell):
                others.append("%s.%s" % (name, pin))
    return registers, buffers, others


def read_activity(path):
    """Toggle rate and duty of each pin, up to the block that hands them to the power analysis"""
    activity = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach "):
            if "set_power_pin_activity" not in "\n".join(lines[number - 1:]):
                raise ReportError("unparsed block at line %d of %s" % (number, path))
            break
        if line.strip():
            match = ACTIVITY.match(line)
            if match is None:
                raise ReportError("unparsed line %d of %s: %s" % (number, path, line[:100]))
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise ReportError("no activity in %s" % path)
    return activity


def read_power(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in ("instance", "total_w"):
            if column not in header:
                raise ReportError("%s lacks the column %s" % (path, column))
        power = {}
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ReportError("line %d of %s has %d fields, not %d" % (number, path, len(fields), len(header)))
            entry = dict(zip(header, fields))
            power[entry["instance"]] = float(entry["total_w"])
    return power


def read_reference(path):
    """Register power of release 1.2 by register name without its flavour"""
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or rows[0] != ["instance", "power_w"]:
        raise ReportError("%s lacks its header instance,power_w" % path)
    power = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 2:
            raise ReportError("unparsed row %d of %s" % (number, path))
        power[stem(row[0])] = float(row[1])
    return power


def read_gates(path):
    with open(path) as handle:
        gates = [line.split("#")[0].strip() for line in handle]
    gates = [gate for gate in gates if gate]
    if not gates:
        raise ReportError("no gate in %s" % path)
    return gates


def report(arguments):
    activity = read_activity(os.path.join(arguments.run, "activity", "activity.tcl"))
    power = read_power(os.path.join(arguments.run, "power", "instances.tsv"))
    reference = read_reference(arguments.reference)
    instances, loads = read_netlist(arguments.netlist)
    gates = read_gates(arguments.gates)
    print("gating-report: %d gates listed, %d in the netlist, run %s" %
          (len(gates), sum(1 for cell, _ in instances.values() if cell == GATE_CELL), arguments.run), flush=True)

    # Measure each gate
    rows, faults = [], []
    for gate in gates:
        if gate not in instances or instances[gate][0] != GATE_CELL:
            faults.append("%s is missing from the layout" % gate)
            continue
        registers, buffers, others = behind(gate, instances, loads)
        if not registers:
            faults.append("%s clocks no register" % gate)
        if others:
            faults.append("%s also clocks %s" % (gate, " ".join(others[:3])))
        try:
            gated = activity[gate + ".GCLK"][0]
            clock = activity[gate + ".CLK"][0]
        except KeyError as error:
            faults.append("%s has no activity for %s" % (gate, error))
            continue
        if clock <= 0:
            faults.append("%s has a clock that never toggles in the workload" % gate)
            continue
        fraction = gated / clock
        if fraction >= CLOSED_LIMIT:
            faults.append("%s never closes in the workload (open %.4f)" % (gate, fraction))
        missing = [name for name in registers + buffers if name not in power]
        if missing:
            faults.append("%s: no power for %s" % (gate, " ".join(missing[:3])))
            continue
        unmatched = [name for name in registers if stem(name) not in reference]
        now = sum(power[name] for name in registers)
        before = sum(reference.get(stem(name), 0.0) for name in registers)
        rows.append((gate, len(registers), len(unmatched), fraction, before, now,
                     sum(power[name] for name in buffers), len(buffers)))

    # Print the table
    print("%-64s %9s %9s %8s %12s %12s %12s %12s" % ("gate", "registers", "unmatched", "open", "before_w", "now_w",
                                                    "buffers_w", "saved_w"))
    for gate, count, unmatched, fraction, before, now, buffer_power, buffer_count in rows:
        print("%-64s %9d %9d %8.5f %12.4g %12.4g %12.4g %12.4g" % (gate, count, unmatched, fraction, before, now,
                                                                   buffer_power, before - now))
    if rows:
        print("%-64s %9d %9d %8s %12.4g %12.4g %12.4g %12.4g" % (
            "all", sum(row[1] for row in rows), sum(row[2] for row in rows), "",
            sum(row[4] for row in rows), sum(row[5] for row in rows), sum(row[6] for row in rows),
            sum(row[4] - row[5] for row in rows)))
    for fault in faults:
        print("gating-report: %s" % fault)
    if faults:
        print("gating-report: FAIL, %d faults" % len(faults))
        return 1
    print("gating-report: every listed gate is in the layout, clocks registers and closes in the workload")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Registers, open fraction and saved power of each clock gate")
    parser.add_argument("--run", default="build/signoff/decoupage", help="sign-off run folder")
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--gates", required=True, help="gate instances that must exist, one a line")
    parser.add_argument("--reference", default="runs/power_1_2_registers.csv")
    arguments = parser.parse_args()
    try:
        return report(arguments)
    except (OSError, ReportError, ValueError) as error:
        print("gating-report: FAIL, %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
