# Equivalence of a mutant copy against the RTL

import argparse
import os
import shutil
import signal
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import mutate  # noqa: E402

# Each proof names a unit, the RTL files that build it and the mutant. Macros are cut at their pins:
# their outputs become inputs shared by both copies and their inputs become compared outputs.
# Registers of both copies are compared as well, all but the mutated one, so that induction needs no
# invariant of its own for them.
TRUNK_FILES = ["rtl/mbist_port.sv", "rtl/sram_512x64.sv", "rtl/clock_gate.sv", "rtl/trunk_engine.sv"]
# A view, bound into both copies, shows a mutated register only where the design reads it.
PRODUCT_VIEW = (["formal/trunk_product_view.sv"], ["u_product_view.live_product"], ("ungate",))
# The MBIST controller's view shows the bus address only with an access, and the word address only up to the end of
# the March. The table port's view puts its power-on reset synchronizer in front, with TEST_MODE low.
CONTROLLER_FILES = ["rtl/sync_cell.sv", "rtl/clock_gate.sv", "rtl/mbist_controller.sv"]
CONTROLLER_VIEW = (["formal/mbist_controller_view.sv"], ["u_controller.u_address_view.live_address"], ("ungate",))
PORT_FILES = ["rtl/reset_sync.sv", "rtl/mbist_port.sv"]
PORT_VIEW = (["formal/mbist_port_view.sv"], [])
# The offsets port's view adds its macro's read register over a stored word that both copies share, and shows the read
# data only after a read. The port's read enable and the read register differ after a write-through, so neither is
# compared as a register.
MACRO_VIEW = (["formal/mbist_macro_view.sv"], [])
# A view with the option "assume" states what the rest of the chip guarantees at the unit's ports, and its assertions
# are the invariants that follow, proved with the rest. Such a proof holds only where the chip keeps the assumptions,
# and the bench runs check them on the chip with formal/assumption_checks.sv. The option "ungate" turns the unit's
# clock gates into register enables (formal/ungate.py). Every gated unit takes it, and the test enable of its gates
# stays a free input shared by both copies unless a view assumes it low.
CONFIG_FILES = ["rtl/sync_cell.sv", "rtl/clock_gate.sv", "rtl/stream_classifier.sv", "rtl/config_unit.sv",
                "formal/config_path.sv"]
# The view's own copy of the write index is the mutated register under another name
CONFIG_INDEX = "u_config.write_index u_write_view.write_index"
CONFIG_TARGET = "u_config.write_target u_write_view.write_target"
CONFIG_VIEW = (["formal/config_write_view.sv"], ["u_write_view.live_write_index"], ("assume", "ungate"))
PROOFS = {
    "mbist_140": ("mbist_controller_view", CONTROLLER_FILES, "mbist_140", "*address", CONTROLLER_VIEW),
    "mbist_75": ("mbist_port_reset_view", PORT_FILES, "mbist_75", "*read_issued", PORT_VIEW),
    "mbist_50": ("mbist_port_macro_view", ["rtl/mbist_port.sv"], "mbist_50", "*bist_read_*", MACRO_VIEW),
    "mbist_63": ("mbist_port_macro_view", ["rtl/mbist_port.sv"], "mbist_63", "*bist_read_*", MACRO_VIEW),
    "trunk_331": ("trunk_engine", TRUNK_FILES, "trunk_331", "product", PRODUCT_VIEW),
    "trunk_288": ("trunk_engine", TRUNK_FILES, "trunk_288", "restart", ([], [], ("ungate",))),
    "trunk_331_condition": ("trunk_engine", TRUNK_FILES, "trunk_331_condition", "product", PRODUCT_VIEW),
    "trunk_301": ("trunk_engine", TRUNK_FILES, "trunk_301", "gain_shift",
                  (["formal/gain_shift_view.sv"], ["u_gain_shift_view.live_gain_shift"], ("ungate",))),
    "estimator_189": ("current_estimator", ["rtl/mbist_port.sv", "rtl/sram_256x16.sv", "rtl/clock_gate.sv",
                                            "rtl/current_estimator.sv"],
                      "estimator_189", "d_first", ([], [], ("ungate",))),
    "config_235": ("config_path", CONFIG_FILES, "config_235", "u_config.issue_free", CONFIG_VIEW),
    "config_252": ("config_path", CONFIG_FILES, "config_252", CONFIG_INDEX, CONFIG_VIEW),
    "config_209": ("config_path", CONFIG_FILES, "config_209", "u_config.decide_crc_match", CONFIG_VIEW),
    "config_245": ("config_path", CONFIG_FILES, "config_245", CONFIG_TARGET, CONFIG_VIEW),
    "config_252_issue": ("config_path", CONFIG_FILES, "config_252_issue", CONFIG_INDEX, CONFIG_VIEW),
    "panel_52": ("panel_tx", ["rtl/sync_cell.sv", "rtl/panel_tx.sv"], "panel_52", "pair_count",
                 (["formal/pair_count_view.sv"], ["u_pair_count_view.live_pair_count"])),
}

