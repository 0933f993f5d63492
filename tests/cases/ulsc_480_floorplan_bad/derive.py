#!/usr/bin/env python3
# ==============================================================================
# derive.py  Derivative layout with the log bank moved beside the configuration bank
# ==============================================================================
"""Usage: derive.py PLACED.def BAD.def

The log bank stands in row R5 west of the configuration bank, pins down, 10 um from it, as the plan's first
arrangement had it. The west column then narrows to a neck over R5's height and the south band is gone.
"""

import re
import sys

LOG = r"u_oam\.u_log_bank\.u_macro"
CONFIG = r"u_loop\.u_config_bank\.u_macro"
LOG_WIDTH = 416.64
GAP = 10.08

source, target = sys.argv[1:3]
text = open(source).read()
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)[1])

config = re.search(rf"- {CONFIG} \S+ \+ \w+ \( (-?\d+) (-?\d+) \) (\w+) ;", text)
if not config:
    sys.exit("derive.py: no placed configuration bank")
x = int(config[1]) - round((LOG_WIDTH + GAP) * dbu)
y = int(config[2])

text, count = re.subn(rf"(- {LOG} \S+ \+ \w+ \( )-?\d+ -?\d+( \) )\w+ ;", rf"\g<1>{x} {y}\g<2>{config[3]} ;", text)
if count != 1:
    sys.exit(f"derive.py: {count} log banks moved, not one")
print(f"derive.py: log bank moved to {x / dbu:.2f} {y / dbu:.2f} {config[3]}, beside the configuration bank")
open(target, "w").write(text)
