# ==============================================================================
# pnr.mk: floorplan to placed, scan-stitched database
# ==============================================================================

PNR_DIR      := $(BUILD)/pnr
PNR_LOGS     := $(PNR_DIR)/logs
PNR_THREADS  := 8
PNR_SCRIPTS  := flow/pnr
PNR_COMMON   := $(PNR_SCRIPTS)/common.tcl $(PNR_SCRIPTS)/settings.tcl
PNR_NETLIST  := $(BUILD)/synth/vanikoro_bin.v
PNR_KIT      := $(BUILD)/kit/kit.mk
PNR_VIEWS    := $(BUILD)/views/fakeram_256x128.lib $(BUILD)/views/fakeregfile_128x64.lib
PNR_SDC      := constraints/vanikoro_bin_func.sdc constraints/vanikoro_bin_shift.sdc

# Every stage runs in a fresh session and logs under build/pnr/logs
# $(1): stage script, $(2): log name
define pnr_run
	mkdir -p $(PNR_LOGS)
	openroad -no_init -threads $(PNR_THREADS) -exit $(PNR_SCRIPTS)/$(1).tcl \
	    > $(PNR_LOGS)/$(2).log 2>&1 || { tail -n 20 $(PNR_LOGS)/$(2).log; exit 1; }
	grep -E '^(Saved|\[ERROR|Error)' $(PNR_LOGS)/$(2).log || true
endef

.PHONY: floorplan pins macros tapcell pdn scan_swap place scan_stitch place_timing \
        check_floorplan check_floorplan_case

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

floorplan:   $(PNR_DIR)/1_floorplan.odb
pins:        $(PNR_DIR)/2_pins.odb
macros:      $(PNR_DIR)/3_macros.odb
tapcell:     $(PNR_DIR)/4_tapcell.odb
pdn:         $(PNR_DIR)/5_pdn.odb
scan_swap:   $(PNR_DIR)/6_scan_swap.odb
place:       $(PNR_DIR)/7_place.odb
scan_stitch: $(PNR_DIR)/8_scan_stitch.odb

$(PNR_DIR)/1_floorplan.odb: $(PNR_SCRIPTS)/floorplan.tcl $(PNR_COMMON) $(PNR_NETLIST) $(PNR_KIT)
	$(call pnr_run,floorplan,1_floorplan)

$(PNR_DIR)/2_pins.odb: $(PNR_SCRIPTS)/pins.tcl $(PNR_DIR)/1_floorplan.odb
	$(call pnr_run,pins,2_pins)

$(PNR_DIR)/3_macros.odb: $(PNR_SCRIPTS)/macros.tcl $(PNR_DIR)/2_pins.odb
	$(call pnr_run,macros,3_macros)

$(PNR_DIR)/4_tapcell.odb: $(PNR_SCRIPTS)/tapcell.tcl $(PNR_DIR)/3_macros.odb
	$(call pnr_run,tapcell,4_tapcell)

$(PNR_DIR)/5_pdn.odb: $(PNR_SCRIPTS)/pdn.tcl $(PNR_DIR)/4_tapcell.odb
	$(call pnr_run,pdn,5_pdn)

$(PNR_DIR)/6_scan_swap.odb: $(PNR_SCRIPTS)/scan_swap.tcl $(PNR_DIR)/5_pdn.odb
	$(call pnr_run,scan_swap,6_scan_swap)

$(PNR_DIR)/7_place.odb: $(PNR_SCRIPTS)/place.tcl $(PNR_DIR)/6_scan_swap.odb $(PNR_VIEWS) $(PNR_SDC)
	$(call pnr_run,place,7_place)

$(PNR_DIR)/8_scan_stitch.odb: $(PNR_SCRIPTS)/scan_stitch.tcl $(PNR_DIR)/7_place.odb $(wildcard rtl/*.sv)
	$(call pnr_run,scan_stitch,8_scan_stitch)

# ------------------------------------------------------------------------------
# Placed timing, both modes at SS and FF
# ------------------------------------------------------------------------------

PNR_TIMING := $(foreach mode,func shift,$(foreach corner,ss ff,$(PNR_DIR)/reports/timing_$(mode)_$(corner).summary))

place_timing: $(PNR_TIMING)
	@cat $(PNR_TIMING)

$(PNR_DIR)/reports/timing_%.summary: $(PNR_SCRIPTS)/timing.tcl $(PNR_DIR)/8_scan_stitch.odb $(PNR_VIEWS) $(PNR_SDC)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	PNR_MODE=$$mode PNR_CORNER=$$(echo $$corner | tr a-z A-Z) \
	    openroad -no_init -threads $(PNR_THREADS) -exit $(PNR_SCRIPTS)/timing.tcl \
	    > $(PNR_LOGS)/9_timing_$*.log 2>&1 || { tail -n 20 $(PNR_LOGS)/9_timing_$*.log; exit 1; }

# ------------------------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------------------------

check_floorplan: $(PNR_DIR)/8_scan_stitch.odb
	openroad -no_init -exit scripts/check_floorplan.tcl

# The case holds a settings file with signals allowed on M8. The check must
# fail on it, and for that reason.
check_floorplan_case: $(PNR_DIR)/8_scan_stitch.odb
	mkdir -p $(PNR_LOGS)
	if CHECK_SETTINGS=tests/cases/check_floorplan_signal_m8.tcl \
	        openroad -no_init -exit scripts/check_floorplan.tcl > $(PNR_LOGS)/check_floorplan_case.log 2>&1; then \
	    echo "check_floorplan passed a bad settings file"; exit 1; \
	fi
	grep '^MISS  settings: signals on M1 to M7' $(PNR_LOGS)/check_floorplan_case.log
	@echo "check_floorplan fails on tests/cases/check_floorplan_signal_m8.tcl as it should"
