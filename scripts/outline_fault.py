#!/usr/bin/env python3
# ==============================================================================
# outline_fault.py  Layout copy with a stretched die and a stray port
# ==============================================================================
"""Usage: outline_fault.py LAYOUT.def COPY.def"""

import re
import sys

STRETCH = 1.03
PORT    = "s_est_tvalid"


def main():
    source, copy = sys.argv[1:3]
    text = open(source).read()

    # Die 3% taller, rows unchanged
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
    if not die:
        raise SystemExit("no DIEAREA")
    left, bottom, right, top = (int(value) for value in die.groups())
    taller = bottom + round((top - bottom) * STRETCH)
    text = text[:die.start()] + f"DIEAREA ( {left} {bottom} ) ( {right} {taller} ) ;" + text[die.end():]

    # One west port onto the north edge
    port = re.search(r"- " + PORT + r" \+ NET .*?\+ PLACED \( (-?\d+) (-?\d+) \)", text, re.DOTALL)
    if not port:
        raise SystemExit(f"no placed port {PORT}")
    text = text[:port.start(1)] + f"{(left + right) // 2} {taller}" + text[port.end(2):]

    open(copy, "w").write(text)
    print(f"outline_fault: die {top - bottom} to {taller} high, {PORT} on the north edge")


if __name__ == "__main__":
    main()
