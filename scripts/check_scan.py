# Scan chain check

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PERIOD_NS = 40.0
CHAIN_COUNT = 4
MARGIN_BITS = 128
WALK_OFFSET = 16
CLOCK_TO_Q_NS = 0.1
# The flow draws its own bond pad cell, which the final netlist names
BOND_PAD = "bondpad_70x60"
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)\S*$")
INVERTERS = re.compile(r"sg13g2_inv\S*$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\S*$")
LOCKUP = re.compile(r"sg13g2_dl\S*$")
PIXEL_MUX = "u_core.u_pixel_clock_mux.u_cell"
CORE_PAD = "u_pad_clk_core"

BENCH = """// Scan shift and capture bench

`timescale 1ns/10ps

module scan_tb;

  logic        CLK_CORE = 1'b0;
  logic        VIN_CLK = 1'b0;
  logic        RESET_N = 1'b1;
  logic        TEST_MODE = 1'b1;
  logic        SCAN_EN = 1'b1;
  logic [23:0] VIN_D = 24'd0;
  logic        VIN_DE = 1'b0;
  logic        VIN_HS = 1'b0;
  logic        VIN_VS = 1'b0;
  wire         BIST_DONE;
  wire         BIST_FAIL;
  wire         IRQ;
  wire         VOUT_CLK;
  wire  [23:0] VOUT_D;
  wire         VOUT_DE;
  wire         VOUT_LS;
  wire         VOUT_FS;

  decoupage dut (.*);

  logic [4:0] stimulus [0:{CYCLES}-1];
  int         shift_log;
  int         capture_log;
  string      work;

  // Fill the SRAMs with a known pattern
  // The models start unknown, and the first shifts clock them with unknown controls and data, so the bench fills them again once the chains hold known bits.
  task automatic fill_srams();
{SRAM_FILL}
  endtask

  // Record every scan flop around the capture edge
  task automatic record_flops(string label);
    $fwrite(capture_log, "%s\\n", label);
{FLOP_RECORD}
  endtask

  // Shift, capture and shift out on CLK_CORE
  initial begin
    if (!$value$plusargs("work=%s", work)) $fatal(1, "scan_tb: +work=DIR is missing");
    $readmemb({{work, "/stimulus.mem"}}, stimulus);
    shift_log = $fopen({{work, "/shift.out"}}, "w");
    capture_log = $fopen({{work, "/capture.out"}}, "w");
    $display("scan_tb: TEST_MODE 1, RESET_N 1, %0d cycles of %0.1f ns on CLK_CORE", {CYCLES}, {PERIOD});
    fill_srams();
    for (int cycle = 0; cycle < {CYCLES}; cycle++) begin
      if (cycle == {REFILL}) fill_srams();
      SCAN_EN = stimulus[cycle][4];
      VIN_D[3:0] = stimulus[cycle][3:0];
      #({PERIOD} / 2 - 1);
      $fwrite(shift_log, "%b\\n", VOUT_D[3:0]);
      if (!SCAN_EN) record_flops("before");
      #1 CLK_CORE = 1'b1;
      #({PERIOD} / 4);
      if (!SCAN_EN) record_flops("after");
      #({PERIOD} / 4) CLK_CORE = 1'b0;
      if (cycle % 1000 == 999) $display("scan_tb: cycle %0d", cycle + 1);
    end
    $fclose(shift_log);
    $fclose(capture_log);
    $display("scan_tb: done");
    $finish;
  end

endmodule
"""


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return "\\" + name + " "


def read_chains(path):
    chains = [[] for _ in range(CHAIN_COUNT)]
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, instance, cell, clock = line.split()
            chains[int(chain)].append({"position": None if position == "-" else int(position),
                                       "instance": instance, "cell": cell, "clock": clock})
    return chains


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", match.group(3)):
            pins[pin] = clean(net)
        instances[clean(match.group(2))] = (match.group(1), pins)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Q", "Q_N", "X", "Y", "GCLK", "p2c", "L_HI", "L_LO") or pin.startswith("A_DOUT"):
                drivers[net] = (name, pin)
    return instances, drivers


