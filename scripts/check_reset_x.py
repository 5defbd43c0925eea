# Reset X check

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
OUTPUTS = ["VOUT_DE", "VOUT_LS", "VOUT_FS", "VOUT_CLK", "BIST_DONE", "BIST_FAIL", "IRQ"]
RESET_CYCLES = 200
RUN_CYCLES = 400
SETTLE_CYCLES = 16

BENCH = """// Reset X bench

`timescale 1ns/1ps

module reset_x_tb;

  logic        CLK_CORE = 1'bx;
  logic        VIN_CLK = 1'bx;
  logic        RESET_N = 1'bx;
  logic        TEST_MODE = 1'bx;
  logic        SCAN_EN = 1'bx;
  logic [23:0] VIN_D = 24'hxxxxxx;
  logic        VIN_DE = 1'bx;
  logic        VIN_HS = 1'bx;
  logic        VIN_VS = 1'bx;
  wire         BIST_DONE;
  wire         BIST_FAIL;
  wire         IRQ;
  wire         VOUT_CLK;
  wire  [23:0] VOUT_D;
  wire         VOUT_DE;
  wire         VOUT_LS;
  wire         VOUT_FS;
  bit          running = 1'b0;

  decoupage dut (.*);

  // Sample the control outputs
  wire [6:0] control = {{OUTPUTS}};
  int unknown_in_reset [7];
  int unknown_after [7];

  // Run both clocks
  initial begin
    wait (running);
    forever #4.237 CLK_CORE = ~CLK_CORE;
  end

  initial begin
    wait (running);
    #3.1;
    forever #6.25 VIN_CLK = ~VIN_CLK;
  end

  // Count unknown samples in a window
  task automatic watch(int cycles, bit after);
    repeat (cycles) begin
      @(negedge CLK_CORE);
      for (int index = 0; index < 7; index++) begin
        if ($isunknown(control[6 - index])) begin
          if (after)
            unknown_after[index]++;
          else
            unknown_in_reset[index]++;
        end
      end
    end
  endtask

  // Hold RESET_N low with the clocks running, then release it
  initial begin
    #4;
    $display("reset_x: before RESET_N the control outputs read %b", control);
    #1;
    $display("reset_x: RESET_N low, TEST_MODE and SCAN_EN low, from an unknown state");
    RESET_N = 1'b0;
    TEST_MODE = 1'b0;
    SCAN_EN = 1'b0;
    VIN_D = 24'd0;
    VIN_DE = 1'b0;
    VIN_HS = 1'b0;
    VIN_VS = 1'b0;
    CLK_CORE = 1'b0;
    VIN_CLK = 1'b0;
    running = 1'b1;
    repeat ({SETTLE}) @(negedge CLK_CORE);
    watch({RESET} - {SETTLE}, 1'b0);
    RESET_N = 1'b1;
    $display("reset_x: RESET_N released after %0d core cycles", {RESET});
    repeat ({SETTLE}) @(negedge CLK_CORE);
    watch({RUN} - {SETTLE}, 1'b1);
    for (int index = 0; index < 7; index++)
      $display("reset_x: output %0d value %b unknown_in_reset %0d unknown_after %0d", index,
               control[6 - index], unknown_in_reset[index], unknown_after[index]);
    $finish;
  end

endmodule
"""


def write_list(path, design_files, bench):
    pads = os.path.join(ROOT, "build", "verif", "bench", "kit", "sg13g2_io.v")
    files = ["+define+FUNCTIONAL", pads,
             os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
             os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
             os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
             os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x16_c2_bm_bist.v"),
             os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x64_c2_bm_bist.v")]
    files += design_files + [bench]
    with open(path, "w") as handle:
        handle.write("\n".join(files) + "\n")


def check(label, design_files, work):
    os.makedirs(work, exist_ok=True)
    bench = os.path.join(work, "reset_x_tb.sv")
    text = BENCH.replace("{OUTPUTS}", ", ".join(OUTPUTS))
    text = text.replace("{SETTLE}", str(SETTLE_CYCLES))
    text = text.replace("{RESET}", str(RESET_CYCLES)).replace("{RUN}", str(RUN_CYCLES))
    with open(bench, "w") as handle:
        handle.write(text)
    file_list = os.path.join(work, "files.f")
    write_list(file_list, design_files, bench)

    # Run the simulator through the bench makefile, which holds its command line
    print("reset_x: simulating the %s" % label, flush=True)
    log_path = os.path.join(work, "sim.log")
    command = ["make", "--no-print-directory", "-f", "bench.mk", "reset-x-sim",
               "BENCH_DIR=build/verif/bench", "RESET_X_LIST=" + file_list,
               "RESET_X_WORK=" + os.path.join(work, "cache")]
    with open(log_path, "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        lines = log.read().splitlines()

    # Judge each output
    seen = {}
    for line in lines:
        match = re.match(r"reset_x: output (\d+) value (\S+) unknown_in_reset (\d+) unknown_after (\d+)", line)
        if match:
            seen[OUTPUTS[int(match.group(1))]] = (match.group(2), int(match.group(3)), int(match.group(4)))
    for line in lines:
        if line.startswith("reset_x: before"):
            print(line.replace("reset_x:", "reset_x: %s" % label.split()[0]))
    passed = status == 0 and len(seen) == len(OUTPUTS)
    if status != 0 or len(seen) != len(OUTPUTS):
        print("reset_x: the simulation failed (exit %d), see %s" % (status, log_path))
    for name in OUTPUTS:
        if name not in seen:
            continue
        value, in_reset, after = seen[name]
        known = in_reset == 0 and after == 0
        passed = passed and known
        print("reset_x: %-4s %-9s %s  unknown samples %3d in reset, %3d after release  %s"
              % (label.split()[0], name, value, in_reset, after, "ok" if known else "UNKNOWN"))
    return passed


def main():
    parser = argparse.ArgumentParser(description="Check that the control outputs leave X at reset")
    parser.add_argument("--netlist", default="build/synth/decoupage.v")
    parser.add_argument("--work", default="build/verif/reset_x")
    parser.add_argument("--skip-rtl", action="store_true")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    netlist = arguments.netlist
    if not os.path.exists(netlist):
        sys.exit("reset_x: %s is missing; run make synth first" % netlist)
    subprocess.run(["make", "--no-print-directory", "-f", "bench.mk", "BENCH_DIR=build/verif/bench",
                    "build/verif/bench/kit/sg13g2_io.v"], cwd=ROOT, check=True, stdout=subprocess.DEVNULL)

    # Check the RTL, then the netlist
    results = []
    if not arguments.skip_rtl:
        import json
        with open("design.json") as handle:
            rtl_files = json.load(handle)["files"]
        results.append(check("rtl", rtl_files, os.path.join(arguments.work, "rtl")))
    results.append(check("netlist " + netlist, [netlist], os.path.join(arguments.work, "netlist")))
    if all(results):
        print("reset_x: PASS")
    else:
        print("reset_x: FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
