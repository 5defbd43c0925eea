#!/usr/bin/env python3
"""Simultaneous switching on the flex edge."""

import argparse
import bisect
import concurrent.futures
import csv
import math
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

KIT = "ihp-sg13g2"
OUTPUT_CELL = "sg13g2_IOPadOut16mA"
INPUT_CELL = "sg13g2_IOPadIn"
IOVDD_CELL = "sg13g2_IOPadIOVdd"
IOVSS_CELL = "sg13g2_IOPadIOVss"
CLOCK_NET = "VOUT_CLK"
SWITCHING_NETS = re.compile(r"VOUT_D\[\d+\]|VOUT_DE|VOUT_LS|VOUT_FS")
MODEL_FILES = ["cornerMOSlv.lib", "cornerMOShv.lib", "cornerRES.lib", "diodes.lib",
               "sg13g2_moslv_mod.lib", "sg13g2_moshv_mod.lib", "resistors_mod.lib"]
OSDI_FILES = ["psp103.osdi", "r3_cmc.osdi"]
RUN_ERRORS = re.compile(r"Timestep too small|simulation\(s\) aborted|^Error|fatal error|"
                        r"could not be found|couldn't be loaded|Could not find", re.IGNORECASE | re.MULTILINE)
MEASURE_LINE = re.compile(r"^(\w+)\s+=\s+(\S+)(\s+(targ|at)=\s*\S+.*)?$")
WAVEFORM_TOLERANCE_V = 0.005
CLOCK_START_NS = 1.0


def fail(message):
    print(f"flex switching: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"flex switching: {message}", flush=True)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: unparsed number '{text}'")
    if not math.isfinite(value):
        fail(f"{where}: value '{text}' is not finite")
    return value


# Kit
class Kit:
    def __init__(self, config, models):
        root = os.environ.get("PDK_ROOT")
        if not root:
            fail("PDK_ROOT is not set")
        self.root = Path(root).absolute() / KIT
        paths = config["kit"]
        self.models = Path(models).absolute() if models else self.root / paths["models"]
        self.osdi = self.root / paths["osdi"]
        self.spiceinit = self.root / paths["spiceinit"]
        self.netlist = self.root / paths["io_netlist"]
        self.io_lef = self.root / paths["io_lef"]
        self.tech_lef = self.root / paths["tech_lef"]
        self.liberty = self.root / paths["io_liberty"]
        self.filler = paths["filler"]
        required = [self.models / name for name in MODEL_FILES]
        required += [self.osdi / name for name in OSDI_FILES]
        required += [self.spiceinit, self.netlist, self.io_lef, self.tech_lef]
        required += [self.liberty / corner["liberty"] for corner in config["corners"].values()]
        missing = [str(path) for path in required if not path.is_file()]
        if missing:
            fail("missing kit file " + ", ".join(missing))


def read_macros(path):
    text = path.read_text()
    macros = {}
    for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.MULTILINE | re.DOTALL):
        body = match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if not size:
            fail(f"{path}: macro {match.group(1)} has no SIZE")
        pins = {}
        for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.MULTILINE | re.DOTALL):
            rects = []
            layer = None
            for statement in pin.group(2).split(";"):
                words = statement.split()
                if "LAYER" in words:
                    layer = words[words.index("LAYER") + 1]
                elif "RECT" in words:
                    start = words.index("RECT") + 1
                    rects.append((layer, *(number(word, f"{path}: {match.group(1)}") for word in words[start:start + 4])))
            pins[pin.group(1)] = rects
        macros[match.group(1)] = {"width": float(size.group(1)), "pins": pins}
    return macros


def read_layers(path):
    layers = {}
    for match in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", path.read_text(), re.MULTILINE | re.DOTALL):
        values = {}
        for key, pattern in (("rpersq", r"RESISTANCE\s+RPERSQ\s+(\S+)\s*;"),
                             ("cpersq", r"CAPACITANCE\s+CPERSQDIST\s+(\S+)\s*;"),
                             ("edge", r"EDGECAPACITANCE\s+(\S+)\s*;")):
            found = re.search(pattern, match.group(2))
            if found:
                values[key] = number(found.group(1), f"{path}: {match.group(1)}")
        layers[match.group(1)] = values
    return layers


def rail_widths(macro, pin):
    """Width on each layer of the shapes of a pin that run the whole width of the cell."""
    bands = {}
    for layer, x0, y0, x1, y1 in macro["pins"].get(pin, []):
        if x0 <= 1e-6 and x1 >= macro["width"] - 1e-6:
            bands.setdefault(layer, []).append((y0, y1))
    widths = {}
    for layer, spans in bands.items():
        spans.sort()
        merged = [list(spans[0])]
        for y0, y1 in spans[1:]:
            if y0 <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], y1)
            else:
                merged.append([y0, y1])
        widths[layer] = sum(y1 - y0 for y0, y1 in merged)
    return widths


