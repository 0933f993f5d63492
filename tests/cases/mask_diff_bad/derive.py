#!/usr/bin/env python3
# ==============================================================================
# derive.py  Routed layout with one Metal5 power stripe moved north
# ==============================================================================
"""Usage: derive.py ROUTED.def BAD.def"""

import re
import sys

LAYER = "Metal5"
SHIFT = 5.04

text = open(sys.argv[1]).read()
dbu = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
special = re.search(r"^SPECIALNETS \d+ ;\n.*?^END SPECIALNETS", text, re.MULTILINE | re.DOTALL)
if not dbu or not special:
    sys.exit("derive.py: no UNITS or no SPECIALNETS section")
stripe = re.compile(rf"^(\s+NEW {LAYER} \d+ \+ SHAPE STRIPE \( -?\d+ )(-?\d+)( \) \( -?\d+ )(-?\d+)( \))$", re.MULTILINE)
found = stripe.search(text, special.start(), special.end())
if not found or found[2] != found[4]:
    sys.exit(f"derive.py: no horizontal {LAYER} stripe among the special nets")

# Both ends move, so the stripe keeps its length
moved = str(int(found[2]) + round(SHIFT * int(dbu[1])))
line = found[1] + moved + found[3] + moved + found[5]
text = text[:found.start()] + line + text[found.end():]
open(sys.argv[2], "w").write(text)
print(f"derive.py: {LAYER} stripe at y {int(found[2]) / int(dbu[1]):g} um moved {SHIFT:g} um north")
