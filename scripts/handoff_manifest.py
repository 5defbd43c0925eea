#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import sys
from pathlib import Path

VIEWS = ["decoupage.gds", "decoupage.lef", "decoupage.v", "pads.csv", "decoupage_common.sdc", "decoupage_func.sdc",
         "decoupage_shift.sdc", "decoupage_mbist.sdc"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
LAYOUT_FILES = ["final.def", "final.v"]

# GDS records that carry the modification and access times
BGNLIB = 0x01
BGNSTR = 0x05


def file_sum(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


# Hash a GDS with the times of the library and of every structure cleared
def gds_content_sum(path):
    data = bytearray(path.read_bytes())
    position = 0
    records = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"record header cut short at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        record = data[position + 2]
        if length < 4 or position + length > len(data):
            raise ValueError(f"record of length {length} at byte {position}")
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"time record of length {length} at byte {position}")
            data[position + 4:position + 28] = bytes(24)
        records += 1
        position += length
        # ENDLIB ends the stream; padding may follow
        if record == 0x04:
            break
    if records < 3:
        raise ValueError("no GDS records")
    return hashlib.sha256(bytes(data[:position])).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--layout", type=Path, required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    views = VIEWS + [f"decoupage_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    entries = []
    missing = []
    for name in views:
        path = arguments.views / name
        if not path.is_file():
            missing.append(str(path))
            continue
        if name.endswith(".gds"):
            try:
                entries.append((gds_content_sum(path), f"{name} (content, times cleared)"))
            except ValueError as error:
                print(f"manifest: FAIL {path} cannot be read: {error}")
                sys.exit(1)
        else:
            entries.append((file_sum(path), name))
        print(f"manifest: {name}")
    for name in LAYOUT_FILES:
        path = arguments.layout / name
        if not path.is_file():
            missing.append(str(path))
            continue
        entries.append((file_sum(path), f"layout/{name}"))
        print(f"manifest: layout/{name}")
    if missing:
        print(f"manifest: FAIL missing {' '.join(missing)}")
        sys.exit(1)

    # Write the manifest, one view a line in the form sha256sum reads
    lines = [f"# SHA-256 of the {arguments.label} hand-off views, written by scripts/handoff_manifest.py",
             "# The GDS line hashes the stream with the times of its library and structures set to zero, because the",
             "# stream carries the time at which it was written."]
    lines += [f"{digest}  {name}" for digest, name in entries]
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(entries)} sums written to {arguments.output}")


if __name__ == "__main__":
    main()
