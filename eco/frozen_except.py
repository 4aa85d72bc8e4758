#!/usr/bin/env python3
# Frozen exceptions of the CLIPS sign-off configuration

import re
import sys
from pathlib import Path

config, removed = Path(sys.argv[1]), Path(sys.argv[2])
names = removed.read_text().split()

# Write the removed gates into the except list, one name a line
entries = "".join(f'  "{name}",\n' for name in names)
text, count = re.subn(r"^except = \[\n(?:  \"[^\"\n]*\",\n)*\]$", f"except = [\n{entries}]", config.read_text(), flags=re.M)
if count != 1:
    sys.exit(f"frozen_except: no except list of one name a line in {config}")
config.write_text(text)
print(f"frozen_except: {len(names)} removed gates listed in {config}")