def rail_resistance(widths, layers, where):
    conductance = 0.0
    for layer, width in widths.items():
        rpersq = layers.get(layer, {}).get("rpersq")
        if rpersq is None:
            fail(f"no sheet resistance for {layer} in the technology LEF ({where})")
        conductance += width / rpersq
    if conductance == 0:
        fail(f"{where}: no rail runs the whole width of the cell")
    return 1.0 / conductance


def read_bond_pad(path, layers):
    """Plate and capacitance of the bond pad from its abstract."""
    if not path.is_file():
        fail(f"missing bond pad abstract {path}")
    macros = read_macros(path)
    if len(macros) != 1:
        fail(f"{path}: expected one macro, found {len(macros)}")
    name, macro = next(iter(macros.items()))
    shapes = macro["pins"].get("pad")
    if not shapes:
        fail(f"{path}: {name} has no shape on its pin pad")

    # Take the lowest plate, which shields the plates above it from the substrate
    plates = {shape[0] for shape in shapes}
    lowest = next((layer for layer in layers if layer in plates), None)
    if lowest is None:
        fail(f"{path}: no layer of {name}'s pin is in the technology LEF")
    rects = [shape[1:] for shape in shapes if shape[0] == lowest]
    if len(rects) != 1:
        fail(f"{path}: expected one {lowest} plate in {name}, found {len(rects)}")
    x0, y0, x1, y1 = rects[0]
    width, depth = x1 - x0, y1 - y0
    values = layers[lowest]
    if "cpersq" not in values or "edge" not in values:
        fail(f"no capacitance for {lowest} in the technology LEF")
    capacitance = values["cpersq"] * width * depth + values["edge"] * 2 * (width + depth)
    return {"name": name, "layer": lowest, "width": width, "depth": depth, "pf": capacitance}


def read_liberty_pad_levels(path):
    text = path.read_text()
    block = re.search(r"input_voltage\s*\(\s*pad\s*\)\s*\{(.*?)\}", text, re.DOTALL)
    if not block:
        fail(f"{path}: no input_voltage (pad)")
    levels = {}
    for key in ("vil", "vih"):
        found = re.search(rf"\b{key}\s*:\s*([-\d.eE+]+)\s*;", block.group(1))
        if not found:
            fail(f"{path}: input_voltage (pad) has no {key}")
        levels[key] = number(found.group(1), str(path))
    return levels


# Flex edge from the pad table
def read_edge(path, macros, filler):
    if not path.is_file():
        fail(f"missing pad table {path}")
    lines = [line for line in path.read_text().splitlines() if line and not line.startswith("#")]
    pads = []
    for row_number, row in enumerate(csv.DictReader(lines), 2):
        try:
            pads.append({"x": float(row["x_um"]), "y": float(row["y_um"]), "net": row["net"],
                         "name": row["instance"], "cell": row["cell"],
                         "bond_x": float(row["bond_x_um"]), "bond_y": float(row["bond_y_um"])})
        except (KeyError, TypeError, ValueError):
            fail(f"{path}: unparsed row {row_number}")
    if not pads:
        fail(f"{path}: no pads")
    south = min(pad["y"] for pad in pads)
    row = sorted((pad for pad in pads if abs(pad["y"] - south) < 1e-6), key=lambda pad: pad["x"])

    # See that each bond pad lies straight outside its pad, since the deck puts it on the pad's node
    for pad in row:
        if abs(pad["bond_x"] - pad["x"]) > 0.005 or pad["bond_y"] >= pad["y"]:
            fail(f"{path}: the bond pad of {pad['name']} at ({pad['bond_x']:.2f}, {pad['bond_y']:.2f}) um "
                 f"is not outside its pad at ({pad['x']:.2f}, {pad['y']:.2f}) um")
    counts = {cell: sum(pad["cell"] == cell for pad in row) for cell in (INPUT_CELL, OUTPUT_CELL, IOVDD_CELL, IOVSS_CELL)}
    if min(counts.values()) == 0 or sum(counts.values()) != len(row):
        fail(f"{path}: unexpected cells on the flex edge {counts}")
    if filler not in macros:
        fail(f"no {filler} in the IO LEF")

    nodes = []
    for pad in row:
        if pad["cell"] not in macros:
            fail(f"no {pad['cell']} in the IO LEF")
        width = macros[pad["cell"]]["width"]
        start = pad["x"] - width / 2
        if nodes:
            gap = start - nodes[-1]["end"]
            if gap < -1e-6:
                fail(f"{path}: {pad['name']} overlaps its neighbour")
            if gap > 1e-6:
                nodes.append({"kind": "filler", "net": "", "name": f"filler at {nodes[-1]['end']:.0f} um",
                              "cell": filler, "start": nodes[-1]["end"], "end": start, "x": nodes[-1]["end"] + gap / 2})
        kind = {INPUT_CELL: "input", OUTPUT_CELL: "output", IOVDD_CELL: "iovdd", IOVSS_CELL: "iovss"}[pad["cell"]]
        nodes.append({"kind": kind, "net": pad["net"], "name": pad["name"], "cell": pad["cell"],
                      "start": start, "end": start + width, "x": pad["x"], "bond_y": pad["bond_y"]})
    for index, node in enumerate(nodes):
        node["index"] = index
    return nodes


