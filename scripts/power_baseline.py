#!/usr/bin/env python3
"""Power baseline of release 1.2"""

import argparse
import collections
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "pad_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw", "workload_ns"]
UNITS = ["u_lanes", "u_estimator", "u_trunk", "u_tx_fifo", "u_rx_fifo", "u_config", "u_mbist", "u_classifier",
         "u_video_rx", "u_panel_tx"]
CORE_CLOCK = "CLK_CORE"
PIXEL_CLOCK = "VIN_CLK"
# Core power goal of release 2.0, as a share of release 1.2's core power
GOAL_SHARE = 0.85
# The per-kind sums must reproduce the run's own figures within this, in mW
FIGURE_TOLERANCE_MW = 0.001
# A gated clock that toggles below this share of its root counts as stopped
STOPPED_SHARE = 0.01

LANES = ["gen_lane[0].u_lane", "gen_lane[1].u_lane"]
COLORS = [0, 1, 2]


def fail(text):
    sys.exit(f"power baseline: {text}")


def lane_value(name, per_color=False):
    if per_color:
        parts = [f"u_lanes.{lane}.gen_color[{color}].{name}" for lane in LANES for color in COLORS]
    else:
        parts = [f"u_lanes.{lane}.{name}" for lane in LANES]
    return "{" + ", ".join(reversed(parts)) + "}"


def entries_value(array, count):
    return "{" + ", ".join(f"{array}[{entry}]" for entry in reversed(range(count))) + "}"


def entries_enable(condition, pointer, count):
    return "{" + ", ".join(f"({condition} && {pointer} == {entry})" for entry in reversed(range(count))) + "}"


# Register groups counted in the RTL simulation
# Each group is (gate, netlist name below u_core, SV value, RTL width, entries, load, gate condition, clock).
# The load is the RTL's own condition, "1" for a register that loads every cycle. The gate is the
# condition of the gate that release 2.0 plans for it, or the load where the plan has none.
TRUNK_JOB = ("(u_trunk.feed_write | u_trunk.walk_busy | u_trunk.frame_switch | u_trunk.restart"
             " | (u_trunk.multiply_count != 5'd0) | u_trunk.multiply_done)")
MBIST_BUSY = "(u_mbist.request | u_mbist.busy)"


