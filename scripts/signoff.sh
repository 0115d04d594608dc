#!/usr/bin/env bash
# ==============================================================================
# signoff.sh: full build to GDS, sign-off and target scripts
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
status=0

# Build to GDS, and the hand-off views that sign-off holds equal to the
# committed ones
make gds || exit 1
make handoff || status=1

# Clock insertion delay at SS and FF, a target that the sign-off run does not
# measure; a miss is reported and the run goes on
make clock_insertion || status=1

# Sign-off. SIGNOFF_ARGS may add --record, which writes runs/signoff.csv.
signoff run signoff/vanikoro_bin.toml -j 8 ${SIGNOFF_ARGS:-} || status=1

# Targets measured by the project's scripts
make targets TARGETS_ODB=build/pnr/final.odb || status=1

exit $status