# Deck text
def model_lines(kit, corner, diodes):
    return [f".lib {kit.models / 'cornerMOSlv.lib'} {corner['mos']}",
            f".lib {kit.models / 'cornerMOShv.lib'} {corner['mos']}",
            f".lib {kit.models / 'cornerRES.lib'} {corner['resistor']}",
            f".include {diodes.name}",
            ".global sub!",
            f".include {kit.netlist}",
            f".temp {corner['temperature_c']}",
            "Vsub sub! 0 0"]


def write_trip_deck(path, kit, corner, diodes):
    lines = [f"* Input pad trip point, {path.stem}", *model_lines(kit, corner, diodes),
             f"Vvdd vdd 0 {corner['core_v']}", "Vvss vss 0 0",
             f"Viovdd iovdd 0 {corner['io_v']}", "Viovss iovss 0 0",
             "Xinput vss vdd iovss iovdd p2c pad sg13g2_IOPadIn",
             "Cp2c p2c vss 10f", "Vpad pad 0 0",
             ".control", "set num_threads=1",
             f"dc Vpad 0 {corner['io_v']} 0.001",
             f"meas dc trip when v(p2c)={corner['core_v'] / 2} cross=1",
             "quit", ".endc", ".end"]
    path.write_text("\n".join(lines) + "\n")
    return ["trip"]


class Case:
    def __init__(self, corner_name, direction, inductance, mode):
        self.corner = corner_name
        self.direction = direction
        self.inductance = inductance
        self.mode = mode
        self.name = f"{corner_name}_{direction}_{inductance:.1f}nH_{mode}".replace(".", "p")


def plan(nodes):
    outputs = [node for node in nodes if node["kind"] == "output"]
    inputs = [node for node in nodes if node["kind"] == "input"]
    supplies = [node for node in nodes if node["kind"] in ("iovdd", "iovss")]
    switching = [node for node in outputs if SWITCHING_NETS.fullmatch(node["net"])]
    clocks = [node for node in outputs if node["net"] == CLOCK_NET]
    if len(clocks) != 1:
        fail(f"expected one {CLOCK_NET} pad on the flex edge, found {len(clocks)}")
    others = [node["net"] for node in outputs if node not in switching and node not in clocks]
    if others:
        fail(f"outputs on the flex edge neither switching nor the clock: {others}")

    # Pick the output farthest from every supply pad as the one switching alone
    def supply_distance(node):
        return min(abs(node["x"] - supply["x"]) for supply in supplies)
    single = max(switching, key=supply_distance)

    # Hold quiet inputs alternately low and high, from the one nearest the outputs
    def output_distance(node):
        return min(abs(node["x"] - output["x"]) for output in outputs)
    ordered = sorted(inputs, key=output_distance)
    levels = {node["index"]: ("low" if position % 2 == 0 else "high") for position, node in enumerate(ordered)}
    start = nodes[0]["start"]
    end = nodes[-1]["end"]
    middle = min(nodes, key=lambda node: abs(node["x"] - (start + end) / 2))
    return {"switching": switching, "clock": clocks[0], "single": single, "inputs": inputs,
            "levels": levels, "nearest_low": ordered[0], "nearest_high": ordered[1], "middle": middle}


