# Gated units against release 1.1

import argparse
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

# Port repairs
# Commit 757af1e changed the active copy's load, the A_BIST_EN register and the panel output registers, none of them
# a gate. A file whose only change since release 1.1 is that commit is taken from it on both sides.
REPAIR = "757af1e"
REPAIRED = ["rtl/config_unit.sv", "rtl/mbist_port.sv", "rtl/panel_tx.sv"]

# Commit e830ed0 marks a frame start inside the trunk engine's switch wait invalid, which is no gate either. Release
# 1.1's copy gets the same edit of that line, which must stand there exactly once.
LINE_REPAIRS = {
    "rtl/trunk_engine.sv": ("        frame_invalid <= invalidate_pending | bank_invalidate;\n",
                            "        frame_invalid <= invalidate_pending | bank_invalidate | (frame_wait != 5'd0);\n"),
}

# Units
# Each unit is proved with its clock gates turned into register enables, against release 1.1's copy of its files.
# Outputs and macro pins are compared in every cycle unless "qualified" gives them a valid condition. The registers of
# both copies are compared by name as well, so that induction needs no invariant of its own. A register that now keeps
# its old value where release 1.1 loaded a dead one is listed under "held" (name patterns, in which only * is a
# wildcard), with the condition under which it is read. A register that a generate block renamed is matched to release
# 1.1's bits under "pairs", and any other register that only a single copy has is left out. Inputs that only the gated
# copy has are tied.
# A condition is a valid signal of release 1.1's copy, or an expression over {NAME} (such a signal, which must be
# compared in every cycle), {input:NAME} and {read:MACRO} (a read of a macro of "hold_read" at the last edge). Valid
# signals that are neither outputs nor registers must be named in "expose".
# Note that only the conditions of outputs and macro pins, and the assumptions, limit what is proved. A register's
# condition is one more assertion, which the proof must show as well.
FUNCTIONAL = {"scan_enable_internal": "1'b0"}

# Lanes
# Each lane stage holds its slot until the next valid one, and stage b reads the even lane's drop with slot_valid[4].
# The selected bank's word is read with slot_valid[3]. The offset words are equal from the capture after the row's read
# until the next read, with the datapath out of reset. Some registers carry the name of a port that they drive
# (drop_a_q is the even lane's drop_sum, window_data_q is u_win0.write_data).
LANE = "gen_lane[*].u_lane."
COLOR = LANE + "gen_color[*]."
LANES_HELD = {
    LANE + "pixel_a": "{slot_valid}[4]", COLOR + "base_a": "{slot_valid}[4]", COLOR + "slope_a": "{slot_valid}[4]",
    "gen_lane[0].u_lane.drop_sum": "{slot_valid}[4]",
    LANE + "pixel_b": "{slot_valid}[5]", LANE + "level_b": "{slot_valid}[5]", LANE + "rail_low_b": "{slot_valid}[5]",
    LANE + "rail_high_b": "{slot_valid}[5]", COLOR + "gain_b": "{slot_valid}[5]",
    LANE + "drop_c": "{slot_valid}[6]", COLOR + "gain_c": "{slot_valid}[6]", COLOR + "code_c": "{slot_valid}[6]",
    COLOR + "correction_d": "{slot_valid}[7]", COLOR + "code_d": "{slot_valid}[7]",
    COLOR + "code_e": "{slot_valid}[8]",
    "u_win0.write_data": "{u_win0.u_macro.A_WEN} || {u_win1.u_macro.A_WEN}",
    "gen_window_capture[0].bank_word": "{slot_valid}[3] && !{row_bank}",
    "gen_window_capture[1].bank_word": "{slot_valid}[3] && {row_bank}",
    "offset_address_q": "{offset_enable_q}",
    "offset_data_q": "{offset_write_q}", "offset_odd_q": "{offset_write_q}", "offset_even_q": "{offset_write_q}",
    "offset_*_word_q": "({row_busy} || {slot_valid}[5:1] != 5'd0) && !{offset_read} "
                       "&& !({offset_enable_q} && !{offset_write_q}) && !{read:u_ofs.u_macro}"}
