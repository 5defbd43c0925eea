# Reset X check

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
OUTPUTS = ["VOUT_DE", "VOUT_LS", "VOUT_FS", "VOUT_CLK", "BIST_DONE", "BIST_FAIL", "IRQ"]
RESET_CYCLES = 200
RUN_CYCLES = 400
SETTLE_CYCLES = 16
SIGNOFF_CONFIG = "signoff/decoupage.toml"
BOND_PAD_MODEL = "flow/bondpad_70x60.v"
BAD_FLOP = "u_core.u_mbist.bist_done"
BAD_OUTPUT = "BIST_DONE"
TIMEOUT_S = 3600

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
    $display("reset_x: RESET_N low, {HELD_TEXT}, from an unknown state");
    RESET_N = 1'b0;
{HELD}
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


def fail(message):
    print("reset_x: %s" % message)
    print("reset_x: FAIL")
    sys.exit(1)


def read_held_inputs():
    held = {}
    pending = [SIGNOFF_CONFIG]
    while pending:
        path = pending.pop(0)
        if not os.path.exists(path):
            fail("%s is missing" % path)
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
        pending += config.get("include", [])
        for entry in config.get("inserted", []):
            for name, value in entry.get("hold", {}).items():
                if value not in (0, 1):
                    fail("%s holds %s at %r, not 0 or 1" % (path, name, value))
                held[name] = value
    if not held:
        fail("no [[inserted]] entry in %s or its includes holds an input" % SIGNOFF_CONFIG)
    return held


def netlist_inputs(path):
    inputs = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*module\s+decoupage\b", line):
                inside = True
            elif inside and re.match(r"\s*endmodule", line):
                break
            elif inside:
                match = re.match(r"\s*input\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?(\w+)\s*;", line)
                if match:
                    inputs.add(match.group(1))
    return inputs


