#!/usr/bin/env python3
# ==============================================================================
# derive.py  Compact placed layout with a turned log bank and no west spares
# ==============================================================================
"""Usage: derive.py PLACED.def BAD.def

The log bank stands facing the core's south edge instead of channel S3, and the spare groups of the west column are
gone.
"""

import re
import sys

BANK = r"u_oam\.u_log_bank\.u_macro"

source, target = sys.argv[1:3]
text = open(source).read()

text, count = re.subn(rf"(- {BANK} RM_IHPSG13_1P_256x32_c2_bm_bist \+ \w+ \( -?\d+ -?\d+ \) )FS ;", r"\1N ;", text)
if count != 1:
    sys.exit(f"derive.py: {count} log banks turned, not one")

text, count = re.subn(r"^ *- spare_west_\d+_\w+ sg13g2_\w+ .*?;\n", "", text, flags=re.MULTILINE | re.DOTALL)
if count < 17:
    sys.exit(f"derive.py: {count} spare cells of the west column removed, not a group or more")
print(f"derive.py: log bank turned, {count} spare cells of the west column removed")
open(target, "w").write(text)