def groups():
    table = []

    # Lane stages
    stages = {
        "a": ("u_lanes.slot_valid[3]", [("pixel_a", 24, False), ("level_a", 26, False),
                                        ("base_a", 12, True), ("slope_a", 8, True)]),
        "b": ("u_lanes.slot_valid[4]", [("pixel_b", 24, False), ("level_b", 16, False), ("rail_low_b", 36, False),
                                        ("rail_high_b", 36, False), ("gain_b", 12, True)]),
        "c": ("u_lanes.slot_valid[5]", [("drop_c", 16, False), ("gain_c", 12, True), ("code_c", 10, True)]),
        "d": ("u_lanes.slot_valid[6]", [("correction_d", 12, True), ("code_d", 10, True)]),
        "e": ("u_lanes.slot_valid[7]", [("code_e", 8, True)]),
    }
    for stage, (valid, registers) in stages.items():
        for name, width, per_color in registers:
            count = len(LANES) * (len(COLORS) if per_color else 1)
            netlist = f"u_lanes.gen_lane.u_lane.{'gen_color.' if per_color else ''}{name}"
            load = "(u_lanes.row_start || u_lanes.slot_valid[3])" if name == "level_a" else "1'b1"
            gate = f"(u_lanes.row_start || {valid})" if name == "level_a" else valid
            table.append((f"lane stage {stage}", netlist, lane_value(name, per_color), width * count, 1, load, gate,
                          "clk_core"))

    # Lane recursion and row constants
    recursion = "(u_lanes.row_start || u_lanes.slot_valid[3])"
    table += [
        ("lane recursion", "u_lanes.drop_state", "u_lanes.drop_state", 28, 1, recursion, recursion, "clk_core"),
        ("lane recursion", "u_lanes.current_state", "u_lanes.current_state", 18, 1, recursion, recursion, "clk_core"),
        ("lane recursion", "u_lanes.gen_pair_recursion.drop_a_q", "u_lanes.gen_pair_recursion.drop_a_q", 28, 1,
         "1'b1", "u_lanes.slot_valid[3]", "clk_core"),
    ]
    for name, width in [("row_level_step", 26), ("row_feed_once", 19), ("row_rail_gain", 16),
                        ("gen_pair_recursion.row_feed_twice", 20)]:
        table.append(("", f"u_lanes.{name}", f"u_lanes.{name}", width, 1, "u_lanes.row_start", "u_lanes.row_start",
                      "clk_core"))
    pending = "(u_lanes.row_ready && (u_lanes.pending_valid || !u_lanes.row_idle))"
    for name, width in [("pending_feed", 18), ("pending_left", 16), ("pending_right", 16)]:
        table.append(("", f"u_lanes.{name}", f"u_lanes.{name}", width, 1, pending, pending, "clk_core"))

    # Lane buffers and macro registers
    push = entries_enable("u_lanes.buffer_push", "u_lanes.buffer_write_pointer", 8)
    bank_read = "{u_lanes.slot_valid[2] && u_lanes.row_bank, u_lanes.slot_valid[2] && !u_lanes.row_bank}"
    bank_access = ("{u_lanes.gen_window_input[1].bank_write || u_lanes.gen_window_input[1].bank_read,"
                   " u_lanes.gen_window_input[0].bank_write || u_lanes.gen_window_input[0].bank_read}")
    table += [
        ("", "u_lanes.buffer", entries_value("u_lanes.buffer", 8), 50, 8, push, push, "clk_core"),
        ("", "u_lanes.window_word_q", entries_value("u_lanes.window_word_q", 2), 64, 2, "2'b11", bank_read, "clk_core"),
        ("", "u_lanes.window_data_q", "u_lanes.window_data_q", 64, 1, "1'b1", "u_lanes.window_write", "clk_core"),
        ("", "u_lanes.window_address_q", entries_value("u_lanes.window_address_q", 2), 9, 2, "2'b11", bank_access,
         "clk_core"),
        ("", "u_lanes.offset_data_q", "u_lanes.offset_data_q", 24, 1, "1'b1",
         "(u_lanes.offset_write_valid && !u_lanes.offset_read)", "clk_core"),
        ("", "u_lanes.offset_even_word_q", "u_lanes.offset_even_word_q", 24, 1, "1'b1", "1'b1", "clk_core"),
        ("", "u_lanes.offset_odd_word_q", "u_lanes.offset_odd_word_q", 24, 1, "1'b1", "1'b1", "clk_core"),
    ]
    for macro in ["u_win0", "u_win1", "u_ofs"]:
        port = f"u_lanes.{macro}.u_mbist_port"
        table.append(("", f"{port}.data_captured", f"{port}.data_captured", 64, 1, f"{port}.read_issued",
                      f"{port}.read_issued", "clk_core"))

    # Estimator stages
    word = "u_estimator.word_valid"
    table += [
        ("estimator stage a", "u_estimator.lut_address_r", "u_estimator.lut_address_r", 8, 1,
         f"({word} || u_estimator.lut_write_valid)", word, "clk_core"),
        ("estimator stage a", "u_estimator.lut_address_g", "u_estimator.lut_address_g", 8, 1,
         f"({word} || u_estimator.lut_write_valid)", word, "clk_core"),
        ("estimator stage a", "u_estimator.lut_address_b", "u_estimator.lut_address_b", 8, 1,
         f"({word} || u_estimator.lut_write_valid)", word, "clk_core"),
        ("estimator stage a", "u_estimator.a_index", "u_estimator.a_index", 10, 1, "1'b1", word, "clk_core"),
        ("", "u_estimator.lut_write_data_q", "u_estimator.lut_write_data_q", 16, 1,
         f"(!{word} && u_estimator.lut_write_valid)", f"(!{word} && u_estimator.lut_write_valid)", "clk_core"),
    ]
    for stage, valid, registers in [("b", "u_estimator.a_valid", [("b_pixel", 24), ("b_index", 10)]),
                                    ("c", "u_estimator.b_valid", [("c_pixel", 24), ("c_current_r", 16),
                                                                  ("c_current_g", 16), ("c_current_b", 16),
                                                                  ("c_index", 10)]),
                                    ("d", "u_estimator.c_valid", [("d_pixel", 24), ("d_estimate", 8),
                                                                  ("d_index", 10)])]:
        for name, width in registers:
            table.append((f"estimator stage {stage}", f"u_estimator.{name}", f"u_estimator.{name}", width, 1, "1'b1",
                          valid, "clk_core"))
    window_half = "{u_estimator.d_valid & u_estimator.d_index[0], u_estimator.d_valid & ~u_estimator.d_index[0]}"
    table += [
        ("estimator sums", "u_estimator.running_sum", "u_estimator.running_sum", 18, 1, "u_estimator.d_valid",
         "u_estimator.d_valid", "clk_core"),
        ("estimator sums", "u_estimator.prefix_total", "u_estimator.prefix_total", 27, 1, "u_estimator.d_valid",
         "u_estimator.d_valid", "clk_core"),
        ("estimator sums", "u_estimator.window_data", "u_estimator.window_data", 32, 2, window_half, window_half,
         "clk_core"),
        ("", "u_estimator.feed_left", "u_estimator.feed_left", 16, 1, "u_estimator.row_ready", "u_estimator.row_ready",
         "clk_core"),
        ("", "u_estimator.feed_right", "u_estimator.feed_right", 16, 1, "u_estimator.row_ready",
         "u_estimator.row_ready", "clk_core"),
    ]
    for macro in ["u_lut_r", "u_lut_g", "u_lut_b"]:
        port = f"u_estimator.{macro}.u_mbist_port"
        table.append(("", f"{port}.data_captured", f"{port}.data_captured", 16, 1, f"{port}.read_issued",
                      f"{port}.read_issued", "clk_core"))

    # Trunk engine
    trunk_loads = {
        "total_word_0": (64, "1'b1"),
        "total_word_1": (64, "1'b1"),
        "total_write_data": (32, "u_trunk.feed_write"),
        "frame_total_left": (26, "(u_trunk.frame_switch | u_trunk.op_total_left)"),
        "frame_total_right": (26, "(u_trunk.frame_switch | u_trunk.op_total_right)"),
        "remaining_left": (26, "(u_trunk.frame_switch | u_trunk.op_remaining_left)"),
        "remaining_right": (26, "(u_trunk.frame_switch | u_trunk.op_remaining_right)"),
        "distance_left": (36, "(u_trunk.frame_switch | u_trunk.op_distance_left)"),
        "distance_right": (36, "(u_trunk.frame_switch | u_trunk.op_distance_right)"),
        "product": (36, "(u_trunk.restart | u_trunk.multiply_step | (u_trunk.multiply_done & ~u_trunk.multiply_right))"),
        "gain_shift": (16, "(u_trunk.restart | u_trunk.multiply_step)"),
        "trunk_left": (16, "(~u_trunk.restart & u_trunk.multiply_done & ~u_trunk.multiply_right)"),
        "trunk_right": (16, "(~u_trunk.restart & u_trunk.multiply_done & u_trunk.multiply_right)"),
        "rows_in_frame": (10, "(u_trunk.frame_switch | u_trunk.feed_write)"),
        "previous_rows": (10, "u_trunk.frame_switch"),
        "total_address": (9, "u_trunk.feed_write"),
    }
    for name, (width, load) in trunk_loads.items():
        table.append(("trunk job", f"u_trunk.{name}", f"u_trunk.{name}", width, 1, load, TRUNK_JOB, "clk_core"))

    # FIFO storage, written one entry at a time
    for fifo, depth, width, bits, clock in [("u_tx_fifo", 16, 50, 4, "clk_core"), ("u_rx_fifo", 8, 28, 3, "pix_clk")]:
        write = entries_enable(f"{fifo}.push", f"{fifo}.write_binary[{bits - 1}:0]", depth)
        table.append((f"{fifo} entries", f"{fifo}.storage", entries_value(f"{fifo}.storage", depth), width, depth,
                      write, write, clock))

    # MBIST controller
    for name, width, load in [("state", 3, "1'b1"), ("wait_count", 3, "1'b1"),
                              ("element", 3, "((u_mbist.state == 3'd3) & ~u_mbist.pass_done)"),
                              ("phase", 1, "((u_mbist.state == 3'd3) & ~u_mbist.pass_done)"),
                              ("address", 9, "((u_mbist.state == 3'd3) & ~u_mbist.pass_done)"),
                              ("mbist_enable", 1, "1'b1"), ("mbist_access", 1, "1'b1"), ("mbist_write", 1, "1'b1"),
                              ("mbist_pattern", 1, "1'b1"), ("mbist_address", 9, "1'b1"), ("mbist_compare", 1, "1'b1")]:
        table.append(("MBIST controller", f"u_mbist.{name}", f"u_mbist.{name}", width, 1, load, MBIST_BUSY,
                      "clk_core"))
    table.append(("", "u_mbist.fail_captured", "u_mbist.fail_captured", 8, 1, "1'b1", "1'b1", "clk_core"))
    return table


