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
    path, line, old, new = MUTANTS[name]
    with open(os.path.join(source_root, path)) as handle:
        lines = handle.readlines()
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
