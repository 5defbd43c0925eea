# Survivors of the mutant draws against the RTL

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import mutate  # noqa: E402
import prove  # noqa: E402
import prove_gating  # noqa: E402

# The RTL of release 2.2, release 2.0 with its three port repairs and the trunk engine's frame switch repair, which
# the working tree must hold unchanged
FROZEN = "e830ed0"

# Mutants
# Each is a survivor of the sign-off command's draw written back as an edit of the line that the draw names, in the
# form of formal/mutate.py. The receive FIFO's entry 4 alone loses its push, as in the draw, so the edit picks the
# instance by its width of 28 bits (the send FIFO has 50).
MUTANTS = {
    "lanes_391": ("rtl/correction_lanes.sv", 391,
                  "      offset_capture <= offset_enable_q && !offset_write_q;\n",
                  "      offset_capture <= offset_enable_q && 1'b1;\n"),
    "fifo_72": ("rtl/async_fifo.sv", 72,
                "        .enable      (push & (write_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(entry))),\n",
                "        .enable      ((entry == 4 && WIDTH == 28 ? 1'b1 : push)"
                " & (write_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(entry))),\n"),
    "lanes_167": ("rtl/correction_lanes.sv", 167,
                  "    .enable      (row_ready || row_start),\n",
                  "    .enable      (1'b1 || row_start),\n"),
    # Bad input of the offset proof: every 512 x 64 macro reads through its writes, in both copies
    "sram_write_through": ("rtl/sram_512x64.sv", 36,
                           "    .A_REN(enable & ~write),\n",
                           "    .A_REN(enable),\n"),
    # Survivors of draws 2 to 8
    # A register that loses its reset moves to a process of its own on the same gated clock, as Yosys reads it
    "estimator_306": [("rtl/current_estimator.sv", 311, "      c_current_b <= 16'd0;\n", ""),
                      ("rtl/current_estimator.sv", 316, "      c_current_b <= lut_read_b;\n", ""),
                      ("rtl/current_estimator.sv", 318, "  end\n",
                       "  end\n\n"
                       "  always @(posedge stage_c_clock)\n"
                       "    c_current_b <= lut_read_b;\n")],
    "lanes_381": ("rtl/correction_lanes.sv", 442,
                  "    .enable      (offset_capture),\n",
                  "    .enable      (!offset_capture),\n"),
    "estimator_427": [("rtl/current_estimator.sv", 430, "      row_ready_index <= 10'd0;\n", ""),
                      ("rtl/current_estimator.sv", 433, "      row_ready_index <= end_row_index;\n", ""),
                      ("rtl/current_estimator.sv", 437, "  end\n",
                       "  end\n\n"
                       "  always @(posedge row_clock)\n"
                       "    if (d_valid & d_row_end)\n"
                       "      row_ready_index <= end_row_index;\n")],
    # The lanes read the row index only with row_ready, so a copy that reads zero without it must be equal
    "lanes_157_masked": ("rtl/correction_lanes.sv", 157,
                         "  assign start_index = pending_valid ? pending_index : row_ready_index;\n",
                         "  assign start_index = pending_valid ? pending_index : (row_ready ? row_ready_index : 10'd0);\n"),
    "lanes_157_zero": ("rtl/correction_lanes.sv", 157,
                       "  assign start_index = pending_valid ? pending_index : row_ready_index;\n",
                       "  assign start_index = pending_valid ? pending_index : 10'd0;\n"),
    "lanes_172_index": ("rtl/correction_lanes.sv", 157,
                        "  assign start_index = pending_valid ? pending_index : row_ready_index;\n",
                        "  assign start_index = pending_valid ? pending_index | 10'd2 : row_ready_index;\n"),
    "trunk_343_count": [("rtl/trunk_engine.sv", 332,
                         "  // Multiply by shift and add, sixteen steps for the left side, then sixteen\n",
                         "  always @(posedge multiply_clock)\n"
                         "    if (restart)\n"
                         "      multiply_count <= 5'd16;\n"
                         "    else if (multiply_done && !multiply_right)\n"
                         "      multiply_count <= 5'd16;\n"
                         "    else if (multiply_step)\n"
                         "      multiply_count <= multiply_count - 5'd1;\n\n"
                         "  // Multiply by shift and add, sixteen steps for the left side, then sixteen\n"),
                        ("rtl/trunk_engine.sv", 345, "      multiply_count <= 5'd0;\n", ""),
                        ("rtl/trunk_engine.sv", 354, "      multiply_count <= 5'd16;\n", ""),
                        ("rtl/trunk_engine.sv", 367, "        multiply_count <= multiply_count - 5'd1;\n", ""),
                        ("rtl/trunk_engine.sv", 379, "          multiply_count <= 5'd16;\n", "")],
    "lanes_391_inverted": ("rtl/correction_lanes.sv", 391,
                           "      offset_capture <= offset_enable_q && !offset_write_q;\n",
                           "      offset_capture <= !(offset_enable_q && !offset_write_q);\n"),
    "trunk_343_done": [("rtl/trunk_engine.sv", 332,
                        "  // Multiply by shift and add, sixteen steps for the left side, then sixteen\n",
                        "  always @(posedge multiply_clock)\n"
                        "    if (restart)\n"
                        "      multiply_done <= 1'b0;\n"
                        "    else\n"
                        "      multiply_done <= multiply_step & (multiply_count == 5'd1);\n\n"
                        "  // Multiply by shift and add, sixteen steps for the left side, then sixteen\n"),
                       ("rtl/trunk_engine.sv", 347, "      multiply_done <= 1'b0;\n", ""),
                       ("rtl/trunk_engine.sv", 356, "      multiply_done <= 1'b0;\n", ""),
                       ("rtl/trunk_engine.sv", 371, "      multiply_done <= multiply_step & (multiply_count == 5'd1);\n",
                        "")],
    "lanes_200": [("rtl/correction_lanes.sv", 207, "      row_level_step <= '0;\n", ""),
                  ("rtl/correction_lanes.sv", 216, "      row_level_step <= 26'($signed(start_slope)) << (LANES - 1);\n",
                   ""),
                  ("rtl/correction_lanes.sv", 221,
                   "  // Issue one window word a cycle while the pair buffer has room for every word in flight\n",
                   "  always_ff @(posedge row_clock)\n"
                   "    row_level_step <= 26'($signed(start_slope)) << (LANES - 1);\n\n"
                   "  // Issue one window word a cycle while the pair buffer has room for every word in flight\n")],
    # Stuck at 0, the held request's condition reads row_ready && pending_valid for pending_valid alone
    "lanes_180_idle": [("rtl/correction_lanes.sv", 181, "      pending_valid <= 1'b1;\n",
                        "      pending_valid <= row_ready && pending_valid;\n"),
                       ("rtl/correction_lanes.sv", 188, "      pending_valid <= 1'b0;\n",
                        "      pending_valid <= row_ready && pending_valid;\n")],
    "trunk_159": [("rtl/trunk_engine.sv", 163, "      total_write_data <= 32'd0;\n", ""),
                  ("rtl/trunk_engine.sv", 169, "      total_write_data <= {feed_right, feed_left};\n", ""),
                  ("rtl/trunk_engine.sv", 173, "  end\n",
                   "  end\n\n"
                   "  always @(posedge bank_port_clock)\n"
                   "    total_write_data <= {feed_right, feed_left};\n")],
    "lanes_172_valid": [("rtl/correction_lanes.sv", 174, "      pending_valid <= 1'b0;\n", ""),
                        ("rtl/correction_lanes.sv", 181, "      pending_valid <= 1'b1;\n", ""),
                        ("rtl/correction_lanes.sv", 188, "      pending_valid <= 1'b0;\n", ""),
                        ("rtl/correction_lanes.sv", 192, "  // Latch the row constants\n",
                         "  always_ff @(posedge request_clock)\n"
                         "    pending_valid <= row_ready && (pending_valid || !row_idle);\n\n"
                         "  // Latch the row constants\n")],
}

