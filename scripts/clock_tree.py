#!/usr/bin/env python3
# ==============================================================================
# clock_tree.py  Clock insertion delay and skew over all sinks
# ==============================================================================
"""Usage: clock_tree.py DEF WORK_DIR [--spef FILE] [--max-insertion NS] [--max-skew NS] [--max-bank-lag NS]
                     [--threads N]

Each SRAM's clock arrival is listed against the earliest of its read registers; with --max-bank-lag, a bank whose
clock arrives more than that after its earliest read register fails.

Needs TECH_LEF, CELL_LEF, MACRO_LEFS, SLOW_LIBS, RC_SCRIPT and FLOW_SDC in the environment, as make exports them."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

CLOCKS        = ("core_clk", "axil_clk")
MAX_INSERTION = 3.0
MAX_SKEW      = 0.6
SHOWN         = 10
TIME_LIMIT    = 1800


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("work")
    parser.add_argument("--spef", default="")
    parser.add_argument("--max-insertion", type=float, default=MAX_INSERTION)
    parser.add_argument("--max-skew", type=float, default=MAX_SKEW)
    parser.add_argument("--max-bank-lag", type=float, default=None)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    arrivals = work / "clock_arrivals.txt"
    arrivals.unlink(missing_ok=True)
    log = work / "clock_arrivals.log"

    # Arrivals from the timer
    script = Path(__file__).resolve().parent / "clock_arrivals.tcl"
    environment = dict(os.environ, CLOCK_DEF=args.def_file, CLOCK_SPEF=args.spef, CLOCK_OUT=str(arrivals))
    try:
        with log.open("w") as out:
            command = ["openroad", "-no_init", "-exit", "-threads", str(args.threads), str(script)]
            status = subprocess.run(command, env=environment, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT).returncode
    except (OSError, subprocess.TimeoutExpired, KeyError) as error:
        raise SystemExit(f"clock_tree: FAIL, the timer did not finish: {error}")
    lines = arrivals.read_text().splitlines() if arrivals.exists() else []
    if status != 0 or not lines or not lines[-1].startswith("end "):
        print("\n".join(log.read_text(errors="replace").splitlines()[-15:]))
        raise SystemExit(f"clock_tree: FAIL, the timer stopped (exit {status}, log {log})")

    # Sinks by clock
    faults = []
    sinks = {clock: [] for clock in CLOCKS}
    macro_pins = 0
    banks = []
    for line in lines[:-1]:
        if line.startswith("bank "):
            fields = line.split()
            if len(fields) != 6 or fields[4] == "none":
                faults.append(f"bank line without read registers: {line}")
                continue
            banks.append((fields[1], float(fields[2]), int(fields[3]), fields[4], float(fields[5])))
            continue
        pin, master, arrival, clocks = line.split(" ", 3)
        clocks = clocks.strip("{}").split()
        if len(clocks) != 1 or clocks[0] not in sinks:
            faults.append(f"{pin} has clocks {clocks or 'none'}")
            continue
        sinks[clocks[0]].append((float(arrival), pin, master))
        macro_pins += master.startswith("RM_")
    macros = int(lines[-1].split()[1])
    if macro_pins != macros:
        faults.append(f"{macro_pins} SRAM clock pins timed, {macros} SRAMs placed")
    if len(banks) != macros:
        faults.append(f"{len(banks)} SRAMs with read registers listed, {macros} SRAMs placed")

    # Figures and limits
    source = args.spef or "placement estimate"
    print(f"clock_tree: {args.def_file}, slow corner, parasitics from {source}")
    print(f"{'clock':<10} {'sinks':>6} {'SRAMs':>6} {'min':>8} {'mean':>8} {'max':>8} {'skew':>8}   limits: "
          f"insertion {args.max_insertion:.3f} ns, skew {args.max_skew:.3f} ns")
    details = []
    for clock, found in sinks.items():
        if not found:
            faults.append(f"{clock}: no sinks")
            continue
        found.sort()
        times = [time for time, _, _ in found]
        earliest, latest = times[0], times[-1]
        mean = sum(times) / len(times)
        skew = latest - earliest
        srams = sum(master.startswith("RM_") for _, _, master in found)
        print(f"{clock:<10} {len(found):>6} {srams:>6} {earliest:8.3f} {mean:8.3f} {latest:8.3f} {skew:8.3f}")
        if srams:
            sram_times = [time for time, _, master in found if master.startswith("RM_")]
            print(f"{'  SRAMs':<10} {'':>6} {srams:>6} {min(sram_times):8.3f} {sum(sram_times) / srams:8.3f} "
                  f"{max(sram_times):8.3f}")
        if latest > args.max_insertion:
            faults.append(f"{clock}: insertion delay {latest:.3f} ns over {args.max_insertion:.3f} ns")
        if skew > args.max_skew:
            faults.append(f"{clock}: skew {skew:.3f} ns over {args.max_skew:.3f} ns")
        details.append(f"{clock}, earliest sinks:")
        details += [f"  {time:8.3f}  {master:<32} {pin}" for time, pin, master in found[:SHOWN]]
        details.append(f"{clock}, latest sinks:")
        details += [f"  {time:8.3f}  {master:<32} {pin}" for time, pin, master in found[-SHOWN:]]

    limit = "none" if args.max_bank_lag is None else f"{args.max_bank_lag:.3f} ns"
    print(f"SRAM clock against its earliest read register, lag limit {limit}:")
    print(f"  {'SRAM':<44} {'clock':>8} {'reads':>6} {'earliest':>9} {'lag':>7}")
    for name, arrival, count, _, earliest in banks:
        lag = arrival - earliest
        print(f"  {name:<44} {arrival:8.3f} {count:6d} {earliest:9.3f} {lag:+7.3f}")
        if args.max_bank_lag is not None and lag > args.max_bank_lag:
            faults.append(f"bank lag {name}: clock {lag:.3f} ns after its earliest read register, over "
                          f"{args.max_bank_lag:.3f} ns")

    print("\n".join(details))
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    print(f"clock_tree: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
