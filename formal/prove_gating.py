# Gated units against release 1.1

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import prove  # noqa: E402

BASE = "038542b"
PREFIX = "r11_"

# Units
# Each unit is proved with its clock gates turned into register enables, against release 1.1's copy of its files.
# Outputs are compared in every cycle unless "qualified" names a valid signal of release 1.1's copy for them. The
# registers of both copies are compared by name as well, so that induction needs no invariant of its own. A register
# that now keeps its old value where release 1.1 loaded a dead one is listed under "held" (name patterns, with the
# valid signal), and one that only a single copy has is left out. Inputs that only the gated copy has are tied.
# Valid signals that are neither outputs nor registers must be named in "expose".
FUNCTIONAL = {"scan_enable_internal": "1'b0"}
UNITS = {
    "config": {
        "top": "config_unit",
        "files": ["rtl/sync_cell.sv", "rtl/clock_gate.sv", "rtl/config_unit.sv"],
        "tie": FUNCTIONAL,
    },
    "mbist": {
        "top": "mbist_controller",
        "files": ["rtl/sync_cell.sv", "rtl/clock_gate.sv", "rtl/mbist_controller.sv"],
        "tie": FUNCTIONAL,
        # The bus's write bit now stays low from reset to the first request
        "qualified": {"mbist_write": "mbist_access"},
    },
    "fifo": {
        "top": "async_fifo",
        "files": ["rtl/sync_cell.sv", "rtl/clock_gate.sv", "rtl/async_fifo.sv"],
        "tie": FUNCTIONAL,
    },
    "estimator": {
        "top": "current_estimator",
        "files": ["rtl/mbist_port.sv", "rtl/sram_256x16.sv", "rtl/clock_gate.sv", "rtl/current_estimator.sv"],
        "tie": FUNCTIONAL,
        "held": {"a_first": "a_valid", "a_row_end": "a_valid", "a_index": "a_valid", "b_*": "b_valid", "c_*": "c_valid",
                 "d_*": "d_valid"},
    },
    "trunk": {
        "top": "trunk_engine",
        "files": ["rtl/mbist_port.sv", "rtl/sram_512x64.sv", "rtl/clock_gate.sv", "rtl/trunk_engine.sv"],
        "tie": FUNCTIONAL,
    },
    "lanes": {
        "top": "correction_lanes",
        "files": ["rtl/mbist_port.sv", "rtl/sram_512x64.sv", "rtl/clock_gate.sv", "rtl/correction_lane.sv",
                  "rtl/correction_lanes.sv"],
        "tie": FUNCTIONAL,
        # The window macros' write data is read only with a write
        "qualified": {"u_win0.u_macro.A_DIN": "u_win0.u_macro.A_WEN", "u_win1.u_macro.A_DIN": "u_win1.u_macro.A_WEN"},
        "held": {"u_win0.write_data": "u_win0.u_macro.A_WEN", "u_win1.write_data": "u_win1.u_macro.A_WEN"},
    },
}
ORDER = ["config", "mbist", "fifo", "estimator", "trunk", "lanes"]


