#!/usr/bin/env bash
# ==============================================================================
# bench_span.sh  Whole bench on a copy of the design at another span
# ==============================================================================
set -euo pipefail

span=$1
root=$(pwd)
copy=$root/build/span$span

# Copy of the sources with the span's default changed
rm -rf "$copy"
mkdir -p "$copy"
mkdir -p "$copy/doc" "$copy/flow" "$copy/constraints"
cp -r rtl tb model signoff design.json "$copy"/
cp doc/specification.rst "$copy/doc"/
cp flow/settings.mk "$copy/flow"/
cp constraints/*.sdc "$copy/constraints"/
sed -i "s/parameter int SEARCH_SPAN = [0-9]*/parameter int SEARCH_SPAN = $span/" "$copy/rtl/ulsc.sv"
grep -q "parameter int SEARCH_SPAN = $span" "$copy/rtl/ulsc.sv"

# Cases and bench at that span
cd "$copy"
python3 model/gen_cases.py > gen_cases.log
signoff run signoff/ulsc.toml -j "${THREADS:-8}" --only design,bench --out "$copy/build/bench"
