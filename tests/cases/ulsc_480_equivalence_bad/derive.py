#!/usr/bin/env python3
# ==============================================================================
# derive.py  Routed netlist with one NAND gate turned into NOR
# ==============================================================================
"""Usage: derive.py ROUTED.v BAD.v

The first two-input NAND on a bit of the register interface's request address becomes a NOR with the same pins. A
register read shows the change within a few cycles of reset, so the proof finds it in about half a minute."""

import re
import sys

NAND, NOR = "sg13g2_nand2_1", "sg13g2_nor2_1"

text = open(sys.argv[1]).read()
gate = re.compile(rf"^ {NAND} (\S+) \(\.Y\(\S+\),\n\s+\.A\(\\u_axil\.request_address\[\d+\] \),\n\s+\.B\(\S+\)\);$",
                  re.MULTILINE)
found = gate.search(text)
if not found:
    sys.exit(f"derive.py: no {NAND} on a request address bit")

start = found.start() + 1
text = text[:start] + NOR + text[start + len(NAND):]
open(sys.argv[2], "w").write(text)
print(f"derive.py: {found[1]} changed from {NAND} to {NOR}")
