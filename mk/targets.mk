# ==============================================================================
# targets.mk: targets measured by the project's own scripts
# ==============================================================================

TARGETS_DIR     := $(BUILD)/targets
TARGETS_THREADS := 4
TARGETS_ODB     ?= $(BUILD)/pnr/final.odb
TARGETS_START   ?= $(BUILD)/pnr/1_floorplan.odb
TARGETS_CHAINS  ?= $(BUILD)/pnr/scan_chains_ordered.txt
TARGETS_SYNTH   ?= $(BUILD)/synth/vanikoro_bin.v
TARGETS_CELLS   := $(TARGETS_DIR)/cells.v
TARGETS_ALL     := scan_shift_sim four_state_sim idle_power vt_mix utilization

export TARGETS_THREADS

# OpenROAD's banner and the kit's Liberty warnings are left out of the output.
# $(1): script, $(2): log
define targets_openroad
	@mkdir -p $(TARGETS_DIR)
	@status=0; openroad -no_init -threads $(TARGETS_THREADS) -exit $(1) > $(2) 2>&1 || status=$$?; \
	grep -v -e '^OpenROAD' -e '^Features' -e '^This program' -e '^Components' -e 'STA-1212' $(2); \
	exit $$status
endef

# A failing case must fail, and for the reason that its grep pattern names.
# $(1): name, $(2): command, $(3): pattern
define targets_case
	@mkdir -p $(TARGETS_DIR)
	@if $(2) > $(TARGETS_DIR)/$(1)_case.log 2>&1; then \
	    cat $(TARGETS_DIR)/$(1)_case.log; echo "$(1) passed its failing case"; exit 1; \
	fi
	@grep -E '$(3)' $(TARGETS_DIR)/$(1)_case.log \
	    || { echo "$(1) failed its case for another reason, see $(TARGETS_DIR)/$(1)_case.log"; exit 1; }
	@echo "$(1) fails on its case as it should"
endef

.PHONY: targets targets_cases $(TARGETS_ALL) $(addsuffix _case,$(TARGETS_ALL))

# ------------------------------------------------------------------------------
# All targets
# ------------------------------------------------------------------------------

# Every script runs even after a failure, and the summary counts them.
targets:
	@failed=0; \
	for target in $(TARGETS_ALL); do \
	    $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	echo "targets: $$failed of $(words $(TARGETS_ALL)) failed"; \
	[ $$failed -eq 0 ]

targets_cases:
	@failed=0; \
	for target in $(TARGETS_ALL); do \
	    $(MAKE) --no-print-directory $${target}_case || failed=$$((failed + 1)); \
	done; \
	echo "targets_cases: $$failed of $(words $(TARGETS_ALL)) cases not caught"; \
	[ $$failed -eq 0 ]

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

$(TARGETS_CELLS): scripts/scan_shift_sim.cells.tcl $(BUILD)/kit/kit.mk
	mkdir -p $(TARGETS_DIR)
	tclsh scripts/scan_shift_sim.cells.tcl $(BUILD)/kit/kit.tcl $@

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

scan_shift_sim: $(TARGETS_CELLS)
	bash scripts/scan_shift_sim.sh $(TARGETS_ODB) $(TARGETS_CHAINS) $(TARGETS_CELLS) $(TARGETS_DIR)/scan

scan_shift_sim_case: $(TARGETS_CELLS)
	$(call targets_case,scan_shift_sim,bash scripts/scan_shift_sim.sh $(TARGETS_ODB) $(TARGETS_CHAINS) \
	    $(TARGETS_CELLS) $(TARGETS_DIR)/scan_case tests/cases/scan_shift_swapped_flops.tcl,^ +3 .*FAIL$$)

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

four_state_sim: $(TARGETS_CELLS)
	bash scripts/four_state_sim.sh $(TARGETS_SYNTH) $(TARGETS_CELLS) $(TARGETS_DIR)/four_state_synth
	bash scripts/four_state_sim.sh $(TARGETS_ODB) $(TARGETS_CELLS) $(TARGETS_DIR)/four_state_final

four_state_sim_case: $(TARGETS_CELLS)
	$(call targets_case,four_state_sim,bash scripts/four_state_sim.sh $(TARGETS_SYNTH) $(TARGETS_CELLS) \
	    $(TARGETS_DIR)/four_state_case tests/cases/four_state_lost_reset.tcl,^UNKNOWN done_valid)

# ------------------------------------------------------------------------------
# Idle power
# ------------------------------------------------------------------------------

idle_power: $(TARGETS_CELLS)
	bash scripts/idle_power.sh $(TARGETS_ODB) $(TARGETS_CELLS) $(TARGETS_DIR)/power

idle_power_case: $(TARGETS_CELLS)
	$(call targets_case,idle_power,bash scripts/idle_power.sh $(TARGETS_ODB) $(TARGETS_CELLS) \
	    $(TARGETS_DIR)/power tests/cases/idle_power_busy_idle.tcl,^idle_power: FAIL .idle .* = 100.00%)

# ------------------------------------------------------------------------------
# Vt mix and utilization
# ------------------------------------------------------------------------------

export VT_MIX_DB            := $(TARGETS_ODB)
export UTILIZATION_START_DB := $(TARGETS_START)
export UTILIZATION_END_DB   := $(TARGETS_ODB)

vt_mix:
	$(call targets_openroad,scripts/vt_mix.tcl,$(TARGETS_DIR)/vt_mix.log)

vt_mix_case:
	$(call targets_case,vt_mix,VT_MIX_CASE=tests/cases/vt_mix_slvt.tcl \
	    openroad -no_init -exit scripts/vt_mix.tcl,^NOT ALLOWED .*_SL.$$)

utilization:
	$(call targets_openroad,scripts/utilization.tcl,$(TARGETS_DIR)/utilization.log)

utilization_case:
	$(call targets_case,utilization,UTILIZATION_CASE=tests/cases/utilization_no_banks.tcl \
	    openroad -no_init -exit scripts/utilization.tcl,^utilization: FAIL .start)

# ------------------------------------------------------------------------------
# Layout pictures
# ------------------------------------------------------------------------------

# The README's pictures, written from the scan-stitched and the final database.
# Highlights and labels need the GUI. It writes a PPM, which is stored as a
# 256-colour PNG to keep the file small.
# $(1): placed or routed, $(2): database, $(3): picture name
define layout_picture
	rm -f $(BUILD)/pictures/$(3).ppm
	PICTURE_KIND=$(1) PICTURE_DB=$(2) PICTURE_FILE=$(BUILD)/pictures/$(3).ppm QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -exit scripts/layout_picture.tcl > $(BUILD)/pictures/$(3).log 2>&1 \
	    || { tail -n 20 $(BUILD)/pictures/$(3).log; exit 1; }
	$(PYTHON_EXE) scripts/picture_palette.py $(BUILD)/pictures/$(3).ppm runs/$(3).png
endef

.PHONY: pictures
pictures:
	mkdir -p $(BUILD)/pictures
	$(call layout_picture,placed,$(BUILD)/pnr/8_scan_stitch.odb,layout_placed)
	$(call layout_picture,routed,$(BUILD)/pnr/final.odb,layout_routed)