LANES_FILES = ["rtl/mbist_port.sv", "rtl/sram_512x64.sv", "rtl/clock_gate.sv", "rtl/correction_lane.sv",
               "rtl/correction_lanes.sv"]
RX_FILES = ["rtl/sync_cell.sv", "rtl/clock_gate.sv", "rtl/reset_sync.sv", "rtl/async_fifo.sv",
            "rtl/stream_classifier.sv", "formal/survivor_rx_path.sv"]
CELL_LIBRARY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                            "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")

# Offset words in use
# A row's offsets are captured in its fourth cycle and read by stage c from its fifth, so the words must agree while a
# row is in the lanes and no offset read is under way. In those cycles they also equal the macro's read data.
OFFSETS_IN_USE = ("({row_busy} || {slot_valid}[5:1] != 5'd0) && !{offset_read} "
                  "&& !({offset_enable_q} && !{offset_write_q}) && !{read:u_ofs.u_macro}")
OFFSETS_READ = ("!(%s) || ({offset_even_word_q} == {input:u_ofs.u_macro.A_DOUT}[23:0] "
                "&& {offset_odd_word_q} == {input:u_ofs.u_macro.A_DOUT}[55:32])" % OFFSETS_IN_USE)

# The MBIST controller holds the datapath in reset while a BIST port is selected
MBIST_IN_RESET = "!({u_ofs.u_macro.A_BIST_EN} & {u_ofs.u_macro.A_BIST_MEN} & {u_ofs.u_macro.A_BIST_REN}) || !{input:rst_n}"