def write_list(path, pads, design_files, bench, bond_pad):
    files = ["+define+FUNCTIONAL", pads,
             os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
             os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
             os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
             os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x16_c2_bm_bist.v"),
             os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x64_c2_bm_bist.v")]
    if bond_pad:
        files.append(BOND_PAD_MODEL)
    files += design_files + [bench]
    with open(path, "w") as handle:
        handle.write("\n".join(files) + "\n")


def simulate(label, design_files, work, pads, held, bond_pad=False):
    os.makedirs(work, exist_ok=True)
    bench = os.path.join(work, "reset_x_tb.sv")
    text = BENCH.replace("{OUTPUTS}", ", ".join(OUTPUTS))
    text = text.replace("{SETTLE}", str(SETTLE_CYCLES))
    text = text.replace("{RESET}", str(RESET_CYCLES)).replace("{RUN}", str(RUN_CYCLES))
    text = text.replace("{HELD_TEXT}", " and ".join("%s %s" % (name, "high" if value else "low")
                                                    for name, value in held.items()))
    text = text.replace("{HELD}", "\n".join("    %s = 1'b%d;" % (name, value) for name, value in held.items()))
    with open(bench, "w") as handle:
        handle.write(text)
    file_list = os.path.join(work, "files.f")
    write_list(file_list, pads, design_files, bench, bond_pad)

    # Run the simulator through the bench makefile, which holds its command line
    print("reset_x: simulating the %s" % label, flush=True)
    log_path = os.path.join(work, "sim.log")
    command = ["make", "--no-print-directory", "-f", "bench.mk", "reset-x-sim",
               "RESET_X_LIST=" + file_list, "RESET_X_WORK=" + os.path.join(work, "cache")]
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            print("reset_x: the simulation of the %s timed out after %d s" % (label, TIMEOUT_S))
            return {}, False, log_path
    with open(log_path) as log:
        lines = log.read().splitlines()

    seen = {}
    for line in lines:
        match = re.match(r"reset_x: output (\d+) value (\S+) unknown_in_reset (\d+) unknown_after (\d+)", line)
        if match:
            seen[OUTPUTS[int(match.group(1))]] = (match.group(2), int(match.group(3)), int(match.group(4)))
        elif line.startswith("reset_x: before"):
            print(line.replace("reset_x:", "reset_x: %s" % label.split()[0]))
    complete = status == 0 and len(seen) == len(OUTPUTS)
    if not complete:
        print("reset_x: the simulation of the %s did not complete (exit %d, %d of %d outputs reported), see %s"
              % (label, status, len(seen), len(OUTPUTS), log_path))
    return seen, complete, log_path


def judge(label, seen, complete):
    passed = complete
    for name in OUTPUTS:
        if name not in seen:
            continue
        value, in_reset, after = seen[name]
        known = in_reset == 0 and after == 0
        passed = passed and known
        print("reset_x: %-11s %-9s %s  unknown samples %3d in reset, %3d after release  %s"
              % (label.split()[0], name, value, in_reset, after, "ok" if known else "UNKNOWN"))
    return passed


def tie_off_reset(source, target):
    with open(source) as handle:
        text = handle.read()
    instance = re.compile(r"(\\%s\$\S*\s+\()(.*?)(\);)" % re.escape(BAD_FLOP), re.DOTALL)
    matches = list(instance.finditer(text))
    if len(matches) != 1:
        fail("expected one %s flop in %s, found %d" % (BAD_FLOP, source, len(matches)))
    match = matches[0]
    pins, count = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", match.group(2))
    if count != 1:
        fail("the %s flop in %s has %d RESET_B pins" % (BAD_FLOP, source, count))
    with open(target, "w") as handle:
        handle.write(text[:match.start(2)] + pins + text[match.end(2):])


def main():
    parser = argparse.ArgumentParser(description="Check that the control outputs leave X at reset")
    parser.add_argument("--netlist", default="build/synth/decoupage.v", help="synthesized netlist")
    parser.add_argument("--routed", default="build/flow/final.v", help="routed netlist")
    parser.add_argument("--work", default="build/reset_x")
    parser.add_argument("--skip-rtl", action="store_true")
    parser.add_argument("--skip-netlist", action="store_true", help="leave out the synthesized netlist")
    parser.add_argument("--skip-routed", action="store_true", help="leave out the routed netlist")
    parser.add_argument("--bad", action="store_true",
                        help="simulate only a copy of the routed netlist with %s's reset tied off, which must fail"
                        % BAD_FLOP)
    arguments = parser.parse_args()
    os.chdir(ROOT)

    runs = []
    if arguments.bad:
        runs.append(("routed", arguments.routed))
    else:
        if not arguments.skip_rtl:
            runs.append(("rtl", None))
        if not arguments.skip_netlist:
            runs.append(("synthesized", arguments.netlist))
        if not arguments.skip_routed:
            runs.append(("routed", arguments.routed))
    if not runs:
        fail("nothing to simulate")
    for kind, path in runs:
        if path and not os.path.exists(path):
            fail("the %s netlist %s is missing; run make %s first" % (kind, path, "synth" if kind == "synthesized" else "final"))

    # Hold the inserted test inputs as sign-off does, and see that the netlists have them
    held = read_held_inputs()
    for kind, path in runs:
        if path:
            missing = sorted(set(held) - netlist_inputs(path))
            if missing:
                fail("the %s netlist %s has no input %s" % (kind, path, ", ".join(missing)))
    print("reset_x: holding %s as %s says" % (", ".join("%s=%d" % item for item in held.items()), SIGNOFF_CONFIG))

    pads = os.path.join(arguments.work, "kit", "sg13g2_io.v")
    subprocess.run(["make", "--no-print-directory", "-f", "bench.mk", "BENCH_DIR=" + arguments.work, pads],
                   cwd=ROOT, check=True, stdout=subprocess.DEVNULL)
    pads = os.path.join(ROOT, pads)

    # Simulate the copy with one reset tied off, which must fail on its output alone
    if arguments.bad:
        work = os.path.join(arguments.work, "bad")
        os.makedirs(work, exist_ok=True)
        copy = os.path.join(work, "final_tied_reset.v")
        tie_off_reset(arguments.routed, copy)
        print("reset_x: %s with the RESET_B pin of %s tied to 1'b1 in %s" % (arguments.routed, BAD_FLOP, copy))
        seen, complete, log_path = simulate("routed copy " + copy, [copy], work, pads, held, bond_pad=True)
        passed = judge("bad", seen, complete)
        others = [name for name in OUTPUTS if name != BAD_OUTPUT and name in seen and (seen[name][1] or seen[name][2])]
        if not complete:
            fail("the bad copy's run did not complete, so it shows nothing")
        if passed:
            fail("the copy with %s's reset tied off passed" % BAD_FLOP)
        if not (seen[BAD_OUTPUT][1] and seen[BAD_OUTPUT][2]):
            fail("%s was known in some window of the bad copy" % BAD_OUTPUT)
        if others:
            fail("the bad copy also left %s unknown" % ", ".join(others))
        print("reset_x: the routed copy with %s's reset tied off failed on %s alone, as it must"
              % (BAD_FLOP, BAD_OUTPUT))
        return

    # Check the RTL, the synthesized netlist and the routed netlist
    results = []
    for kind, path in runs:
        if kind == "rtl":
            with open("design.json") as handle:
                design_files = json.load(handle)["files"]
            label = "rtl"
        else:
            design_files = [path]
            label = "%s netlist %s" % (kind, path)
        seen, complete, log_path = simulate(label, design_files, os.path.join(arguments.work, kind), pads, held,
                                            bond_pad=kind == "routed")
        results.append(judge(kind, seen, complete))
    if all(results):
        print("reset_x: PASS")
    else:
        print("reset_x: FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
