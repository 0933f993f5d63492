#!/usr/bin/env python3
# ==============================================================================
# derive.py  Derivative settings with the outline taken from the synthesized cells
# ==============================================================================
"""Usage: derive.py SETTINGS.mk BAD.mk

The cell area at RTL freeze becomes the first synthesis's 437,800 um2 of cells (run r34) instead of the placed area,
as if the outline had been derived before placement added its buffers, ties and spares.
"""

import re
import sys

SYNTHESIZED = 437800

source, target = sys.argv[1:3]
text, count = re.subn(r"^export START_CELL_AREA .*$", f"export START_CELL_AREA := {SYNTHESIZED}", open(source).read(),
                      flags=re.MULTILINE)
if count < 1:
    sys.exit("derive.py: the settings set no START_CELL_AREA")
open(target, "w").write(text)
print(f"derive.py: START_CELL_AREA set to {SYNTHESIZED} in {count} lines")