class Netlist:
    def __init__(self, path):
        self.instances, self.drivers = read_netlist(path)
        self.trees = {}

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    # Follow a net back through buffers and inverters
    def source(self, net):
        inversions = 0
        for _ in range(64):
            if net not in self.drivers:
                return None, None, inversions
            name, pin = self.drivers[net]
            cell = self.cell(name)
            if BUFFERS.match(cell) or INVERTERS.match(cell):
                inversions += 1 if INVERTERS.match(cell) else 0
                net = self.pin(name, "A")
                continue
            return name, pin, inversions
        return None, None, inversions

    # Name the clock tree that reaches a clock net
    def tree(self, net):
        seen = []
        result = "unknown"
        for _ in range(64):
            if net in self.trees:
                result = self.trees[net]
                break
            seen.append(net)
            if net not in self.drivers:
                break
            name, _ = self.drivers[net]
            cell = self.cell(name)
            if name == PIXEL_MUX:
                result = "pixel"
                break
            if name == CORE_PAD:
                result = "core"
                break
            if cell.startswith("sg13g2_slgcp"):
                net = self.pin(name, "CLK")
            elif BUFFERS.match(cell) or INVERTERS.match(cell):
                net = self.pin(name, "A")
            else:
                break
        for net in seen:
            self.trees[net] = result
        return result


def pad_net(netlist, port, pin):
    for name, (cell, pins) in netlist.instances.items():
        if cell.startswith("sg13g2_IOPad") and pins.get("pad") == port:
            return pins.get(pin)
    return None


# Check the stitching against the chain file
def check_structure(netlist, chains):
    problems = []
    notes = []
    flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    listed = {entry["instance"] for chain in chains for entry in chain}
    missing = [name for name in flops if name not in listed]
    if missing:
        problems.append("%d scan flops are on no chain, such as %s" % (len(missing), missing[0]))
    test_mode = pad_net(netlist, "TEST_MODE", "p2c")

    for index, chain in enumerate(chains):
        previous = None
        expected = pad_net(netlist, "VIN_D[%d]" % index, "p2c")
        expected_source = netlist.drivers.get(expected, (None, None))[0]
        for entry in chain:
            name = entry["instance"]
            if name not in netlist.instances:
                problems.append("chain %d: %s is not in the netlist" % (index, name))
                previous = None
                continue
            pin = "SCD" if entry["position"] else "D"
            source, _, inversions = netlist.source(netlist.pin(name, pin))
            if source != expected_source:
                problems.append("chain %d: %s %s comes from %s, the chain file says %s"
                                % (index, name, pin, source, expected_source))
            if inversions % 2:
                problems.append("chain %d: the link into %s is inverted" % (index, name))
            clock_pin = "CLK" if entry["position"] else "GATE_N"
            tree = netlist.tree(netlist.pin(name, clock_pin))
            if entry["position"]:
                if tree != entry["clock"]:
                    problems.append("chain %d: %s is on the %s tree, the chain file says %s"
                                    % (index, name, tree, entry["clock"]))
                if previous and previous["kind"] == "flop" and previous["tree"] != tree:
                    problems.append("chain %d: no lockup latch between %s (%s) and %s (%s)"
                                    % (index, previous["name"], previous["tree"], name, tree))
                if previous and previous["kind"] == "lockup" and previous["tree"] == tree:
                    notes.append("chain %d: lockup latch %s sits between flops of one tree" % (index, previous["name"]))
                previous = {"kind": "flop", "name": name, "tree": tree}
            else:
                if not previous or tree != previous["tree"]:
                    problems.append("chain %d: lockup latch %s is gated by the %s tree, not by its launching flop's"
                                    % (index, name, tree))
                reset_source, _, _ = netlist.source(netlist.pin(name, "RESET_B"))
                if not reset_source or not netlist.cell(reset_source).startswith("sg13g2_tiehi"):
                    problems.append("chain %d: lockup latch %s has its reset untied" % (index, name))
                previous = {"kind": "lockup", "name": name, "tree": previous["tree"] if previous else tree}
            expected_source = name

        # Find the chain end at its output pad
        output = pad_net(netlist, "VOUT_D[%d]" % index, "c2p")
        mux, _, inversions = netlist.source(output)
        if not mux or not netlist.cell(mux).startswith("sg13g2_mux2"):
            problems.append("chain %d: VOUT_D[%d] is not driven by a mux" % (index, index))
            continue
        end, _, end_inversions = netlist.source(netlist.pin(mux, "A1"))
        select, _, _ = netlist.source(netlist.pin(mux, "S"))
        if select != netlist.drivers.get(test_mode, (None,))[0]:
            problems.append("chain %d: the output mux %s is not selected by TEST_MODE" % (index, mux))
        if end != expected_source:
            problems.append("chain %d: VOUT_D[%d] shows %s, the chain file ends on %s" % (index, index, end, expected_source))
        if (inversions + end_inversions) % 2:
            problems.append("chain %d: the path to VOUT_D[%d] is inverted" % (index, index))
    return problems, notes


