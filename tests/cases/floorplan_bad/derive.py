#!/usr/bin/env python3
# ==============================================================================
# derive.py  Placed layout with one profile bank turned
# ==============================================================================
"""Usage: derive.py PLACED.def BAD.def"""

import re
import sys

BANK = r"u_profile\.g_slice\\?\[2\\?\]\.u_slice\.u_bank\.u_macro"

text = open(sys.argv[1]).read()
text, count = re.subn(rf"(- {BANK} RM_IHPSG13_1P_256x64_c2_bm_bist \+ FIXED \( -?\d+ -?\d+ \) )\w+ ;", r"\1S ;", text)
if count != 1:
    sys.exit(f"derive.py: {count} banks turned, not one")
open(sys.argv[2], "w").write(text)
