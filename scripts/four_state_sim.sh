#!/usr/bin/env bash
# ==============================================================================
# four_state_sim.sh: unknown-state check after reset in Icarus
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
    echo "usage: four_state_sim.sh DATABASE|NETLIST CELLS WORK_DIR [CASE]" >&2
    exit 1
fi
design=$1
cells=$2
work=$3
case_file=${4:-}

fail() {
    echo "four_state_sim: FAIL ($1)"
    exit 1
}

for input in "$design" "$cells" models/fakeram_256x128.sv models/fakeregfile_128x64.sv; do
    [ -r "$input" ] || fail "missing input $input"
done
mkdir -p "$work"
echo "four_state_sim: $design"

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
# Gate monitors and netlist copy
# ------------------------------------------------------------------------------

if ! tclsh scripts/four_state_sim.tcl "$netlist" "$work" $case_file > "$work/prepare.log" 2>&1; then
    cat "$work/prepare.log"
    fail "cannot prepare $netlist"
fi
cat "$work/prepare.log"

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

if ! iverilog -g2012 -s four_state_sim -I "$work" -o "$work/four_state_sim.vvp" \
        "$cells" models/fakeram_256x128.sv models/fakeregfile_128x64.sv "$work/netlist.v" \
        scripts/four_state_sim.sv > "$work/build.log" 2>&1; then
    grep -m 20 -i error "$work/build.log"
    fail "netlist $netlist does not build"
fi

timeout 1800 vvp -n "$work/four_state_sim.vvp" > "$work/run.log" 2>&1
status=$?
grep -v '\$finish called' "$work/run.log"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

[ $status -eq 0 ] || fail "simulator exit status $status, log $work/run.log"
grep -q '^four_state_sim: PASS' "$work/run.log" || {
    grep -q '^four_state_sim: FAIL' "$work/run.log" || fail "no verdict in $work/run.log"
    exit 1
}
! grep -q -e '^UNKNOWN' -e '^CLOSED' "$work/run.log" || fail "unknown controls beside a pass line"
rm -f "$work/netlist.v"
exit 0
