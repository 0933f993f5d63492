#!/usr/bin/env bash
# ==============================================================================
# signoff.sh  Whole sign-off of the seven revisions and own checks
# ==============================================================================
set -uo pipefail

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# The six revisions to GDS; nothing below can run without them
make --no-print-directory layout || { echo "signoff: the base layout did not build"; exit 1; }
make --no-print-directory prod || { echo "signoff: the production ECO did not build"; exit 1; }
make --no-print-directory metal || { echo "signoff: the metal ECO did not build"; exit 1; }
make --no-print-directory compact || { echo "signoff: the compact layout did not build"; exit 1; }
make --no-print-directory speed || { echo "signoff: the speed grade's layout did not build"; exit 1; }
make --no-print-directory lp-sources lp || { echo "signoff: the low-power layout did not build"; exit 1; }
make --no-print-directory ulsc_480-sources ulsc_480 || { echo "signoff: the 480-user layout did not build"; exit 1; }

# Sign-off command, every check in both modes, one revision at a time
step signoff-base        make --no-print-directory signoff-run
step signoff-prod        make --no-print-directory signoff-run-prod
step signoff-metal       make --no-print-directory signoff-run-metal
step signoff-compact     make --no-print-directory signoff-run-compact
step signoff-speed       make --no-print-directory signoff-run-speed
step signoff-lp          make --no-print-directory signoff-run-lp

# The 480-user derivative stands without the release bars while items of its own stay open
U480_FLAGS=$(echo "${SIGNOFF_FLAGS:-}" | sed 's/--release//')
step signoff-480         make --no-print-directory signoff-run-480 SIGNOFF_FLAGS="$U480_FLAGS"

# Own checks of the base, each with its bad input
step equivalence         make --no-print-directory equivalence-routed
step scan-shift          make --no-print-directory scan-check
step scan-shift-bad      make --no-print-directory scan-check-bad
step x-check             make --no-print-directory xcheck
step clock-tree          make --no-print-directory clock-tree-check
step clock-tree-bad      make --no-print-directory clock-tree-check-bad
step hold-area           make --no-print-directory hold-area-check
step hold-area-bad       make --no-print-directory hold-area-check-bad
step outline             make --no-print-directory outline-check
step outline-bad         make --no-print-directory outline-check-bad
step free-sites          make --no-print-directory check-free-sites
step free-sites-bad      make --no-print-directory check-free-sites-bad
step spares              make --no-print-directory check-floorplan
step spares-bad          make --no-print-directory check-spares-bad

# Own checks of the production revision
step prod-equivalence    make --no-print-directory equivalence-prod
step prod-frozen         make --no-print-directory prod-frozen-check
step prod-frozen-bad     make --no-print-directory prod-frozen-check-bad
step prod-scan-shift     make --no-print-directory prod-scan-check
step prod-scan-shift-bad make --no-print-directory prod-scan-check-bad
step prod-hold-area      make --no-print-directory prod-hold-area-check
step prod-hold-area-bad  make --no-print-directory prod-hold-area-check-bad
step prod-clock-tree     make --no-print-directory prod-clock-tree-check
step prod-clock-tree-bad make --no-print-directory prod-clock-tree-check-bad

# Own checks of the metal revision
step metal-equivalence   make --no-print-directory equivalence-metal
step metal-equiv-bad     make --no-print-directory equivalence-metal-bad
step metal-bench-diff    make --no-print-directory bench-diff
step metal-bench-diff-bad make --no-print-directory bench-diff-bad
step metal-masks         make --no-print-directory metal-masks
step metal-masks-bad     make --no-print-directory metal-masks-bad
step metal-scan-shift    make --no-print-directory metal-scan-check
step metal-scan-shift-bad make --no-print-directory metal-scan-check-bad
step metal-hold-area     make --no-print-directory metal-hold-area-check
step metal-hold-area-bad make --no-print-directory metal-hold-area-check-bad
step metal-clock-tree    make --no-print-directory metal-clock-tree-check
step metal-clock-tree-bad make --no-print-directory metal-clock-tree-check-bad

# Own checks of the compact revision
step compact-equivalence make --no-print-directory equivalence-compact
step compact-scan-shift  make --no-print-directory compact-scan-check
step compact-hold-area   make --no-print-directory compact-hold-area-check
step compact-clock-tree  make --no-print-directory compact-clock-tree-check
step compact-outline     make --no-print-directory compact-routed-outline-check
step compact-outline-bad make --no-print-directory compact-outline-check-bad
step compact-floorplan   make --no-print-directory compact-routed-floorplan-check
step compact-floorplan-bad make --no-print-directory compact-check-floorplan-bad