# Find synchronizer first stages
# A first stage samples a flop of the other clock tree. Its output may feed its second stage and nothing else, so a chain must not end on it nor leave it for another flop.
def check_synchronizers(netlist, chains):
    problems = []
    position = {}
    for index, chain in enumerate(chains):
        flops = [entry for entry in chain if entry["position"]]
        for order, entry in enumerate(flops):
            following = flops[order + 1]["instance"] if order + 1 < len(flops) else None
            position[entry["instance"]] = (index, entry["position"], following, entry["clock"])
    first_stages = []
    for name, (index, place, following, tree) in position.items():
        source, pin, inversions = netlist.source(netlist.pin(name, "D"))
        if not source or source not in position or pin != "Q" or inversions:
            continue
        if position[source][3] == tree:
            continue
        first_stages.append(name)
        readers = [other for other, (cell, pins) in netlist.instances.items()
                   if SCAN_FLOP.match(cell) and pins.get("D") == netlist.pin(name, "Q")]
        if following is None:
            problems.append("chain %d ends on the synchronizer first stage %s" % (index, name))
        elif readers and following not in readers:
            problems.append("chain %d: synchronizer first stage %s shifts into %s, not into its second stage %s"
                            % (index, name, following, readers[0]))
    return first_stages, problems


# Trace the chains from their output pads back to their input pads
def trace_chains(netlist, path):
    with open(path, "w") as handle:
        handle.write("# chain position instance cell clock\n")
        for index in range(CHAIN_COUNT):
            head = netlist.drivers.get(pad_net(netlist, "VIN_D[%d]" % index, "p2c"), (None,))[0]
            mux, _, _ = netlist.source(pad_net(netlist, "VOUT_D[%d]" % index, "c2p"))
            name, _, _ = netlist.source(netlist.pin(mux, "A1"))
            entries = []
            visited = set()
            while name and name != head and name not in visited:
                visited.add(name)
                cell = netlist.cell(name)
                if SCAN_FLOP.match(cell):
                    entries.append((True, name, cell, netlist.tree(netlist.pin(name, "CLK"))))
                    name, _, _ = netlist.source(netlist.pin(name, "SCD"))
                elif LOCKUP.match(cell):
                    entries.append((False, name, cell, netlist.tree(netlist.pin(name, "GATE_N"))))
                    name, _, _ = netlist.source(netlist.pin(name, "D"))
                else:
                    break
            position = 0
            for is_flop, name, cell, tree in reversed(entries):
                position += 1 if is_flop else 0
                handle.write("%d %s %s %s %s\n" % (index, position if is_flop else "-", name, cell, tree))


