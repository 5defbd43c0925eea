# Classifier mutant against the RTL in the receive block

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import mutate  # noqa: E402

BLOCK_FILES = ["rtl/sync_cell.sv", "rtl/clock_gate.sv", "rtl/mbist_port.sv", "rtl/sram_256x16.sv",
               "rtl/config_unit.sv", "rtl/current_estimator.sv", "rtl/stream_classifier.sv"]
PROOF_FILES = ["formal/classifier_lut_model.sv", "formal/classifier_block.sv",
               "formal/classifier_assumptions.sv"]
GROUPS = ["STREAM", "CONFIG", "TABLES", "ESTIMATOR", "WINDOW"]

# Each proof asserts some groups of properties of the miter and assumes the groups that an earlier proof has shown
PROOFS = {
    "stream": (["STREAM"], []),
    "config": (["CONFIG"], ["STREAM"]),
    "tables": (["TABLES"], ["STREAM", "CONFIG"]),
    "estimator": (["ESTIMATOR"], ["STREAM", "CONFIG", "TABLES"]),
    "window": (["WINDOW"], ["STREAM", "CONFIG", "TABLES", "ESTIMATOR"]),
    "block": (["STREAM", "CONFIG", "TABLES", "ESTIMATOR", "WINDOW"], []),
}

# A bad input each proof must fail on: an edit of the mutant copy, or a define that drops an assumption
BAD = {
    "first": ("      word_first <= take_word & entry_first;\n",
              "      word_first <= take_word & (entry_first | ~entry_word);\n"),
    "no_gap": "DROP_GAP",
    "no_framing": "DROP_FRAMING",
    "no_density": "DROP_DENSITY",
    "no_quiet": "DROP_QUIET",
    "no_cut": "DROP_CUT",
    "window_pins": "BAD_WINDOW_PINS",
    "feed": "BAD_FEED",
    "table_pins": "BAD_TABLE_PINS",
}

SBY = """[options]
mode {mode}
depth {depth}

[engines]
smtbmc yices

[script]
read_rtlil block.il
prep -top classifier_miter

[files]
block.il
"""


def ungate_clocks(text):
    """Turn each flop behind a clock gate cell into a flop with an enable on the gate's clock.

    The gate's latch holds GATE | SCE from the low phase, which is the value at the rising edge, so the flop loads
    exactly when an enable flop would."""
    gates = {}
    for match in re.finditer(r"  cell \\sg13g2_slgcp_1 (\S+)\n((?:    connect .*\n)+)  end\n", text):
        ports = dict(re.findall(r"    connect \\(\w+) (.*)\n", match.group(2)))
        gates[ports["GCLK"]] = (ports["CLK"], ports["GATE"], ports["SCE"])
    if not gates:
        raise SystemExit("prove_classifier: no clock gate cells found")
    text = re.sub(r"(?:  attribute .*\n)*  cell \\sg13g2_slgcp_1 \S+\n(?:    connect .*\n)+  end\n", "", text)

    wires = []
    cells = []
    converted = 0

    def convert(match):
        nonlocal converted
        kind, name, body = match.group(1), match.group(2), match.group(3)
        clock = re.search(r"    connect \\CLK (.*)\n", body).group(1)
        if clock not in gates:
            return match.group(0)
        gate_clock, gate_enable, scan_enable = gates[clock]
        converted += 1
        enable = "$ungate_enable_%d" % converted
        wires.append("  wire %s\n" % enable)
        cells.append("  cell $or $ungate_or_%d\n    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
                     "    parameter \\A_WIDTH 1\n    parameter \\B_WIDTH 1\n    parameter \\Y_WIDTH 1\n"
                     "    connect \\A %s\n    connect \\B %s\n    connect \\Y %s\n  end\n"
                     % (converted, gate_enable, scan_enable, enable))
        body = body.replace("    connect \\CLK %s\n" % clock, "    connect \\CLK %s\n    connect \\EN %s\n"
                            % (gate_clock, enable))
        body = "    parameter \\EN_POLARITY 1\n" + body
        return "  cell %se %s\n%s  end\n" % (kind, name, body)

    text = re.sub(r"  cell (\$aldff|\$adff|\$dff) (\S+)\n((?:    (?:parameter|connect) .*\n)+)  end\n", convert, text)
    for clock in gates:
        if re.search(r"    connect \\\w+ %s\n" % re.escape(clock), text):
            raise SystemExit("prove_classifier: %s still drives a cell" % clock)
    # Declare the new wires at the top of the miter and add the cells at its end
    top = "module \\classifier_miter\n"
    head, body = text.split(top, 1)
    body, tail = body.split("\nend\n", 1)
    return head + top + "".join(wires) + body + "\n" + "".join(cells) + "end\n" + tail, converted, len(gates)