# Receive FIFO pointers
# Counted from the read pointer as the write side sees it, the pointers keep their order within one lap: the first
# synchronizer stage of the read pointer, the read pointer, the two stages of the write pointer and the write pointer,
# at most 8 apart. The Gray registers follow their binary pointers.


def gray_pointer(direction, stage):
    bits = ["{u_rx_fifo.gen_pointer_sync[%d].%s.%s}" % (index, direction, stage) for index in range(4)]
    return "{%s}" % ", ".join(" ^ ".join(bits[index:][::-1]) for index in range(3, -1, -1))


WRITE_POINTER = "{u_rx_fifo.write_binary}"
READ_POINTER = "{u_rx_fifo.read_binary}"
POINTER_ORDER = [gray_pointer("u_read_to_write", "stage1"), READ_POINTER, gray_pointer("u_write_to_read", "q"),
                 gray_pointer("u_write_to_read", "stage1"), WRITE_POINTER]
SEEN_READ = gray_pointer("u_read_to_write", "q")
# Each reset synchronizer releases its first stage before its second, which the proof sees under the name of the
# bypass multiplexer's input. Without this, an unreachable state would reset one side of the FIFO alone.
FIFO_INVARIANTS = [
    "!{u_pixel_dp_reset.u_bypass.A0} || {u_pixel_dp_reset.stage1}",
    "!{u_core_dp_reset.u_bypass.A0} || {u_core_dp_reset.stage1}",
    "{u_rx_fifo.write_gray} == (%s ^ (%s >> 1))" % (WRITE_POINTER, WRITE_POINTER),
    "{u_rx_fifo.read_gray} == (%s ^ (%s >> 1))" % (READ_POINTER, READ_POINTER),
    " && ".join("((%s) - (%s)) <= ((%s) - (%s))" % (lower, SEEN_READ, upper, SEEN_READ)
                for lower, upper in zip(POINTER_ORDER, POINTER_ORDER[1:]))
    + " && ((%s) - (%s)) <= 4'd8" % (WRITE_POINTER, SEEN_READ)]

# Entry 4 of the receive FIFO holds a word that the reader has still to take. Element 0 of the storage is its top
# slice, so entry 4 is bits 111 to 84.
ENTRY_4_LIVE = ("((4'd4 - {1'b0, {u_rx_fifo.read_binary}[2:0]}) & 4'd7) "
                "< ({u_rx_fifo.write_binary} - {u_rx_fifo.read_binary})")

# Lanes idle at every row request, the assumption of formal/lanes_idle_view.sv
LANES_IDLE = "!{input:row_ready} || ({row_idle} && !{pending_valid})"

