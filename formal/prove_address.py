# Row-total address proof

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)

import mutate  # noqa: E402

# The mutant trunk_147 inverts bit 1 of total_address in every cycle, so both banks store and read each row at the
# RTL's address with bit 1 inverted, while MBIST keeps to the macros' own address pins. Each copy replaces both bank
# macros with formal/trunk_bank_model.sv, which keeps the words at a tracked address and at its partner with bit 1
# inverted, and answers a read of any other word, from either port, with a value that the two copies share. The miter
# compares the ports, every register but total_address, the macro read registers and each functional access in the
# RTL's address order. formal/trunk_address_top.sv drives the MBIST bus from the controller and holds the datapath in
# reset for the pass, as the core does.
#
# The model is sound. Take any run from zeros, with whole banks, in which the two copies differ at a compared signal.
# Until the first pair of reads that return different words, the shared value can supply every word outside the pair,
# so the model follows the run up to that read, and a difference before it fails the miter directly. A functional
# read at one address in the RTL's order takes the RTL copy's word at that address and the mutant copy's word at its
# partner, and a BIST read takes both copies' words at one address. With that address tracked, both words are in the
# pair, so the read registers differ after the read. Functional reads at two addresses in that order differ in their
# access views. The checks of the pair that the top selects are further assertions and cannot hide a difference.
CONTROLLER = ["rtl/sync_cell.sv", "rtl/clock_gate.sv", "rtl/mbist_controller.sv"]
FILES = ["formal/trunk_bank_model.sv", "rtl/mbist_port.sv", "rtl/sram_512x64.sv", "rtl/clock_gate.sv",
         "rtl/trunk_engine.sv"]
MUTATED = "total_address"
SHARED = ["tracked_address", "free_word", "check_order", "check_place", "check_known", "check_zero"]

# Copies that the proof must refuse: bit 1 inverted only for the bank that is written, so the previous frame's
# bank is read at other rows than it was written at
mutate.MUTANTS["trunk_147_writes"] = [
    ("rtl/trunk_engine.sv", 180, "    .address(total_address),\n",
     "    .address(total_address ^ {7'd0, total_write[0], 1'b0}),\n"),
    ("rtl/trunk_engine.sv", 198, "    .address(total_address),\n",
     "    .address(total_address ^ {7'd0, total_write[1], 1'b0}),\n")]

SBY = """[options]
mode prove
depth {depth}

[engines]
smtbmc yices

[script]
read_rtlil miter.il
prep -top trunk_address_top

[files]
miter.il
"""


def read_side(files, name, flip, views, cell):
    commands = ["read_verilog -sv -lib %s" % cell,
                "read_slang --top trunk_engine -j 1 -D ADDRESS_FLIP=9'd%d %s" % (flip, " ".join(files)),
                "proc",
                "flatten",
                "cd trunk_engine"]
    for bank in (0, 1):
        commands += ["rename u_tot%d.u_macro.%s %s_%d" % (bank, wire, wire, bank) for wire in SHARED]
    # Stop if a compared signal of the model is missing, because the proof is sound only with the access views and
    # the read registers in the miter
    commands += ["select -assert-count 2 w:*.%s" % wire for wire in views + ["read_register"]]
    commands += ["expose -input %s" % " ".join("w:%s_*" % wire for wire in SHARED),
                 "expose -dff w:* w:%s %%d w:*.word_? %%d" % MUTATED,
                 "expose %s" % " ".join("w:*.%s" % view for view in views),
                 "cd ..",
                 "rename trunk_engine %s" % name,
                 "setattr -mod -unset top %s" % name]
    return commands