def write_case_deck(path, case, kit, config, nodes, rails, bond_pad_pf, layout, diodes):
    corner = config["corners"][case.corner]
    board = config["board"]
    flex = config["flex"]
    vdd = corner["core_v"]
    vio = corner["io_v"]
    transition = board["c2p_transition_ns"]
    data_start = CLOCK_START_NS + corner["data_after_clock_ns"]
    half = board["clock_period_ns"] / 2
    rising = case.direction == "rise"
    measures = []
    lines = [f"* Flex edge switching, {case.name}", *model_lines(kit, corner, diodes),
             f"Vvdd vdd 0 {vdd}", "Vvss vss 0 0", f"Viovdd board_iovdd 0 {vio}", ""]

    # Lay the pad ring rails
    for left, right in zip(nodes, nodes[1:]):
        for rail in ("iovdd", "iovss"):
            ohm = rails[left["cell"]][rail] * (left["end"] - left["start"]) / 2 + \
                rails[right["cell"]][rail] * (right["end"] - right["start"]) / 2
            prefix = "dd" if rail == "iovdd" else "ss"
            lines.append(f"R{prefix}{left['index']} {prefix}{left['index']} {prefix}{right['index']} {ohm:.6g}")
    lines.append("")

    # Place the pads and their flex leads
    inductance = f"{case.inductance}n"
    resistance = flex["resistance_ohm"]
    for node in nodes:
        index = node["index"]
        rails_here = f"ss{index} dd{index}"
        if node["kind"] == "filler":
            continue
        lines.append(f"* {node['name']} {node['net']}")
        if node["kind"] == "iovdd":
            lines += [f"X{index} vss vdd {rails_here} {IOVDD_CELL}",
                      f"Rflex{index} dd{index} flex{index} {resistance}",
                      f"Lflex{index} flex{index} board_iovdd {inductance}"]
        elif node["kind"] == "iovss":
            lines += [f"X{index} vss vdd {rails_here} {IOVSS_CELL}",
                      f"Rflex{index} ss{index} flex{index} {resistance}",
                      f"Lflex{index} flex{index} 0 {inductance}"]
        elif node["kind"] == "input":
            level = vio if layout["levels"][index] == "high" else 0
            lines += [f"X{index} vss vdd {rails_here} p2c{index} pad{index} {INPUT_CELL}",
                      f"Cp2c{index} p2c{index} vss {board['input_core_load_ff']}f",
                      f"Cbond{index} pad{index} ss{index} {bond_pad_pf:.4g}p",
                      f"Rflex{index} pad{index} flex{index} {resistance}",
                      f"Lflex{index} flex{index} drive{index} {inductance}",
                      f"Rdrive{index} drive{index} level{index} {board['input_driver_ohm']}",
                      f"Vlevel{index} level{index} 0 {level}"]
        else:
            if node is layout["clock"]:
                width = half - transition
                source = f"PULSE(0 {vdd} {CLOCK_START_NS}n {transition}n {transition}n {width:.4g}n {board['clock_period_ns']}n)"
            else:
                moves = case.mode == "all" or node is layout["single"]
                low, high = (0, vdd) if rising else (vdd, 0)
                if moves:
                    source = f"PWL(0 {low} {data_start:.4g}n {low} {data_start + transition:.4g}n {high})"
                else:
                    source = f"DC {low}"
            lines += [f"X{index} vss vdd {rails_here} c2p{index} pad{index} {OUTPUT_CELL}",
                      f"Vc2p{index} c2p{index} vss {source}",
                      f"Cbond{index} pad{index} ss{index} {bond_pad_pf:.4g}p",
                      f"Rflex{index} pad{index} flex{index} {resistance}",
                      f"Lflex{index} flex{index} load{index} {inductance}",
                      f"Cload{index} load{index} 0 {board['load_pf']}p"]
    lines.append("")

    # Measure delays, rails, supply leads and quiet inputs
    control = [".control", "set num_threads=1",
               f"tran {config['run']['step_ps']}p {corner['stop_ns']}n"]
    edge = "rise" if rising else "fall"
    movers = layout["switching"] if case.mode == "all" else [layout["single"]]
    for node in movers:
        index = node["index"]
        name = f"dly{index}"
        control.append(f"meas tran {name} trig v(c2p{index}) val={vdd / 2} {edge}=1 "
                       f"targ v(load{index}) val={vio / 2} {edge}=last")
        measures.append(name)
    clock = layout["clock"]["index"]
    for clock_edge in corner["clock_edges"]:
        kind, count = clock_edge.split()
        name = f"clk{kind}{count}"
        control.append(f"meas tran {name} trig v(c2p{clock}) val={vdd / 2} {kind}={count} "
                       f"targ v(load{clock}) val={vio / 2} {kind}={count}")
        measures.append(name)
    for node in nodes:
        index = node["index"]
        for rail in ("dd", "ss"):
            for extreme in ("min", "max"):
                control.append(f"meas tran {rail}{extreme}{index} {extreme} v({rail}{index})")
                measures.append(f"{rail}{extreme}{index}")
    for node in nodes:
        if node["kind"] in ("iovdd", "iovss"):
            index = node["index"]
            for extreme in ("min", "max"):
                control.append(f"meas tran lead{extreme}{index} {extreme} i(Lflex{index})")
                measures.append(f"lead{extreme}{index}")
    for node in layout["inputs"]:
        index = node["index"]
        for signal in ("pad", "p2c"):
            for extreme in ("min", "max"):
                control.append(f"meas tran {signal}{extreme}{index} {extreme} v({signal}{index})")
                measures.append(f"{signal}{extreme}{index}")

    probes = []
    for node in (layout["nearest_low"], layout["middle"], layout["single"]):
        probes += [f"dd{node['index']}", f"ss{node['index']}"]
    probes += [f"load{layout['single']['index']}", f"load{clock}"]
    control += ["set wr_singlescale", "set wr_vecnames",
                f"wrdata {case.name}.dat " + " ".join(f"v({probe})" for probe in probes),
                "quit", ".endc", ".end"]
    path.write_text("\n".join(lines + control) + "\n")
    return measures, probes