# Proofs
# Each proof compares the RTL with the mutant copy in the way of formal/prove_gating.py: clock gates become register
# enables, macros are cut at their pins, multipliers of the lanes are cut into free products, and outputs, macro pins and
# same-named registers are compared. "held" compares a register only under a condition of the RTL's copy, and
# "slices" narrows that to one bit range, the rest being compared in every cycle. "hold_read" lets a macro's read data change only after a read, and "assume" gives the chip's guarantees.
# "invariants" are properties of the RTL's copy that the proof asserts as well, so that induction can use them.
# "multiclock" runs the clock domains on free clocks, and "depth" overrides the depth. A bad proof must fail.
FUNCTIONAL = {"scan_enable_internal": "1'b0"}
PROOFS = {
    "lanes_391": {
        "mutant": "lanes_391",
        "top": "correction_lanes",
        "files": LANES_FILES,
        "tie": FUNCTIONAL,
        "held": {"offset_capture": "{read:u_ofs.u_macro}", "offset_*_word_q": OFFSETS_IN_USE},
        "hold_read": ["u_ofs.u_macro"],
        "assume": [MBIST_IN_RESET],
        "invariants": [OFFSETS_READ],
        "abstract": True,
    },
    "fifo_72": {
        "mutant": "fifo_72",
        "top": "survivor_rx_path",
        "files": RX_FILES,
        "cells": True,
        "held": {"u_rx_fifo.storage": ENTRY_4_LIVE},
        "slices": {"u_rx_fifo.storage": (111, 84)},
        "assume": ["!{write_full}"],
        "invariants": FIFO_INVARIANTS,
        "multiclock": True,
    },
    "lanes_167": {
        "mutant": "lanes_167",
        "top": "correction_lanes",
        "files": LANES_FILES,
        "tie": FUNCTIONAL,
        "expose": ["row_idle"],
        "assume": [LANES_IDLE],
        "invariants": ["!{pending_valid}"],
        "abstract": True,
    },
}
# Survivors of draws 2 to 8
# Stage c of each lane adds the row offsets with slot_valid[5], from the fifth cycle after the row's start, and the first
# capture after the offset read comes in the fourth. Captures in every other cycle load the word that the macro holds.
ESTIMATOR_FILES = ["rtl/mbist_port.sv", "rtl/sram_256x16.sv", "rtl/clock_gate.sv", "rtl/current_estimator.sv"]
TRUNK_FILES = ["rtl/mbist_port.sv", "rtl/sram_512x64.sv", "rtl/clock_gate.sv", "rtl/trunk_engine.sv"]
OFFSETS_ADDED = "{slot_valid}[5]"
OFFSET_CAPTURE = {
    "files": LANES_FILES,
    "top": "correction_lanes",
    "tie": FUNCTIONAL,
    "held": {"offset_*_word_q": OFFSETS_ADDED},
    "hold_read": ["u_ofs.u_macro"],
    "assume": [MBIST_IN_RESET],
    "invariants": [OFFSETS_READ],
    "abstract": True,
}
HELD_REQUEST = {
    "files": LANES_FILES,
    "top": "correction_lanes",
    "tie": FUNCTIONAL,
    "expose": ["row_idle"],
    "assume": [LANES_IDLE],
    "invariants": ["!{pending_valid}"],
    "abstract": True,
}
# Until the first restart after a reset the RTL's multiplier rests at zero, while the mutant may still count out a
# multiply of a zero product. Its trunk_ready has no reader in the core, since the lanes leave that input open.
MULTIPLY_STATE = "{u_multiply_view.armed}"
MULTIPLY_AT_REST = ("{u_multiply_view.armed} || ({product} == 36'd0 && {gain_shift} == 16'd0 && {trunk_left} == 16'd0 "
                    "&& {trunk_right} == 16'd0 && {multiply_count} == 5'd0 && !{multiply_done} && !{multiply_right} "
                    "&& !{trunk_ready})")