def main():
    parser = argparse.ArgumentParser(description="Prove the row-total address mutant equal to the RTL")
    parser.add_argument("--mutant", default="trunk_147", choices=["trunk_147", "trunk_147_writes"])
    parser.add_argument("--flip", type=int, default=2, help="address bits that the mutant copy's model inverts")
    parser.add_argument("--unchecked", action="store_true", help="leave the views of the tracked pair unchecked")
    parser.add_argument("--build", default="build/formal")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--depth", type=int, default=8)
    arguments = parser.parse_args()
    name = "address_" + arguments.mutant
    work = os.path.abspath(os.path.join(arguments.build, name))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    start = time.time()

    # Write the mutant copy
    copy = os.path.join(work, "mutant")
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(copy, "rtl"))
    changed = mutate.apply(arguments.mutant, ROOT, copy)
    gold_files = [os.path.join(ROOT, path) for path in FILES]
    gate_files = [os.path.join(copy if path == changed else ROOT, path) for path in FILES]
    print("prove: %s, mutant %s in %s, model address inverted by %d" % (name, arguments.mutant, changed,
                                                                        arguments.flip), flush=True)

    # Take the clock gate cell's box alone, because the bank model stands in for the macros' boxes
    with open(os.path.join(HERE, "macros.v")) as handle:
        box = re.search(r"module sg13g2_slgcp_1 \(.*?endmodule\n", handle.read(), re.S).group(0)
    cell = os.path.join(work, "gate_cell.v")
    with open(cell, "w") as handle:
        handle.write(box)

    # Build the miter, both copies and both banks from a start of zeros
    views = ["access_view"]
    if arguments.unchecked:
        print("prove: %s leaves the pair views out" % name, flush=True)
    else:
        views += ["order_view", "place_view"]
    script = (read_side(gold_files, "gold", 0, views, cell) + ["design -stash original"]
              + read_side(gate_files, "gate", arguments.flip, views, cell)
              + ["design -copy-from original -as gold gold",
                 "miter -equiv -flatten -make_assert gold gate miter",
                 "read_slang --top mbist_controller -j 1 %s" % " ".join(os.path.join(ROOT, path) for path in CONTROLLER),
                 "proc",
                 "flatten mbist_controller",
                 "cd mbist_controller",
                 "expose w:state w:element w:phase w:address w:wait_count",
                 "cd ..",
                 "read_verilog -sv -formal %s" % os.path.join(HERE, "trunk_address_top.sv"),
                 "hierarchy -top trunk_address_top",
                 "proc",
                 "flatten",
                 "opt_clean",
                 "write_json %s" % os.path.join(work, "gated.json")])
    with open(os.path.join(work, "miter.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    with open(os.path.join(work, "miter.log"), "w") as log:
        built = subprocess.run(["yosys", "-q", "-s", os.path.join(work, "miter.ys")], stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        print("prove: %s FAIL, the miter did not build (see %s/miter.log)" % (name, work))
        return 1

    # Make the clock gates of the engine and the controller register enables
    with open(os.path.join(work, "ungate.log"), "w") as log:
        ungated = subprocess.run([sys.executable, os.path.join(HERE, "ungate.py"), os.path.join(work, "gated.json"),
                                  os.path.join(work, "miter.json")], stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(work, "ungate.log")) as handle:
        print("prove: %s, %s" % (name, handle.read().strip()), flush=True)
    if ungated.returncode != 0:
        print("prove: %s FAIL, a clock gate was left (see %s/ungate.log)" % (name, work))
        return 1
    script = ["read_json %s" % os.path.join(work, "miter.json"),
              "hierarchy -top trunk_address_top",
              "check -assert",
              "setundef -init -zero",
              "write_rtlil %s" % os.path.join(work, "miter.il")]
    with open(os.path.join(work, "enables.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    with open(os.path.join(work, "enables.log"), "w") as log:
        built = subprocess.run(["yosys", "-q", "-s", os.path.join(work, "enables.ys")], stdout=log,
                               stderr=subprocess.STDOUT)
    if built.returncode != 0:
        print("prove: %s FAIL, the miter with register enables did not build (see %s/enables.log)" % (name, work))
        return 1

    # Prove, and take nothing but PASS as a pass
    with open(os.path.join(work, "proof.sby"), "w") as handle:
        handle.write(SBY.format(depth=arguments.depth))
    print("prove: %s running k-induction to depth %d" % (name, arguments.depth), flush=True)
    # Stop the solver with its own process group when the time is up, because sby leaves its children behind
    process = subprocess.Popen(["sby", "-f", "--prefix", "proof", "proof.sby"], cwd=work,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.communicate()
        print("prove: %s FAIL, undecided after %d s" % (name, arguments.timeout))
        return 1
    with open(os.path.join(work, "sby.log"), "w") as handle:
        handle.write(output)
    status = "ERROR"
    for line in output.splitlines():
        if "DONE (" in line:
            status = line.split("DONE (")[1].split(",")[0]
    verdict = "PASS" if status == "PASS" and process.returncode == 0 else "FAIL"
    print("prove: %s %s, sby status %s, %.0f s" % (name, verdict, status, time.time() - start), flush=True)
    return 0 if verdict == "PASS" else 1


def run():
    try:
        return main()
    except FileNotFoundError as error:
        print("prove: FAIL, %s is missing" % error.filename)
        return 1


if __name__ == "__main__":
    sys.exit(run())