# Runs
def run_deck(deck, timeout):
    log = deck.with_suffix(".log")
    environment = dict(os.environ, PDK=KIT, OMP_NUM_THREADS="1")
    started = time.monotonic()
    try:
        with log.open("w") as handle:
            result = subprocess.run(["ngspice", "-b", deck.name], cwd=deck.parent, stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, timeout=timeout)
    except subprocess.TimeoutExpired:
        return deck, f"timed out after {timeout} s", time.monotonic() - started
    except FileNotFoundError:
        return deck, "ngspice is not installed", 0.0
    if result.returncode != 0:
        return deck, f"ngspice exited with {result.returncode}", time.monotonic() - started
    return deck, None, time.monotonic() - started


def read_measures(log, expected):
    if not log.is_file():
        fail(f"missing {log}")
    text = log.read_text(errors="replace")
    error = RUN_ERRORS.search(text)
    if error:
        fail(f"{log}: ngspice reported '{error.group(0)}'")
    failed = re.findall(r"^\s*meas\s+\S+\s+(\w+).*failed!", text, re.MULTILINE | re.IGNORECASE)
    if failed:
        fail(f"{log}: measure {failed[0]} failed")
    values = {}
    wanted = set(expected)
    for line_number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].lower() not in wanted:
            continue
        match = MEASURE_LINE.match(line.strip())
        if not match or len(words) < 3 or words[1] != "=":
            fail(f"{log}:{line_number}: unparsed measure line '{line.strip()}'")
        name = match.group(1).lower()
        if name in values:
            fail(f"{log}:{line_number}: measure {name} given twice")
        values[name] = number(match.group(2), f"{log}:{line_number}")
    missing = [name for name in expected if name not in values]
    if missing:
        fail(f"{log}: no value for measure {missing[0]} ({len(missing)} missing)")
    return values


def read_waveforms(path, probes):
    if not path.is_file():
        fail(f"missing waveform file {path}")
    lines = path.read_text(errors="replace").splitlines()
    if not lines:
        fail(f"{path}: empty waveform file")
    header = lines[0].split()
    wanted = ["time"] + [f"v({probe})" for probe in probes]
    if [name.lower() for name in header] != wanted:
        fail(f"{path}: header {header} is not {wanted}")
    columns = [[] for _ in header]
    for line_number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != len(header):
            fail(f"{path}:{line_number}: {len(words)} columns, expected {len(header)}")
        for column, word in zip(columns, words):
            column.append(number(word, f"{path}:{line_number}"))
    if len(columns[0]) < 100:
        fail(f"{path}: only {len(columns[0])} time points")
    if any(later < earlier for earlier, later in zip(columns[0], columns[0][1:])):
        fail(f"{path}: time is not monotonic")
    return {name: column for name, column in zip(wanted, columns)}


# Results
def sample(times, values, at):
    position = bisect.bisect_left(times, at)
    if position == 0:
        return values[0]
    if position >= len(times):
        return values[-1]
    t0, t1 = times[position - 1], times[position]
    v0, v1 = values[position - 1], values[position]
    return v0 if t1 == t0 else v0 + (v1 - v0) * (at - t0) / (t1 - t0)


def crossings(values, level):
    return sum((v0 - level) * (v1 - level) < 0 for v0, v1 in zip(values, values[1:]))


def label(node):
    return node["net"] if node["kind"] in ("input", "output") else node["name"]


