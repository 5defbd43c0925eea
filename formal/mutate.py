# Mutant copies of the RTL

import argparse
import os
import shutil
import sys

# Each mutant is the sign-off mutant of the same file and line, written back as source.
# The text at the line is checked first, so a moved line fails instead of mutating something else.
MUTANTS = {
    # Bit 1 of the row-total address inverted. The bank port's gate loads the address only with a feed, so the bit
    # no longer toggles between feeds as release 1.1's hold path let it.
    "trunk_147": ("rtl/trunk_engine.sv", 168,
                  "      total_address <= feed_row[9:1];\n",
                  "      total_address <= feed_row[9:1] ^ 9'd2;\n"),
    "trunk_288": ("rtl/trunk_engine.sv", 325,
                  "      restart <= 1'b0;\n",
                  ""),
    "trunk_331": ("rtl/trunk_engine.sv", 374,
                  "          trunk_right <= product_limited;\n",
                  "          trunk_right <= product_limited;\n"
                  "          product[24] <= 1'b1;\n"),
    "trunk_331_condition": ("rtl/trunk_engine.sv", 373,
                            "        if (multiply_right) begin\n",
                            "        if (1'b1) begin\n"),
    "lanes_150": ("rtl/correction_lanes.sv", 161,
                  "  assign start_right = pending_valid ? pending_right : trunk_right;\n",
                  "  assign start_right = pending_valid ? pending_right ^ 16'h0010 : trunk_right;\n"),
    "lanes_154": ("rtl/correction_lanes.sv", 161,
                  "  assign start_right = pending_valid ? pending_right : trunk_right;\n",
                  "  assign start_right = pending_valid ? pending_right & ~16'h0020 : trunk_right;\n"),
    "lanes_162": ("rtl/correction_lanes.sv", 184,
                  "      pending_feed <= row_feed_left;\n",
                  ""),
    # The condition of the held request, stuck at 1 or inverted for pending_right alone, behind the request gate
    "lanes_162_right": [
    ("rtl/correction_lanes.sv", 179, "      pending_right <= '0;\n", ""),
    ("rtl/correction_lanes.sv", 186, "      pending_right <= trunk_right;\n", ""),
    ("rtl/correction_lanes.sv", 192, "  // Latch the row constants\n",
     "  always_ff @(posedge request_clock or negedge rst_n)\n"
     "    if (!rst_n)\n"
     "      pending_right <= '0;\n"
     "    else if (1'b1)\n"
     "      pending_right <= trunk_right;\n\n"
     "  // Latch the row constants\n")],
    "lanes_162_inverted": [
    ("rtl/correction_lanes.sv", 179, "      pending_right <= '0;\n", ""),
    ("rtl/correction_lanes.sv", 186, "      pending_right <= trunk_right;\n", ""),
    ("rtl/correction_lanes.sv", 192, "  // Latch the row constants\n",
     "  always_ff @(posedge request_clock or negedge rst_n)\n"
     "    if (!rst_n)\n"
     "      pending_right <= '0;\n"
     "    else if (!(row_ready && (pending_valid || !row_idle)))\n"
     "      pending_right <= trunk_right;\n\n"
     "  // Latch the row constants\n")],
    "lanes_150_live": ("rtl/correction_lanes.sv", 161,
                       "  assign start_right = pending_valid ? pending_right : trunk_right;\n",
                       "  assign start_right = pending_valid ? pending_right : trunk_right ^ 16'h0010;\n"),
    "config_235": ("rtl/config_unit.sv", 240,
                   "  assign issue_free = ~(lut_write_valid & ~lut_write_ready) & ~(offset_write_valid & ~offset_write_ready);\n",
                   "  assign issue_free = ~(lut_write_valid & ~lut_write_ready);\n"),
    "config_252": ("rtl/config_unit.sv", 264,
                   "    end\n",
                   "    end else begin\n"
                   "      write_index[9] <= 1'b0;\n"
                   "    end\n"),
    "config_252_issue": ("rtl/config_unit.sv", 259,
                         "      write_index <= write_index + 10'd1;\n",
                         "      write_index <= (write_index + 10'd1) & 10'h1FF;\n"),
    # Bad inputs of the proofs' assumption checks, each breaking one assumption
    "assume_lanes": ("rtl/current_estimator.sv", 412,
                     "      row_ready <= d_valid & d_row_end;\n",
                     "      row_ready <= d_valid & (d_row_end | d_index == 10'd512);\n"),
    "assume_offset": ("rtl/correction_lanes.sv", 379,
                      "  assign offset_write_ready = !offset_read;\n",
                      "  assign offset_write_ready = 1'b0;\n"),
    "assume_order": ("rtl/video_rx.sv", 86,
                     "  assign fifo_write_data[25] = held_first;\n",
                     "  assign fifo_write_data[25] = held_first | held_d[0];\n"),
    "assume_reset": ("rtl/decoupage_core.sv", 159,
                     "    .reset_n     (datapath_reset_n),\n",
                     "    .reset_n     (1'b1),\n"),
    "assume_test": ("rtl/decoupage.sv", 100,
                    "    .test_mode (test_mode),\n",
                    "    .test_mode (1'b1),\n"),
    "assume_marker": ("rtl/video_rx.sv", 87,
                      "  assign fifo_write_data[24] = held_de & ~capture_de;\n",
                      "  assign fifo_write_data[24] = (held_de & ~capture_de) | vs_rise;\n"),
    "assume_access": ("rtl/decoupage_core.sv", 338,
                      "    .rst_n              (core_dp_rst_n),\n",
                      "    .rst_n              (core_por_rst_n),\n"),
    "assume_march": ("rtl/decoupage_core.sv", 414,
                     "    .rst_n          (core_por_rst_n),\n",
                     "    .rst_n          (core_por_rst_n & ~(mbist_access & (mbist_address == 9'd100))),\n"),
    "config_209": [("rtl/config_unit.sv", 212, "      decide_crc_match <= 1'b0;\n", ""),
                   ("rtl/config_unit.sv", 218, "        decide_crc_match <= crc_match;\n", ""),
                   ("rtl/config_unit.sv", 223, "  // Decide on the packet\n",
                    "  always_ff @(posedge clock)\n"
                    "    if (check_packet)\n"
                    "      decide_crc_match <= crc_match;\n\n"
                    "  // Decide on the packet\n")],
    "config_245": [("rtl/config_unit.sv", 245, "      write_target <= TARGET_REGISTERS;\n", ""),
                   ("rtl/config_unit.sv", 252,
                    "      write_target <= registers_valid ? TARGET_REGISTERS : (table_valid ? TARGET_TABLE : TARGET_OFFSETS);\n",
                    ""),
                   ("rtl/config_unit.sv", 267, "  // Issue one payload word\n",
                    "  always_ff @(posedge clock or negedge rst_n)\n"
                    "    if (!rst_n)\n"
                    "      write_target <= TARGET_REGISTERS;\n"
                    "    else\n"
                    "      write_target <= registers_valid ? TARGET_REGISTERS : (table_valid ? TARGET_TABLE : TARGET_OFFSETS);\n\n"
                    "  // Issue one payload word\n")],
    "config_302": ("rtl/config_unit.sv", 309,
                   "        reset_hold <= 2'd3;\n",
                   "        reset_hold <= 2'd2;\n"),
    "classifier_49": ("rtl/stream_classifier.sv", 49,
                      "    take_word = fifo_valid & entry_word;\n",
                      "    take_word = fifo_valid;\n"),
    # A mutant of several lines is a list of edits of one file
    # The gain shift keeps its gated clock without a reset
    "trunk_301": [("rtl/trunk_engine.sv", 332,
                   "  // Multiply by shift and add, sixteen steps for the left side, then sixteen\n",
                   "  always @(posedge multiply_clock)\n"
                   "    if (restart)\n"
                   "      gain_shift <= trunk_gain;\n"
                   "    else if (multiply_step)\n"
                   "      gain_shift <= {gain_shift[0], gain_shift[15:1]};\n\n"
                   "  // Multiply by shift and add, sixteen steps for the left side, then sixteen\n"),
                  ("rtl/trunk_engine.sv", 348, "      gain_shift <= 16'd0;\n", ""),
                  ("rtl/trunk_engine.sv", 357, "      gain_shift <= trunk_gain;\n", ""),
                  ("rtl/trunk_engine.sv", 365, "        gain_shift <= {gain_shift[0], gain_shift[15:1]};\n", "")],
    "estimator_189": [("rtl/current_estimator.sv", 258, "      d_first <= 1'b0;\n", ""),
                      ("rtl/current_estimator.sv", 275, "      d_first <= c_first;\n", ""),
                      ("rtl/current_estimator.sv", 337,
                       "  // Accumulate the row total and the sum of its prefix sums. With 1,024\n",
                       "  always @(posedge clock)\n"
                       "    d_first <= c_first;\n\n"
                       "  // Accumulate the row total and the sum of its prefix sums. With 1,024\n")],
    # Bit 2 of the count is inverted in every cycle without a row start, as the sign-off mutant inverts the
    # output of the multiplexer that the row start overrides
    "panel_52": [("rtl/panel_tx.sv", 52, "    end else if (row_dry | row_done) begin\n",
                  "    end else begin\n"
                  "      if (row_dry | row_done) begin\n"
                  "        sending <= 1'b0;\n"
                  "        second_half <= 1'b0;\n"
                  "      end else if (sending) begin\n"
                  "        second_half <= ~second_half;\n"
                  "      end\n"
                  "      if (~(row_dry | row_done) & sending & second_half)\n"
                  "        pair_count <= (pair_count + 9'd1) ^ 9'd4;\n"
                  "      else\n"
                  "        pair_count <= pair_count ^ 9'd4;\n"),
                 ("rtl/panel_tx.sv", 53, "      sending <= 1'b0;\n", ""),
                 ("rtl/panel_tx.sv", 54, "      second_half <= 1'b0;\n", ""),
                 ("rtl/panel_tx.sv", 55, "    end else if (sending) begin\n", ""),
                 ("rtl/panel_tx.sv", 56, "      second_half <= ~second_half;\n", ""),
                 ("rtl/panel_tx.sv", 57, "      if (second_half) begin\n", ""),
                 ("rtl/panel_tx.sv", 58, "        pair_count <= pair_count + 9'd1;\n", ""),
                 ("rtl/panel_tx.sv", 59, "      end\n", "")],
    "mbist_140": ("rtl/mbist_controller.sv", 158,
                  "    end\n",
                  "    end else if (state == MARCH) begin\n"
                  "      address <= next_start;\n"
                  "    end\n"),
    "mbist_75": ("rtl/mbist_port.sv", 82,
                 "      read_issued <= 1'b0;\n",
                 ""),
    "mbist_50": ("rtl/mbist_port.sv", 68,
                 "      bist_read_enable <= access & ~mbist_write;\n",
                 "      bist_read_enable <= 1'b1;\n"),
    "mbist_63": ("rtl/mbist_port.sv", 68,
                 "      bist_read_enable <= access & ~mbist_write;\n",
                 "      bist_read_enable <= access & 1'b1;\n"),
}