# Write the counting module and its bind
def write_counters(path):
    lines = [
        "// Register group counters for the power baseline",
        "",
        "module power_group_count #(",
        "  parameter string NAME = \"\",",
        "  parameter int WIDTH = 1,",
        "  parameter int ENTRIES = 1",
        ") (",
        "  input logic                       clock,",
        "  input logic [ENTRIES*WIDTH-1:0]   value,",
        "  input logic [ENTRIES-1:0]         load,",
        "  input logic [ENTRIES-1:0]         gate",
        ");",
        "",
        "  longint cycles = 0;",
        "  longint loads = 0;",
        "  longint gates = 0;",
        "  longint entry_changes = 0;",
        "  longint closed_changes = 0;",
        "  longint group_changes = 0;",
        "  longint bit_changes = 0;",
        "  logic [ENTRIES*WIDTH-1:0] previous;",
        "  logic [ENTRIES-1:0] previous_gate;",
        "  logic [ENTRIES*WIDTH-1:0] difference;",
        "  logic started = 1'b0;",
        "",
        "  // Compare each edge's value with the one before, which the previous edge loaded",
        "  always @(posedge clock) begin",
        "    cycles = cycles + 1;",
        "    loads = loads + longint'($countones(load));",
        "    gates = gates + longint'($countones(gate));",
        "    if (started) begin",
        "      difference = value ^ previous;",
        "      bit_changes = bit_changes + longint'($countones(difference));",
        "      if (difference != '0) group_changes = group_changes + 1;",
        "      for (int entry = 0; entry < ENTRIES; entry++) begin",
        "        if (difference[entry*WIDTH +: WIDTH] != '0) begin",
        "          entry_changes = entry_changes + 1;",
        "          if (!previous_gate[entry]) closed_changes = closed_changes + 1;",
        "        end",
        "      end",
        "    end",
        "    previous = value;",
        "    previous_gate = gate;",
        "    started = 1'b1;",
        "  end",
        "",
        "  final $display(\"power group %s width %0d entries %0d cycles %0d loads %0d gates %0d entry_changes %0d "
        "closed_changes %0d group_changes %0d bit_changes %0d\",",
        "                 NAME, WIDTH, ENTRIES, cycles, loads, gates, entry_changes, closed_changes, group_changes,",
        "                 bit_changes);",
        "",
        "endmodule",
        "",
    ]
    for index, (_, netlist, value, width, entries, load, gate, clock) in enumerate(groups()):
        lines += [
            f"bind decoupage_core power_group_count #(.NAME(\"{netlist}\"), .WIDTH({width}), .ENTRIES({entries}))"
            f" u_power_group_{index} (",
            f"  .clock ({clock}),",
            f"  .value ({value}),",
            f"  .load  ({load}),",
            f"  .gate  ({gate})",
            ");",
            "",
        ]
    Path(path).write_text("\n".join(lines))
    print(f"power baseline: {len(groups())} register groups in {path}")


