#!/usr/bin/env python3
"""Current density of the supply grid"""

import argparse
import collections
import csv
import json
import math
import re
import sys
from pathlib import Path

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = {("Metal1", "Metal2"): "Via1", ("Metal2", "Metal3"): "Via2", ("Metal3", "Metal4"): "Via3", ("Metal4", "Metal5"): "Via4",
        ("Metal5", "TopMetal1"): "TopVia1", ("TopMetal1", "TopMetal2"): "TopVia2"}
# Grid of the shape index, in microns
CELL_UM = 10.0
# A node lies on a shape within this distance, in microns
TOLERANCE_UM = 0.001
# A via whose nodes lie off its cuts is looked for this far away, in microns
VIA_SEARCH_UM = 5.0
# The pads' currents must add up to the net's current within this fraction
BALANCE = 0.05


def fail(text):
    sys.exit(f"current density: {text}")


# Read the limits of the technology LEF
def lef_limits(path):
    limits = {}
    widths = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limits[layer] = float(words[2])
        elif layer and words[:1] == ["WIDTH"] and len(words) == 3 and layer not in widths:
            widths[layer] = float(words[1])
    for layer in METALS + list(CUTS.values()):
        if layer not in limits:
            fail(f"{path} gives no DCCURRENTDENSITY for {layer}")
    for layer in METALS:
        if layer not in widths:
            fail(f"{path} gives no WIDTH for {layer}")
    return limits, widths


