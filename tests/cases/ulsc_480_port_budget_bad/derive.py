#!/usr/bin/env python3
# ==============================================================================
# derive.py  Derivative budget tables with a stale command slack
# ==============================================================================
"""Usage: derive.py DOC_DIR BAD_DIR

The three committed tables are copied, and the setup slack of the command outputs in the east table is raised by
10 ps, as if the tables had been left from an earlier layout.
"""

import re
import shutil
import sys
from pathlib import Path

ROW   = "480-user m_cmd_* outputs"
SHIFT = 0.010

source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
for edge in ("west", "east", "south"):
    shutil.copy(source / f"port_budget_480_{edge}.rst", target)

east = target / "port_budget_480_east.rst"
lines = east.read_text().splitlines(keepends=True)
for number, line in enumerate(lines):
    found = re.match(re.escape(ROW) + r"\s+([+-]\d+\.\d{3})", line)
    if found:
        value = f"{float(found[1]) + SHIFT:+.3f}"
        lines[number] = line[:found.start(1)] + value + line[found.end(1):]
        break
else:
    sys.exit(f"derive.py: no slack row of {ROW} in {east}")
east.write_text("".join(lines))
print(f"derive.py: setup slack of {ROW} {found[1]} -> {value} ns in {east}")