# Run and its inputs
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(run):
    path = run / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    report = json.loads(path.read_text())
    for key in ["name", "verdict", "figures", "inputs"]:
        if key not in report:
            fail(f"{path} has no {key}")
    for name in FIGURES:
        if not isinstance(report["figures"].get(name), (int, float)):
            fail(f"{path} has no figure {name}")
    return report


def read_manifest(path):
    sums = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)( .*)?", line)
        if not match:
            fail(f"{path}: unparsed line: {line}")
        sums[match.group(2)] = match.group(1)
    return sums


# Instance power in watts
def read_instances(path):
    if not path.is_file():
        fail(f"{path} is missing")
    instances = {}
    with open(path, newline="") as stream:
        table = csv.reader(stream, delimiter="\t")
        header = next(table, None)
        if header != COLUMNS:
            fail(f"{path}: the columns are {header}, not {COLUMNS}")
        for number, row in enumerate(table, 2):
            if len(row) != len(COLUMNS):
                fail(f"{path}:{number}: unparsed line: {row}")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {row}")
            instances[row[0]] = (row[1], *values)
    if not instances:
        fail(f"{path} holds no instance")
    return instances


# Toggle rate per second and duty of each pin
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
ACTIVITY_TAIL = ["foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] "
                 "sta::set_power_input_port_activity] {",
                 "foreach object $objects {",
                 "set name [string map {\\\\ {} / .} [get_full_name $object]]",
                 "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
                 "}"]


def read_activity(path):
    if not path.is_file():
        fail(f"{path} is missing")
    rates = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = ACTIVITY_LINE.fullmatch(line)
        if match:
            try:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line}")
        elif line.strip() and line.strip() not in ACTIVITY_TAIL:
            fail(f"{path}:{number}: unparsed line: {line}")
    for clock in [CORE_CLOCK, PIXEL_CLOCK]:
        if not rates.get(clock):
            fail(f"{path} gives no toggle rate of {clock}")
    return rates


# Cells and their pin nets
OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT", "A_BIST_DOUT"}
STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s*|[^()\s]*)\s*\)")
NET = re.compile(r"\\\S+|[^\s,{}]+")


def read_netlist(path):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        match = STATEMENT.fullmatch(statement)
        if not match or not match.group(3).lstrip().startswith("."):
            fail(f"{path}: unparsed statement: {statement[:120]}")
        pins = []
        for pin, nets in PIN.findall(match.group(3)):
            for net in NET.findall(nets):
                pins.append((pin, net.strip().lstrip("\\")))
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return cells


def kind_of(cell):
    if cell.startswith(("sg13g2_IOPad", "bondpad")):
        return "pad"
    if cell.startswith("RM_"):
        return "macro"
    if re.match(r"sg13g2_s?df|sg13g2_dl[lh]", cell):
        return "sequential"
    return "combinational"


def unit_of(name):
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2 and parts[1] in UNITS:
        return parts[1]
    return "rest"


def group_of(name):
    name = re.sub(r"\$_.*", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    return name[len("u_core."):] if name.startswith("u_core.") else name


def stage_of(group):
    unit = group.split(".")[0]
    leaf = group.split(".")[-1]
    if group.startswith("u_lanes.gen_lane.") and re.search(r"_[a-e]$", leaf):
        return f"lane stage {leaf[-1]}"
    if unit == "u_estimator" and group.count(".") == 1 and re.match(r"[a-d]_", leaf):
        return f"estimator stage {leaf[0]}"
    return None


def read_counts(path):
    if not path.is_file():
        fail(f"{path} is missing")
    counts = {}
    text = path.read_text()
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"{path} is not a passing workload run")
    for line in text.splitlines():
        if line.startswith("power group"):
            words = line.split()
            if len(words) != 21:
                fail(f"{path}: unparsed line: {line}")
            fields = dict(zip(words[3::2], words[4::2]))
            counts[words[2]] = {key: int(value) for key, value in fields.items()}
    expected = {entry[1] for entry in groups()}
    if set(counts) != expected:
        fail(f"{path} lacks the counts of {sorted(expected - set(counts))}")
    return counts