def main():
    parser = argparse.ArgumentParser(description="Prove the classifier mutant equal to the RTL in the receive block")
    parser.add_argument("proof", choices=sorted(PROOFS))
    parser.add_argument("--build", default="build/formal")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--gap", type=int, default=33)
    parser.add_argument("--bad", choices=sorted(BAD))
    parser.add_argument("--cover", action="store_true", help="reach the miter's cover events instead of proving")
    arguments = parser.parse_args()
    started = time.time()
    name = "classifier_" + ("cover" if arguments.cover else arguments.proof) + ("_" + arguments.bad if arguments.bad else "")
    work = os.path.abspath(os.path.join(arguments.build, name))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # Write the mutant copy under its own module name
    copy = os.path.join(work, "mutant")
    changed = mutate.apply("classifier_49", ".", copy)
    path = os.path.join(copy, changed)
    with open(path) as handle:
        source = handle.read()
    source = source.replace("module stream_classifier (", "module stream_classifier_mutant (", 1)
    defines = ["-D GAP=%d" % arguments.gap] + (["-D COVER"] if arguments.cover else [])
    bad = BAD.get(arguments.bad)
    if isinstance(bad, tuple):
        for old, new in zip(bad[::2], bad[1::2]):
            if old not in source:
                raise SystemExit("prove_classifier: the mutant copy has no %r" % old)
            source = source.replace(old, new, 1)
    elif bad:
        defines.append("-D " + bad)
    with open(path, "w") as handle:
        handle.write(source)
    # Write each group's properties as assertions or assumptions in place, so that a failure names its own line
    asserted, assumed = ([], []) if arguments.cover else PROOFS[arguments.proof]
    with open(os.path.join(HERE, "classifier_miter.sv")) as handle:
        miter = handle.read()
    for group in GROUPS:
        kind = "assert" if group in asserted else "assume" if group in assumed else "if (1'b0) assert"
        miter = miter.replace("`%s(" % group, "%s (" % kind)
    miter_path = os.path.join(work, "classifier_miter.sv")
    with open(miter_path, "w") as handle:
        handle.write(miter)
    print("prove: %s, mutant classifier_49 in %s%s" % (name, changed,
          ", bad input %s" % arguments.bad if arguments.bad else ""), flush=True)

    # Build both copies of the block in one miter
    files = BLOCK_FILES + [path] + PROOF_FILES + [miter_path]
    script = ["read_verilog -formal %s" % os.path.join(HERE, "classifier_free.v"),
              "read_slang --top classifier_miter -j 1 %s %s" % (" ".join(defines), " ".join(files)),
              "hierarchy -top classifier_miter",
              "proc",
              "flatten",
              "opt_clean",
              # Stop on a port left open, such as a scan enable that a copy's unit would take as a free input
              "check -assert",
              "setundef -init -zero",
              "write_rtlil %s" % os.path.join(work, "gated.il")]
    with open(os.path.join(work, "block.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    with open(os.path.join(work, "block.log"), "w") as log:
        built = subprocess.run(["yosys", "-q", "-s", os.path.join(work, "block.ys")], stdout=log,
                               stderr=subprocess.STDOUT)
    if built.returncode != 0:
        print("prove: %s FAIL, the miter did not build (see %s/block.log)" % (name, work))
        return 1

    # Replace the clock gates by flop enables
    with open(os.path.join(work, "gated.il")) as handle:
        text, flops, gates = ungate_clocks(handle.read())
    with open(os.path.join(work, "block.il"), "w") as handle:
        handle.write(text)
    print("prove: %d flops behind %d clock gates now load by enable" % (flops, gates), flush=True)

    # Prove, and take nothing but PASS as a pass
    with open(os.path.join(work, "proof.sby"), "w") as handle:
        handle.write(SBY.format(mode="cover" if arguments.cover else "prove", depth=arguments.depth))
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
    lines = miter.splitlines()
    failed = set()
    for line in output.splitlines():
        if "DONE (" in line:
            status = line.split("DONE (")[1].split(",")[0]
        match = re.search(r"Assert failed in .*classifier_miter\.sv:(\d+)", line)
        if match:
            number = int(match.group(1))
            phase = "base case" if "basecase" in line else "induction"
            failed.add("prove: line %d fails in the %s: %s" % (number, phase, lines[number - 1].strip()))
        elif "Assert failed" in line:
            failed.add("prove: " + line.split("] ", 1)[-1].strip())
    for line in sorted(failed):
        print(line, flush=True)
    verdict = "PASS" if status == "PASS" and process.returncode == 0 else "FAIL"
    print("prove: %s %s, sby status %s, %.0f s" % (name, verdict, status, time.time() - started), flush=True)
    return 0 if verdict == "PASS" else 1


def run():
    try:
        return main()
    except FileNotFoundError as error:
        print("prove: FAIL, %s is missing" % error.filename)
        return 1


if __name__ == "__main__":
    sys.exit(run())