# Unpacked arrays flatten with element 0 in the top bits
LANES_PAIRS = dict(
    [("gen_window_capture[%d].bank_word" % bank, "window_word_q[%d:%d]" % (127 - 64 * bank, 64 - 64 * bank))
     for bank in range(2)]
    + [("gen_buffer[%d].entry_data" % entry, "buffer[%d:%d]" % (399 - 50 * entry, 350 - 50 * entry))
       for entry in range(8)])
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
        # The remainder steps alone read the bank words, through operand_b
        "held": {"total_word_*": "{op_remaining_left} | {op_remaining_right}"},
    },
    "lanes": {
        "top": "correction_lanes",
        "files": ["rtl/mbist_port.sv", "rtl/sram_512x64.sv", "rtl/clock_gate.sv", "rtl/correction_lane.sv",
                  "rtl/correction_lanes.sv"],
        "tie": FUNCTIONAL,
        # A pair leaves without a valid slot only from the buffer, and a macro takes its inputs only when accessed
        "qualified": {"fifo_write_data": "fifo_write",
                      "u_win0.u_macro.A_DIN": "u_win0.u_macro.A_WEN", "u_win1.u_macro.A_DIN": "u_win1.u_macro.A_WEN",
                      "u_ofs.u_macro.A_ADDR": "u_ofs.u_macro.A_MEN", "u_ofs.u_macro.A_DIN": "u_ofs.u_macro.A_WEN",
                      "u_ofs.u_macro.A_BM": "u_ofs.u_macro.A_WEN"},
        "held": LANES_HELD,
        "pairs": LANES_PAIRS,
        # Release 1.1 took the offsets from the read data in every cycle, so the offset macro must hold it
        "hold_read": ["u_ofs.u_macro"],
        # The MBIST controller holds the datapath in reset while a BIST port is selected. A BIST read in a row would
        # reach release 1.1's offsets but not the gated copy's.
        "assume": ["!({u_ofs.u_macro.A_BIST_EN} & {u_ofs.u_macro.A_BIST_MEN} & {u_ofs.u_macro.A_BIST_REN}) "
                   "|| !{input:rst_n}"],
        # Cut the multipliers, because with them the proof was still undecided after ten minutes
        "abstract": True,
    },
}
ORDER = ["config", "mbist", "fifo", "estimator", "trunk", "lanes"]


def release_copy(files, work):
    """Write release 1.1's files with every module they define renamed, and return the new paths and top prefix"""
    sources = {}
    for path in files:
        commit = BASE
        if path in REPAIRED:
            changed = subprocess.run(["git", "diff", "--quiet", BASE, REPAIR + "^", "--", path])
            if changed.returncode != 0:
                raise RuntimeError("%s changed between %s and the repair %s" % (path, BASE, REPAIR))
            commit = REPAIR
        shown = subprocess.run(["git", "show", "%s:%s" % (commit, path)], capture_output=True, text=True)
        if shown.returncode != 0:
            raise RuntimeError("git show %s:%s failed: %s" % (commit, path, shown.stderr.strip()))
        text = shown.stdout
        if path in LINE_REPAIRS:
            before, after = LINE_REPAIRS[path]
            if text.count(before) != 1:
                raise RuntimeError("%s:%s holds the repaired line %d times" % (commit, path, text.count(before)))
            text = text.replace(before, after)
        sources[path] = text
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


