#!/usr/bin/env python3
# Adaptation latency

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_common import finish, kit_models

CHECK = "adaptation_latency"
LIMIT = 7
BENCH = Path(__file__).with_name("adaptation_latency_tb.sv")


def main():
    parser = argparse.ArgumentParser(description="Core cycles from a FIFO word to the tap accumulators it moves")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", default="tb/models")
    parser.add_argument("--check-dir", default="build/checks", type=Path)
    parser.add_argument("--taps", default=os.environ.get("TAPS", "2"))
    options = parser.parse_args()
    work_dir = options.check_dir / CHECK

    # Collect the RTL, the macro models and the kit cell models
    print(f"{CHECK}: reading {options.design}", flush=True)
    try:
        design = json.loads(Path(options.design).read_text())
        sources = [Path(name) for name in design["files"]]
        macros = [Path(options.models) / f"{macro}.sv" for macro in design.get("macros", [])]
        top = design["top"]
    except (OSError, ValueError, KeyError) as error:
        finish(CHECK, options.check_dir, False, "none", f"{options.design} can't be read: {error}")
    missing = [str(path) for path in sources + macros if not path.is_file()]
    if missing or not sources:
        finish(CHECK, options.check_dir, False, "none", f"missing sources: {' '.join(missing) or 'no RTL listed'}")
    try:
        cells = kit_models(sources)
    except FileNotFoundError as error:
        finish(CHECK, options.check_dir, False, "none", str(error))
    print(f"{CHECK}: {len(sources)} RTL files, {len(macros)} macro models, kit models of {' '.join(cells)}", flush=True)
    if top != "ilvaite_hrc":
        finish(CHECK, options.check_dir, False, "none", f"the bench drives ilvaite_hrc, design.json names {top}")

    # Compile with Icarus
    work_dir.mkdir(parents=True, exist_ok=True)
    image = work_dir / "sim.vvp"
    command = ["iverilog", "-g2012", "-s", "adaptation_latency_tb", "-P", f"adaptation_latency_tb.TAPS={options.taps}", "-o", str(image)]
    command += [str(path) for path in sources + macros] + sorted({str(path) for path in cells.values()}) + [str(BENCH)]
    print(f"{CHECK}: compiling with Icarus", flush=True)
    compiled = subprocess.run(command, capture_output=True, text=True)
    (work_dir / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        errors = [line for line in compiled.stderr.splitlines() if ": error:" in line]
        for line in errors[:20]:
            print(f"{CHECK}: {line}")
        first = (errors or compiled.stderr.strip().splitlines() or ["no message"])[0]
        finish(CHECK, options.check_dir, False, "none", f"Icarus can't compile the RTL ({len(errors)} errors, the first at {first})")

    # Simulate and read the latency
    print(f"{CHECK}: simulating at TAPS {options.taps}", flush=True)
    try:
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        finish(CHECK, options.check_dir, False, "none", "simulation timed out")
    (work_dir / "sim.log").write_text(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith(f"{CHECK}:"):
            print(line, flush=True)
    result = re.search(r"^RESULT latency=(\d+)", run.stdout, re.M)
    if run.returncode != 0 or not result:
        finish(CHECK, options.check_dir, False, "none", "no accumulator change was measured")
    latency = int(result.group(1))
    if latency > LIMIT:
        finish(CHECK, options.check_dir, False, str(latency), f"core cycles, above the limit of {LIMIT}")
    finish(CHECK, options.check_dir, True, str(latency))


if __name__ == "__main__":
    main()
