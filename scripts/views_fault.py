#!/usr/bin/env python3
# ==============================================================================
# views_fault.py  View copies with a moved pin or a longer setup
# ==============================================================================
"""Usage: views_fault.py lef ABSTRACT.lef COPY.lef
       views_fault.py liberty MODEL.lib COPY.lib"""

import re
import sys

PORT  = "s_est_tvalid"
SHIFT = 0.100


def move_pin(text):
    """The port's shapes onto the middle of the north edge."""
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
    pin = re.search(rf"^\s*PIN {re.escape(PORT)}\n(.*?)^\s*END {re.escape(PORT)}\n", text, re.MULTILINE | re.DOTALL)
    if not size or not pin:
        raise SystemExit(f"views_fault: no SIZE or no pin {PORT}")
    width, height = float(size.group(1)), float(size.group(2))

    def moved(rect):
        left, bottom, right, top = (float(value) for value in rect.groups())
        new_left = round(width / 2, 2)
        return f"RECT  {new_left:g} {height - (top - bottom):g} {new_left + right - left:g} {height:g} ;"
    body, count = re.subn(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", moved, pin.group(1))
    if not count:
        raise SystemExit(f"views_fault: pin {PORT} has no shape")
    return text[:pin.start(1)] + body + text[pin.end(1):]


def delay_setup(text):
    """The port's setup tables SHIFT ns longer."""
    pin = re.search(rf'^\s*pin\("{re.escape(PORT)}"\)\s*\{{', text, re.MULTILINE)
    if not pin:
        raise SystemExit(f"views_fault: no pin {PORT}")
    depth, end = 0, pin.end() - 1
    for end in range(pin.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    body = text[pin.start():end + 1]

    def shifted(group):
        if "setup_rising" not in group.group(0) and "setup_falling" not in group.group(0):
            return group.group(0)
        return re.sub(r'"([^"]*)"', lambda quoted: '"' + re.sub(
            r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) + SHIFT:.5f}",
            quoted.group(1)) + '"', group.group(0))
    changed = re.sub(r"timing\(\)\s*\{.*?\n\s{6}\}", shifted, body, flags=re.DOTALL)
    if changed == body:
        raise SystemExit(f"views_fault: pin {PORT} has no setup arc")
    return text[:pin.start()] + changed + text[end + 1:]


def main():
    kind, source, copy = sys.argv[1:4]
    text = open(source).read()
    if kind == "lef":
        text = move_pin(text)
        print(f"views_fault: {PORT} moved to the north edge")
    elif kind == "liberty":
        text = delay_setup(text)
        print(f"views_fault: setup of {PORT} {SHIFT * 1000:g} ps longer")
    else:
        raise SystemExit(f"views_fault: no fault of kind {kind}")
    open(copy, "w").write(text)


if __name__ == "__main__":
    main()
