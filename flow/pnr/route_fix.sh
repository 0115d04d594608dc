#!/usr/bin/env bash
# ==============================================================================
# route_fix.sh: rounds of the route-fix stage (route_fix.tcl) on a working copy
# of the last routed database
# ==============================================================================
# Each round checks the whole block and, while markers remain, routes the
# signal nets at them again; the stage ends with a check. A reroute that stops
# on pins without an access point (DRT-1231) runs again with those pins' nets
# taken up too, at most twice.
#
# Usage: route_fix.sh ROUTE_DIR THREADS ROUNDS
set -uo pipefail

route_dir=$1
threads=$2
rounds=$3
logs=$route_dir/logs
reports=$route_dir/reports
script=$(dirname "$0")/route_fix.tcl

mkdir -p "$logs" "$reports"
rm -f "$reports"/16_route_fix*
cp "$route_dir/15_hold_route.odb" "$route_dir/16_route_fix_work.odb" || exit 1

start=$(date +%s)
for round in $(seq 0 "$rounds"); do
    log=$logs/16_route_fix_check$round.log
    if ! FIX_MODE=check FIX_ROUND=$round openroad -no_init -threads "$threads" -exit "$script" > "$log" 2>&1; then
        tail -n 20 "$log"; exit 1
    fi
    markers=$(cat "$reports/16_route_fix_markers$round.txt") || exit 1
    if [ "$markers" = 0 ] || [ "$round" = "$rounds" ]; then break; fi

    for attempt in 0 1 2; do
        log=$logs/16_route_fix_route${round}_$attempt.log
        if FIX_MODE=route FIX_ROUND=$round openroad -no_init -threads "$threads" -exit "$script" > "$log" 2>&1; then
            break
        fi
        pins=$(grep -oE 'DRT-1231\] Pin [^ ]+ does not have access point' "$log" | awk '{print $3}')
        if [ -z "$pins" ] || [ "$attempt" = 2 ]; then
            tail -n 20 "$log"; exit 1
        fi
        echo "$pins" >> "$reports/16_route_fix_pins$round.txt"
        echo "round $round, attempt $attempt: $(echo "$pins" | wc -l) pins without an access point (DRT-1231), routed again with their nets" \
            | tee -a "$reports/16_route_fix.rpt"
    done
done

echo "16_route_fix $(( $(date +%s) - start )) s" | tee "$logs/16_route_fix.time"
cat "$reports/16_route_fix.rpt"
mv "$route_dir/16_route_fix_work.odb" "$route_dir/16_route_fix.odb"
