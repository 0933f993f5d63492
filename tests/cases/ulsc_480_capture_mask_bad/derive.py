#!/usr/bin/env python3
# ==============================================================================
# derive.py  Derivative netlist with the RESTART read register renamed
# ==============================================================================
"""Usage: derive.py ROUTED.v BAD.v

The configuration bank's RESTART bit is read into one register, so after the rename the bank reaches a register that
no read-register pattern names, and the pattern u_loop.restart matches nothing.
"""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

text, count = re.subn(r"\\u_loop\.restart(\$\w+ )", r"\\u_loop.restart_held\1", text)
if count != 1:
    sys.exit(f"derive.py: {count} RESTART registers renamed, not one")
print("derive.py: u_loop.restart renamed to u_loop.restart_held")
open(target, "w").write(text)