# Stage a steps the linear term with slot_valid[3]. Induction needs the wider span from the row's start to its last slot
# in stage a, in which the row constants don't load.
ROW_IN_STAGE_A = "{row_busy} || {slot_valid}[3:1] != 3'd0"
TOTAL_WRITE = "{op_total_left} | {op_total_right} | {u_tot0.u_macro.A_MEN} | {u_tot1.u_macro.A_MEN}"
PROOFS.update({
    "estimator_306": {
        "mutant": "estimator_306",
        "top": "current_estimator",
        "files": ESTIMATOR_FILES,
        "tie": FUNCTIONAL,
        "held": {"c_current_b": "c_valid"},
    },
    "lanes_381": dict(OFFSET_CAPTURE, mutant="lanes_381"),
    # The index is an output, compared with row_ready, and the lanes are proved to read it only then
    "estimator_427": {
        "mutant": "estimator_427",
        "top": "current_estimator",
        "files": ESTIMATOR_FILES,
        "tie": FUNCTIONAL,
        "qualified": {"row_ready_index": "row_ready"},
    },
    "lanes_ready_index": {
        "mutant": "lanes_157_masked",
        "top": "correction_lanes",
        "files": LANES_FILES,
        "tie": FUNCTIONAL,
        "abstract": True,
    },
    "lanes_172_index": dict(HELD_REQUEST, mutant="lanes_172_index"),
    "trunk_343_count": {
        "mutant": "trunk_343_count",
        "top": "trunk_engine",
        "files": TRUNK_FILES + ["formal/survivor_multiply_view.sv"],
        "tie": FUNCTIONAL,
        "expose": ["u_multiply_view.armed"],
        "held": {"multiply_count": MULTIPLY_STATE, "multiply_right": MULTIPLY_STATE, "multiply_done": MULTIPLY_STATE},
        "qualified": {"trunk_ready": MULTIPLY_STATE},
        "invariants": [MULTIPLY_AT_REST],
    },
    "lanes_391_inverted": dict(OFFSET_CAPTURE, mutant="lanes_391_inverted",
                               held={"offset_capture": "1'b0 && {offset_read}", "offset_*_word_q": OFFSETS_ADDED}),
    # The register loads a zero at the first clock edge in reset, when the gate is still open
    "trunk_343_done": {
        "mutant": "trunk_343_done",
        "top": "trunk_engine",
        "files": TRUNK_FILES,
        "tie": FUNCTIONAL,
        "held": {"multiply_done": "{input:rst_n}"},
    },
    "lanes_200": {
        "mutant": "lanes_200",
        "top": "correction_lanes",
        "files": LANES_FILES,
        "tie": FUNCTIONAL,
        # The register carries the name of the lane port that it drives
        "held": {"gen_lane[0].u_lane.level_step": ROW_IN_STAGE_A},
        "abstract": True,
    },
    "lanes_180_idle": dict(HELD_REQUEST, mutant="lanes_180_idle"),
    # The banks take the write data only with an access
    "trunk_159": {
        "mutant": "trunk_159",
        "top": "trunk_engine",
        "files": TRUNK_FILES,
        "tie": FUNCTIONAL,
        "held": {"total_write_data": TOTAL_WRITE},
        "qualified": {"u_tot0.u_macro.A_DIN": "{u_tot0.u_macro.A_MEN} && {u_tot0.u_macro.A_WEN}",
                      "u_tot1.u_macro.A_DIN": "{u_tot1.u_macro.A_MEN} && {u_tot1.u_macro.A_WEN}"},
    },
    "lanes_172_valid": dict(HELD_REQUEST, mutant="lanes_172_valid"),
})
DRAW_ORDER = ["estimator_306", "lanes_381", "estimator_427", "lanes_ready_index", "lanes_172_index", "trunk_343_count",
              "lanes_391_inverted", "trunk_343_done", "lanes_200", "lanes_180_idle", "trunk_159", "lanes_172_valid"]

