# Mutant copies of the RTL

import argparse
import os
import shutil
import sys

# Each mutant is the sign-off mutant of the same file and line, written back as source.
# The text at the line is checked first, so a moved line fails instead of mutating something else.
MUTANTS = {
    "trunk_147": ("rtl/trunk_engine.sv", 153,
                  "      end\n",
                  "      end\n"
                  "      total_address[1] <= ~(feed_write ? feed_row[2] : total_address[1]);\n"),
    "trunk_288": ("rtl/trunk_engine.sv", 291,
                  "      restart <= 1'b0;\n",
                  ""),
    "trunk_331": ("rtl/trunk_engine.sv", 332,
                  "          trunk_right <= product_limited;\n",
                  "          trunk_right <= product_limited;\n"
                  "          product[24] <= 1'b1;\n"),
    "trunk_331_condition": ("rtl/trunk_engine.sv", 331,
                            "        if (multiply_right) begin\n",
                            "        if (1'b1) begin\n"),
    "lanes_150": ("rtl/correction_lanes.sv", 150,
                  "  assign start_right = pending_valid ? pending_right : trunk_right;\n",
                  "  assign start_right = pending_valid ? pending_right ^ 16'h0010 : trunk_right;\n"),
    "config_235": ("rtl/config_unit.sv", 235,
                   "  assign issue_free = ~(lut_write_valid & ~lut_write_ready) & ~(offset_write_valid & ~offset_write_ready);\n",
                   "  assign issue_free = ~(lut_write_valid & ~lut_write_ready);\n"),
    "config_252": ("rtl/config_unit.sv", 259,
                   "    end\n",
                   "    end else begin\n"
                   "      write_index[9] <= 1'b0;\n"
                   "    end\n"),
    "config_302": ("rtl/config_unit.sv", 304,
                   "        reset_hold <= 2'd3;\n",
                   "        reset_hold <= 2'd2;\n"),
    "classifier_49": ("rtl/stream_classifier.sv", 49,
                      "    take_word = fifo_valid & entry_word;\n",
                      "    take_word = fifo_valid;\n"),
    # A mutant of several lines is a list of edits of one file
    "trunk_301": [("rtl/trunk_engine.sv", 298,
                   "  // Multiply by shift and add, sixteen steps for the left side, then sixteen\n",
                   "  always @(posedge clock)\n"
                   "    if (restart)\n"
                   "      gain_shift <= trunk_gain;\n"
                   "    else if (multiply_step)\n"
                   "      gain_shift <= {gain_shift[0], gain_shift[15:1]};\n\n"
                   "  // Multiply by shift and add, sixteen steps for the left side, then sixteen\n"),
                  ("rtl/trunk_engine.sv", 306, "      gain_shift <= 16'd0;\n", ""),
                  ("rtl/trunk_engine.sv", 315, "      gain_shift <= trunk_gain;\n", ""),
                  ("rtl/trunk_engine.sv", 323, "        gain_shift <= {gain_shift[0], gain_shift[15:1]};\n", "")],
    "estimator_189": [("rtl/current_estimator.sv", 209, "      d_first <= 1'b0;\n", ""),
                      ("rtl/current_estimator.sv", 234, "      d_first <= c_first;\n", ""),
                      ("rtl/current_estimator.sv", 245,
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
    "mbist_140": ("rtl/mbist_controller.sv", 148,
                  "    end\n",
                  "    end else if (state == MARCH) begin\n"
                  "      address <= next_start;\n"
                  "    end\n"),
    "mbist_75": ("rtl/mbist_port.sv", 77,
                 "      read_issued <= 1'b0;\n",
                 ""),
    "mbist_50": ("rtl/mbist_port.sv", 63,
                 "      bist_read_enable <= access & ~mbist_write;\n",
                 "      bist_read_enable <= 1'b1;\n"),
    "mbist_63": ("rtl/mbist_port.sv", 63,
                 "      bist_read_enable <= access & ~mbist_write;\n",
                 "      bist_read_enable <= access & 1'b1;\n"),
}

# The restart flop loses its reset, so it moves to a process of its own
RESTART_PROCESS = ("  always @(posedge clock)\n"
                   "    restart <= gain_wait[1] | op_distance_right | frame_switch;\n\n")

# So does the read flop of an MBIST port
READ_ISSUED_PROCESS = ("  always_ff @(posedge clock)\n"
                       "    read_issued <= compare;\n\n")


def apply(name, source_root, out_root):
    edits = MUTANTS[name] if isinstance(MUTANTS[name], list) else [MUTANTS[name]]
    path = edits[0][0]
    with open(os.path.join(source_root, path)) as handle:
        lines = handle.readlines()
    for _, line, old, new in edits:
        if lines[line - 1] != old:
            raise SystemExit("mutate: %s line %d reads %r, not %r" % (path, line, lines[line - 1], old))
        lines[line - 1] = new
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
