#!/usr/bin/env python3
# ==============================================================================
# derive.py  Placed layout without the spare groups of channel S2
# ==============================================================================
"""Usage: derive.py PLACED.def BAD.def"""

import re
import sys

text = open(sys.argv[1]).read()
text, count = re.subn(r"^ *- spare_s2_\d+_\w+ sg13g2_\w+ .*?;\n", "", text, flags=re.MULTILINE | re.DOTALL)
if count < 17:
    sys.exit(f"derive.py: {count} spare cells of S2 removed, not a group or more")
open(sys.argv[2], "w").write(text)
print(f"derive.py: {count} spare cells of S2 removed")
