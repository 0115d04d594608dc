#!/usr/bin/env bash
# ==============================================================================
# scan_shift_sim.sh: shift simulation through every scan chain
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 4 ] || [ $# -gt 5 ]; then
    echo "usage: scan_shift_sim.sh DATABASE|NETLIST CHAINS CELLS WORK_DIR [CASE]" >&2
    exit 1
fi
design=$1
chains=$2
cells=$3
work=$4
case_file=${5:-}

fail() {
    echo "scan_shift_sim: FAIL ($1)"
    exit 1
}

for input in "$design" "$chains" "$cells" models/fakeram_256x128.sv models/fakeregfile_128x64.sv; do
    [ -r "$input" ] || fail "missing input $input"
done
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

netlist=$design
if [[ "$design" == *.odb ]]; then
    netlist=$work/final.v
    printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$work/write_netlist.tcl"
    openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || fail "cannot write the netlist of $design"
fi

# ------------------------------------------------------------------------------
# Chain table
# ------------------------------------------------------------------------------

# The chains run through every lockup latch of the netlist
latches=$(grep -cE '^ *DLL[A-Za-z0-9]+_ASAP7_75t_[LR] scan_lockup_[0-9]+ ' "$netlist")
echo "scan_shift_sim: $latches lockup latches in the netlist"

if ! tclsh scripts/scan_shift_sim.tcl "$chains" "$work/scan_chains.svh" $case_file > "$work/table.log" 2>&1; then
    cat "$work/table.log"
    fail "chain file $chains"
fi
cat "$work/table.log"

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

if ! iverilog -g2012 -s scan_shift_sim -I "$work" -o "$work/scan_shift_sim.vvp" \
        "$cells" models/fakeram_256x128.sv models/fakeregfile_128x64.sv "$netlist" \
        scripts/scan_shift_sim.sv > "$work/build.log" 2>&1; then
    grep -m 20 -i error "$work/build.log"
    fail "netlist $netlist does not build"
fi

timeout 3600 vvp -n "$work/scan_shift_sim.vvp" > "$work/run.log" 2>&1
status=$?
grep -v -e '^MISMATCH' -e '\$finish called' "$work/run.log"
grep -m 20 '^MISMATCH' "$work/run.log"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

[ $status -eq 0 ] || fail "simulator exit status $status, log $work/run.log"
grep -q '^scan_shift_sim: PASS' "$work/run.log" || {
    grep -q '^scan_shift_sim: FAIL' "$work/run.log" || fail "no verdict in $work/run.log"
    exit 1
}
! grep -q '^MISMATCH' "$work/run.log" || fail "mismatches beside a pass line"
exit 0
