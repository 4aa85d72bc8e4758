#!/usr/bin/env python3
# Design description of the patched sources

import json
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
design = json.loads((source / "design.json").read_text())


# Point every source file at the patched copy, which lies below the project root
def moved(path):
    return str(source / path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
design["model"] = moved(design["model"])
target.write_text(json.dumps(design, indent=2) + "\n")
print(f"design: {target} names {len(design['files'])} RTL files and {len(bench['plusargs'])} bench runs in {source}")
