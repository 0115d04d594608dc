# ==============================================================================
# checks.mk: checks of the placed database run in CI
# ==============================================================================

CHECK_STAGE := 8_scan_stitch

.PHONY: check_placed check_placed_case

# Constraints of both modes, macros and supplies
check_placed: $(BUILD)/pnr/$(CHECK_STAGE).odb
	for mode in func shift; do \
	    PNR_MODE=$$mode PNR_CHECK_STAGE=$(CHECK_STAGE) \
	        openroad -no_init -threads 4 -exit flow/pnr/check_placed.tcl \
	        > $(BUILD)/pnr/logs/check_placed_$$mode.log 2>&1 \
	        || { grep -E '^(MISS|check_placed|Error)' $(BUILD)/pnr/logs/check_placed_$$mode.log; exit 1; }; \
	    grep -E '^check_placed' $(BUILD)/pnr/logs/check_placed_$$mode.log; \
	done

# A constraint file with a pattern that matches nothing and a lost clock must fail
check_placed_case: $(BUILD)/pnr/$(CHECK_STAGE).odb
	if PNR_MODE=func PNR_CHECK_STAGE=$(CHECK_STAGE) PNR_SDC_FUNC=tests/cases/check_placed_bad_func.sdc \
	        openroad -no_init -threads 4 -exit flow/pnr/check_placed.tcl \
	        > $(BUILD)/pnr/logs/check_placed_case.log 2>&1; then \
	    echo "check_placed passed its failing case"; exit 1; \
	fi
	grep -q "axi_no_such_port' not found" $(BUILD)/pnr/logs/check_placed_case.log
	grep -q "unconstrained endpoints" $(BUILD)/pnr/logs/check_placed_case.log
	echo "check_placed fails on its case as it should"
