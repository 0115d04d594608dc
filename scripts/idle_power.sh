#!/usr/bin/env bash
# ==============================================================================
# idle_power.sh: idle to workload power ratio of the final netlist
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
    echo "usage: idle_power.sh DATABASE CELLS WORK_DIR [CASE]" >&2
    exit 1
fi
database=$1
cells=$2
work=$3
case_file=${4:-}
threads=${TARGETS_THREADS:-4}

fail() {
    echo "idle_power: FAIL ($1)"
    exit 1
}

bench_sources="tb/vbin_ref_model.sv tb/vbin_tb_pkg.sv tb/vbin_axi_slave.sv tb/vanikoro_bin_tb.sv"
for input in "$database" "$cells" models/fakeram_256x128.sv models/fakeregfile_128x64.sv $bench_sources; do
    [ -r "$input" ] || fail "missing input $input"
done
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Netlist and activity
# ------------------------------------------------------------------------------

# A failing case only changes the power step, so it reuses the activity of
# the last full run.
if [ -n "$case_file" ] && [ -s "$work/workload.saif" ] && [ -s "$work/idle.saif" ]; then
    echo "idle_power: case $case_file reuses the activity in $work"
else
    rm -f "$work/workload.saif" "$work/idle.saif"
    printf 'read_db %s\nwrite_verilog %s\n' "$database" "$work/final.v" > "$work/write_netlist.tcl"
    openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || fail "cannot write the netlist of $database"

    # Yosys names most nets with a leading underscore, which the simulator
    # leaves out of the trace unless told otherwise.
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
            --trace-saif --trace-underscore -j "$threads" --top-module idle_power_activity \
            --Mdir "$work/obj" -o "$(realpath "$work")/bench" scripts/idle_power.vlt \
            "$cells" models/fakeram_256x128.sv models/fakeregfile_128x64.sv "$work/final.v" \
            $bench_sources scripts/idle_power.sv > "$work/build.log" 2>&1; then
        grep -m 20 '%Error' "$work/build.log"
        fail "the final netlist does not build with the testbench"
    fi

    # Both runs must pass the testbench, or their activity means nothing.
    for run in workload idle; do
        "$work/bench" +test=$run +period_ns=1.111 +activity="$work/$run.saif" > "$work/$run.log" 2>&1
        last=$(grep -v '^- ' "$work/$run.log" | tail -n 1)
        if [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$work/$run.log"; then
            fail "$run run on the final netlist did not pass, log $work/$run.log"
        fi
        [ -s "$work/$run.saif" ] || fail "$run run wrote no activity"
        echo "idle_power: $run run passed, $(grep -m 1 -o 'finish at [0-9.]*[munp]s' "$work/$run.log" | tail -n 1)"
    done
fi

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Sign-off's typical-corner SPEF is used when it is newer than the database.
spef=""
for candidate in build/signoff/vanikoro_bin/parasitics/*.spef; do
    name=$(basename "$candidate" | tr 'A-Z' 'a-z')
    case "$name" in
        *tt*|*typ*) [ "$candidate" -nt "$database" ] && spef=$candidate ;;
    esac
done

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

IDLE_POWER_DB="$database" IDLE_POWER_SPEF="$spef" IDLE_POWER_WORK="$work" \
IDLE_POWER_WORKLOAD="$work/workload.saif" IDLE_POWER_IDLE="$work/idle.saif" IDLE_POWER_CASE="$case_file" \
    openroad -no_init -threads "$threads" -exit scripts/idle_power.tcl > "$work/power.log" 2>&1
status=$?
grep -v -e '^\[WARNING STA-1212\]' -e '^OpenROAD' -e '^Features' -e '^This program' -e '^Components' \
    "$work/power.log" | tail -n 12

[ $status -eq 0 ] || { grep -q '^idle_power: FAIL' "$work/power.log" || fail "openroad exit status $status"; exit 1; }
grep -q '^idle_power: PASS' "$work/power.log" || fail "no verdict in $work/power.log"
exit 0
