#!/usr/bin/env python3
# ==============================================================================
# derive.py  Bad copies of the metal revision's patch
# ==============================================================================
"""Usage: derive.py PATCH OUT_FOLDER

Writes context.patch, with the first context line of the second hunk on model/gen_cases.py altered, and
offset.patch, with the header of the last hunk on model/gen_cases.py moved three lines down."""

import re
import sys
from pathlib import Path

TARGET = "model/gen_cases.py"
SHIFT  = 3


def hunk_headers(lines):
    section = None
    headers = []
    for number, line in enumerate(lines):
        if line.startswith("+++ b/"):
            section = line[6:].split("\t")[0].strip()
        elif line.startswith("@@ ") and section == TARGET:
            headers.append(number)
    return headers


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source = Path(sys.argv[1])
    out    = Path(sys.argv[2])
    lines  = source.read_text().splitlines(keepends=True)
    headers = hunk_headers(lines)
    if len(headers) < 2:
        sys.exit(f"derive.py: fewer than two hunks on {TARGET} in {source}")
    note = f"Derived from {source.name} by tests/cases/patch_bad/derive.py, do not edit, its "

    # First context line of the second hunk
    context = list(lines)
    number  = None
    for index in range(headers[1] + 1, len(context)):
        if context[index].startswith(("@@", "--- ")):
            break
        if context[index].startswith(" "):
            number = index
            break
    if number is None:
        sys.exit(f"derive.py: no context line in the second hunk on {TARGET}")
    context[number] = context[number].rstrip("\n") + "  # altered\n"
    context.insert(0, note + f"context line {number + 1} altered\n")

    # Header of the last hunk, old and new start
    offset = list(lines)
    match  = re.match(r"@@ -(\d+),(\d+) \+(\d+),(\d+) @@(.*)", offset[headers[-1]], re.S)
    if not match:
        sys.exit(f"derive.py: unreadable hunk header {offset[headers[-1]].strip()}")
    old, old_count, new, new_count, rest = match.groups()
    offset[headers[-1]] = f"@@ -{int(old) + SHIFT},{old_count} +{int(new) + SHIFT},{new_count} @@{rest}"
    offset.insert(0, note + f"header on line {headers[-1] + 1} moved {SHIFT} lines down\n")

    out.mkdir(parents=True, exist_ok=True)
    (out / "context.patch").write_text("".join(context))
    (out / "offset.patch").write_text("".join(offset))


if __name__ == "__main__":
    main()
