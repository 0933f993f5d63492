#!/usr/bin/env python3
# ==============================================================================
# equivalence_table.py  Proven compare points of each revision in one table
# ==============================================================================
"""Usage: equivalence_table.py --summary COMMAND [--out FILE] LABEL=FOLDER [LABEL=FOLDER ...]

COMMAND FOLDER prints the summary line of one equivalence folder. The table has a row for each revision, with the
summary's own names as columns, and goes to FILE too. A missing folder, an unread summary or one that fails is listed
under the table and fails the script."""

import argparse
import shlex
import subprocess
import sys
from pathlib import Path

PREFIX = "equivalence: "


def read_summary(command, folder):
    """The summary's names and values, its lines, and a fault or None."""
    if not (Path(folder) / "report.json").is_file():
        return {}, [], f"{folder}/report.json is missing"
    run = subprocess.run(shlex.split(command) + [folder], capture_output=True, text=True)
    lines = [line for line in run.stdout.splitlines() if line.startswith(PREFIX)]
    counts = [line for line in lines if line.startswith(PREFIX + "compare points ")]
    if not counts:
        return {}, lines, f"no summary line ({run.stderr.strip()[-200:] or 'no output'})"
    values = {}
    for item in counts[0][len(PREFIX):].split(", "):
        name, _, value = item.rpartition(" ")
        if not name:
            return {}, lines, f"unparsed item '{item}'"
        values[name] = value
    if run.returncode != 0:
        return values, lines, f"summary status {run.returncode}"
    return values, lines, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("--out")
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()

    rows, faults, lines = [], [], []
    for argument in arguments.folders:
        label, folder = argument.split("=", 1)
        values, own_lines, fault = read_summary(arguments.summary, folder)
        rows.append((label, values))
        lines += [f"{label}: {line[len(PREFIX):]}" for line in own_lines]
        if fault:
            faults.append(f"{label}: {fault}")

    names = list(dict.fromkeys(name for _, values in rows for name in values))
    header = ["revision"] + names
    cells = [[label] + [values.get(name, "-") for name in names] for label, values in rows]
    widths = [max(len(row[index]) for row in [header] + cells) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    table = [rule, " ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    table += [" ".join(f"{text:<{width}}" for text, width in zip(row, widths)).rstrip() for row in cells]
    table.append(rule)

    text = "\n".join(table) + "\n"
    if lines:
        text += "\n.. code-block:: text\n\n" + "".join(f"   {line}\n" for line in lines)
    if faults:
        text += "\nNot proven in full:\n\n" + "".join(f"* {fault}\n" for fault in faults)
    print(text, end="")
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