# The write-through copy leaves offset_capture unchecked and drops the invariant, so that its failure shows where the
# lanes use the offsets
BAD = {
    "lanes_391_write_through": dict(PROOFS["lanes_391"], both="sram_write_through", invariants=[],
                                    held={"offset_capture": "1'b0 && {offset_read}",
                                          "offset_*_word_q": OFFSETS_IN_USE}),
    # Twelve pushes and four reads fill the FIFO with the write pointer at entry 4, two steps for each clock edge
    "fifo_72_full": dict(PROOFS["fifo_72"], assume=[], depth=60),
    # Without the idle lanes the lemma fails as well, so both go
    "lanes_167_busy": dict(PROOFS["lanes_167"], assume=[], invariants=[]),
}
ORDER = ["lanes_391", "fifo_72", "lanes_167"] + DRAW_ORDER
BAD_ORDER = ["lanes_391_write_through", "fifo_72_full", "lanes_167_busy"]
# Each bad proof of a draw survivor compares what the proof leaves out, or drops the guarantee that it needs
BAD.update({
    "estimator_306_always": dict(PROOFS["estimator_306"], held={}),
    # The offset words in use from the fourth cycle of the row, a cycle before stage c adds them
    "lanes_381_early": dict(PROOFS["lanes_381"], held={"offset_*_word_q": OFFSETS_IN_USE}),
    "estimator_427_always": dict(PROOFS["estimator_427"], qualified={}),
    "lanes_ready_index_zero": dict(PROOFS["lanes_ready_index"], mutant="lanes_157_zero"),
    # The mutated bit is read only after a held request waits out a row of 512 words, beyond the depth, so this one
    # keeps the invariant of no held request and fails on it
    "lanes_172_index_busy": dict(PROOFS["lanes_172_index"], assume=[]),
    # A restart, a reset one cycle into the multiply and the 31 steps left make trunk_ready differ about 40 cycles on
    "trunk_343_count_ready": dict(PROOFS["trunk_343_count"], qualified={}, depth=45),
    "lanes_391_inverted_early": dict(PROOFS["lanes_391_inverted"],
                                     held={"offset_capture": "1'b0 && {offset_read}", "offset_*_word_q": OFFSETS_IN_USE}),
    # A multiply of 16 steps ends before the reset that the bad proof catches
    "trunk_343_done_reset": dict(PROOFS["trunk_343_done"], held={}, depth=30),
    "lanes_200_always": dict(PROOFS["lanes_200"], held={}),
    "lanes_180_idle_busy": dict(PROOFS["lanes_180_idle"], assume=[], invariants=[]),
    "trunk_159_pins": dict(PROOFS["trunk_159"], qualified={}),
    "lanes_172_valid_busy": dict(PROOFS["lanes_172_valid"], assume=[], invariants=[]),
})
BAD_ORDER += ["estimator_306_always", "lanes_381_early", "estimator_427_always", "lanes_ready_index_zero",
              "lanes_172_index_busy", "trunk_343_count_ready", "lanes_391_inverted_early", "trunk_343_done_reset",
              "lanes_200_always", "lanes_180_idle_busy", "trunk_159_pins", "lanes_172_valid_busy"]



def build_copy(side, unit, files, work):
    """Read one copy with its clock gates as register enables and its macros cut, and return its commands and
    outputs, as formal/prove_gating.py does"""
    top = unit["top"]
    exposed = unit.get("expose", [])
    raw = os.path.join(work, side + "_raw.json")
    # Take the kit's cells from the Liberty's functions, but keep the clock gate a box for formal/ungate.py
    cells = ["read_liberty -ignore_miss_func %s" % CELL_LIBRARY, "delete sg13g2_slgcp_1"] if unit.get("cells") else []
    script = cells + prove.read_sources(top, files, ([], exposed)) + [
        "setattr -set keep 1 w:%s" % wire for wire in exposed] + [
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "write_json %s" % raw]
    if not prove.run_yosys(work, side + "_read", script):
        return None, "did not read (see %s/%s_read.log)" % (work, side)
    ungated = os.path.join(work, side + ".json")
    with open(os.path.join(work, side + "_ungate.log"), "w") as log:
        if subprocess.run([sys.executable, os.path.join(HERE, "ungate.py"), raw, ungated], stdout=log,
                          stderr=subprocess.STDOUT).returncode != 0:
            return None, "kept a clock gate (see %s/%s_ungate.log)" % (work, side)
    with open(ungated) as handle:
        outputs = {port for port, entry in json.load(handle)["modules"][top]["ports"].items()
                   if entry["direction"] == "output"}
    if unit.get("abstract"):
        try:
            count = prove_gating.abstract_products(ungated, top)
        except RuntimeError as error:
            return None, str(error)
        print("prove: %s copy has %d multipliers cut" % (side, count), flush=True)
    return prove.read_side(["read_json %s" % ungated, "hierarchy -top %s" % top, "opt_clean -purge"], side, top, "",
                           ([], exposed)), outputs


def assert_invariants(path, count):
    """Turn the last count assumptions of the comparison block into assertions"""
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = lines.index("  always @* begin") + 1
    end = start
    while lines[end].startswith("    assume ("):
        end += 1
    if end - start < count:
        raise RuntimeError("the miter holds %d assumptions, fewer than %d invariants" % (end - start, count))
    for index in range(end - count, end):
        lines[index] = lines[index].replace("    assume (", "    assert (", 1)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return {index + 1: "invariant %d" % (index - end + count + 1) for index in range(end - count, end)}