# A tied proof is for a mutant that acts only in a state that the unit never reaches while its ports keep the view's
# assumptions. A lemma proves first, on the RTL and on the mutant copy, that the register never leaves its one value.
# The register is then tied to that value in both copies, and Yosys's equivalence passes prove the copies equal with
# every register matched by name, which wide multipliers leave to structure rather than to the solver.
LANES_FILES = ["rtl/mbist_port.sv", "rtl/sram_512x64.sv", "rtl/clock_gate.sv", "rtl/correction_lane.sv",
               "rtl/correction_lanes.sv"]
TIED = {
    "lanes_150": ("correction_lanes", LANES_FILES, "lanes_150", "formal/lanes_idle_view.sv", "pending_valid", "1'b0"),
    "lanes_154": ("correction_lanes", LANES_FILES, "lanes_154", "formal/lanes_idle_view.sv", "pending_valid", "1'b0"),
    "lanes_162": ("correction_lanes", LANES_FILES, "lanes_162", "formal/lanes_idle_view.sv", "pending_valid", "1'b0"),
    "lanes_162_right": ("correction_lanes", LANES_FILES, "lanes_162_right", "formal/lanes_idle_view.sv", "pending_valid",
                        "1'b0"),
    "lanes_162_inverted": ("correction_lanes", LANES_FILES, "lanes_162_inverted", "formal/lanes_idle_view.sv",
                           "pending_valid", "1'b0"),
    "lanes_150_live": ("correction_lanes", LANES_FILES, "lanes_150_live", "formal/lanes_idle_view.sv", "pending_valid",
                       "1'b0"),
}

SBY = """[options]
mode prove
depth {depth}

[engines]
smtbmc yices

[script]
read_rtlil miter.il
prep -top miter

[files]
miter.il
"""


def read_sources(top, files, view):
    """Commands that read one copy, flattened"""
    options = view[2] if len(view) > 2 else ()
    assertions = "" if "assume" in options else "--ignore-assertions "
    return ["read_verilog -sv -lib %s" % os.path.join(HERE, "macros.v"),
            "read_slang --top %s -j 1 %s%s" % (top, assertions, " ".join(files + view[0])),
            "proc",
            "flatten"]


def ungated(top, files, view, work, name):
    """Write one copy to JSON with its clock gates made register enables, or return None"""
    raw = os.path.join(work, name + "_raw.json")
    result = os.path.join(work, name + ".json")
    # Resolve the buffers between nets for formal/ungate.py, keeping the views' outputs that nothing loads
    script = (read_sources(top, files, view) + ["setattr -set keep 1 w:%s" % wire for wire in view[1]]
              + ["opt_clean", "write_json %s" % raw])
    if not run_yosys(work, name, script):
        return None
    with open(os.path.join(work, name + "_ungate.log"), "w") as log:
        if subprocess.run([sys.executable, os.path.join(HERE, "ungate.py"), raw, result], stdout=log,
                          stderr=subprocess.STDOUT).returncode != 0:
            return None
    return ["read_json %s" % result, "hierarchy -top %s" % top]


