#!/usr/bin/env python3
"""Hold and delay cells by cause"""

import argparse
import collections
import math
import re
import statistics
import sys

PATH_FIELDS = ["status", "slack", "role", "start", "start_clock", "launch", "end", "end_clock",
               "capture", "skew", "margin", "padding", "padding_cells"]
HEADER = ["kind", "name", "scene", "status", "slack", "role", "start", "start_clock", "launch_ns", "end",
          "end_clock", "capture_ns", "skew_ns", "margin_ns", "padding_ns", "padding_cells"]
CAUSES = [
    ("sram", "SRAM input hold"),
    ("panel", "Panel output window"),
    ("scan", "Scan shift between neighbours"),
    ("early", "Early-clocked launch register"),
    ("register", "Register to register"),
    ("video_shift", "Video inputs in shift mode"),
    ("scan_enable", "Scan enable input"),
    ("port", "Other input port"),
    ("lockup", "Lockup latch"),
    ("crossing", "Clock crossing"),
]
SRAM_LEADS = [0.1, 0.2, 0.3, 0.4, 0.5]
SCAN_SKEWS = [0.10, 0.07, 0.05, 0.03]
MARGINS = [0.1, 0.05, 0.03, 0.0]


def fail(message):
    sys.exit(f"hold cells: {message}")


def number(text, line):
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed number '{text}' in: {line}")


def read_table(file_name, cells, through, ends):
    scenes = set()
    with open(file_name) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{file_name} does not start with the expected header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "cell" and len(fields) == 5:
                cells[fields[1]] = {"master": fields[2], "source": fields[3], "served": fields[4].split(" ")}
                continue
            if kind not in ("through", "to") or len(fields) not in (4, 16):
                fail(f"unparsed line in {file_name}: {line.strip()}")
            name, scene = fields[1], fields[2]
            scenes.add(scene)
            if fields[3] == "none" and len(fields) == 4:
                row = None
            elif fields[3] == "path" and len(fields) == 16:
                row = dict(zip(PATH_FIELDS, fields[3:]))
                for key in ("slack", "launch", "capture", "skew", "margin", "padding"):
                    row[key] = number(row[key], line)
                row["padding_cells"] = int(number(row["padding_cells"], line))
            else:
                fail(f"unparsed line in {file_name}: {line.strip()}")
            (through if kind == "through" else ends)[name][scene] = row
    if not scenes:
        fail(f"{file_name} holds no timed path")
    return scenes


def split_scene(scene):
    match = re.match(r"^([a-z]+)_(slow|fast)_", scene)
    if not match:
        fail(f"scene '{scene}' names no mode and corner")
    return match.group(1), match.group(2)


def end_kind(pin):
    if "/" not in pin:
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    pin_name = re.sub(r"\[\d+\]$", "", pin.rsplit("/", 1)[1])
    if "u_macro" in pin:
        return "SRAM " + pin_name
    if "lockup" in pin:
        return "lockup " + pin_name
    return "register " + pin_name


def classify(path, mode, early_launch):
    start, end = path["start"], path["end"]
    kind = end_kind(end)
    if path["start_clock"] != path["end_clock"] and not path["role"].startswith("output"):
        return "crossing"
    if kind.startswith("port "):
        return "panel" if kind.startswith("port VOUT") else "port"
    if "/" not in start:
        if start == "SCAN_EN":
            return "scan_enable"
        return "video_shift" if start.startswith("VIN_") and mode == "shift" else "port"
    if kind.startswith("SRAM "):
        return "sram"
    if kind.startswith("lockup "):
        return "lockup"
    if path["launch"] < early_launch:
        return "early"
    if kind in ("register SCD", "register SCE"):
        return "scan"
    return "register"


def group_removal(groups, through, relief, margin):
    """Count the cells that their paths no longer need once each scene's slack grows by relief(path, corner)."""
    removed = 0
    for members in groups:
        kept = 0
        for scene, path in through[members[0]].items():
            if not path or path["padding_cells"] == 0:
                continue
            average = path["padding"] / path["padding_cells"]
            short = margin - (path["slack"] - path["padding"] + relief(path, split_scene(scene)[1]))
            kept = max(kept, math.ceil(short / average - 1e-9))
        cells_on_path = max(path["padding_cells"] for path in through[members[0]].values() if path)
        removed += min(len(members), max(0, cells_on_path - kept))
    return removed