def write_models(work, clock_to_q):
    models = os.path.join(work, "models")
    os.makedirs(models, exist_ok=True)

    # Give flops and latches a clock-to-output delay
    # The models switch in zero time, so a flop behind a longer clock tree would see its neighbour's new value.
    source = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
    target = os.path.join(models, "sg13g2_stdcell.v")
    module = ""
    with open(source) as handle, open(target, "w") as output:
        for line in handle:
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
            if clock_to_q and re.match(r"sg13g2_(s?df|dl)", module):
                line = re.sub(r"^(\s*)(buf|not)\s*\((Q|Q_N),", r"\1\2 #(%s) (\3," % clock_to_q, line)
            output.write(line)

    # Take the pad models with the direction of each signal pad
    pads = os.path.join("build", "dft", "kit", "sg13g2_io.v")
    subprocess.run(["make", "--no-print-directory", "-f", "bench.mk", "BENCH_DIR=build/dft", pads],
                   cwd=ROOT, check=True, stdout=subprocess.DEVNULL)
    # Model the bond pads, which are metal alone and join their pad's net
    bond_pad = os.path.join(models, f"{BOND_PAD}.v")
    with open(bond_pad, "w") as output:
        output.write(f"// Bond pad, written by scripts/check_scan.py\nmodule {BOND_PAD} (pad);\n  inout pad;\nendmodule\n")

    sram = os.path.join(KIT, "sg13g2_sram", "verilog")
    return ["+define+FUNCTIONAL", os.path.join(ROOT, pads), bond_pad, os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"), target,
            os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
            os.path.join(sram, "RM_IHPSG13_1P_256x16_c2_bm_bist.v"),
            os.path.join(sram, "RM_IHPSG13_1P_512x64_c2_bm_bist.v")]