# Index the supply shapes of one net by layer and grid cell
class Shapes:
    def __init__(self, path, net, pad_cell):
        self.index = collections.defaultdict(list)
        self.pads = collections.defaultdict(list)
        count = 0
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != ["kind", "net", "layer", "cuts", "x0", "y0", "x1", "y1", "owner"]:
                fail(f"{path} has the columns {reader.fieldnames}")
            for row in reader:
                if row["net"] != net:
                    continue
                try:
                    box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
                    cuts = int(row["cuts"])
                except ValueError:
                    fail(f"{path}: unreadable line {row}")
                shape = (box, row["kind"], cuts, row["owner"])
                for gx in range(int(box[0] // CELL_UM), int(box[2] // CELL_UM) + 1):
                    for gy in range(int(box[1] // CELL_UM), int(box[3] // CELL_UM) + 1):
                        self.index[(row["layer"], gx, gy)].append(shape)
                if row["kind"] == "pin" and row["owner"].split()[-1] == pad_cell:
                    self.pads[row["owner"].split()[0]].append((row["layer"], box))
                count += 1
        if not count:
            fail(f"{path} holds no shapes of {net}")

    def at(self, layer, x, y, margin=TOLERANCE_UM):
        found = []
        for gx in range(int((x - margin) // CELL_UM), int((x + margin) // CELL_UM) + 1):
            for gy in range(int((y - margin) // CELL_UM), int((y + margin) // CELL_UM) + 1):
                for shape in self.index.get((layer, gx, gy), []):
                    box = shape[0]
                    if box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin:
                        found.append(shape)
        return found


# Width of a shape across a segment's direction
def across(box, dx, dy):
    width = box[2] - box[0]
    height = box[3] - box[1]
    if dx > 0 and dy == 0:
        return height
    if dy > 0 and dx == 0:
        return width
    return min(width, height)


# Read the drop analysis's segments
def segments(path):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path} has the columns {header}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != 7 or row[0] not in METALS or row[3] not in METALS:
                fail(f"{path} line {number} is not a segment: {row}")
            try:
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])))
            except ValueError:
                fail(f"{path} line {number} is not a segment: {row}")
    if not rows:
        fail(f"{path} holds no segments")
    return rows


# Read the feed boxes of the drop analysis's script, in database units of 1 nm
def sources(path):
    text = Path(path).read_text()
    match = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not match:
        fail(f"{path} gives no feed boxes")
    boxes = [(layer, tuple(int(value) / 1000.0 for value in values))
             for layer, *values in re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', match.group(1))]
    if not boxes:
        fail(f"{path} gives no feed boxes")
    return boxes


# Name the kind of a shape for the report
def shape_kind(shape):
    box, kind, _, owner = shape
    narrow = min(box[2] - box[0], box[3] - box[1])
    if kind == "wire":
        return f"{owner.lower()} {narrow:.2f} um"
    if kind == "viametal":
        return "via landing"
    master = owner.split()[-1]
    if master.startswith("RM_IHPSG13"):
        return "SRAM pin"
    if master.startswith(("sg13g2_IO", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
        return "pad ring pin"
    return "cell pin"


def inside(box, x, y):
    return box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM


# Read the core and pad power of a sign-off run
def run_power(path):
    if not Path(path).is_file():
        fail(f"no report {path}")
    report = json.loads(Path(path).read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "pad_power_mw"):
        if key not in figures:
            fail(f"{path} gives no {key}")
    return figures["power_mw"] - figures["pad_power_mw"], figures["pad_power_mw"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shapes", required=True, help="supply shapes of the layout")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--corners", nargs="+", required=True,
                        help="NAME=VOLTS=IO_VOLTS=RUN, a sign-off run with its drop analysis at each corner")
    parser.add_argument("--joins", help="joins.tsv of the grid stage, for the current of each strip")
    parser.add_argument("--pad-cells", nargs="+", required=True, help="NET=CELL, the supply pad of each net")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    limits, min_widths = lef_limits(args.lef)
    pad_cells = dict(entry.split("=", 1) for entry in args.pad_cells)
    lines = []

    def say(text):
        print(f"current density: {text}")
        lines.append(text)

    # Read each corner's power
    # Each corner has a drop analysis of its own, at its own power, so no current is scaled. The pads' own power is
    # drawn from IOVDD, which the drop analysis leaves out, so only its total is given.
    corners = []
    for entry in args.corners:
        parts = entry.split("=")
        if len(parts) != 4:
            fail(f"--corners entry {entry} is not NAME=VOLTS=IO_VOLTS=RUN")
        name, volts, io_volts, run = parts
        power, pad_power = run_power(Path(run) / "report.json")
        corners.append((name, float(volts), Path(run)))
        say(f"corner {name}: {power:.2f} mW of core power at {float(volts):.2f} V, {power / float(volts):.2f} mA; "
            f"pads' power {pad_power:.2f} mW at {float(io_volts):.2f} V, {pad_power / float(io_volts):.2f} mA from IOVDD")

    for net in args.nets:
        if net not in pad_cells:
            fail(f"--pad-cells names no supply pad for {net}")
    shapes_of = {net: Shapes(args.shapes, net, pad_cells[net]) for net in args.nets}
    summary = {}
    over = 0
    for corner, volts, signoff in corners:
        for net in args.nets:
            shapes = shapes_of[net]
            rows = segments(signoff / "ir" / f"{net}.current.csv")
            worst_by_layer = {}
            worst_by_kind = {}
            unmatched = collections.Counter()

            # Judge each segment and via
            for layer0, x0, y0, layer1, x1, y1, amps in rows:
                milliamps = abs(amps) * 1000.0
                if layer0 == layer1:
                    dx, dy = abs(x1 - x0), abs(y1 - y0)
                    found = shapes.at(layer0, x0, y0) + shapes.at(layer0, x1, y1)
                    if found:
                        width, shape = min(((across(shape[0], dx, dy), shape) for shape in found), key=lambda item: item[0])
                        kind = f"{layer0} {shape_kind(shape)}"
                    else:
                        width, kind = min_widths[layer0], f"{layer0} unmatched"
                        unmatched[layer0] += 1
                    ratio = milliamps / (limits[layer0] * width)
                    layer = layer0
                    place = f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}), {width:.3f} um wide"
                else:
                    if (layer0, layer1) not in CUTS:
                        fail(f"no via layer between {layer0} and {layer1}")
                    layer = CUTS[(layer0, layer1)]
                    found = [shape for shape in shapes.at(layer, x0, y0) + shapes.at(layer, x1, y1) if shape[1] == "via"]
                    if not found:
                        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
                        near = [shape for shape in shapes.at(layer, middle_x, middle_y, VIA_SEARCH_UM) if shape[1] == "via"]
                        found = sorted(near, key=lambda shape: math.hypot((shape[0][0] + shape[0][2]) / 2 - middle_x,
                                                                          (shape[0][1] + shape[0][3]) / 2 - middle_y))[:1]
                    if found:
                        cuts = min(shape[2] for shape in found)
                        kind = f"{layer} {found[0][3]}" if len(found) == 1 else f"{layer} stack"
                    else:
                        cuts, kind = 1, f"{layer} unmatched"
                        unmatched[layer] += 1
                    ratio = milliamps / (limits[layer] * cuts)
                    place = f"({x0:.3f}, {y0:.3f}), {cuts} cuts"
                entry = (ratio, milliamps, place)
                if layer not in worst_by_layer or ratio > worst_by_layer[layer][0]:
                    worst_by_layer[layer] = entry
                kind = re.sub(r"_\d+_\d+_\d+_\d+_\d+_\d+$", "", kind)
                if kind not in worst_by_kind or ratio > worst_by_kind[kind][0]:
                    worst_by_kind[kind] = entry
                if ratio > 1.0:
                    over += 1
                    say(f"{corner} {net} over its limit: {layer} {place}, {milliamps:.4f} mA, {ratio:.3f} of the limit")

            # Report the worst of each layer and kind of shape
            say(f"{corner} {net}: {len(rows)} segments and vias read from {signoff / 'ir' / (net + '.current.csv')}")
            for layer in METALS + list(CUTS.values()):
                if layer in worst_by_layer:
                    ratio, milliamps, place = worst_by_layer[layer]
                    unit = "mA/um" if layer in METALS else "mA per cut"
                    say(f"{corner} {net} {layer:9s} worst {ratio:.4f} of {limits[layer]:g} {unit}: {milliamps:.4f} mA at {place}")
            for kind in sorted(worst_by_kind):
                ratio, milliamps, place = worst_by_kind[kind]
                say(f"{corner} {net} kind {kind}: worst {ratio:.4f}, {milliamps:.4f} mA at {place}")
            for layer, count in sorted(unmatched.items()):
                say(f"{corner} {net} {layer}: {count} segments on no shape, judged at the layer's least width or one cut")
            summary[(corner, net)] = max(entry[0] for entry in worst_by_layer.values())

            # Current of each supply pad
            # A pad's current leaves its feed boxes on wires that cross their edges or on vias to the layer below.
            boxes = sources(signoff / "ir" / f"{net}.tcl")
            feeds = []
            for layer, box in boxes:
                leaving = 0.0
                for layer0, x0, y0, layer1, x1, y1, amps in rows:
                    in0 = layer0 == layer and inside(box, x0, y0)
                    in1 = layer1 == layer and inside(box, x1, y1)
                    if in0 != in1:
                        leaving += abs(amps)
                pad = min(shapes.pads, key=lambda owner: min(
                    math.hypot(max(shape[0] - box[2], box[0] - shape[2], 0), max(shape[1] - box[3], box[1] - shape[3], 0))
                    for _, shape in shapes.pads[owner]), default=None)
                if pad is None:
                    fail(f"no {pad_cells[net]} pad of {net} in the shapes")
                feeds.append((pad, leaving * 1000.0, box))
            by_pad = collections.defaultdict(float)
            for pad, milliamps, _ in feeds:
                by_pad[pad] += milliamps
            total = sum(by_pad.values())
            log = signoff / "ir" / f"{net}.log"
            match = re.search(r"Total power\s*:\s*([0-9.eE+-]+) W", log.read_text()) if log.exists() else None
            if not match:
                fail(f"{log} gives no total power")
            expected = float(match.group(1)) / volts * 1000.0
            say(f"{corner} {net}: the pads feed {total:.3f} mA, against {expected:.3f} mA from the analysis's power")
            if abs(total - expected) > BALANCE * expected:
                fail(f"{corner} {net}: the pads' currents do not add up to the net's current")
            for pad in sorted(by_pad):
                # The kit rates no supply pad, so the pad's widest rail on each layer times that layer's limit is given for comparison
                rails = collections.defaultdict(float)
                for layer, shape in shapes.pads[pad]:
                    if layer in limits and layer in METALS:
                        rails[layer] = max(rails[layer], min(shape[2] - shape[0], shape[3] - shape[1]))
                capacity = sum(width * limits[layer] for layer, width in rails.items())
                say(f"{corner} {net} pad {pad}: {by_pad[pad]:.3f} mA, {len([f for f in feeds if f[0] == pad])} feed boxes; "
                    f"its rails carry {capacity:.0f} mA at the layer limits")

            # Current of each strip of the slotted joins
            # A strip's current is the current that leaves the feed boxes inside it, since the analysis's nodes on a wide
            # strip lie along its edges and on diagonals as well as along its middle.
            if args.joins and net == "VDD":
                with open(args.joins, newline="") as handle:
                    for row in csv.DictReader(handle, delimiter="\t"):
                        if row["shape"] != "strip":
                            continue
                        box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
                        inner = [milliamps for _, milliamps, feed in feeds
                                 if inside(box, feed[0], feed[1]) and inside(box, feed[2], feed[3])]
                        if not inner:
                            fail(f"no feed box on the strip of {row['pad']} at x = {row['x0']} um")
                        width = box[2] - box[0]
                        say(f"{corner} VDD strip {row['pad']} x {row['x0']} to {row['x1']}: {sum(inner):.3f} mA from {len(inner)} "
                            f"feed box, {sum(inner) / (limits['TopMetal2'] * width):.4f} of its limit at {width:.3f} um")

    worst_corner, worst_net = max(summary, key=summary.get)
    worst_ratio = summary[(worst_corner, worst_net)]
    for corner, _, _ in corners:
        say(f"corner {corner}: worst {max(value for key, value in summary.items() if key[0] == corner):.4f} of the limit")
    with open(args.output, "w") as handle:
        handle.write("# Current density of each corner's drop analysis, by scripts/current_density.py\n")
        for line in lines:
            handle.write(line + "\n")
    if over:
        fail(f"{over} segments or vias over their limits, worst {worst_ratio:.3f} of the limit ({worst_net} at {worst_corner})")
    print(f"current density: every segment and via within its limit at every corner, worst {worst_ratio:.4f} of the limit "
          f"({worst_net} at {worst_corner})")


if __name__ == "__main__":
    main()
