# ==============================================================================
# Makefile: build, test and sign-off targets of Vanikoro-BIN
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       := build
THREADS     ?= 8
SIGNOFF_CFG := signoff/vanikoro_bin.toml

export TMPDIR ?= /tmp

# Unchanged sources keep their recorded dates, so stages follow content
$(shell bash scripts/content_dates.sh $(BUILD) >&2)

.PHONY: all test ci signoff clean

all: place

include $(sort $(wildcard mk/*.mk))

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

test: ci

ci:
	bash scripts/ci.sh

# ------------------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------------------

signoff:
	bash scripts/signoff.sh

clean:
	rm -rf $(BUILD)/*
