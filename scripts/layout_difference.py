# Shapes that differ between two releases' DEF and GDS

import collections
import re
import sys

import pya

# GDS layers of the kit's metals and vias, and the fill datatype
LAYER_NAMES = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4",
               67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}
FILL_DATATYPE = 22
CHANGED_LAYER = "TopMetal2"
CHANGED_NET = "VDD"
# Fill may change within this distance of a join, in microns, which is one fill tile and its keep-out
FILL_NEAR_UM = 20.0

failures = []
report = []


def say(text):
    print(f"difference: {text}")
    report.append(text)


def layer_name(layer, datatype):
    name = LAYER_NAMES.get(layer, f"layer {layer}")
    if datatype == FILL_DATATYPE:
        return f"{name} fill"
    return name if datatype == 0 else f"{name}/{datatype}"


# Read the joins that the change may touch
joins = []
with open(joins_table) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    for line in handle:
        row = dict(zip(header, line.rstrip("\n").split("\t")))
        if row["shape"] == "join":
            joins.append(pya.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"])))
if not joins:
    sys.exit("difference: no joins in the slotting stage's table")


def within(box, margin):
    return any(join.enlarged(pya.DVector(margin, margin)).contains(box.p1) and
               join.enlarged(pya.DVector(margin, margin)).contains(box.p2) for join in joins)


# Split a DEF into statements keyed by section and net
# Special wires are compared one segment at a time, without the keyword that opens a wire, so that a strip which now
# opens its wire or follows another compares equal.
def def_statements(path):
    statements = collections.Counter()
    section = None
    net = None
    units = None
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if not line:
                continue
            words = line.split()
            if words[0] == "UNITS":
                units = float(words[3])
            if words[0] == "END" and len(words) > 1 and words[1] in ("SPECIALNETS", "NETS", "COMPONENTS", "PINS", "VIAS"):
                section = None
                continue
            if words[0] in ("SPECIALNETS", "NETS", "COMPONENTS", "PINS", "VIAS", "BLOCKAGES", "ROWS") and len(words) >= 2:
                section = words[0]
                statements[(section, None, line)] += 1
                continue
            if section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                else:
                    line = re.sub(r"^(\+ (ROUTED|FIXED|COVER|SHIELD \S+)|NEW) ", "", line).rstrip(" ;")
                    if line in ("", ";"):
                        continue
                statements[(section, net, line)] += 1
            else:
                statements[(section, None, line)] += 1
    if units is None:
        sys.exit(f"difference: no UNITS in {path}")
    return statements, units


# Box of a special wire segment, in microns
def segment_box(text, units):
    match = re.match(r"(\S+) (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", text)
    if not match:
        return None, None
    layer, width, x0, y0, x1, y1 = match.groups()
    x0, y0 = int(x0), int(y0)
    x1 = x0 if x1 == "*" else int(x1)
    y1 = y0 if y1 == "*" else int(y1)
    half = int(width) / 2
    box = pya.DBox(min(x0, x1) / units, min(y0, y1) / units, max(x0, x1) / units, max(y0, y1) / units)
    if x0 == x1:
        box = box.enlarged(pya.DVector(half / units, 0))
    else:
        box = box.enlarged(pya.DVector(0, half / units))
    return layer, box


# Compare the DEFs
before_statements, units = def_statements(before_def)
after_statements, after_units = def_statements(after_def)
if units != after_units:
    failures.append(f"DEF units {units} and {after_units}")
removed = before_statements - after_statements
added = after_statements - before_statements
def_counts = collections.Counter()
for kind, statements in (("removed", removed), ("added", added)):
    for (section, net, text), count in statements.items():
        layer, box = segment_box(text, units) if section == "SPECIALNETS" else (None, None)
        key = f"DEF {kind} {section or 'header'}{' ' + net if net else ''}{' ' + layer if layer else ''}"
        def_counts[key] += count
        if section != "SPECIALNETS" or net != CHANGED_NET or layer != CHANGED_LAYER or box is None or not within(box, 0.001):
            failures.append(f"{key}: {text[:120]}")
        else:
            report.append(f"{key} ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) x{count}")
if not def_counts:
    failures.append("the DEFs do not differ, so the change is missing")
for key, count in sorted(def_counts.items()):
    say(f"{key}: {count} statements")


# Compare the GDS files cell by cell
# Each cell's own shapes are compared layer by layer, and its instances by cell, placement and array.
def instances(cell):
    found = collections.Counter()
    for instance in cell.each_inst():
        array = instance.cell_inst
        found[(instance.cell.name, str(array.trans), array.na, array.nb, str(array.a), str(array.b))] += 1
    return found


before = pya.Layout()
before.read(before_gds)
after = pya.Layout()
after.read(after_gds)
top = after.top_cell().name
if before.top_cell().name != top:
    failures.append(f"top cells {before.top_cell().name} and {top}")
before_cells = {cell.name for cell in before.each_cell()}
after_cells = {cell.name for cell in after.each_cell()}
for name in sorted(before_cells ^ after_cells):
    failures.append(f"GDS cell {name} is in only one of the two files")
layers = set()
for layout in (before, after):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))
gds_counts = collections.Counter()
compared = 0
for name in sorted(before_cells & after_cells):
    before_cell = before.cell(name)
    after_cell = after.cell(name)
    lost = instances(before_cell) - instances(after_cell)
    gained = instances(after_cell) - instances(before_cell)
    for kind, changed in (("removed", lost), ("added", gained)):
        for key, count in changed.items():
            failures.append(f"GDS cell {name}: instance {kind} {key[0]} at {key[1]} x{count}")
    for layer, datatype in sorted(layers):
        before_index = before.find_layer(layer, datatype)
        after_index = after.find_layer(layer, datatype)
        before_region = pya.Region(before_cell.shapes(before_index)) if before_index is not None else pya.Region()
        after_region = pya.Region(after_cell.shapes(after_index)) if after_index is not None else pya.Region()
        if before_region.is_empty() and after_region.is_empty():
            continue
        compared += 1
        difference = before_region ^ after_region
        if difference.is_empty():
            continue
        difference.merge()
        label = layer_name(layer, datatype)
        gds_counts[f"GDS {name} {label}"] += difference.count()
        for polygon in difference.each():
            box = polygon.bbox().to_dtype(after.dbu)
            allowed = (LAYER_NAMES.get(layer) == CHANGED_LAYER and name == top and
                       ((datatype == 0 and within(box, 0.001)) or (datatype == FILL_DATATYPE and within(box, FILL_NEAR_UM))))
            text = f"GDS {name} {label} ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})"
            if allowed:
                report.append(text)
            else:
                failures.append(text)
say(f"GDS {len(before_cells & after_cells)} cells and {compared} cell layers compared")
if not gds_counts:
    failures.append("the GDS files do not differ, so the change is missing")
for key, count in sorted(gds_counts.items()):
    say(f"{key}: {count} regions")

# Write the list
with open(output, "w") as handle:
    handle.write(f"# Shapes that differ from {before_def} and {before_gds}\n")
    for line in report:
        handle.write(line + "\n")
    for line in failures:
        handle.write("outside the change: " + line + "\n")
for line in failures[:20]:
    print(f"difference: outside the change: {line}")
if failures:
    print(f"difference: {len(failures)} differences outside the change")
    sys.exit(1)
print(f"difference: every difference lies in {CHANGED_LAYER} at the joins, or in its fill within {FILL_NEAR_UM} um of them")
