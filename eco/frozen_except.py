#!/usr/bin/env python3
# Frozen exceptions of the CLIPS sign-off configuration

import re
import sys
from pathlib import Path

config = Path(sys.argv[1])
names = Path(sys.argv[2]).read_text().split()
swapped = [line.split()[0] for line in Path(sys.argv[3]).read_text().splitlines() if line.strip()]

# Write the removed gates and the swapped cells into the except list, one name a line
names += swapped
entries = "".join(f'  "{name}",\n' for name in names)
text, count = re.subn(r"^except = \[\n(?:  \"[^\"\n]*\",\n)*\]$", f"except = [\n{entries}]", config.read_text(), flags=re.M)
if count != 1:
    sys.exit(f"frozen_except: no except list of one name a line in {config}")
config.write_text(text)
print(f"frozen_except: {len(names) - len(swapped)} removed gates and {len(swapped)} swapped cells listed in {config}")