def abstract_products(path, top):
    """Cut every multiplier of two variable operands out of the copy in path, and return their count

    Its operands become outputs and its product an input, each named by the register or wire that the product
    drives, with the operands' signs and widths, so that the miter can pair it with the other copy's."""
    with open(path) as handle:
        design = json.load(handle)
    module = design["modules"][top]
    named = {}
    for name, net in module["netnames"].items():
        if not name.startswith("$") and not net.get("hide_name"):
            named.setdefault(tuple(net["bits"]), []).append(name)
    registers = {}
    for cell in module["cells"].values():
        if cell["type"] in ("$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe") \
                and tuple(cell["connections"]["Q"]) in named:
            registers[tuple(cell["connections"]["D"])] = named[tuple(cell["connections"]["Q"])]
    cut = 0
    for name, cell in sorted(module["cells"].items()):
        connections = cell["connections"]
        if cell["type"] != "$mul" or all(isinstance(bit, str) for bit in connections["A"]) \
                or all(isinstance(bit, str) for bit in connections["B"]):
            continue
        product = tuple(connections["Y"])
        driven = named.get(product) or registers.get(product)
        if not driven:
            raise RuntimeError("multiplier %s drives no named wire or register" % name)
        parameters = cell["parameters"]
        signature = "_".join(str(int(str(parameters[key]), 2)) for key in ("A_SIGNED", "B_SIGNED", "A_WIDTH",
                                                                          "B_WIDTH", "Y_WIDTH"))
        prefix = "abstract$%s$%s$" % (sorted(driven)[0], signature)
        for port, bits, direction in (("a", connections["A"], "output"), ("b", connections["B"], "output"),
                                      ("product", connections["Y"], "input")):
            if prefix + port in module["ports"]:
                raise RuntimeError("two multipliers drive %s" % sorted(driven)[0])
            module["ports"][prefix + port] = {"direction": direction, "bits": bits}
            module["netnames"][prefix + port] = {"hide_name": 0, "bits": bits, "attributes": {}}
        del module["cells"][name]
        cut += 1
    with open(path, "w") as handle:
        json.dump(design, handle)
    return cut


def build_side(name, top, files, exposed, work, abstract=False):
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
    if abstract:
        try:
            count = abstract_products(ungated, top)
        except RuntimeError as error:
            return None, str(error)
        print("prove: %s copy has %d multipliers cut" % (name, count), flush=True)
    # Drop the clock gates' flattened port wires, so that each register is exposed under its own name
    return prove.read_side(["read_json %s" % ungated, "hierarchy -top %s" % top, "opt_clean -purge"], name, top, "",
                           ([], exposed)), outputs


def escape(name):
    return "\\%s " % name


def matches(pattern, name):
    """Match a register name against a pattern in which only * is a wildcard, since names hold brackets"""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def slice_of(spec):
    """Split NAME[HIGH:LOW] into the name and its bit range, or NAME into the name and None"""
    found = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", spec)
    return (found.group(1), (int(found.group(2)), int(found.group(3)))) if found else (spec, None)


