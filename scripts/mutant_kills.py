#!/usr/bin/env python3
"""Bench runs against mutant copies"""

import argparse
import csv
import json
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path("/opt/pdk/ihp-sg13g2/libs.ref")
COPIED = ["rtl", "tb", "model", "tests/cases", "design.json"]
RUN_SECONDS = 60


def load_table(paths):
    mutants = []
    for path in paths:
        with open(path, newline="") as handle:
            for row in csv.DictReader(line for line in handle if not line.startswith("#")):
                if not row.get("name") or not row.get("runs") or not row.get("survivor"):
                    raise SystemExit(f"mutant-kills: FAIL {path} has an incomplete row: {row}")
                row["table"] = path.name
                mutants.append(row)
    names = [mutant["name"] for mutant in mutants]
    duplicates = sorted({name for name in names if names.count(name) > 1})
    if duplicates:
        raise SystemExit(f"mutant-kills: FAIL mutants listed twice: {' '.join(duplicates)}")
    return mutants


def run_command(command, cwd, log, timeout=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\nmutant-kills: timed out after {timeout} s\n")
            return None


# Lay a copy, apply the patches and build the bench
def build(name, patch, folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for item in COPIED:
        source = ROOT / item
        target = folder / item
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target)
        else:
            shutil.copy2(source, target)

    # Apply each patch at its own lines, with no fuzz, so that a moved line fails instead of changing other code
    for patch_file in [patch]:
        log = folder / f"patch_{patch_file.stem}.log"
        status = run_command(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-i", str(patch_file)], folder, log)
        if status != 0:
            return f"{patch_file.name} does not apply (see {log})"
        if "offset" in log.read_text():
            return f"{patch_file.name} applies only at an offset (see {log})"

    # Pad models with the direction of each signal pad, as the bench reads them
    pads = folder / "kit/sg13g2_io.v"
    pads.parent.mkdir(parents=True)
    with open(KIT / "sg13g2_io/verilog/sg13g2_io.v") as source, open(pads, "w") as target:
        module = ""
        for line in source:
            words = line.split()
            if words[:1] == ["module"]:
                module = words[1].split("(")[0]
            if "inout" in words and "pad;" in line:
                if module.startswith("sg13g2_IOPadIn"):
                    line = line.replace("inout", "input", 1)
                elif module.startswith("sg13g2_IOPadOut"):
                    line = line.replace("inout", "output", 1)
            target.write(line)

    design = json.loads((folder / "design.json").read_text())
    sources = [str(pads), str(KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v"),
               str(KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"),
               "tb/sram_256x16_model.sv", "tb/sram_512x64_model.sv"] + design["files"] + design["bench"]["files"]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "-j", "1", "--top-module", design["bench"]["top"], "-Mdir", "obj", "-o", "bench"] + sources
    if run_command(command, folder, folder / "build.log") != 0:
        return f"the bench does not build (see {folder}/build.log)"
    return None


# Run the listed runs and report the ones that still pass
def check(mutant, work):
    name = mutant["name"]
    folder = work / name
    patch = ROOT / "formal/mutants" / f"{name}.patch"
    if not patch.is_file():
        return name, "FAIL", f"no patch {patch.relative_to(ROOT)}"
    problem = build(name, patch, folder)
    if problem:
        return name, "FAIL", problem

    design = json.loads((folder / "design.json").read_text())
    plusargs = {entry.replace("+", "").replace(" ", ","): entry for entry in design["bench"]["plusargs"]}
    period = design["clocks"][0]["period_ns"]
    caught = []
    passed = []
    for run in mutant["runs"].split():
        if run not in plusargs:
            return name, "FAIL", f"run {run} is not in design.json"
        log = folder / f"{run}.log"
        status = run_command([str(folder / "obj/bench")] + plusargs[run].split() + [f"+period_ns={period}"], folder,
                             log, timeout=RUN_SECONDS)
        # Drop the simulator's own statistics, which follow the verdict
        lines = [line.strip() for line in log.read_text(errors="replace").splitlines()
                 if line.strip() and not line.startswith("- ")]
        if status == 0 and lines and lines[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines):
            passed.append(run)
        else:
            reason = "timeout" if status is None else next((line for line in lines if "ERROR" in line), lines[-1] if lines else "no output")
            caught.append(f"{run}: {reason[:140]}")
    if passed:
        return name, "FAIL", f"still passes {' '.join(passed)}"
    return name, "caught", "; ".join(caught)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", nargs="*", type=Path, default=sorted((ROOT / "formal/kills").glob("*.csv")))
    parser.add_argument("--only", nargs="*", default=[])
    parser.add_argument("--work", type=Path, default=ROOT / "build/mutant_kills")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    # Build each copy from the work folder's absolute path, because the bench runs inside the copy
    arguments.work = arguments.work.resolve()

    mutants = load_table(arguments.tables)
    if arguments.only:
        mutants = [mutant for mutant in mutants if mutant["name"] in arguments.only]
    # Release 2.0's RTL has release 1.1's function, so the rows marked for release 1.1 apply to the tree as it stands
    mutants = [mutant for mutant in mutants if "1.1" in mutant.get("releases", "1.0 1.1").split()]
    if not mutants:
        raise SystemExit("mutant-kills: FAIL no mutant to run")
    print(f"mutant-kills: {len(mutants)} mutant copies, {arguments.jobs} at a time")

    failures = 0
    with ThreadPoolExecutor(arguments.jobs) as pool:
        jobs = [pool.submit(check, mutant, arguments.work) for mutant in mutants]
        for job in jobs:
            name, verdict, detail = job.result()
            print(f"mutant-kills: {name:32s} {verdict:6s} {detail}", flush=True)
            failures += verdict != "caught"

    if failures:
        print(f"mutant-kills: FAIL {failures} of {len(mutants)} mutant copies not caught")
        sys.exit(1)
    print(f"mutant-kills: PASS all {len(mutants)} mutant copies caught")


if __name__ == "__main__":
    main()
