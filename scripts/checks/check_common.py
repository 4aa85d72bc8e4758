# Shared parts of the simulation checks

import os
import re
import sys
from pathlib import Path


# Write the verdict line and its figure, then exit
def finish(check, check_dir, passed, figure, reason=""):
    line = " ".join(part for part in ("PASS" if passed else "FAIL", check, figure, reason) if part)
    check_dir.mkdir(parents=True, exist_ok=True)
    (check_dir / f"{check}.txt").write_text(line + "\n")
    print(line, flush=True)
    sys.exit(0 if passed else 1)


# Find the kit file that models each cell the RTL instantiates
def kit_models(sources):
    model_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    cells = set()
    for source in sources:
        cells.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\w+\s*\(", source.read_text(), re.M))
    files = {}
    for cell in sorted(cells):
        found = [path for path in sorted(model_dir.glob("*.v")) if re.search(rf"^module {cell}\b", path.read_text(), re.M)]
        if not found:
            raise FileNotFoundError(f"no kit model of {cell} in {model_dir}")
        files[cell] = found[0]
    return files