# Own checks of the speed grade
step speed-equivalence   make --no-print-directory equivalence-speed
step speed-scan-shift    make --no-print-directory speed-scan-check
step speed-hold-area     make --no-print-directory speed-hold-area-check
step speed-clock-tree    make --no-print-directory speed-clock-tree-check
step speed-clock-tree-bad make --no-print-directory speed-clock-tree-check-bad
step speed-outline       make --no-print-directory speed-routed-outline-check
step speed-floorplan     make --no-print-directory speed-routed-floorplan-check
step speed-pin-order     make --no-print-directory speed-pin-order-check
step speed-pin-order-bad make --no-print-directory speed-pin-order-check-bad
step speed-classes       make --no-print-directory speed-classes
step speed-classes-signoff make --no-print-directory speed-classes-signoff
step speed-classes-bad   make --no-print-directory speed-classes-bad
step stall-case-bad      make --no-print-directory stall-case-bad
step patch-check         make --no-print-directory patch-check
step patch-check-bad     make --no-print-directory patch-check-bad

# Own checks of the low-power revision
step lp-equivalence      make --no-print-directory equivalence-lp
step lp-scan-shift       make --no-print-directory lp-scan-check
step lp-hold-area        make --no-print-directory lp-hold-area-check
step lp-hold-area-bad    make --no-print-directory lp-hold-area-check-bad
step lp-clock-tree       make --no-print-directory lp-clock-tree-check
step lp-clock-tree-bad   make --no-print-directory lp-clock-tree-check-bad
step lp-outline          make --no-print-directory lp-routed-outline-check
step lp-floorplan        make --no-print-directory lp-routed-floorplan-check
step lp-pin-order        make --no-print-directory lp-pin-order-check
step lp-pin-order-bad    make --no-print-directory lp-pin-order-check-bad
step lp-bind-bad         make --no-print-directory lp-bind-bad
step lp-idle-power       make --no-print-directory idle-power-lp
step prod-idle-power     make --no-print-directory idle-power-prod
step idle-power-bad      make --no-print-directory idle-power-bad
step power-census-prod   make --no-print-directory power-census POWER_RUN=build/signoff/ulsc_prod
step power-census-lp     make --no-print-directory power-census POWER_RUN=build/signoff/ulsc_lp POWER_NETLIST=build/lp/final/ulsc_lp.v POWER_RTL=build/lp/src/rtl
step power-census-bad    make --no-print-directory power-census-bad

# Own checks of the 480-user derivative
step u480-floorplan      make --no-print-directory ulsc_480-routed-floorplan-check
step u480-floorplan-bad  make --no-print-directory ulsc_480-floorplan-check-bad
step u480-outline        make --no-print-directory ulsc_480-routed-outline-check
step u480-outline-bad    make --no-print-directory ulsc_480-outline-check-bad
step u480-scan-shift     make --no-print-directory ulsc_480-scan-check
step u480-hold-area      make --no-print-directory ulsc_480-hold-area-check
step u480-hold-area-bad  make --no-print-directory ulsc_480-hold-area-check-bad
step u480-clock-tree     make --no-print-directory ulsc_480-signoff-clock-tree-check
step u480-clock-tree-bad make --no-print-directory ulsc_480-signoff-clock-tree-check-bad
step u480-bind-runs      make --no-print-directory ulsc_480-bind-runs
step u480-bind-bad       make --no-print-directory -j 4 ulsc_480-bind-bad ulsc_480-bind-proof ulsc_480-bind-proof-bad
step u480-port-budgets   make --no-print-directory ulsc_480-port-budgets-check
step u480-port-budgets-bad make --no-print-directory ulsc_480-port-budgets-check-bad
step u480-equivalence    make --no-print-directory ulsc_480-equivalence
step u480-equivalence-bad make --no-print-directory ulsc_480-equivalence-bad
step u480-equiv-summary-bad make --no-print-directory ulsc_480-equivalence-summary-bad
step u480-capture-mask   make --no-print-directory ulsc_480-capture-mask
step u480-capture-mask-bad make --no-print-directory ulsc_480-capture-mask-bad
step u480-chip-layers    make --no-print-directory ulsc_480-chip-layers-check
step u480-chip-layers-bad make --no-print-directory ulsc_480-chip-layers-check-bad

# Compare points proven for every revision, the release record's table
step equivalence-table   make --no-print-directory equivalence-table
step equivalence-table-bad make --no-print-directory equivalence-table-bad

# The routed layouts of the six released revisions against those that sign-off passed
step released-defs       make --no-print-directory released-defs-check
step released-defs-bad   make --no-print-directory released-defs-check-bad

# Hand-off views of every revision and the neighbours' pin orders, the 480-user derivative's included
step views               make --no-print-directory views
step views-check         make --no-print-directory views-check
step views-check-bad     make --no-print-directory views-check-bad
step pin-orders          make --no-print-directory pin-orders-check
step pin-orders-bad      make --no-print-directory pin-orders-check-bad

# Shared build steps run by two makes at once
step build-race          make --no-print-directory build-race-check
step build-race-bad      make --no-print-directory build-race-check-bad

if [ ${#failures[@]} -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
