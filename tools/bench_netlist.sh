#!/usr/bin/env bash
# ==============================================================================
# bench_netlist.sh  Released bench on a gate netlist in poppy
# ==============================================================================
set -euo pipefail

# Usage: tools/bench_netlist.sh NETLIST OUT_FOLDER [TEST...]
# Each run writes OUT_FOLDER/run.test=NAME.log; with no TEST, every run of design.json.
# Exit 0 when every run passed, 1 when one failed or did not finish, 2 when the inputs are missing.
if [ $# -lt 2 ]; then
    echo "usage: tools/bench_netlist.sh NETLIST OUT_FOLDER [TEST...]" >&2
    exit 2
fi
netlist=$(realpath -m "$1")
out=$(realpath -m "$2")
shift 2
seed=1
limit=1800

cd "$(dirname "$0")/.."
test -f "$netlist" || { echo "bench_netlist: no netlist $netlist" >&2; exit 2; }
mkdir -p "$out"

# Kit models, the netlist and the bench, which reads tests/cases from the project root
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
{
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    python3 -c 'import json; print(*json.load(open("design.json"))["macros"], sep="\n")' |
        while read -r macro; do echo "-v $kit/sg13g2_sram/verilog/$macro.v"; done
    echo "$netlist"
    python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"], sep="\n")'
} > "$out/files.f"
while read -r name; do
    test -f "${name##* }" || { echo "bench_netlist: missing source ${name##* }" >&2; exit 2; }
done < "$out/files.f"

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
    mapfile -t tests < <(python3 -c 'import json
for word in json.load(open("design.json"))["bench"]["plusargs"]:
    print(word.split("=", 1)[1])')
fi
period=$(python3 -c 'import json
print(*[clock["period_ns"] for clock in json.load(open("design.json"))["clocks"] if clock["port"] == "core_clk"])')

# One build in the cache serves every run
failed=0
for test_name in "${tests[@]}"; do
    log=$out/run.test=$test_name.log
    start=$(date +%s)
    status=0
    timeout "$limit" poppy sim -f "$out/files.f" -DFUNCTIONAL -nospecify --timescale 1ns/1ps --top ulsc_tb \
        --seed "$seed" --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" --cache "$out/cache" \
        "+test=$test_name" "+period_ns=$period" > "$log" 2>&1 || status=$?
    verdict=$(grep "^BENCH " "$log" | tail -1 || true)
    echo "bench_netlist: $test_name exit $status, $(( $(date +%s) - start )) s: ${verdict:-no verdict}"
    if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
        failed=$((failed + 1))
    fi
done
echo "bench_netlist: ${#tests[@]} runs, $failed failed or unfinished; logs in $out"
[ "$failed" -eq 0 ]
