#!/usr/bin/env bash
# ==============================================================================
# content_dates.sh: give unchanged sources their recorded dates back
# ==============================================================================
# Make compares dates, but a fresh checkout dates every file anew. Each tracked
# file whose content hash is already recorded gets its recorded date back, so a
# stage is redone only when the content of its inputs changed.
set -euo pipefail

build=${1:-build}
record=$build/stamps/content_dates.tsv
mkdir -p "$build/stamps"
touch "$record"

declare -A known_hash known_date
while IFS=$'\t' read -r path hash date; do
    known_hash[$path]=$hash
    known_date[$path]=$date
done < "$record"

next=$record.next
: > "$next"
while IFS= read -r -d '' path; do
    [ -f "$path" ] || continue
    hash=$(sha1sum "$path" | cut -c1-40)
    if [ "${known_hash[$path]:-}" = "$hash" ]; then
        date=${known_date[$path]}
        touch -m -d "@$date" "$path"
    else
        date=$(stat -c %Y "$path")
    fi
    printf '%s\t%s\t%s\n' "$path" "$hash" "$date" >> "$next"
done < <(git ls-files -z 2>/dev/null)
mv "$next" "$record"