# The restart flop loses its reset, so it moves to a process of its own
RESTART_PROCESS = ("  always @(posedge clock)\n"
                   "    restart <= gain_wait[1] | op_distance_right | frame_switch;\n\n")

# So does the read flop of an MBIST port
READ_ISSUED_PROCESS = ("  always_ff @(posedge clock)\n"
                       "    read_issued <= compare;\n\n")


def find_line(lines, line, old, follow):
    """Index of the edited line, or with follow the nearest line within 12 that reads the same, if one is nearest"""
    if line > len(lines) or lines[line - 1] == old or not follow:
        return line - 1
    found = sorted((abs(index - line + 1), index) for index in range(max(0, line - 13), min(len(lines), line + 12))
                   if lines[index] == old)
    if not found or (len(found) > 1 and found[0][0] == found[1][0]):
        return line - 1
    return found[0][1]


def apply(name, source_root, out_root, follow=False):
    edits = MUTANTS[name] if isinstance(MUTANTS[name], list) else [MUTANTS[name]]
    path = edits[0][0]
    with open(os.path.join(source_root, path)) as handle:
        lines = handle.readlines()
    # Follow a line that a patch has moved, as in release 1.1's copy
    indices = [find_line(lines, line, old, follow) for _, line, old, _ in edits]
    for (_, line, old, new), index in zip(edits, indices):
        if index >= len(lines):
            raise SystemExit("mutate: %s has %d lines, so no line %d reads %r" % (path, len(lines), line, old))
        if lines[index] != old:
            raise SystemExit("mutate: %s line %d reads %r, not %r" % (path, line, lines[index], old))
        lines[index] = new
    if name == "trunk_288":
        index = lines.index("      restart <= gain_wait[1] | op_distance_right | frame_switch;\n")
        del lines[index]
        lines.insert(lines.index("  // Multiply by shift and add, sixteen steps for the left side, then sixteen\n"),
                     RESTART_PROCESS)
    if name == "mbist_50":
        index = lines.index("      bist_read_enable <= 1'b0;\n")
        lines[index] = "      bist_read_enable <= 1'b1;\n"
    if name == "mbist_75":
        del lines[lines.index("      read_issued <= compare;\n")]
        lines.insert(lines.index("  // Capture the read data\n"), READ_ISSUED_PROCESS)
    target = os.path.join(out_root, path)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as handle:
        handle.writelines(lines)
    return path


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the RTL with one mutant")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("out")
    parser.add_argument("--root", default=".")
    arguments = parser.parse_args()

    # Copy the RTL, then change one file
    shutil.rmtree(arguments.out, ignore_errors=True)
    shutil.copytree(os.path.join(arguments.root, "rtl"), os.path.join(arguments.out, "rtl"))
    path = apply(arguments.mutant, arguments.root, arguments.out)
    print("mutate: %s applied to %s in %s" % (arguments.mutant, path, arguments.out))


if __name__ == "__main__":
    sys.exit(main())
