#!/usr/bin/env bash
# ==============================================================================
# signoff.sh: full build to GDS, sign-off and target scripts
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
status=0

# Build to GDS
make gds clock_insertion || exit 1

# Sign-off
signoff run signoff/vanikoro_bin.toml -j 8 || status=1

# Targets measured by the project's scripts
make targets TARGETS_ODB=build/pnr/final.odb || status=1

exit $status
