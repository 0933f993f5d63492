#!/usr/bin/env python3
# ==============================================================================
# derive.py  Placed layouts with faults in the spare cells
# ==============================================================================
"""Usage: derive.py removed|rewired PLACED.def BAD.def

removed: the spare groups of channel S2 are gone.
rewired: one spare NAND2 input is moved from its tie to scan_en, and its output drives the scan_en net too.
"""

import re
import sys

kind, source, target = sys.argv[1:4]
text = open(source).read()

if kind == "removed":
    text, count = re.subn(r"^ *- spare_s2_\d+_\w+ sg13g2_\w+ .*?;\n", "", text, flags=re.MULTILINE | re.DOTALL)
    if count < 17:
        sys.exit(f"derive.py: {count} spare cells of S2 removed, not a group or more")
    print(f"derive.py: {count} spare cells of S2 removed")
elif kind == "rewired":
    text, count = re.subn(r" \( spare_s1_0_nand0 A \)", "", text)
    if count != 1:
        sys.exit(f"derive.py: spare_s1_0_nand0 A found {count} times")
    text, count = re.subn(r"(\n *- scan_en \( PIN scan_en \))", r"\1 ( spare_s1_0_nand0 A ) ( spare_s1_0_nand0 Y )", text)
    if count != 1:
        sys.exit(f"derive.py: the scan_en net found {count} times")
    print("derive.py: spare_s1_0_nand0 A and Y joined to scan_en")
else:
    sys.exit(f"derive.py: unknown fault {kind}")
open(target, "w").write(text)