def hold_slices(path, compared, slices):
    """Compare only the given slice of a held register under its condition, and the rest of it in every cycle"""
    with open(path) as handle:
        lines = handle.read().split("\n")
    for label, (high, low) in slices.items():
        found = [number for number, name in compared["lines"].items() if name == label]
        if len(found) != 1:
            raise RuntimeError("%s is not compared once in the miter" % label)
        line = lines[found[0] - 1]
        match = re.fullmatch(r"    if \((.*)\) assert \((\S+) == (\S+)\);", line)
        width = re.search(r"wire \[(\d+):0\] %s;" % re.escape(match.group(2)), "\n".join(lines)) if match else None
        if not match or not width:
            raise RuntimeError("%s is not a held comparison of a whole register" % label)
        condition, gold, gate = match.groups()
        top = int(width.group(1))
        ranges = [(top, high + 1), (low - 1, 0)]
        parts = ["assert (%s[%d:%d] == %s[%d:%d]);" % (gold, first, last, gate, first, last)
                 for first, last in ranges if first >= last]
        parts.append("if (%s) assert (%s[%d:%d] == %s[%d:%d]);" % (condition, gold, high, low, gate, high, low))
        lines[found[0] - 1] = "    " + " ".join(parts)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run_proof(work, unit, depth, timeout):
    """Run sby with the unit's clocking and engine, and return its status"""
    text = prove.SBY
    if unit.get("multiclock"):
        text = text.replace("mode prove\n", "mode prove\nmulticlock on\n")
    if unit.get("engine"):
        text = text.replace("smtbmc yices", unit["engine"])
    # prove.run_sby writes its job from prove.SBY, so lend it this one for the run
    saved, prove.SBY = prove.SBY, text
    try:
        return prove.run_sby(work, "proof", "miter.il", depth, timeout)
    finally:
        prove.SBY = saved


def prove_survivor(name, unit, arguments, bad=False):
    work = os.path.abspath(os.path.join(arguments.build, name))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    top = unit["top"]

    # Write the RTL's copy and the mutant's
    mutate.MUTANTS.update(MUTANTS)
    sides = {}
    for side in ("gold", "gate"):
        copy = os.path.join(work, side)
        shutil.copytree("rtl", os.path.join(copy, "rtl"))
        edits = [unit["both"]] if unit.get("both") else []
        edits += [unit["mutant"]] if side == "gate" else []
        changed = [mutate.apply(edit, copy, copy) for edit in edits]
        sides[side] = [os.path.join(copy, path) if path.startswith("rtl/") else path for path in unit["files"]]
        print("prove: %s, %s copy of %s with %s" % (name, "the RTL's" if side == "gold" else "the mutant's", top,
                                                    ", ".join("%s in %s" % pair for pair in zip(edits, changed))
                                                    or "no edit"), flush=True)

    # Build both copies
    built = {}
    for side in ("gold", "gate"):
        built[side] = build_copy(side, unit, sides[side], work)
        if built[side][0] is None:
            print("prove: %s FAIL, the %s copy %s" % (name, side, built[side][1]))
            return "ERROR"
    script = built["gold"][0] + ["design -stash original"] + built["gate"][0] + [
        "design -copy-from original -as gold gold",
        "write_json %s" % os.path.join(work, "sides.json"),
        "write_rtlil %s" % os.path.join(work, "sides.il")]
    if not prove.run_yosys(work, "sides", script):
        print("prove: %s FAIL, the copies did not expose (see %s/sides.log)" % (name, work))
        return "ERROR"

    # Write the miter, with the invariants among the assumptions until they are turned into assertions
    with open(os.path.join(work, "sides.json")) as handle:
        modules = json.load(handle)["modules"]
    ports = {side: {port: (entry["direction"], len(entry["bits"]),
                           modules[side]["netnames"].get(port, {}).get("offset", 0))
                    for port, entry in modules[side]["ports"].items()}
             for side in ("gold", "gate")}
    invariants = unit.get("invariants", [])
    stated = dict(unit, assume=unit.get("assume", []) + invariants)
    miter = os.path.join(work, "miter.sv")
    try:
        compared = prove_gating.write_miter(stated, ports, {"gold": built["gold"][1], "gate": built["gate"][1]}, miter)
        invariant_lines = assert_invariants(miter, len(invariants))
        hold_slices(miter, compared, unit.get("slices", {}))
    except (RuntimeError, ValueError) as error:
        print("prove: %s FAIL, %s" % (name, error))
        return "ERROR"
    labels = list(compared["lines"].values())
    compared["lines"].update(invariant_lines)
    pins = sum(1 for label in labels if re.search(r"\.u_macro\.A_", label))
    print("prove: %s compares %d outputs and %d macro pins, %d of them qualified, and %d registers, %d of them held, "
          "under %d assumptions with %d invariants; %d registers are in one copy only"
          % (name, compared["outputs"] + compared["qualified"], pins, compared["qualified"],
             compared["registers"] + compared["held"] - pins, compared["held"], len(unit.get("assume", [])),
             len(invariants), compared["single"]), flush=True)
    script = ["read_rtlil %s" % os.path.join(work, "sides.il"),
              "read_verilog -formal %s" % miter,
              "hierarchy -top miter",
              "flatten",
              # Stop on a wire left undriven, which each copy would take as a free input of its own
              "check -assert",
              "setundef -init -zero",
              "opt_clean",
              "write_rtlil %s" % os.path.join(work, "miter.il")]
    if not prove.run_yosys(work, "miter", script):
        print("prove: %s FAIL, the miter did not build (see %s/miter.log)" % (name, work))
        return "ERROR"

    # Prove, and take nothing but PASS as a pass
    status = run_proof(work, unit, unit.get("depth", arguments.depth), arguments.timeout)
    if status == "UNDECIDED":
        print("prove: %s FAIL, undecided after %d s" % (name, arguments.timeout))
        return status
    if bad:
        verdict = "refuted" if status == "FAIL" else "not refuted"
    else:
        verdict = "PASS" if status == "PASS" else "FAIL"
    print("prove: %s %s, sby status %s (see %s)" % (name, verdict, status, work), flush=True)

    # Name the comparisons that failed
    log = os.path.join(work, "proof_sby.log")
    if status == "FAIL" and os.path.exists(log):
        with open(log) as handle:
            failed = sorted({int(line) for line in re.findall(r"miter\.sv:(\d+)", handle.read())})
        for line in failed:
            print("prove: %s fails at %s" % (name, compared["lines"].get(line, "line %d of miter.sv" % line)))
    return status


