#!/usr/bin/env python3
# ==============================================================================
# run_stage.py  Runs one layout stage and screens its log
# ==============================================================================
"""Usage: run_stage.py LOG COMMAND... ; exits non-zero on a failed run or a forbidden message."""

import re
import subprocess
import sys
import time
from pathlib import Path

# Messages that must stop the flow although the tool goes on
FORBIDDEN = [
    (r"STA-0366|not found", "a constraint matches nothing"),
    (r"\[(ERROR|WARNING) (PDN|PSM)-\d+\].*([Uu]nconnected|not connected|floating|[Cc]ut off)", "a supply is unconnected"),
]


def main():
    log, command = Path(sys.argv[1]), sys.argv[2:]
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.time()
    with log.open("w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    faults = []
    for line in text.splitlines():
        for pattern, reason in FORBIDDEN:
            if re.search(pattern, line):
                faults.append(f"{reason}: {line.strip()}")
    print(f"{log.stem}: exit {status}, {time.time() - start:.0f} s, log {log}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if status != 0:
        print("\n".join(text.splitlines()[-25:]))
    sys.exit(1 if status or faults else 0)


if __name__ == "__main__":
    main()
