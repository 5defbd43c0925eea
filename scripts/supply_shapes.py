#!/usr/bin/env python3
"""Widths of the supply wires in a DEF"""

import argparse
import collections
import re
import sys

import klayout.db as kdb

# Widest metal that needs no slit (Slt.c), and the width above which TopMetal2 keeps 5 um to a long neighbour (TM2.bR)
SLIT_WIDTH_UM = 30.0
WIDE_TOP_METAL2_UM = 5.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the special wires of the supply nets
    groups = collections.defaultdict(lambda: {"count": 0, "length": 0.0})
    units = None
    net = None
    section = False
    wider = []
    boxes = collections.defaultdict(list)
    unread = []
    with open(args.def_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "SPECIALNETS":
                section = True
            elif words[0] == "END" and words[1:2] == ["SPECIALNETS"]:
                section = False
            elif section and words[0] == "-":
                net = words[1]
            elif section and net in args.nets:
                match = re.search(r"(\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", line)
                if not match:
                    via = re.search(r"\+ SHAPE \S+ \( -?\d+ -?\d+ \) \S+\s*;?$", line)
                    if not via and re.search(r"\b(SHAPE|RECT|POLYGON)\b|\) \(", line):
                        unread.append(line.strip())
                    continue
                layer, width, shape, x0, y0, x1, y1 = match.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                half = int(width) // 2
                left, right = sorted((int(x0), int(x1)))
                bottom, top = sorted((int(y0), int(y1)))
                if left == right:
                    boxes[(net, layer)].append(kdb.Box(left - half, bottom, right + int(width) - half, top))
                else:
                    boxes[(net, layer)].append(kdb.Box(left, bottom - half, right, top + int(width) - half))
                width = int(width) / units
                length = (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / units
                key = (net, layer, shape, width)
                groups[key]["count"] += 1
                groups[key]["length"] = max(groups[key]["length"], length)
                if min(width, length) > SLIT_WIDTH_UM:
                    wider.append(f"{net} {layer} {shape} {width:.3f} x {length:.3f} um at ({x0}, {y0})")
    if units is None or not groups:
        sys.exit(f"supply shapes: no supply wires read from {args.def_file}")
    if unread:
        sys.exit(f"supply shapes: {len(unread)} supply wiring lines not understood, first: {unread[0]}")

    # Merge the wires of each net and layer
    # Wires that touch or overlap form one plate, so a plate keeps a square over 30 um wide after merging only if it needs a slit.
    for (net, layer), shapes in sorted(boxes.items()):
        plate = kdb.Region(shapes)
        plate.merge()
        core = plate.sized(-int(round(SLIT_WIDTH_UM * units / 2)))
        for polygon in core.each():
            box = polygon.bbox()
            wider.append(f"{net} {layer} merged plate around ({box.center().x}, {box.center().y})")

    # Write the table
    with open(args.output, "w") as handle:
        handle.write("net\tlayer\tshape\twidth_um\tcount\tlongest_um\n")
        for (net, layer, shape, width), group in sorted(groups.items()):
            handle.write(f"{net}\t{layer}\t{shape}\t{width:.3f}\t{group['count']}\t{group['length']:.3f}\n")
    widest = max(width for (_, _, _, width) in groups)
    print(f"supply shapes: {sum(group['count'] for group in groups.values())} wires in {len(groups)} kinds, widest {widest:.3f} um, "
          f"{len(wider)} wider than {SLIT_WIDTH_UM} um both ways, in {args.output}")
    for text in wider:
        print(f"supply shapes: needs a slit: {text}")
    wide_top = sorted({width for (_, layer, _, width) in groups if layer == "TopMetal2" and width > WIDE_TOP_METAL2_UM})
    print(f"supply shapes: TopMetal2 widths over {WIDE_TOP_METAL2_UM} um, which keep 5 um to a neighbour that runs beside them "
          f"for over 50 um: {', '.join(f'{width:.3f}' for width in wide_top) or 'none'}")
    if wider:
        sys.exit(1)


if __name__ == "__main__":
    main()
