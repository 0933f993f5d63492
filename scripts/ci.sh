#!/usr/bin/env bash
# ==============================================================================
# ci.sh  Continuous integration steps and their tally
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

# Shared build steps run by two makes at once
step build-race      make --no-print-directory build-race-check

# Model and cases
step model-tests     python3 -m pytest -q model/test_model.py
step cases-current   make --no-print-directory cases-check
step patch-check     make --no-print-directory patch-check
step patch-check-bad make --no-print-directory patch-check-bad

# Function
step signoff-function make --no-print-directory signoff-function
step x-check         make --no-print-directory xcheck
step bench-span32    make --no-print-directory bench-span32

# Function of the metal revision from its patch
step metal-function  make --no-print-directory metal-function

# Function of the low-power revision from its patch, and the power census's bad case
step lp-function     make --no-print-directory lp-function
step lp-model-tests  make --no-print-directory lp-model-tests
step lp-xcheck       make --no-print-directory lp-xcheck
step lp-bind-bad     make --no-print-directory lp-bind-bad
step power-census-bad make --no-print-directory power-census-bad

# Flow through placement
step flow-place      make --no-print-directory place
step equivalence     make --no-print-directory equivalence
step signoff-early   make --no-print-directory early
step floorplan-check make --no-print-directory check-floorplan
step floorplan-bad   make --no-print-directory check-floorplan-bad
step spares-bad      make --no-print-directory check-spares-bad
step spare-reach     make --no-print-directory check-spare-reach
step spare-reach-bad make --no-print-directory check-spare-reach-bad
step supply-bad      make --no-print-directory check-pdn-bad

# Compact derivative through placement, with its floorplan and outline checks
step compact-place        make --no-print-directory compact-place
step compact-early        make --no-print-directory compact-early
step compact-floorplan    make --no-print-directory compact-check-floorplan
step compact-floorplan-bad make --no-print-directory compact-check-floorplan-bad
step compact-outline      make --no-print-directory compact-outline-check
step compact-outline-bad  make --no-print-directory compact-outline-check-bad

# Speed grade: function at 6.666 ns, placement with its early run, floorplan, outline and class checks
step speed-function       make --no-print-directory speed-function
step speed-place          make --no-print-directory speed-place
step speed-early          make --no-print-directory speed-early
step speed-floorplan      make --no-print-directory speed-check-floorplan
step speed-outline        make --no-print-directory speed-outline-check
step speed-classes-bad    make --no-print-directory speed-classes-bad

# Low-power revision: placement with its early run, floorplan and outline checks
step lp-place             make --no-print-directory lp-place
step lp-early             make --no-print-directory lp-early
step lp-floorplan         make --no-print-directory lp-check-floorplan
step lp-outline           make --no-print-directory lp-outline-check

# 480-user derivative: function from its patch, model, cases, four-state run, the two-cycle read checks (the bad
# cases' builds and both proofs side by side), placement with its early run, floorplan and outline checks
step u480-function        make --no-print-directory ulsc_480-function
step u480-model-tests     make --no-print-directory ulsc_480-model-tests
step u480-cases-current   make --no-print-directory ulsc_480-cases-check
step u480-xcheck          make --no-print-directory ulsc_480-xcheck
step u480-bind-checks     make --no-print-directory -j 8 ulsc_480-bind-bad ulsc_480-bind-proof ulsc_480-bind-proof-bad \
                              THREADS=2
step u480-place           make --no-print-directory ulsc_480-place
step u480-early           make --no-print-directory ulsc_480-early
step u480-floorplan       make --no-print-directory ulsc_480-floorplan-check
step u480-floorplan-bad   make --no-print-directory ulsc_480-floorplan-check-bad
step u480-outline         make --no-print-directory ulsc_480-outline-check
step u480-outline-bad     make --no-print-directory ulsc_480-outline-check-bad

if [ ${#failures[@]} -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