def milliwatts(value):
    return f"{value:.3f}"


def share(value):
    return f"{value:.3f}"


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def tables(arguments):
    run = Path(arguments.run)
    report = read_report(run)
    figures = report["figures"]
    instances = read_instances(run / "power" / "instances.tsv")
    rates = read_activity(run / "activity" / "activity.tcl")
    cells = read_netlist(run / "layout" / "final.v")
    counts = read_counts(Path(arguments.counts))
    out = []

    # Name the run and its inputs
    print(f"power baseline: run {report['name']}, verdict {report['verdict']}, not run: {report.get('not_run')}")
    tree_build = run.resolve().parents[1]
    rows = []
    for name, recorded in sorted(report["inputs"].items()):
        if not name.startswith("build/"):
            continue
        path = tree_build / name[len("build/"):]
        if not path.is_file():
            fail(f"{path}, an input of the run, is missing")
        now = sha256(path)
        rows.append([f"``{name}``", recorded[:8] + "...", "same" if now == recorded else "changed"])
    manifests = {Path(name).name: read_manifest(name) for name in arguments.manifest}
    routed = tree_build / Path(next(name for name in report["inputs"] if name.endswith("final.odb")
                                     and "flow_1_2" in name)).relative_to("build").parent
    for view, manifest_name in [("final.def", "layout/final.def"), ("final.v", "layout/final.v")]:
        path = routed / view
        if not path.is_file():
            fail(f"{path} is missing")
        value = sha256(path)
        matches = [name for name, sums in manifests.items() if sums.get(manifest_name) == value]
        rows.append([f"routed ``{view}`` beside the database", value[:8] + "...", ", ".join(matches) or "none"])
        print(f"power baseline: {path} {value[:12]} equals {matches or 'no manifest'}")
    value = sha256(run / "layout" / "final.def")
    rows.append(["the run's own DEF export", value[:8] + "...",
                 ", ".join(name for name, sums in manifests.items() if sums.get("layout/final.def") == value) or "none"])
    out += ["Inputs", "", rst_table(["File", "SHA-256", "Now, or the manifest it equals"], rows)]

    # Check that every instance of the power table is in the netlist
    # The netlist leaves out cells without signal pins, such as the supply pads
    missing = [name for name in instances if name not in cells and instances[name][4] > 0.0
               and kind_of(instances[name][0]) != "pad"]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[:3]}")

    # Nets, drivers and sinks
    driver = {}
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                sinks[net].append((name, pin))

    # Clock network, back from every clock pin
    clock_pins = {"CLK", "GATE_N", "A_CLK", "A_BIST_CLK"}
    clock_cells = set()
    # The tree builder's buffers count as well, where one drives no sink of its own
    pending = [net for name, (cell, pins) in cells.items() for pin, net in pins
               if (pin in clock_pins and kind_of(cell) in ("sequential", "macro"))
               or (name.startswith("clkbuf_") and pin in OUTPUT_PINS)]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        name, _ = driver[net]
        cell, pins = cells[name]
        if kind_of(cell) != "combinational":
            continue
        clock_cells.add(name)
        inputs = [net for pin, net in pins if pin in ("A", "A0", "A1", "CLK")]
        pending += inputs
    if not clock_cells:
        fail("no clock network found in the netlist")

    # Power by kind
    kinds = collections.Counter()
    leakage = 0.0
    for name, (cell, internal, switching, leak, total) in instances.items():
        kind = "clock" if name in clock_cells else kind_of(cell)
        kinds[kind] += total * 1e3
        leakage += leak * 1e3
    core = figures["power_mw"] - figures["pad_power_mw"]
    checks = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
              ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"), ("pad", "pad_power_mw")]
    for kind, figure in checks:
        if abs(kinds[kind] - figures[figure]) > FIGURE_TOLERANCE_MW:
            fail(f"the {kind} instances add up to {kinds[kind]:.4f} mW, and the run gives {figure} {figures[figure]:.4f}")
    if abs(leakage - figures["leakage_power_mw"]) > FIGURE_TOLERANCE_MW:
        fail(f"leakage adds up to {leakage:.4f} mW, and the run gives {figures['leakage_power_mw']:.4f}")
    print(f"power baseline: {len(instances)} instances reproduce the run's figures within {FIGURE_TOLERANCE_MW} mW")
    rows = [["Clock network", milliwatts(figures["clock_power_mw"]), share(figures["clock_power_mw"] / core)],
            ["Sequential", milliwatts(figures["sequential_power_mw"]), share(figures["sequential_power_mw"] / core)],
            ["Combinational", milliwatts(figures["combinational_power_mw"]),
             share(figures["combinational_power_mw"] / core)],
            ["Macro", milliwatts(figures["macro_power_mw"]), share(figures["macro_power_mw"] / core)],
            ["Core", milliwatts(core), "1.000"],
            ["Pad", milliwatts(figures["pad_power_mw"]), ""],
            ["Leakage, within the above", milliwatts(figures["leakage_power_mw"]), share(figures["leakage_power_mw"] / core)]]
    out += ["Core power by kind", "", rst_table(["Kind", "Power (mW)", "Share of core"], rows)]

    # Clock domains and rates
    core_hz = rates[CORE_CLOCK] / 2
    pixel_hz = rates[PIXEL_CLOCK] / 2
    mux = {name for name in clock_cells if cells[name][0].startswith("sg13g2_mux2")}

    def clock_root(net):
        gated = False
        while net in driver and driver[net][0] in clock_cells:
            name = driver[net][0]
            if name in mux:
                return "pixel", gated
            if cells[name][0].startswith("sg13g2_slgcp"):
                gated = True
            net = next(net for pin, net in cells[name][1] if pin in ("A", "CLK"))
        return "core", gated

    # Registers
    flops = {}
    for name, (cell, pins) in cells.items():
        if kind_of(cell) != "sequential":
            continue
        pin_nets = dict(pins)
        domain, gated = clock_root(pin_nets["CLK"]) if "CLK" in pin_nets else ("core", False)
        power = instances[name][4] * 1e3
        leaf = driver.get(pin_nets.get("CLK"), (None,))[0]
        flops[name] = {"name": name, "leaf": leaf if leaf in clock_cells else None,
                       "group": group_of(name), "unit": unit_of(name), "power": power, "domain": domain,
                       "gated": gated, "q_rate": rates.get(f"{name}.Q", 0.0), "clock_rate": rates.get(f"{name}.CLK")}
        if "$_" in name and f"{name}.Q" not in rates:
            fail(f"the activity table has no rate of {name}.Q")

    # Combinational power, split over the register groups and units that its outputs reach
    def endpoint(name, pin):
        cell = cells[name][0]
        kind = kind_of(cell)
        if kind == "sequential":
            if pin in ("D", "SCD") and "$_" in name:
                return flops[name]["group"]
            return "rest:resets, scan enable and lockups"
        if kind == "macro":
            return f"{unit_of(name)}:SRAM inputs"
        if name in clock_cells:
            return f"{unit_of(name)}:clock gate enables"
        return None

    reach = {}
    for start in cells:
        if start in reach or kind_of(cells[start][0]) != "combinational" or start in clock_cells:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reach:
                continue
            outputs = [net for pin, net in cells[name][1] if pin in OUTPUT_PINS]
            followers = [sink for net in outputs for sink in sinks.get(net, [])]
            if not expanded:
                stack.append((name, True))
                for sink, pin in followers:
                    if sink not in reach and endpoint(sink, pin) is None and kind_of(cells[sink][0]) == "combinational":
                        stack.append((sink, False))
                continue
            targets = set()
            for sink, pin in followers:
                label = endpoint(sink, pin)
                if label is not None:
                    targets.add(label)
                elif kind_of(cells[sink][0]) == "combinational":
                    targets |= reach.get(sink, set())
                else:
                    targets.add("rest:pads")
            reach[name] = frozenset(targets) or frozenset({"rest:unloaded"})
    combinational = collections.Counter()
    for name, targets in reach.items():
        if name not in instances:
            continue
        for label in targets:
            combinational[label] += instances[name][4] * 1e3 / len(targets)

    # Clock buffer power, split over the sinks of each buffer
    clock = collections.Counter()
    for name in clock_cells:
        if name not in instances:
            continue
        outputs = [net for pin, net in cells[name][1] if pin in OUTPUT_PINS]
        loads = [(sink, pin) for net in outputs for sink, pin in sinks.get(net, [])]
        power = instances[name][4] * 1e3
        if cells[name][0].startswith("sg13g2_slgcp"):
            clock[f"{unit_of(name)}:clock gates"] += power
            continue
        for sink, pin in loads:
            if sink in clock_cells:
                label = "tree:clock tree"
            elif sink in flops and "$_" in sink:
                label = flops[sink]["group"]
            elif kind_of(cells[sink][0]) == "macro":
                label = f"{unit_of(sink)}:SRAMs"
            else:
                label = "rest:resets, scan enable and lockups"
            clock[label] += power / len(loads)

    # Table of units and their blocks
    def block_of(group):
        return stage_of(group) or group

    unit_rows = collections.OrderedDict()
    group_flops = collections.defaultdict(list)
    for name, flop in flops.items():
        if "$_" in name:
            group_flops[flop["group"]].append(flop)
    block_data = collections.defaultdict(lambda: {"flops": 0, "flop_mw": 0.0, "comb_mw": 0.0, "clock_mw": 0.0,
                                                  "macro_mw": 0.0})
    for group, members in group_flops.items():
        unit = members[0]["unit"]
        block = block_of(group)
        if stage_of(group) is None and len(members) < 16:
            block = "other registers"
        data = block_data[(unit, block)]
        data["flops"] += len(members)
        data["flop_mw"] += sum(flop["power"] for flop in members)
        data["comb_mw"] += combinational.pop(group, 0.0)
        data["clock_mw"] += clock.pop(group, 0.0)
    for name, flop in flops.items():
        if "$_" not in name:
            block_data[("rest", "resets, scan enable and lockups")]["flop_mw"] += flop["power"]
    for label, value in list(combinational.items()):
        unit, block = label.split(":", 1)
        block_data[(unit, block)]["comb_mw"] += value
    for label, value in list(clock.items()):
        unit, block = label.split(":", 1)
        block_data[(unit, block)]["clock_mw"] += value
    for name, (cell, internal, switching, leak, total) in instances.items():
        if kind_of(cell) == "macro":
            block_data[(unit_of(name), "SRAMs")]["macro_mw"] += total * 1e3
    attributed = sum(sum(data[key] for key in ("flop_mw", "comb_mw", "clock_mw", "macro_mw"))
                     for data in block_data.values())
    if abs(attributed - core) > 0.01:
        fail(f"the units add up to {attributed:.3f} mW, and the core draws {core:.3f} mW")

    rows = []
    summary = []
    order = UNITS + ["tree", "rest"]
    titles = {"tree": "clock tree", "rest": "the rest"}
    for unit in order:
        blocks = sorted(((block, data) for (owner, block), data in block_data.items() if owner == unit),
                        key=lambda item: -sum(item[1][key] for key in ("flop_mw", "comb_mw", "clock_mw", "macro_mw")))
        totals = {key: sum(data[key] for _, data in blocks) for key in ("flops", "flop_mw", "comb_mw", "clock_mw",
                                                                        "macro_mw")}
        all_mw = totals["flop_mw"] + totals["comb_mw"] + totals["clock_mw"] + totals["macro_mw"]
        summary.append([titles.get(unit, unit), totals["flops"], milliwatts(totals["flop_mw"]),
                        milliwatts(totals["comb_mw"]), milliwatts(totals["clock_mw"]), milliwatts(totals["macro_mw"]),
                        milliwatts(all_mw), share(all_mw / core)])
        for block, data in blocks:
            block_mw = data["flop_mw"] + data["comb_mw"] + data["clock_mw"] + data["macro_mw"]
            if block_mw < 0.0005:
                continue
            rows.append([titles.get(unit, unit), block, data["flops"] or "", milliwatts(data["flop_mw"]),
                         milliwatts(data["comb_mw"]), milliwatts(data["clock_mw"]), milliwatts(data["macro_mw"]),
                         milliwatts(block_mw)])
    summary.append(["Core", sum(row[1] for row in summary), *[milliwatts(sum(float(row[column]) for row in summary))
                                                              for column in range(2, 7)], "1.000"])
    header = ["Unit", "Flops", "Flops (mW)", "Logic (mW)", "Clock buffers (mW)", "SRAMs (mW)", "Total (mW)", "Share"]
    out += ["Core power by unit", "", rst_table(header, summary)]
    out += ["Core power by stage and register group", "",
            rst_table(["Unit", "Stage or group", "Flops", "Flops (mW)", "Logic (mW)", "Clock buffers (mW)",
                       "SRAMs (mW)", "Total (mW)"], rows)]

    # Flop power on a free, a stopped and an idle clock
    def mean(values):
        values = list(values)
        return sum(values) / len(values) if values else 0.0

    config_stopped = [flop for name, flop in flops.items() if flop["unit"] == "u_config" and flop["gated"]
                      and (flop["clock_rate"] or 0.0) < STOPPED_SHARE * rates[CORE_CLOCK]]
    config_free = [flop for name, flop in flops.items() if flop["unit"] == "u_config" and not flop["gated"]
                   and "$_" in name]
    idle = [flop for name, flop in flops.items() if "$_" in name and flop["domain"] == "core" and not flop["gated"]
            and flop["q_rate"] == 0.0 and rates.get(f"{name}.D", 0.0) == 0.0]
    if not config_stopped or not idle:
        fail("no stopped or idle flop to measure")
    stopped_mw = mean(flop["power"] for flop in config_stopped)
    idle_mw = mean(flop["power"] for flop in idle)
    gates_in_config = [name for name in cells if cells[name][0].startswith("sg13g2_slgcp")]
    gated_flops = sum(1 for flop in flops.values() if flop["gated"])
    gate_mw = mean(instances[name][4] * 1e3 for name in gates_in_config)
    flops_per_gate = gated_flops / len(gates_in_config)
    rows = [["Configuration unit, behind a stopped gate", len(config_stopped), f"{stopped_mw * 1e3:.3f}"],
            ["Configuration unit, free clock", len(config_free),
             f"{mean(flop['power'] for flop in config_free) * 1e3:.3f}"],
            ["Core clock, free, no data activity", len(idle), f"{idle_mw * 1e3:.3f}"],
            ["Clock gate cell (each of the configuration unit's)", len(gates_in_config), f"{gate_mw * 1e3:.3f}"]]
    out += ["Flop power by clock", "", rst_table(["Flops", "Count", "Power each (uW)"], rows)]
    print(f"power baseline: a flop takes {idle_mw * 1e3:.3f} uW on a free idle clock and {stopped_mw * 1e3:.3f} uW "
          f"behind a stopped gate")

    # Register group activity
    rows = []
    plan = collections.OrderedDict()
    for label, netlist, value, width, entries, load, gate, clock_name in groups():
        members = group_flops.get(netlist)
        if not members:
            fail(f"the netlist has no flop of the group {netlist}")
        count = counts[netlist]
        hertz = pixel_hz if members[0]["domain"] == "pixel" else core_hz
        d_change = mean(flop["q_rate"] for flop in members) / hertz
        cycles = count["cycles"] * entries
        rtl_bits = count["bit_changes"] / (count["cycles"] * width * entries)
        any_change = count["group_changes"] / count["cycles"]
        load_share = count["loads"] / cycles
        gate_share = count["gates"] / cycles
        closed = count["closed_changes"] / count["cycles"]
        rows.append([netlist, len(members), share(d_change), share(rtl_bits), share(any_change), share(load_share),
                     share(gate_share) if label else "", share(closed) if label else ""])
        if label:
            entry = plan.setdefault(label, {"flops": 0, "flop_mw": 0.0, "open": 0.0, "clock_mw": 0.0,
                                            "pixel": members[0]["domain"] == "pixel", "closed": 0})
            entry["flops"] += len(members)
            entry["flop_mw"] += sum(flop["power"] for flop in members)
            entry["clock_mw"] += block_leaf(members, clock_cells, cells, instances, sinks, flops)
            entry["open"] += gate_share * len(members)
            entry["closed"] += count["closed_changes"]
    header = ["Register group", "Flops", "D/Q change per bit", "Per bit (RTL)", "Any bit changes", "RTL load",
              "Gate open", "Change, gate closed"]
    out += ["Register group activity", "", rst_table(header, rows)]

    # Expected saving of each planned gate
    rows = []
    total = 0.0
    for label, entry in plan.items():
        open_share = entry["open"] / entry["flops"]
        # A pixel-domain gate cell runs at the pixel clock
        scale = pixel_hz / core_hz if entry["pixel"] else 1.0
        flop_saving = (1 - open_share) * (entry["flop_mw"] - entry["flops"] * stopped_mw)
        leaf_saving = (1 - open_share) * entry["clock_mw"]
        cells_needed = -(-entry["flops"] // round(flops_per_gate))
        gate_cost = cells_needed * gate_mw * scale
        saving = flop_saving + leaf_saving - gate_cost
        total += saving
        rows.append([label, entry["flops"], milliwatts(entry["flop_mw"]), share(open_share), milliwatts(flop_saving),
                     milliwatts(entry["clock_mw"]), milliwatts(leaf_saving), cells_needed, milliwatts(gate_cost),
                     milliwatts(saving)])
    goal = core * (1 - GOAL_SHARE)
    rows.append(["All planned gates", sum(row[1] for row in rows), milliwatts(sum(float(row[2]) for row in rows)), "",
                 milliwatts(sum(float(row[4]) for row in rows)), milliwatts(sum(float(row[5]) for row in rows)),
                 milliwatts(sum(float(row[6]) for row in rows)), sum(row[7] for row in rows),
                 milliwatts(sum(float(row[8]) for row in rows)), milliwatts(total)])
    header = ["Gate", "Flops", "Flops (mW)", "Open", "Flop saving (mW)", "Leaf buffers (mW)", "Leaf saving (mW)",
              "Gate cells", "Gate cost (mW)", "Saving (mW)"]
    out += ["Expected saving", "", rst_table(header, rows)]
    verdict = "reaches" if total >= goal else "misses"
    out += [f"Core {core:.2f} mW, goal {core * GOAL_SHARE:.2f} mW (a saving of {goal:.2f} mW); "
            f"the planned gates save {total:.2f} mW, which {verdict} the goal.", ""]
    print(f"power baseline: core {core:.2f} mW, the planned gates save {total:.2f} mW against {goal:.2f} mW, "
          f"which {verdict} the goal")
    Path(arguments.output).write_text("\n".join(out))
    print(f"power baseline: tables in {arguments.output}")


# Leaf buffer power behind a group of flops, by their share of each leaf's sinks
def block_leaf(members, clock_cells, cells, instances, sinks, flops):
    names = {flop["name"] for flop in members}
    power = 0.0
    for leaf in {flop["leaf"] for flop in members}:
        if leaf is None or leaf not in instances:
            continue
        outputs = [net for pin, net in cells[leaf][1] if pin in OUTPUT_PINS]
        loads = [sink for net in outputs for sink, pin in sinks.get(net, [])]
        power += instances[leaf][4] * 1e3 * sum(1 for sink in loads if sink in names) / len(loads)
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    counters = commands.add_parser("counters")
    counters.add_argument("output")
    table = commands.add_parser("tables")
    table.add_argument("--run", required=True)
    table.add_argument("--counts", required=True)
    table.add_argument("--manifest", action="append", required=True)
    table.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "counters":
        write_counters(arguments.output)
    else:
        tables(arguments)


if __name__ == "__main__":
    main()
