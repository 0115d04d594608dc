#!/usr/bin/env bash
# ==============================================================================
# mutant_equiv.sh: proof that the merge clock-gate mutant is equivalent
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -gt 1 ] || { [ $# -eq 1 ] && [ "$1" != survivor ] && [ "$1" != bad ]; }; then
    echo "usage: mutant_equiv.sh [survivor|bad]" >&2
    exit 1
fi
task=${1:-survivor}

fail() {
    echo "mutant_equiv: FAIL ($1)"
    exit 1
}

for tool in sby yosys yosys-smtbmc yices-smt2; do
    command -v "$tool" > /dev/null || fail "missing tool $tool"
done

# The harness copies the gold enable, so it must still match the RTL
gate_line='.enable      (core_reset || merge_busy || result_valid || flush_active || !clear_done),'
grep -qF "$gate_line" rtl/vanikoro_bin.sv || fail "merge gate enable in rtl/vanikoro_bin.sv has changed"

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

work=build/mutant_equiv/$task
mkdir -p build/mutant_equiv
rm -rf "$work"
timeout 900 sby -f -d "$work" scripts/mutant_equiv.sby "$task" > "build/mutant_equiv/$task.log" 2>&1
grep -E 'summary: (engine_0|successful|  failed)' "build/mutant_equiv/$task.log" | sed 's/^SBY [0-9:]* //'

grep -q 'DONE (PASS' "build/mutant_equiv/$task.log" || fail "task $task, see build/mutant_equiv/$task.log"
echo "mutant_equiv: PASS (task $task)"