def write_miter(unit, ports, outputs, path):
    """Write the miter over both copies and return the counts of what it compares"""
    gold, gate = ports["gold"], ports["gate"]
    tie = unit.get("tie", {})
    qualified = unit.get("qualified", {})
    held = unit.get("held", {})
    pairs = unit.get("pairs", {})
    hold_read = unit.get("hold_read", [])
    inputs = sorted(name for name, (direction, _, _) in gold.items() if direction == "input")
    for name, (direction, _, _) in gate.items():
        if direction == "input" and name not in gold and name not in tie:
            raise RuntimeError("input %s is only in the gated copy and not tied" % name)
    for name, (direction, _, _) in gold.items():
        if direction == "input" and name not in gate:
            raise RuntimeError("input %s is only in release 1.1's copy" % name)
    products = sorted(name[:-len("product")] for name in inputs if re.fullmatch(r"abstract\$.*\$product", name))
    for prefix in products:
        for side, side_ports in (("release 1.1's", gold), ("the gated", gate)):
            if any(prefix + port not in side_ports for port in ("a", "b", "product")):
                raise RuntimeError("multiplier %s is not cut in %s copy" % (prefix.split("$")[1], side))
    for side in (gold, gate):
        for name in side:
            if name.startswith("abstract$") and name[:name.rindex("$") + 1] not in products:
                raise RuntimeError("multiplier %s is cut only in one copy" % name.split("$")[1])
    free = [name for name in inputs if name not in tie and not name.startswith("abstract$")]
    held_read = {prefix + ".A_DOUT" for prefix in hold_read}
    for name in held_read:
        if name not in free:
            raise RuntimeError("macro output %s is not a free input" % name)

    # Pair each compared signal of release 1.1 with the gated copy's
    compared = {"outputs": 0, "qualified": 0, "registers": 0, "held": 0, "single": 0, "lines": {}}
    checks = []
    for name in sorted(set(gold) | set(gate)):
        if "input" in {gold.get(name, ("",))[0], gate.get(name, ("",))[0]} or name not in gold or name not in gate:
            continue
        if name.startswith("abstract$"):
            continue
        if gold[name][1] != gate[name][1]:
            raise RuntimeError("%s is %d bits wide in release 1.1 and %d now" % (name, gold[name][1], gate[name][1]))
        checks.append([name, name, None, name])
    paired_gold = set()
    for gate_name, gold_spec in sorted(pairs.items()):
        gold_name, bits = slice_of(gold_spec)
        if gate_name not in gate or gold_name not in gold or gate_name in gold or gold_name in gate:
            raise RuntimeError("pair %s and %s does not name a register of each copy only" % (gate_name, gold_spec))
        width = bits[0] - bits[1] + 1 if bits else gold[gold_name][1]
        if width != gate[gate_name][1]:
            raise RuntimeError("pair %s and %s differ in width" % (gate_name, gold_spec))
        checks.append([gate_name, gold_name, bits, gate_name])
        paired_gold.add(gold_name)
    paired = set(pairs) | paired_gold
    for side in (gold, gate):
        for name, (direction, _, _) in side.items():
            if direction != "input" and (name not in gold or name not in gate) and name not in paired \
                    and not name.startswith("abstract$"):
                if name in outputs["gold"] | outputs["gate"]:
                    raise RuntimeError("output %s is only in one copy" % name)
                compared["single"] += 1

    # Signals of both copies that the miter reads
    labels = {check[0] for check in checks}
    names = {"gold": {}, "gate": {}}

    def wire(side, name):
        return "%s_%d" % (side, names[side].setdefault(name, len(names[side])))

    def reference(expression):
        """Turn {NAME} into release 1.1's signal, {input:NAME} into an input and {read:MACRO} into the read of MACRO
        at the last edge"""
        def replace(found):
            kind, name = found.group(1), found.group(2)
            if kind == "read":
                if name not in hold_read:
                    raise RuntimeError("%s in %s is not a macro of hold_read" % (name, expression))
                return "read_%d" % hold_read.index(name)
            if kind == "input":
                if name not in free:
                    raise RuntimeError("%s in %s is not a free input" % (name, expression))
                return escape(name)
            if name not in labels or name not in gold:
                raise RuntimeError("%s in %s is not compared itself" % (name, expression))
            return wire("gold", name)
        if "{" not in expression:
            expression = "{%s}" % expression
        return re.sub(r"\{(?:(input|read):)?([^{}]+)\}", replace, expression)

    # Qualify each comparison
    # A valid signal is compared in every cycle, so no pattern of held applies to it.
    valid_names = {name for valid in list(held.values()) + list(qualified.values())
                   for name in re.findall(r"\{(?:input:|read:)?([^{}]+)\}",
                                          valid if "{" in valid else "{%s}" % valid)}
    for check in checks:
        label = check[0]
        valid = qualified.get(label)
        is_output = label in outputs["gold"]
        if valid is None and not is_output and label not in valid_names:
            valid = next((signal for pattern, signal in held.items() if matches(pattern, label)), None)
        if label in qualified:
            key = "qualified"
        else:
            key = ("outputs" if is_output else "held") if valid else ("outputs" if is_output else "registers")
        compared[key] += 1
        check.append(reference(valid) if valid else None)
        if label in valid_names and valid:
            raise RuntimeError("%s qualifies another comparison but is qualified itself" % label)
    for pattern in list(held) + list(qualified):
        if not any(matches(pattern, check[0]) for check in checks):
            raise RuntimeError("%s matches no compared signal" % pattern)

    # Macro read registers
    # A cut macro's read data is a free input, but the macro holds it from one read to the next. Where release 1.1
    # captured it in every cycle and the gated copy captures it once after the read, the input may change only after a
    # read on either port. A functional read counts even while the BIST port is selected, which only adds behaviour.
    body = []
    for index, prefix in enumerate(hold_read):
        read = reference("{%s.A_MEN} & {%s.A_REN} | {%s.A_BIST_EN} & {%s.A_BIST_MEN} & {%s.A_BIST_REN}"
                         % ((prefix,) * 5))
        data = escape(prefix + ".A_DOUT")
        width = gold[prefix + ".A_DOUT"][1]
        body += ["  reg started_%d = 1'b0;" % index,
                 "  reg read_%d = 1'b0;" % index,
                 "  reg [%d:0] data_%d = %d'd0;" % (width - 1, index, width),
                 "  always @(posedge %s) begin" % escape("clock"),
                 "    started_%d <= 1'b1;" % index,
                 "    read_%d <= %s;" % (index, read),
                 "    data_%d <= %s;" % (index, data),
                 "  end",
                 "  always @* if (started_%d && !read_%d) assume (%s == data_%d);" % (index, index, data, index)]
    assumptions = [reference(expression) for expression in unit.get("assume", [])]

    # Cut multipliers
    # Each copy's product is a free input, equal to the other copy's whenever the operands are. Any multiplier
    # meets that, so a proof over these products holds for the multipliers themselves.
    for index, prefix in enumerate(products):
        width = gold[prefix + "product"][1]
        body += ["  wire [%d:0] product_gold_%d = %s;" % (width - 1, index, escape(prefix + "product.gold")),
                 "  wire [%d:0] product_gate_%d = %s;" % (width - 1, index, escape(prefix + "product.gate")),
                 "  always @* if (%s == %s && %s == %s) assume (product_gold_%d == product_gate_%d);"
                 % (wire("gold", prefix + "a"), wire("gate", prefix + "a"), wire("gold", prefix + "b"),
                    wire("gate", prefix + "b"), index, index)]
    for check in checks:
        sides = (("gold", check[1], check[2]), ("gate", check[3], None))
        check[1:4] = ["%s%s" % (wire(side, name), "[%d:%d]" % bits if bits else "") for side, name, bits in sides]

    lines = ["module miter ("]
    declared = [(gold[name][1], name) for name in free] + [(gold[prefix + "product"][1], prefix + "product." + side)
                                                            for prefix in products for side in ("gold", "gate")]
    lines.append(",\n".join("  input wire [%d:0] %s" % (width - 1, escape(name)) for width, name in declared))
    lines.append(");")
    for side, side_ports in (("gold", gold), ("gate", gate)):
        for name, index in sorted(names[side].items(), key=lambda item: item[1]):
            _, width, offset = side_ports[name]
            lines.append("  wire [%d:%d] %s_%d;" % (width - 1 + offset, offset, side, index))

    # Both copies with the inputs shared
    for side, side_ports in (("gold", gold), ("gate", gate)):
        connections = []
        for name in sorted(side_ports):
            if name.startswith("abstract$") and side_ports[name][0] == "input":
                connections.append(".%s(%s)" % (escape(name), escape(name + "." + side)))
            elif side_ports[name][0] == "input":
                connections.append(".%s(%s)" % (escape(name), tie.get(name, escape(name))))
            elif name in names[side]:
                connections.append(".%s(%s_%d)" % (escape(name), side, names[side][name]))
        lines.append("  %s u_%s (\n    %s\n  );" % (side, side, ",\n    ".join(connections)))
    lines += body

    # Compare them
    lines.append("  always @* begin")
    for expression in assumptions:
        lines.append("    assume (%s);" % expression)
    for label, left, right, valid in checks:
        compared["lines"][sum(line.count("\n") + 1 for line in lines) + 1] = label
        if valid is None:
            lines.append("    assert (%s == %s);" % (left, right))
        else:
            lines.append("    if (%s) assert (%s == %s);" % (valid, left, right))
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
    abstract = unit.get("abstract", False)
    gold, gold_outputs = build_side("gold", PREFIX + top, release_files, exposed, work, abstract)
    gate_files = [os.path.join(arguments.rtl, path) if path.startswith("rtl/") else path for path in unit["files"]]
    gate, gate_outputs = build_side("gate", top, gate_files, exposed, work, abstract)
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
    ports = {side: {port: (entry["direction"], len(entry["bits"]),
                           modules[side]["netnames"].get(port, {}).get("offset", 0))
                    for port, entry in modules[side]["ports"].items()}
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
    parser.add_argument("--timeout", type=int, default=600)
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