def write_copy(name, folder):
    if name not in MUTANTS:
        print("copy: FAIL, no edit %s" % name)
        return 1
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree("rtl", os.path.join(folder, "rtl"))
    mutate.MUTANTS.update(MUTANTS)
    path = mutate.apply(name, folder, folder)
    print("copy: %s applied to %s in %s" % (name, path, folder))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Prove the survivors of the mutant draws equal to the RTL under "
                                                 "the chip's guarantees")
    parser.add_argument("proofs", nargs="*", help="proofs to run, all by default: %s" % " ".join(ORDER))
    parser.add_argument("--bad", action="store_true", help="run the bad proofs instead, each of which must fail: %s"
                        % " ".join(BAD_ORDER))
    parser.add_argument("--build", default="build/survivors/proofs")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--depth", type=int, default=8)
    parser.add_argument("--copy", nargs=2, metavar=("MUTANT", "DIR"),
                        help="only write a copy of rtl/ with one edit of %s into DIR" % " ".join(sorted(MUTANTS)))
    arguments = parser.parse_args()
    if arguments.copy:
        return write_copy(*arguments.copy)

    # Refuse a working tree whose RTL is not the frozen one
    if subprocess.run(["git", "diff", "--quiet", FROZEN, "--", "rtl"]).returncode != 0:
        print("prove: FAIL, rtl/ differs from commit %s" % FROZEN)
        return 1
    table, order = (BAD, BAD_ORDER) if arguments.bad else (PROOFS, ORDER)
    unknown = [name for name in arguments.proofs if name not in table]
    if unknown:
        print("prove: FAIL, no proof %s" % " ".join(unknown))
        return 1
    # A bad proof passes only with a counterexample, never with an error or a time-out
    failures = 0
    for name in arguments.proofs or order:
        status = prove_survivor(name, table[name], arguments, arguments.bad)
        if arguments.bad:
            print("prove: %s %s" % (name, "PASS, the bad proof fails as it must" if status == "FAIL"
                                    else "FAIL, the bad proof was not refuted (sby status %s)" % status), flush=True)
            failures += status != "FAIL"
        else:
            failures += status != "PASS"
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
