#!/usr/bin/env python3
# ==============================================================================
# derive.py  Routed layout with one command pin moved north
# ==============================================================================
"""Usage: derive.py ROUTED.def BAD.def"""

import re
import sys

PORT  = "m_cmd_tready"
SHIFT = 30.0

text = open(sys.argv[1]).read()
dbu = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
port = re.search(r"- " + re.escape(PORT) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.DOTALL)
if not dbu or not port:
    sys.exit(f"derive.py: no UNITS or no placed port {PORT}")
moved = int(port[2]) + round(SHIFT * int(dbu[1]))
text = text[:port.start(2)] + str(moved) + text[port.end(2):]
open(sys.argv[2], "w").write(text)
print(f"derive.py: {PORT} moved {SHIFT:g} um north")