def analyse(case_values, cases, config, nodes, layout, waveforms):
    rows = []
    clock = layout["clock"]["index"]
    for case in cases:
        if case.mode != "all":
            continue
        corner = config["corners"][case.corner]
        vio = corner["io_v"]
        vdd = corner["core_v"]
        alone_name = case.name.replace("_all", "_single")
        every = case_values[case.name]
        alone = case_values[alone_name]
        single = layout["single"]["index"]
        reference = alone[f"dly{single}"]
        pushes = {node["net"]: every[f"dly{node['index']}"] - reference for node in layout["switching"]}
        latest = max(pushes, key=pushes.get)
        earliest = min(pushes, key=pushes.get)
        clock_change = {edge: every[f"clk{edge.replace(' ', '')}"] - alone[f"clk{edge.replace(' ', '')}"]
                        for edge in corner["clock_edges"]}

        # Take no credit from a clock edge that moves the helpful way
        edge_change = clock_change[corner["margin_edge"]] * 1e9
        if corner["check"] == "setup":
            margin = corner["margin_ns"] - pushes[latest] * 1e9 + min(edge_change, 0.0)
        else:
            margin = corner["margin_ns"] + pushes[earliest] * 1e9 - max(edge_change, 0.0)

        droop = {node["index"]: vio - every[f"ddmin{node['index']}"] for node in nodes}
        lift = {node["index"]: every[f"ssmax{node['index']}"] for node in nodes}
        worst_droop = max(droop, key=droop.get)
        worst_lift = max(lift, key=lift.get)
        lead = max(max(abs(every[f"leadmin{node['index']}"]), abs(every[f"leadmax{node['index']}"]))
                   for node in nodes if node["kind"] in ("iovdd", "iovss"))

        # Check the probe waveforms against the measures
        waves = waveforms[case.name]
        for node in (layout["nearest_low"], layout["middle"], layout["single"]):
            index = node["index"]
            for rail, extreme, function in (("dd", "min", min), ("ss", "max", max)):
                seen = function(waves[f"v({rail}{index})"])
                measured = every[f"{rail}{extreme}{index}"]
                if abs(seen - measured) > WAVEFORM_TOLERANCE_V:
                    fail(f"{case.name}: v({rail}{index}) {extreme} is {seen:.4f} V in the waveform "
                         f"and {measured:.4f} V in the measures")

        # Time for the rail at the lone output to settle within a tenth of its peak
        data_start = (CLOCK_START_NS + corner["data_after_clock_ns"]) * 1e-9
        times = waves["time"]
        if case.direction == "rise":
            deviation = [abs(value - vio) for value in waves[f"v(dd{single})"]]
        else:
            deviation = [abs(value) for value in waves[f"v(ss{single})"]]
        peak = max(deviation)
        late = [instant for instant, value in zip(times, deviation) if value > 0.1 * peak and instant >= data_start]
        settle = (late[-1] - data_start) * 1e9 if late else 0.0

        # Noise on VOUT_CLK from the other outputs, against the run with one output switching
        quiet = waveforms[alone_name]
        clock_wave = waves[f"v(load{clock})"]
        noise = max(abs(value - sample(quiet["time"], quiet[f"v(load{clock})"], instant))
                    for instant, value in zip(times, clock_wave))
        extra = crossings(clock_wave, vio / 2) - crossings(quiet[f"v(load{clock})"], vio / 2)

        excursions = []
        for node in layout["inputs"]:
            index = node["index"]
            if layout["levels"][index] == "low":
                excursions.append((node["net"], "low", every[f"padmax{index}"], every[f"p2cmax{index}"]))
            else:
                excursions.append((node["net"], "high", vio - every[f"padmin{index}"], vdd - every[f"p2cmin{index}"]))
        worst_pad = max(excursions, key=lambda item: item[2])
        worst_p2c = max(excursions, key=lambda item: item[3])
        low = next(item for item in excursions if item[0] == layout["nearest_low"]["net"])
        high = next(item for item in excursions if item[0] == layout["nearest_high"]["net"])
        rows.append({
            "corner": case.corner, "direction": case.direction, "inductance_nh": case.inductance,
            "check": corner["check"],
            "iovdd_droop_nearest": droop[layout["nearest_low"]["index"]],
            "iovss_rise_nearest": lift[layout["nearest_low"]["index"]],
            "iovdd_droop_middle": droop[layout["middle"]["index"]],
            "iovss_rise_middle": lift[layout["middle"]["index"]],
            "iovdd_droop_worst": droop[worst_droop], "iovdd_droop_worst_at": label(nodes[worst_droop]),
            "iovss_rise_worst": lift[worst_lift], "iovss_rise_worst_at": label(nodes[worst_lift]),
            "iovdd_overshoot_worst": max(every[f"ddmax{node['index']}"] - vio for node in nodes),
            "iovss_undershoot_worst": max(-every[f"ssmin{node['index']}"] for node in nodes),
            "lead_current_a": lead,
            "settle_ns": settle,
            "delay_single_ns": reference * 1e9,
            "push_out_max_ns": pushes[latest] * 1e9, "push_out_max_net": latest,
            "push_out_min_ns": pushes[earliest] * 1e9, "push_out_min_net": earliest,
            **{f"clock_{edge.replace(' ', '')}_change_ns": value * 1e9 for edge, value in clock_change.items()},
            "margin_clock_change_ns": edge_change,
            "margin_left_ns": margin,
            "clock_noise_v": noise, "clock_extra_crossings": extra,
            "nearest_low_pad_v": low[2], "nearest_low_p2c_v": low[3],
            "nearest_high_pad_v": high[2], "nearest_high_p2c_v": high[3],
            "worst_pad_v": worst_pad[2], "worst_pad_net": f"{worst_pad[0]} ({worst_pad[1]})",
            "worst_p2c_v": worst_p2c[3], "worst_p2c_net": f"{worst_p2c[0]} ({worst_p2c[1]})",
            "glitch": worst_p2c[3] > vdd / 2 or extra != 0,
        })
    return rows


def crossing(points):
    """Inductance at which the margin left first goes negative, by linear interpolation."""
    for (l0, m0), (l1, m1) in zip(points, points[1:]):
        if m0 >= 0 > m1:
            return l0 + (l1 - l0) * m0 / (m0 - m1)
    return None