def write_bench(work, netlist, flops, cycles, refill, sram_fill):
    fill = []
    generator = random.Random(7)
    for name, (cell, _) in sorted(netlist.instances.items()):
        if not sram_fill or not cell.startswith("RM_"):
            continue
        match = re.match(r"RM_IHPSG13_1P_(\d+)x(\d+)_", cell)
        words, bits = int(match.group(1)), int(match.group(2))
        core = "dut.%s.i_SRAM_1P_behavioral_bm_bist" % escaped(name)
        fill.append("    for (int word = 0; word < %d; word++) %s.memory[word] = {%d{$urandom(%d + word)}};"
                    % (words, core, (bits + 31) // 32, generator.randrange(1 << 20)))
        fill.append("    %s.dr_r = '0;" % core)
    if not fill:
        fill.append("    ;")
    record = ['    $fwrite(capture_log, "%%b%%b%%b\\n", dut.%s.D, dut.%s.Q, dut.%s.CLK);'
              % (escaped(name), escaped(name), escaped(name)) for name in flops]
    text = BENCH.replace("{SRAM_FILL}", "\n".join(fill)).replace("{FLOP_RECORD}", "\n".join(record))
    text = text.replace("{CYCLES}", str(cycles)).replace("{PERIOD}", "%.1f" % PERIOD_NS).replace("{REFILL}", str(refill))
    path = os.path.join(work, "scan_tb.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


# Build the stimulus
# Phase one shifts a walking one and a random word through every chain, and its tail is the state that the capture starts from. Phase two captures once and shifts a second random word in while the captured state comes out.
def make_stimulus(lengths, seed):
    generator = random.Random(seed)
    longest = max(lengths)
    load = longest + MARGIN_BITS
    unload = longest + MARGIN_BITS
    patterns = []
    for _ in lengths:
        walk = [0] * WALK_OFFSET + [1] + [0] * WALK_OFFSET
        first = walk + [generator.randint(0, 1) for _ in range(load - len(walk))]
        second = [generator.randint(0, 1) for _ in range(unload)]
        patterns.append((first, second))
    return load, unload, patterns


def run_simulation(work, files, netlist_path, bench, cycles_text):
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files + [netlist_path, bench]) + "\n")
    log_path = os.path.join(work, "sim.log")
    command = ["make", "--no-print-directory", "-f", "scan.mk", "scan-sim", "SCAN_LIST=" + file_list,
               "SCAN_CACHE=" + os.path.join(work, "cache"), "SCAN_PLUSARGS=+work=" + work]
    print("scan: simulating %s in %s" % (cycles_text, work), flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan_tb:"):
                print("scan: " + line.strip()[len("scan_tb: "):], flush=True)
        status = process.wait()
    print("scan: simulation ended with exit %d after %.0f s, log %s" % (status, time.time() - start, log_path), flush=True)
    return status


def bit(value):
    return value if value in "01" else "x"


# Judge the shift stream of one chain
def judge_shift(length, pattern, stream, offset):
    mismatches = [cycle for cycle in range(length, len(pattern))
                  if stream[offset + cycle] != str(pattern[cycle - length])]
    one = pattern.index(1)
    seen = None
    for cycle in range(one, len(pattern)):
        if stream[offset + cycle] == "1":
            seen = cycle - one
            break
    return mismatches, seen


def main():
    parser = argparse.ArgumentParser(description="Shift and capture through the scan chains of a netlist")
    parser.add_argument("--netlist", default="build/flow/stitch.v")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--work", default="build/dft/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace", action="store_true", help="take the chain order from the netlist, not from --chains")
    parser.add_argument("--clock-to-q", type=float, default=CLOCK_TO_Q_NS, help="ns; 0 keeps the models' zero delay")
    parser.add_argument("--no-sram-fill", action="store_true", help="leave the SRAMs unknown")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    started = time.time()
    work = os.path.abspath(arguments.work)
    if os.path.exists(work):
        shutil.rmtree(os.path.join(work, "inputs"), ignore_errors=True)
    os.makedirs(os.path.join(work, "inputs"), exist_ok=True)

    # Copy the inputs, which the flow may rewrite, and read them
    netlist_path = os.path.join(work, "inputs", os.path.basename(arguments.netlist))
    chains_path = os.path.join(work, "inputs", os.path.basename(arguments.chains))
    shutil.copy(arguments.netlist, netlist_path)
    netlist = Netlist(netlist_path)
    if arguments.trace:
        chains_path = os.path.join(work, "inputs", "traced_chains.txt")
        trace_chains(netlist, chains_path)
        print("scan: netlist %s, chains traced from it into %s" % (arguments.netlist, chains_path), flush=True)
    else:
        shutil.copy(arguments.chains, chains_path)
        print("scan: netlist %s, chains %s" % (arguments.netlist, arguments.chains), flush=True)
    chains = read_chains(chains_path)
    lengths = [sum(1 for entry in chain if entry["position"]) for chain in chains]
    lockups = [sum(1 for entry in chain if not entry["position"]) for chain in chains]
    for index in range(CHAIN_COUNT):
        print("scan: chain %d  VIN_D[%d] to VOUT_D[%d]  %4d flops  %2d lockup latches"
              % (index, index, index, lengths[index], lockups[index]), flush=True)
    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
    print("scan: longest %d, shortest %d, spread %.2f%% of the shortest" % (max(lengths), min(lengths), spread))

    # Check the stitching
    problems, notes = check_structure(netlist, chains)
    first_stages, sync_problems = check_synchronizers(netlist, chains)
    problems += sync_problems
    print("scan: %d synchronizer first stages found by their crossing D input" % len(first_stages))
    for line in notes:
        print("scan: note: " + line)
    for line in problems[:20]:
        print("scan: stitching: " + line)
    if len(problems) > 20:
        print("scan: stitching: %d more" % (len(problems) - 20))
    print("scan: stitching %s, %d problems" % ("clean" if not problems else "FAILED", len(problems)), flush=True)

    # Build the bench and the stimulus
    flops = [entry["instance"] for chain in chains for entry in chain if entry["position"]]
    load, unload, patterns = make_stimulus(lengths, arguments.seed)
    cycles = load + 1 + unload
    with open(os.path.join(work, "stimulus.mem"), "w") as handle:
        for cycle in range(cycles):
            if cycle < load:
                bits = [pattern[0][cycle] for pattern in patterns]
                scan_enable = 1
            elif cycle == load:
                bits = [0] * CHAIN_COUNT
                scan_enable = 0
            else:
                bits = [pattern[1][cycle - load - 1] for pattern in patterns]
                scan_enable = 1
            handle.write("%d%s\n" % (scan_enable, "".join(str(value) for value in reversed(bits))))
    files = write_models(work, arguments.clock_to_q)
    bench = write_bench(work, netlist, flops, cycles, max(lengths), not arguments.no_sram_fill)
    status = run_simulation(work, files, netlist_path, bench, "%d shifts, 1 capture, %d shifts" % (load, unload))
    if status != 0:
        print("scan: FAIL (the simulation did not run to its end)")
        sys.exit(1)

    # Read the output stream and the capture record
    with open(os.path.join(work, "shift.out")) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    streams = [[bit(row[CHAIN_COUNT - 1 - index]) for row in rows] for index in range(CHAIN_COUNT)]
    with open(os.path.join(work, "capture.out")) as handle:
        record = [line.strip() for line in handle]
    before = record[1:1 + len(flops)]
    after = record[2 + len(flops):2 + 2 * len(flops)]
    if len(rows) != cycles or len(before) != len(flops) or len(after) != len(flops):
        print("scan: FAIL (the simulation wrote %d of %d cycles)" % (len(rows), cycles))
        sys.exit(1)

    # Judge the shift through each chain
    failed = bool(problems)
    for index in range(CHAIN_COUNT):
        mismatches, seen = judge_shift(lengths[index], patterns[index][0], streams[index], 0)
        compared = load - lengths[index]
        verdict = "ok" if not mismatches and seen == lengths[index] else "FAIL"
        failed = failed or verdict != "ok"
        print("scan: shift chain %d  walking one out after %s shifts, expected %d  %d of %d bits differ  %s"
              % (index, seen, lengths[index], len(mismatches), compared, verdict))
        if mismatches:
            print("scan:   first difference at shift %d" % mismatches[0])

    # Judge the capture
    # Each flop must take its D input where its clock pulsed and hold otherwise, and the shift-out must carry that state bit for bit.
    captured = {}
    wrong_capture = []
    unknown = []
    gated = 0
    for order, name in enumerate(flops):
        d_before, q_before, clock_before = (bit(value) for value in before[order][:3])
        _, q_after, clock_after = (bit(value) for value in after[order][:3])
        pulsed = clock_before == "0" and clock_after == "1"
        gated += 0 if pulsed else 1
        predicted = d_before if pulsed else q_before
        if q_after == "x":
            unknown.append(name)
        elif q_after != predicted:
            wrong_capture.append(name)
        captured[name] = q_after
    print("scan: capture  %d flops clocked, %d held by their clock gates, %d unknown, %d against their D input"
          % (len(flops) - gated, gated, len(unknown), len(wrong_capture)))
    for name in unknown[:5] + wrong_capture[:5]:
        print("scan:   %s" % name)
    failed = failed or bool(unknown) or bool(wrong_capture)

    # Single out the flops at the crossings between the trees
    behind_lockups = [chain[order + 1]["instance"] for chain in chains for order in range(len(chain) - 1)
                      if not chain[order]["position"]]
    crossing = set(behind_lockups) | set(first_stages)
    bad_crossing = [name for name in unknown + wrong_capture if name in crossing]

    # Compare the loaded state and the shift-out with the chain file's order
    shifted_wrong = []
    order_of = {name: order for order, name in enumerate(flops)}
    for index, chain in enumerate(chains):
        flops_of_chain = [entry["instance"] for entry in chain if entry["position"]]
        length = lengths[index]
        misplaced = [name for place, name in enumerate(flops_of_chain, start=1)
                     if bit(before[order_of[name]][1]) != str(patterns[index][0][load - place])]
        out = streams[index][load + 1:]
        differ = []
        for place, name in enumerate(flops_of_chain, start=1):
            if out[length - place] != captured[name]:
                differ.append((place, name, out[length - place], captured[name]))
                shifted_wrong.append(name)
        print("scan: load chain %d  %d of %d flops hold another bit than their position gives  %s"
              % (index, len(misplaced), length, "ok" if not misplaced else "FAIL"))
        for name in misplaced[:3]:
            print("scan:   %s" % name)
        failed = failed or bool(misplaced)
        mismatches, _ = judge_shift(length, patterns[index][1], streams[index], load + 1)
        verdict = "ok" if not differ and not mismatches else "FAIL"
        failed = failed or verdict != "ok"
        print("scan: unload chain %d  %d captured bits out, %d differ from the flops; %d of %d following bits differ  %s"
              % (index, length, len(differ), len(mismatches), unload - length, verdict))
        for place, name, value, expected in differ[:3]:
            print("scan:   position %d %s shifted out %s, the flop captured %s" % (place, name, value, expected))
    bad_crossing += [name for name in shifted_wrong if name in crossing]
    print("scan: crossings  %d flops behind lockup latches and %d synchronizer first stages, %d captured or shifted out wrong  %s"
          % (len(behind_lockups), len(first_stages), len(set(bad_crossing)), "ok" if not bad_crossing else "FAIL"))
    print("scan: %.0f s" % (time.time() - started))
    print("scan: %s" % ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