def main():
    parser = argparse.ArgumentParser(description="Total the hold and delay cells of a routed layout by cause.")
    parser.add_argument("tables", nargs="+", help="one table of scripts/hold_cells.tcl for each corner")
    parser.add_argument("--margin", type=float, default=0.1, help="hold margin of the repair, in ns")
    parser.add_argument("--cells", help="table of every cell with its cause")
    parser.add_argument("--summary", help="summary written as well as printed")
    arguments = parser.parse_args()

    cells = {}
    through = collections.defaultdict(dict)
    ends = collections.defaultdict(dict)
    scenes = set()
    for file_name in arguments.tables:
        scenes |= read_table(file_name, cells, through, ends)
    corners = sorted({split_scene(scene)[1] for scene in scenes})
    print(f"hold cells: {len(cells)} cells, scenes {' '.join(sorted(scenes))}")
    for name in cells:
        missing = scenes - set(through[name])
        if missing:
            fail(f"{name} has no row for {' '.join(sorted(missing))}")
    if set(through) - set(cells):
        fail("a timed cell has no trace row")

    # Median launch of the registers in each corner
    launches = collections.defaultdict(list)
    for name in cells:
        for scene, path in through[name].items():
            if path and "/" in path["start"]:
                launches[split_scene(scene)[1]].append(path["launch"])
    median_launch = {corner: statistics.median(values) for corner, values in launches.items()}

    # Binding scene and cause of each cell
    # A cell binds where its path needs the largest share of its padding to keep the margin, because a delay cell
    # is slower at the slow corner and shares compare where nanoseconds don't. Ties name every mode.
    records = {}
    for name, cell in cells.items():
        timed = [(scene, path) for scene, path in through[name].items() if path and path["padding"] > 0]
        if not timed:
            fail(f"{name} lies on no timed path with padding in any scene")
        short = {scene: arguments.margin - (path["slack"] - path["padding"]) for scene, path in timed}
        share = {scene: short[scene] / through[name][scene]["padding"] for scene in short}
        scene = max(share, key=share.get)
        worst = short[scene]
        corner = split_scene(scene)[1]
        modes = sorted({split_scene(other)[0] for other in share
                        if split_scene(other)[1] == corner and share[other] >= share[scene] - 0.001})
        path = dict(through[name][scene])
        early = median_launch[corner] - 0.2
        cause = classify(path, "shift" if modes == ["shift"] else modes[0], early)
        signoff_short = max(-(p["slack"] - p["padding"]) for _, p in timed)
        records[name] = {"scene": scene, "modes": "+".join(modes), "corner": corner, "path": path, "cause": cause,
                         "short": worst, "needed": max(short.values()) > 0, "signoff": signoff_short > 0,
                         "hold": name.startswith("hold"), "delay": cell["master"].startswith("sg13g2_dlygate")}

    # Paths shared by cells
    groups = collections.defaultdict(list)
    for name, record in records.items():
        groups[(record["cause"], record["scene"], record["path"]["start"], record["path"]["end"])].append(name)
    by_cause = collections.defaultdict(list)
    for key, members in groups.items():
        by_cause[key[0]].append(members)

    # Ratio of fast to slow clock latency, for leads and skews set at the slow corner
    ratio = median_launch["fast"] / median_launch["slow"] if {"fast", "slow"} <= set(median_launch) else 1.0
    scale = {"slow": 1.0, "fast": ratio}

    lines = []
    lines.append(f"cells: {len(records)}, hold cells {sum(r['hold'] for r in records.values())}, "
                 f"delay cells {sum(r['delay'] for r in records.values())}, "
                 f"delay cells not named hold {sum(r['delay'] and not r['hold'] for r in records.values())}")
    lines.append(f"margin: {arguments.margin:.3f} ns; median register launch "
                 + ", ".join(f"{corner} {median_launch[corner]:.3f} ns" for corner in corners)
                 + f"; fast to slow {ratio:.3f}")
    lines.append("")
    lines.append("cause\tcells\thold\tdelay\tneeded\tsignoff\texcess\tskew_alone\tends\tendpoints\tbinding\tskew_ns\tslack_ns")
    total = collections.Counter()
    for cause, title in CAUSES:
        members = [r for r in records.values() if r["cause"] == cause]
        if not members:
            lines.append(f"{title}\t0\t0\t0\t0\t0\t0\t0\t0\t-\t-\t-\t-")
            continue
        excess = group_removal(by_cause[cause], through, lambda path, corner: 0.0, arguments.margin)
        skew_alone = sum(1 for r in members if r["needed"] and "/" in r["path"]["start"]
                         and r["path"]["role"] == "hold" and r["short"] <= max(r["path"]["skew"], 0.0))
        kinds = collections.Counter(end_kind(r["path"]["end"]) for r in members)
        binding = collections.Counter(f"{r['modes']} {r['corner']}" for r in members)
        skews = [r["path"]["skew"] for r in members]
        slacks = [r["path"]["slack"] for r in members]
        row = collections.Counter(cells=len(members), hold=sum(r["hold"] for r in members),
                                  delay=sum(r["delay"] for r in members),
                                  needed=sum(r["needed"] for r in members),
                                  signoff=sum(r["signoff"] for r in members), excess=excess, skew_alone=skew_alone)
        total.update(row)
        lines.append("\t".join([title] + [str(row[key]) for key in
                                         ("cells", "hold", "delay", "needed", "signoff", "excess", "skew_alone")] + [
            str(len({r["path"]["end"] for r in members})),
            ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()),
            ", ".join(f"{scene} {count}" for scene, count in binding.most_common()),
            f"{min(skews):.3f} to {max(skews):.3f}", f"{min(slacks):.3f} to {max(slacks):.3f}"]))
    lines.append("\t".join(["Total"] + [str(total[key]) for key in
                                       ("cells", "hold", "delay", "needed", "signoff", "excess", "skew_alone")]))
    if total["cells"] != len(records):
        fail("the causes do not add up to the cells")

    # Smaller margins
    lines.append("")
    lines.append("cause\t" + "\t".join(f"removed_at_{margin:.2f}" for margin in MARGINS) + "\tinput_delay_ns")
    for cause, title in CAUSES:
        if not by_cause[cause]:
            continue
        removed = [group_removal(by_cause[cause], through, lambda path, corner: 0.0, margin) for margin in MARGINS]
        members = [r for r in records.values() if r["cause"] == cause]
        delay = f"{max(r['short'] for r in members):.3f}" if cause in ("video_shift", "scan_enable") else "-"
        lines.append(f"{title}\t" + "\t".join(str(count) for count in removed) + f"\t{delay}")

    # Earlier SRAM clock
    # The lead is added at the slow corner, on top of the lead that the layout has, and scaled to the fast corner.
    lines.append("")
    lines.append("sram_lead_slow_ns\tfast_ns\tcells_removed")
    for lead in SRAM_LEADS:
        removed = group_removal(by_cause["sram"], through, lambda path, corner: lead * scale[corner], arguments.margin)
        lines.append(f"{lead:.2f}\t{lead * ratio:.3f}\t{removed}")

    # Smaller skew between scan neighbours
    # The bound holds at the fast corner and is scaled to the slow one.
    lines.append("")
    lines.append("scan_skew_fast_ns\tcells_removed")
    for bound in SCAN_SKEWS:
        removed = group_removal(by_cause["scan"], through,
                                lambda path, corner: max(0.0, path["skew"] - bound / ratio * scale[corner]),
                                arguments.margin)
        lines.append(f"{bound:.2f}\t{removed}")

    # Present lead of the SRAM clocks
    lines.append("")
    lines.append("corner\tsram_paths\tmean_skew_ns\tworst_slack_ns")
    for corner in corners:
        paths = [path for name in ends for scene, path in ends[name].items()
                 if path and "u_macro" in name and split_scene(scene)[1] == corner]
        if paths:
            lines.append(f"{corner}\t{len(paths)}\t{statistics.mean(p['skew'] for p in paths):.3f}\t"
                         f"{min(p['slack'] for p in paths):.3f}")

    # Endpoints that the cells serve
    lines.append("")
    # Pins reached from the cells through buffers alone
    lines.append("endpoint\tcount\t" + "\t".join(f"worst_{scene}" for scene in sorted(scenes)))
    kinds = collections.defaultdict(list)
    for name in ends:
        kinds[end_kind(name)].append(name)
    for kind, names in sorted(kinds.items(), key=lambda item: -len(item[1])):
        worst = []
        for scene in sorted(scenes):
            slacks = [ends[name][scene]["slack"] for name in names if ends[name].get(scene)]
            worst.append(f"{min(slacks):.3f}" if slacks else "-")
        lines.append(f"{kind}\t{len(names)}\t" + "\t".join(worst))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.summary:
        with open(arguments.summary, "w") as summary:
            summary.write(text)
    if arguments.cells:
        with open(arguments.cells, "w") as table:
            table.write("cell\tmaster\tcause\tbinding\tcorner\tslack_ns\tpadding_ns\tshort_ns\tskew_ns\tstart\tend\n")
            for name, record in sorted(records.items()):
                path = record["path"]
                table.write(f"{name}\t{cells[name]['master']}\t{record['cause']}\t{record['modes']}\t{record['corner']}\t"
                            f"{path['slack']:.4f}\t{path['padding']:.4f}\t{record['short']:.4f}\t{path['skew']:.4f}\t"
                            f"{path['start']}\t{path['end']}\n")
    print(f"hold cells: {len(records)} cells in {sum(1 for c, _ in CAUSES if by_cause[c])} causes")


if __name__ == "__main__":
    main()
