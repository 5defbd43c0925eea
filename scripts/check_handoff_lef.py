#!/usr/bin/env python3
"""Hand-off LEF against the routed layout."""

import argparse
import re
import sys
from pathlib import Path

PIN_LAYER = "Metal5"


def fail(message):
    print(f"lef check: {message}")
    sys.exit(1)


def read_macro(path, name):
    """Size, origin and pin shapes of one macro, in um."""
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    match = re.search(rf"^\s*MACRO\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\s*$", text, re.S | re.M)
    if not match:
        fail(f"{path} has no macro {name}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: macro {name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    fail(f"{path}: unparsed shape of pin {pin.group(1)}: {line.strip()}")
                shapes.append((layer, tuple(float(word) for word in words[1:])))
            elif words[0] in ("POLYGON", "PATH", "VIA"):
                fail(f"{path}: pin {pin.group(1)} has a {words[0]}, which this check does not read")
        use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
        pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", shapes)
    return (float(size.group(1)), float(size.group(2))), \
        (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0), pins


def read_layout(path, bond_pad):
    """Die area, bond pad boxes and the bond pads of each port's net, in um."""
    if not path.is_file():
        fail(f"missing {path}")
    units = die = None
    placements = {}
    nets = {}
    ports = set()
    section = None
    statement = ""
    with path.open() as layout:
        for line in layout:
            if units is None and (match := re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)):
                units = float(match.group(1))
            elif die is None and (match := re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)):
                die = tuple(int(value) for value in match.groups())
            elif re.match(r"^(COMPONENTS|PINS|SPECIALNETS) ", line):
                section = line.split()[0]
            elif re.match(r"^END (COMPONENTS|PINS|SPECIALNETS)", line):
                section = None
            elif section:
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if not words or words[0] != "-":
                    continue
                if section == "COMPONENTS" and words[2] == bond_pad:
                    at = words.index("(")
                    placements[words[1]] = (int(words[at + 1]), int(words[at + 2]), words[at + 4])
                elif section == "PINS":
                    ports.add(words[1].replace("\\", ""))
                elif section == "SPECIALNETS":
                    members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
                    nets[words[1].replace("\\", "")] = [instance for instance, pin in members if instance in placements]
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    if not placements:
        fail(f"{path}: no bond pads")
    return units, die, placements, nets, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--layout", type=Path, required=True, help="the routed DEF")
    parser.add_argument("--bond-pad-lef", type=Path, required=True)
    parser.add_argument("--top", default="decoupage")
    parser.add_argument("--bond-pad", help="bond pad cell, by default the name of its LEF file")
    arguments = parser.parse_args()
    arguments.bond_pad = arguments.bond_pad or arguments.bond_pad_lef.stem

    (width, height), (origin_x, origin_y), pins = read_macro(arguments.lef, arguments.top)
    (bond_width, bond_height), _, _ = read_macro(arguments.bond_pad_lef, arguments.bond_pad)
    units, die, placements, nets, ports = read_layout(arguments.layout, arguments.bond_pad)
    print(f"lef check: {len(pins)} pins in {arguments.lef}, {len(placements)} bond pads in {arguments.layout}")
    faults = []

    # Compare the outline with the die area
    die_x, die_y = die[0] / units, die[1] / units
    die_width, die_height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    if abs(width - die_width) > 1e-3 or abs(height - die_height) > 1e-3:
        faults.append(f"SIZE {width} BY {height} differs from the die area {die_width} x {die_height} um")
    if abs(origin_x + die_x) > 1e-3 or abs(origin_y + die_y) > 1e-3:
        faults.append(f"ORIGIN {origin_x} {origin_y} does not put the die's corner ({die_x}, {die_y}) at the macro's")
    print(f"lef check: outline {width} x {height} um, die {die_width} x {die_height} um")

    # Compare the pins with the ports
    for port in sorted(ports - set(pins)):
        faults.append(f"port {port} has no pin")
    for name in sorted(set(pins) - ports):
        faults.append(f"pin {name} is no port of the layout")

    # Hold every pin shape to a bond pad of its net on Metal5
    def bond_box(instance):
        x, y, orient = placements[instance]
        across, up = (bond_height, bond_width) if orient.lstrip("F") in ("W", "E") else (bond_width, bond_height)
        left, bottom = x / units, y / units
        return (left, bottom, left + across, bottom + up)

    checked = 0
    for name, (use, shapes) in sorted(pins.items()):
        bonds = nets.get(name, [])
        if not bonds:
            faults.append(f"pin {name}: its net has no bond pad in the layout")
            continue
        boxes = {bond: bond_box(bond) for bond in bonds}
        covered = set()
        for layer, rect in shapes:
            placed = (rect[0] + origin_x + die_x, rect[1] + origin_y + die_y, rect[2] + origin_x + die_x, rect[3] + origin_y + die_y)
            if layer != PIN_LAYER:
                faults.append(f"pin {name}: shape on {layer}, not {PIN_LAYER}")
                continue
            inside = [bond for bond, box in boxes.items()
                      if box[0] - 1e-3 <= placed[0] and placed[2] <= box[2] + 1e-3 and box[1] - 1e-3 <= placed[1] and placed[3] <= box[3] + 1e-3]
            if not inside:
                faults.append(f"pin {name}: shape {placed} lies on none of its bond pads {sorted(boxes.values())}")
            covered.update(inside)
        for bond in sorted(set(bonds) - covered):
            faults.append(f"pin {name}: bond pad {bond} at {boxes[bond]} has no {PIN_LAYER} shape")
        checked += 1

    for fault in faults:
        print(f"lef check: {fault}")
    if faults:
        fail(f"{len(faults)} faults in {arguments.lef}")
    print(f"lef check: {checked} passed, 0 failed")


if __name__ == "__main__":
    main()
