#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py  Scan chains flushed in poppy on a gate netlist
# ==============================================================================
"""Usage: scan_shift.py NETLIST WORK_DIR [--threads N] [--chains N] [--balance N]"""

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

KIT  = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM = KIT / "sg13g2_sram/verilog"
MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
          KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
          SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          SRAM / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
          SRAM / "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
          SRAM / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
          SRAM / "RM_IHPSG13_1P_512x32_c2_bm_bist.v"]
TIME_LIMIT = 1800


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("work")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--balance", type=int, default=10)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    bench = work / "scan_shift_tb.v"
    bench.unlink(missing_ok=True)

    # Chains and their rules
    tracer = Path(__file__).resolve().parent.parent / "scripts/scan_chains.py"
    rules = subprocess.run([sys.executable, str(tracer), args.netlist, "--chains", str(args.chains),
                            "--balance", str(args.balance), "--bench", str(bench), "--list", str(work / "chains.txt")])
    if not bench.exists():
        print("scan_shift: FAIL, the chains could not be traced, so nothing was simulated")
        sys.exit(1)

    # Shift in the kit's models, zero delay
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in MODELS + [Path(args.netlist).resolve(), bench.resolve()]))
    log = work / "scan_shift.log"
    command = ["poppy", "sim", "-f", str(file_list), "-DFUNCTIONAL", "-nospecify", "--top", "scan_shift_tb",
               "--threads", str(args.threads), "--build-threads", str(args.threads), "--cache", str(work / "cache")]
    start = time.time()
    try:
        with log.open("w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=TIME_LIMIT).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"scan_shift: FAIL, the simulator did not finish: {error}")
        sys.exit(1)
    seconds = time.time() - start

    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("scan_shift:") or "FATAL" in line or "ERROR" in line.upper():
            print(line)
    passed = status == 0 and "scan_shift: PASS" in lines and not any("FATAL" in line for line in lines)
    print(f"scan_shift: simulation {'passed' if passed else 'FAILED'} (exit {status}, {seconds:.0f} s, log {log})")
    sys.exit(0 if passed and rules.returncode == 0 else 1)


if __name__ == "__main__":
    main()