def table(headings, body):
    widths = [max(len(str(item)) for item in column) for column in zip(headings, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in body]
    return lines + [rule]


def summarise(rows, trips, levels, config, nodes, layout, rails, bond_pad, revision):
    flex = config["flex"]
    pitch = next(node for node in nodes if node["kind"] == "output")
    centres = sorted({node["bond_y"] for node in nodes if "bond_y" in node})
    lines = [f"Flex edge switching at {revision}", "",
             f"Flex per lead: {', '.join(f'{value} nH' for value in flex['inductance_nh'])}, "
             f"{flex['resistance_ohm']} ohm. Load {config['board']['load_pf']} pF.",
             f"Bond pad {bond_pad['name']}: {bond_pad['width']:g} x {bond_pad['depth']:g} um on {bond_pad['layer']}, "
             f"{bond_pad['pf']:.4f} pF, centres at y = {', '.join(f'{centre:.2f}' for centre in centres)} um.",
             f"Rails per 80 um cell: IOVDD {rails[pitch['cell']]['iovdd'] * 80 * 1e3:.2f} mOhm, "
             f"IOVSS {rails[pitch['cell']]['iovss'] * 80 * 1e3:.2f} mOhm, "
             f"{len(nodes)} ladder nodes from x = {nodes[0]['start']:.0f} to {nodes[-1]['end']:.0f} um.",
             f"Alone: {layout['single']['net']}. Nearest quiet inputs: {layout['nearest_low']['net']} (low), "
             f"{layout['nearest_high']['net']} (high). Middle of the edge: {layout['middle']['name']}.", ""]
    lines += table(["Corner", "Trip point (V)", "Liberty vil (V)", "Liberty vih (V)"],
                   [[name, f"{trips[name]:.3f}", f"{levels[name]['vil']:g}", f"{levels[name]['vih']:g}"]
                    for name in config["corners"]])
    lines += ["", "Bounce in V: IOVDD droop and IOVSS rise at the quiet input nearest the outputs, at the middle",
              "of the edge and at the worst ladder node, the largest IOVDD overshoot and IOVSS undershoot,",
              "the peak current of one supply lead in A, and the time for the rail to settle in ns.", ""]
    lines += table(["Corner", "Edge", "L (nH)", "VDD near", "VSS near", "VDD mid", "VSS mid", "VDD worst",
                    "VSS worst", "VDD over", "VSS under", "Lead (A)", "Settle"],
                   [[row["corner"], row["direction"], f"{row['inductance_nh']:.1f}",
                     f"{row['iovdd_droop_nearest']:.3f}", f"{row['iovss_rise_nearest']:.3f}",
                     f"{row['iovdd_droop_middle']:.3f}", f"{row['iovss_rise_middle']:.3f}",
                     f"{row['iovdd_droop_worst']:.3f}", f"{row['iovss_rise_worst']:.3f}",
                     f"{row['iovdd_overshoot_worst']:.3f}", f"{row['iovss_undershoot_worst']:.3f}",
                     f"{row['lead_current_a']:.3f}", f"{row['settle_ns']:.1f}"] for row in rows])
    lines += ["", "Timing in ns: output delay change against one output switching alone, the change of the",
              "VOUT_CLK edge of the check, and the margin left. Noise in V: VOUT_CLK against the run with",
              "one output switching, and the largest excursion of a quiet input's pad and p2c.", ""]
    lines += table(["Corner", "Edge", "L (nH)", "Alone", "Push max", "Push min", "Clock", "Margin left",
                    "Clock noise", "Extra edges", "Quiet pad", "Quiet p2c"],
                   [[row["corner"], row["direction"], f"{row['inductance_nh']:.1f}", f"{row['delay_single_ns']:.3f}",
                     f"{row['push_out_max_ns']:.3f}", f"{row['push_out_min_ns']:.3f}",
                     f"{row['margin_clock_change_ns']:+.3f}",
                     f"{row['margin_left_ns']:.3f} {row['check']}", f"{row['clock_noise_v']:.3f}",
                     f"{row['clock_extra_crossings']}", f"{row['worst_pad_v']:.3f}", f"{row['worst_p2c_v']:.3f}"]
                    for row in rows])
    lines.append("")
    for row in rows:
        changes = ", ".join(f"{key[6:-10]} {value:+.3f} ns" for key, value in row.items()
                            if key.startswith("clock_") and key.endswith("_change_ns"))
        lines.append(f"{row['corner']} {row['direction']} {row['inductance_nh']:.1f} nH: IOVDD worst at "
                     f"{row['iovdd_droop_worst_at']}, IOVSS worst at {row['iovss_rise_worst_at']}, latest "
                     f"{row['push_out_max_net']}, earliest {row['push_out_min_net']}, VOUT_CLK {changes}, "
                     f"quiet pad {row['worst_pad_net']}, glitch {'yes' if row['glitch'] else 'no'}")
    lines.append("")
    for corner, values in config["corners"].items():
        for direction in ("rise", "fall"):
            points = [(row["inductance_nh"], row["margin_left_ns"]) for row in rows
                      if row["corner"] == corner and row["direction"] == direction]
            limit = crossing(points)
            if limit is not None:
                verdict = f"{values['check']} margin goes negative at {limit:.2f} nH"
            elif points and points[0][1] < 0:
                verdict = f"{values['check']} margin negative over the whole range"
            else:
                verdict = f"{values['check']} margin positive over the whole range"
            lines.append(f"{corner} {direction}: {verdict}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Simultaneous switching on the flex edge")
    parser.add_argument("--config", type=Path, required=True)
    parser.add_argument("--pads", type=Path, required=True)
    parser.add_argument("--bond-pad", type=Path, required=True, help="LEF abstract of the bond pad")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--models", help="ngspice model folder in place of the kit's")
    parser.add_argument("--no-run", action="store_true", help="read the logs of an earlier run")
    arguments = parser.parse_args()

    if not arguments.config.is_file():
        fail(f"missing {arguments.config}")
    with arguments.config.open("rb") as handle:
        config = tomllib.load(handle)
    kit = Kit(config, arguments.models)
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)

    # Read the rails and the bond pad from the kit
    macros = read_macros(kit.io_lef)
    layers = read_layers(kit.tech_lef)
    nodes = read_edge(arguments.pads, macros, kit.filler)
    rails = {}
    for cell in sorted({node["cell"] for node in nodes}):
        rails[cell] = {rail: rail_resistance(rail_widths(macros[cell], rail), layers, f"{cell} {rail}")
                       for rail in ("iovdd", "iovss")}
    bond_pad = read_bond_pad(arguments.bond_pad, layers)
    bond_pad_pf = bond_pad["pf"]
    layout = plan(nodes)
    levels = {name: read_liberty_pad_levels(kit.liberty / corner["liberty"])
              for name, corner in config["corners"].items()}
    say(f"{len(nodes)} cells on the flex edge, {len(layout['switching'])} outputs switching, "
        f"{layout['single']['net']} alone, bond pad {bond_pad['name']} {bond_pad['width']:g} x "
        f"{bond_pad['depth']:g} um on {bond_pad['layer']}, {bond_pad_pf:.4f} pF")

    # Take the kit's diodes without the antenna diode's breakdown
    # With its 0.7 us transit time and soft breakdown, the darea model stops ngspice with
    # "timestep too small" near zero bias. Its 11.6 V breakdown is never reached here.
    diodes = out / "diodes_no_breakdown.lib"
    source = (kit.models / "diodes.lib").read_text()
    patched, count = re.subn(r"^(\.MODEL darea D \(.*?) bv=[-\d.eE+]+", r"\1", source, flags=re.MULTILINE)
    if count != 1:
        fail(f"{kit.models / 'diodes.lib'}: expected one darea model with bv, found {count}")
    diodes.write_text(patched)
    shutil.copyfile(kit.spiceinit, out / ".spiceinit")

    # Write the decks
    decks = []
    expected = {}
    probes = {}
    for name, corner in config["corners"].items():
        deck = out / f"trip_{name}.cir"
        expected[deck.stem] = write_trip_deck(deck, kit, corner, diodes)
        decks.append(deck)
    cases = [Case(name, direction, inductance, mode)
             for name in config["corners"] for direction in ("rise", "fall")
             for inductance in config["flex"]["inductance_nh"] for mode in ("all", "single")]
    for case in cases:
        deck = out / f"{case.name}.cir"
        expected[case.name], probes[case.name] = write_case_deck(deck, case, kit, config, nodes, rails,
                                                                 bond_pad_pf, layout, diodes)
        decks.append(deck)
    say(f"{len(decks)} decks in {out}")

    # Run ngspice
    if not arguments.no_run:
        timeout = config["run"]["timeout_s"]
        problems = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = [pool.submit(run_deck, deck, timeout) for deck in decks]
            for done, future in enumerate(concurrent.futures.as_completed(futures), 1):
                deck, problem, seconds = future.result()
                say(f"{done}/{len(decks)} {deck.stem} {'FAIL ' + problem if problem else 'done'} in {seconds:.0f} s")
                if problem:
                    problems.append(f"{deck.stem}: {problem}")
        if problems:
            fail(f"{len(problems)} of {len(decks)} runs failed, logs in {out}: " + "; ".join(problems[:3]))

    # Read the results
    trips = {name: read_measures(out / f"trip_{name}.log", ["trip"])["trip"] for name in config["corners"]}
    values = {case.name: read_measures(out / f"{case.name}.log", expected[case.name]) for case in cases}
    waveforms = {case.name: read_waveforms(out / f"{case.name}.dat", probes[case.name]) for case in cases}
    rows = analyse(values, cases, config, nodes, layout, waveforms)
    try:
        revision = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True,
                                  text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        revision = "an unknown commit"
    with (out / "results.csv").open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    summary = summarise(rows, trips, levels, config, nodes, layout, rails, bond_pad, revision)
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    say(f"summary in {out / 'summary.txt'}")


if __name__ == "__main__":
    main()
