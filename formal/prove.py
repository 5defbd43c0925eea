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
TRUNK_FILES = ["rtl/mbist_port.sv", "rtl/sram_512x64.sv", "rtl/trunk_engine.sv"]
# A view, bound into both copies, shows a mutated register only where the design reads it.
PRODUCT_VIEW = (["formal/trunk_product_view.sv"], ["u_product_view.live_product"])
# The MBIST controller's view shows the bus address only with an access, and the word address only up to the end of
# the March. The table port's view puts its power-on reset synchronizer in front, with TEST_MODE low.
CONTROLLER_FILES = ["rtl/sync_cell.sv", "rtl/mbist_controller.sv"]
CONTROLLER_VIEW = (["formal/mbist_controller_view.sv"], ["u_controller.u_address_view.live_address"])
PORT_FILES = ["rtl/reset_sync.sv", "rtl/mbist_port.sv"]
PORT_VIEW = (["formal/mbist_port_view.sv"], [])
# The offsets port's view adds its macro's read register over a stored word that both copies share, and shows the read
# data only after a read. The port's read enable and the read register differ after a write-through, so neither is
# compared as a register.
MACRO_VIEW = (["formal/mbist_macro_view.sv"], [])
PROOFS = {
    "mbist_140": ("mbist_controller_view", CONTROLLER_FILES, "mbist_140", "*address", CONTROLLER_VIEW),
    "mbist_75": ("mbist_port_reset_view", PORT_FILES, "mbist_75", "*read_issued", PORT_VIEW),
    "mbist_50": ("mbist_port_macro_view", ["rtl/mbist_port.sv"], "mbist_50", "*bist_read_*", MACRO_VIEW),
    "mbist_63": ("mbist_port_macro_view", ["rtl/mbist_port.sv"], "mbist_63", "*bist_read_*", MACRO_VIEW),
    "trunk_331": ("trunk_engine", TRUNK_FILES, "trunk_331", "product", PRODUCT_VIEW),
    "trunk_288": ("trunk_engine", TRUNK_FILES, "trunk_288", "restart", ([], [])),
    "trunk_331_condition": ("trunk_engine", TRUNK_FILES, "trunk_331_condition", "product", PRODUCT_VIEW),
    "trunk_301": ("trunk_engine", TRUNK_FILES, "trunk_301", "gain_shift",
                  (["formal/gain_shift_view.sv"], ["u_gain_shift_view.live_gain_shift"])),
    "estimator_189": ("current_estimator", ["rtl/mbist_port.sv", "rtl/sram_256x16.sv", "rtl/current_estimator.sv"],
                      "estimator_189", "d_first", ([], [])),
    "panel_52": ("panel_tx", ["rtl/sync_cell.sv", "rtl/panel_tx.sv"], "panel_52", "pair_count",
                 (["formal/pair_count_view.sv"], ["u_pair_count_view.live_pair_count"])),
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


def read_side(top, files, name, mutated, view):
    view_files, view_wires = view
    commands = ["read_slang --top %s -j 1 --ignore-assertions %s" % (top, " ".join(files + view_files)),
                "proc",
                "flatten",
                "expose -evert t:RM_*",
                "expose -dff w:* w:%s %%d" % mutated]
    commands += ["expose w:%s" % wire for wire in view_wires]
    commands += ["rename %s %s" % (top, name), "setattr -mod -unset top %s" % name]
    return commands


def main():
    parser = argparse.ArgumentParser(description="Prove a mutant equal to the RTL at its unit's ports")
    parser.add_argument("proof", choices=sorted(PROOFS))
    parser.add_argument("--build", default="build/formal")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--depth", type=int, default=8)
    arguments = parser.parse_args()
    top, files, mutant, mutated, view = PROOFS[arguments.proof]
    work = os.path.abspath(os.path.join(arguments.build, arguments.proof))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # Write the mutant copy
    copy = os.path.join(work, "mutant")
    shutil.copytree("rtl", os.path.join(copy, "rtl"))
    changed = mutate.apply(mutant, ".", copy)
    mutant_files = [os.path.join(copy, path) if path == changed else path for path in files]
    print("prove: %s, mutant %s in %s" % (arguments.proof, mutant, changed), flush=True)

    # Build the miter, both copies from a start of zeros
    boxes = "read_verilog -sv -lib %s" % os.path.join(HERE, "macros.v")
    script = ([boxes] + read_side(top, files, "gold", mutated, view) + ["design -stash original", boxes]
              + read_side(top, mutant_files, "gate", mutated, view)
              + ["design -copy-from original -as gold gold",
                 "miter -equiv -flatten -make_assert gold gate miter",
                 "hierarchy -top miter",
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
    with open(os.path.join(work, "proof.sby"), "w") as handle:
        handle.write(SBY.format(depth=arguments.depth))
    # Stop the solver with its own process group when the time is up, because sby leaves its children behind
    process = subprocess.Popen(["sby", "-f", "--prefix", "proof", "proof.sby"], cwd=work,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.communicate()
        print("prove: %s FAIL, undecided after %d s" % (arguments.proof, arguments.timeout))
        return 1
    with open(os.path.join(work, "sby.log"), "w") as handle:
        handle.write(output)
    status = "ERROR"
    for line in output.splitlines():
        if "DONE (" in line:
            status = line.split("DONE (")[1].split(",")[0]
    verdict = "PASS" if status == "PASS" and process.returncode == 0 else "FAIL"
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
