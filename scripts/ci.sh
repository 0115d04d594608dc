#!/usr/bin/env bash
# ==============================================================================
# ci.sh: checks run on every landing
# ==============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
config=signoff/vanikoro_bin.toml
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        echo "--- $name: pass"
        passed=$((passed + 1))
    else
        echo "--- $name: FAIL"
        failed=$((failed + 1))
    fi
}

# ------------------------------------------------------------------------------
# Function: lock, design, bench and mutants on the RTL
# ------------------------------------------------------------------------------

step function signoff run $config --only lock,design,bench,mutants,coverage \
    --out build/signoff/ci_function -j 8

# The one surviving mutant is proved to change no output of the merge unit
step mutant_proof bash scripts/mutant_equiv.sh
step mutant_proof_bad_input bash -c '! bash scripts/mutant_equiv.sh bad'

# ------------------------------------------------------------------------------
# Flow through placement and scan stitching
# ------------------------------------------------------------------------------

step flow make scan_stitch
step placed_checks make check_placed
step placed_checks_bad_input make check_placed_case

# ------------------------------------------------------------------------------
# Constraints and taps on the placed database
# ------------------------------------------------------------------------------

step early signoff run $config --early build/pnr/8_scan_stitch.odb \
    --out build/signoff/ci_early -j 8

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------

step floorplan make check_floorplan
step floorplan_bad_input make check_floorplan_case

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

step liberty_supply_pins_bad_input make handoff_pg_case

# ------------------------------------------------------------------------------
# Hold census
# ------------------------------------------------------------------------------

step hold_census_bad_input make hold_census_case

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