def release_copy(files, work):
    """Write release 1.1's files with every module they define renamed, and return the new paths and top prefix"""
    sources = {}
    for path in files:
        shown = subprocess.run(["git", "show", "%s:%s" % (BASE, path)], capture_output=True, text=True)
        if shown.returncode != 0:
            raise RuntimeError("git show %s:%s failed: %s" % (BASE, path, shown.stderr.strip()))
        sources[path] = shown.stdout
    modules = sorted({name for text in sources.values() for name in re.findall(r"^\s*module\s+(\w+)", text, re.M)})
    renamed = []
    for path, text in sources.items():
        for module in modules:
            text = re.sub(r"\b%s\b" % module, PREFIX + module, text)
        target = os.path.join(work, "release_1_1", path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as handle:
            handle.write(text)
        renamed.append(target)
    return renamed


def build_side(name, top, files, exposed, work):
    """Read one copy, map its memories to registers, make its clock gates register enables and cut its macros"""
    raw = os.path.join(work, name + "_raw.json")
    script = prove.read_sources(top, files, ([], exposed)) + ["setattr -set keep 1 w:%s" % wire for wire in exposed] + [
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "write_json %s" % raw]
    if not prove.run_yosys(work, name + "_read", script):
        return None, "did not read (see %s/%s_read.log)" % (work, name)
    ungated = os.path.join(work, name + ".json")
    with open(os.path.join(work, name + "_ungate.log"), "w") as log:
        if subprocess.run([sys.executable, os.path.join(HERE, "ungate.py"), raw, ungated], stdout=log,
                          stderr=subprocess.STDOUT).returncode != 0:
            return None, "kept a clock gate (see %s/%s_ungate.log)" % (work, name)
    with open(ungated) as handle:
        outputs = {port for port, entry in json.load(handle)["modules"][top]["ports"].items()
                   if entry["direction"] == "output"}
    # Drop the clock gates' flattened port wires, so that each register is exposed under its own name
    return prove.read_side(["read_json %s" % ungated, "hierarchy -top %s" % top, "opt_clean -purge"], name, top, "",
                           ([], exposed)), outputs


def escape(name):
    return "\\%s " % name


def write_miter(unit, ports, outputs, path):
    """Write the miter over both copies and return the counts of what it compares"""
    gold, gate = ports["gold"], ports["gate"]
    tie = unit.get("tie", {})
    qualified = unit.get("qualified", {})
    held = unit.get("held", {})
    lines = ["module miter ("]
    inputs = sorted(name for name, (direction, _) in gold.items() if direction == "input")
    for name, (direction, _) in gate.items():
        if direction == "input" and name not in gold and name not in tie:
            raise RuntimeError("input %s is only in the gated copy and not tied" % name)
    for name, (direction, _) in gold.items():
        if direction == "input" and name not in gate:
            raise RuntimeError("input %s is only in release 1.1's copy" % name)
    free = [name for name in inputs if name not in tie]
    lines.append(",\n".join("  input wire [%d:0] %s" % (gold[name][1] - 1, escape(name)) for name in free))
    lines.append(");")

    # Outputs of both copies
    compared = {"outputs": 0, "qualified": 0, "registers": 0, "held": 0, "single": 0, "lines": {}}
    checks = []
    for index, name in enumerate(sorted(set(gold) | set(gate))):
        directions = {gold.get(name, ("", 0))[0], gate.get(name, ("", 0))[0]}
        if "input" in directions:
            continue
        if name not in gold or name not in gate:
            if name in outputs["gold"] | outputs["gate"]:
                raise RuntimeError("output %s is only in one copy" % name)
            compared["single"] += 1
            continue
        if gold[name][1] != gate[name][1]:
            raise RuntimeError("%s is %d bits wide in release 1.1 and %d now" % (name, gold[name][1], gate[name][1]))
        width = gold[name][1]
        lines.append("  wire [%d:0] gold_%d, gate_%d;" % (width - 1, index, index))
        valid = qualified.get(name)
        is_output = name in outputs["gold"]
        if valid is None and not is_output and name not in set(held.values()) | set(qualified.values()):
            valid = next((signal for pattern, signal in held.items() if fnmatch.fnmatchcase(name, pattern)), None)
        if name in qualified:
            key = "qualified"
        else:
            key = ("outputs" if is_output else "held") if valid else ("outputs" if is_output else "registers")
        compared[key] += 1
        checks.append((index, name, valid))

    # Both copies with the inputs shared
    for side, side_ports in (("gold", gold), ("gate", gate)):
        connections = []
        for index, name in enumerate(sorted(set(gold) | set(gate))):
            if name not in side_ports:
                continue
            if side_ports[name][0] == "input":
                connections.append(".%s(%s)" % (escape(name), tie.get(name, escape(name))))
            elif any(check[0] == index for check in checks):
                connections.append(".%s(%s_%d)" % (escape(name), side, index))
        lines.append("  %s u_%s (\n    %s\n  );" % (side, side, ",\n    ".join(connections)))

    # Compare them
    names = {name: index for index, name, _ in checks}
    lines.append("  always @* begin")
    for index, name, valid in checks:
        compared["lines"]["\n".join(lines).count("\n") + 2] = name
        if valid is None:
            lines.append("    assert (gold_%d == gate_%d);" % (index, index))
        else:
            if valid not in names:
                raise RuntimeError("valid signal %s of %s is not compared itself" % (valid, name))
            lines.append("    if (gold_%d) assert (gold_%d == gate_%d);" % (names[valid], index, index))
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return compared


def prove_unit(name, arguments):
    unit = UNITS[name]
    work = os.path.abspath(os.path.join(arguments.build, name))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    top = unit["top"]
    exposed = sorted(set(unit.get("expose", [])))
    print("prove: %s, %s in %s against release 1.1 (%s)" % (name, top, os.path.join(arguments.rtl, "rtl"), BASE),
          flush=True)

    # Build both copies
    try:
        release_files = release_copy(unit["files"], work)
    except RuntimeError as error:
        print("prove: %s FAIL, %s" % (name, error))
        return 1
    gold, gold_outputs = build_side("gold", PREFIX + top, release_files, exposed, work)
    gate_files = [os.path.join(arguments.rtl, path) if path.startswith("rtl/") else path for path in unit["files"]]
    gate, gate_outputs = build_side("gate", top, gate_files, exposed, work)
    for side, result, detail in (("release 1.1's copy", gold, gold_outputs), ("the gated copy", gate, gate_outputs)):
        if result is None:
            print("prove: %s FAIL, %s %s" % (name, side, detail))
            return 1
    script = gold + ["design -stash original"] + gate + [
        "design -copy-from original -as gold gold",
        "write_json %s" % os.path.join(work, "sides.json"),
        "write_rtlil %s" % os.path.join(work, "sides.il")]
    if not prove.run_yosys(work, "sides", script):
        print("prove: %s FAIL, the copies did not expose (see %s/sides.log)" % (name, work))
        return 1

    # Write and build the miter
    with open(os.path.join(work, "sides.json")) as handle:
        modules = json.load(handle)["modules"]
    ports = {side: {port: (entry["direction"], len(entry["bits"])) for port, entry in modules[side]["ports"].items()}
             for side in ("gold", "gate")}
    try:
        compared = write_miter(unit, ports, {"gold": gold_outputs, "gate": gate_outputs},
                               os.path.join(work, "miter.sv"))
    except RuntimeError as error:
        print("prove: %s FAIL, %s" % (name, error))
        return 1
    print("prove: %s compares %d outputs and macro pins, %d of them qualified, and %d registers, %d of them held; %d "
          "registers are in one copy only" % (name, compared["outputs"] + compared["qualified"], compared["qualified"],
                             compared["registers"] + compared["held"], compared["held"], compared["single"]),
          flush=True)
    script = ["read_rtlil %s" % os.path.join(work, "sides.il"),
              "read_verilog -formal %s" % os.path.join(work, "miter.sv"),
              "hierarchy -top miter",
              "flatten",
              "setundef -init -zero",
              "opt_clean",
              "write_rtlil %s" % os.path.join(work, "miter.il")]
    if not prove.run_yosys(work, "miter", script):
        print("prove: %s FAIL, the miter did not build (see %s/miter.log)" % (name, work))
        return 1

    # Prove, and take nothing but PASS as a pass
    status = prove.run_sby(work, "proof", "miter.il", arguments.depth, arguments.timeout)
    if status == "UNDECIDED":
        print("prove: %s FAIL, undecided after %d s" % (name, arguments.timeout))
        return 1
    verdict = "PASS" if status == "PASS" else "FAIL"
    print("prove: %s %s, sby status %s (see %s)" % (name, verdict, status, work), flush=True)

    # Name the comparisons that failed
    log = os.path.join(work, "proof_sby.log")
    if verdict == "FAIL" and os.path.exists(log):
        with open(log) as handle:
            failed = sorted({int(line) for line in re.findall(r"failed assertion .*miter\.sv:(\d+)", handle.read())})
        for line in failed:
            print("prove: %s differs from release 1.1 at %s" % (name, compared["lines"].get(line, "line %d" % line)))
    return 0 if verdict == "PASS" else 1


def break_gate(gate, copy):
    """Copy the RTL into copy with the enable of one clock gate instance (FILE:INSTANCE) tied low"""
    path, instance = gate.split(":")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree("rtl", os.path.join(copy, "rtl"))
    target = os.path.join(copy, path)
    with open(target) as handle:
        text = handle.read()
    found = list(re.finditer(r"\bclock_gate\s+%s\s*\(" % re.escape(instance), text))
    if len(found) != 1:
        print("break: FAIL, %d clock_gate instances named %s in %s" % (len(found), instance, path))
        return 1
    enable = re.compile(r"\.enable\s*\(").search(text, found[0].end())
    if enable is None:
        print("break: FAIL, %s in %s has no enable connection" % (instance, path))
        return 1

    # Find the connection's closing parenthesis
    depth = 1
    position = enable.end()
    while depth and position < len(text):
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    if depth:
        print("break: FAIL, unbalanced enable connection of %s in %s" % (instance, path))
        return 1
    print("break: %s in %s, enable %s tied low" % (instance, path, " ".join(text[enable.end():position - 1].split())))
    with open(target, "w") as handle:
        handle.write(text[:enable.end()] + "1'b0" + text[position - 1:])
    return 0


def main():
    parser = argparse.ArgumentParser(description="Prove gated units equal to release 1.1 at their outputs")
    parser.add_argument("units", nargs="*", help="units to prove, all by default: %s" % " ".join(ORDER))
    parser.add_argument("--build", default="build/h_verif/proofs")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--depth", type=int, default=8)
    parser.add_argument("--rtl", default=".", help="folder that holds the gated copy's rtl/")
    parser.add_argument("--break", dest="gate", metavar="FILE:INSTANCE",
                        help="only write a copy of the RTL with this clock gate's enable tied low")
    parser.add_argument("--copy", help="folder of that copy")
    arguments = parser.parse_args()
    if arguments.gate:
        return break_gate(arguments.gate, arguments.copy)
    unknown = [name for name in arguments.units if name not in UNITS]
    if unknown:
        print("prove: FAIL, no unit %s" % " ".join(unknown))
        return 1
    status = 0
    for name in arguments.units or ORDER:
        status |= prove_unit(name, arguments)
    return status


if __name__ == "__main__":
    sys.exit(main())