def read_side(source, name, top, mutated, view):
    # Leave out the mutated register with every wire that aliases it, such as a view's input
    commands = source + ["expose -evert t:RM_*",
                         "expose -dff w:* %s" % " ".join("w:%s %%a %%d" % wire for wire in mutated.split())]
    for wire in view[1]:
        commands += ["select -assert-any w:%s" % wire, "expose w:%s" % wire]
    commands += ["rename %s %s" % (top, name), "setattr -mod -unset top %s" % name]
    return commands


def run_sby(work, prefix, design, depth, timeout):
    """Run one sby proof of the design in work and return its status, UNDECIDED after the time-out"""
    with open(os.path.join(work, prefix + ".sby"), "w") as handle:
        handle.write(SBY.format(depth=depth).replace("miter.il", design))
    # Stop the solver with its own process group when the time is up, because sby leaves its children behind
    process = subprocess.Popen(["sby", "-f", "--prefix", prefix, prefix + ".sby"], cwd=work,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.communicate()
        return "UNDECIDED"
    with open(os.path.join(work, prefix + "_sby.log"), "w") as handle:
        handle.write(output)
    status = "ERROR"
    for line in output.splitlines():
        if "DONE (" in line:
            status = line.split("DONE (")[1].split(",")[0]
    return status if process.returncode == 0 or status != "PASS" else "ERROR"


def run_yosys(work, name, script, quiet=True):
    with open(os.path.join(work, name + ".ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    with open(os.path.join(work, name + ".log"), "w") as log:
        return subprocess.run(["yosys"] + (["-q"] if quiet else []) + ["-s", os.path.join(work, name + ".ys")],
                              stdout=log, stderr=subprocess.STDOUT).returncode == 0


def prove_tied(name, arguments, work):
    top, files, mutant, view, register, value = TIED[name]
    copy = os.path.join(work, "mutant")
    shutil.copytree("rtl", os.path.join(copy, "rtl"))
    changed = mutate.apply(mutant, ".", copy, arguments.follow)
    mutant_files = [os.path.join(copy, path) if path == changed else path for path in files]
    print("prove: %s, mutant %s in %s, %s tied to %s" % (name, mutant, changed, register, value), flush=True)

    # Prove the lemma on both copies, with only the view's assertions as outputs
    for side, side_files in (("gold", files), ("gate", mutant_files)):
        source = ungated(top, side_files, ([view], [], ("assume",)), work, "lemma_%s_read" % side)
        if source is None:
            print("prove: %s FAIL, the lemma's %s copy did not build without clock gates" % (name, side))
            return 1
        script = source + ["delete -output %s" % top,
                           "opt_clean",
                           "check -assert",
                           "setundef -init -zero",
                           "rename %s miter" % top,
                           "write_rtlil %s" % os.path.join(work, "lemma_%s.il" % side)]
        if not run_yosys(work, "lemma_%s" % side, script):
            print("prove: %s FAIL, the lemma's %s copy did not build" % (name, side))
            return 1
        status = run_sby(work, "lemma_%s" % side, "lemma_%s.il" % side, arguments.depth, arguments.timeout)
        print("prove: %s lemma on the %s copy, sby status %s" % (name, side, status), flush=True)
        if status != "PASS":
            print("prove: %s FAIL" % name)
            return 1

    # Tie the register in both copies and prove them equal
    def read_tied(side, source):
        return source + ["expose -evert t:RM_* t:sg13g2_*",
                         "cd %s" % top,
                         "delete w:%s %%ci1:+$adff,$aldff,$dff,$adffe,$aldffe,$dffe w:%s %%d" % (register, register),
                         "select -assert-none w:%s %%ci1 w:%s %%d" % (register, register),
                         "connect -set %s %s" % (register, value),
                         "cd ..",
                         # Drop the logic that only the tied register's other value reads
                         "opt_expr",
                         "opt_clean -purge",
                         "check -assert",
                         "rename %s %s" % (top, side)]
    sources = [ungated(top, side_files, ([], []), work, "tied_%s_read" % side)
               for side, side_files in (("gold", files), ("gate", mutant_files))]
    if None in sources:
        print("prove: %s FAIL, a tied copy did not build without clock gates (see %s)" % (name, work))
        return 1
    script = (read_tied("gold", sources[0]) + ["design -stash original"] + read_tied("gate", sources[1])
              + ["design -copy-from original -as gold gold",
                 "async2sync",
                 "equiv_make gold gate equiv",
                 "hierarchy -top equiv",
                 "equiv_simple -seq 2",
                 "equiv_induct -seq 2",
                 "equiv_status -assert"])
    if not run_yosys(work, "equiv", script, quiet=False):
        print("prove: %s FAIL, the tied copies are not proved equal (see %s/equiv.log)" % (name, work))
        return 1
    with open(os.path.join(work, "equiv.log")) as handle:
        log = handle.read()
    if "Equivalence successfully proven!" not in log:
        print("prove: %s FAIL, no equivalence result in %s/equiv.log" % (name, work))
        return 1
    print("prove: %s PASS, lemma on both copies and tied copies equal" % name, flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Prove a mutant equal to the RTL at its unit's ports")
    parser.add_argument("proof", choices=sorted(list(PROOFS) + list(TIED)))
    parser.add_argument("--build", default="build/formal")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--depth", type=int, default=8)
    parser.add_argument("--follow", action="store_true", help="find each mutated line near its number, as in release 1.1")
    arguments = parser.parse_args()
    work = os.path.abspath(os.path.join(arguments.build, arguments.proof))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    if arguments.proof in TIED:
        return prove_tied(arguments.proof, arguments, work)
    top, files, mutant, mutated, view = PROOFS[arguments.proof]

    # Write the mutant copy
    copy = os.path.join(work, "mutant")
    shutil.copytree("rtl", os.path.join(copy, "rtl"))
    changed = mutate.apply(mutant, ".", copy, arguments.follow)
    mutant_files = [os.path.join(copy, path) if path == changed else path for path in files]
    print("prove: %s, mutant %s in %s" % (arguments.proof, mutant, changed), flush=True)

    # Build the miter, both copies from a start of zeros
    gold_source = read_sources(top, files, view)
    gate_source = read_sources(top, mutant_files, view)
    if "ungate" in (view[2] if len(view) > 2 else ()):
        gold_source = ungated(top, files, view, work, "gold")
        gate_source = ungated(top, mutant_files, view, work, "gate")
        if gold_source is None or gate_source is None:
            print("prove: %s FAIL, a copy did not build without clock gates (see %s)" % (arguments.proof, work))
            return 1
    script = (read_side(gold_source, "gold", top, mutated, view) + ["design -stash original"]
              + read_side(gate_source, "gate", top, mutated, view)
              + ["design -copy-from original -as gold gold",
                 "miter -equiv -flatten -make_assert gold gate miter",
                 "hierarchy -top miter",
                 # Stop on a port left open, which each copy would take as a free input of its own
                 "check -assert",
                 "setundef -init -zero",
                 "write_rtlil %s" % os.path.join(work, "miter.il")])
    with open(os.path.join(work, "miter.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    with open(os.path.join(work, "miter.log"), "w") as log:
        built = subprocess.run(["yosys", "-q", "-s", os.path.join(work, "miter.ys")], stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        print("prove: %s FAIL, the miter did not build (see %s/miter.log)" % (arguments.proof, work))
        return 1

    # Prove, and take nothing but PASS as a pass
    status = run_sby(work, "proof", "miter.il", arguments.depth, arguments.timeout)
    if status == "UNDECIDED":
        print("prove: %s FAIL, undecided after %d s" % (arguments.proof, arguments.timeout))
        return 1
    verdict = "PASS" if status == "PASS" else "FAIL"
    print("prove: %s %s, sby status %s" % (arguments.proof, verdict, status), flush=True)
    return 0 if verdict == "PASS" else 1


def run():
    try:
        return main()
    except FileNotFoundError as error:
        print("prove: FAIL, %s is missing" % error.filename)
        return 1


if __name__ == "__main__":
    sys.exit(run())
