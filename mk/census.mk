# ==============================================================================
# census.mk: hold buffer census of the final database
# ==============================================================================

CENSUS_PNR    ?= $(BUILD)/pnr
CENSUS_DIR    := $(BUILD)/census
CENSUS_LOGS   := $(CENSUS_DIR)/logs
CENSUS_SCRIPT := scripts/hold_census.tcl
CENSUS_STAGES := cts=9_cts groute=10_groute routed=12_eco hold_routed=14_hold_eco
CENSUS_ENV    := PNR_DIR=$(CENSUS_PNR) CENSUS_DB=$(CENSUS_PNR)/final.odb CENSUS_SPEF=$(CENSUS_PNR)/final.spef

.PHONY: hold_census hold_census_case

# The hold buffers of each stage's database, by name, give the stage that
# added each buffer of the final one
$(CENSUS_DIR)/names_%.txt: $(CENSUS_SCRIPT) $(CENSUS_PNR)/%.odb
	mkdir -p $(CENSUS_LOGS)
	PNR_DIR=$(CENSUS_PNR) CENSUS_DB=$(CENSUS_PNR)/$*.odb CENSUS_LIST_ONLY=1 CENSUS_OUTPUT=$@ \
	    openroad -no_init -threads 1 -exit $(CENSUS_SCRIPT) > $(CENSUS_LOGS)/names_$*.log 2>&1 \
	    || { tail -n 5 $(CENSUS_LOGS)/names_$*.log; exit 1; }

# One session a corner
$(CENSUS_DIR)/final_%.buffers: $(CENSUS_SCRIPT) flow/pnr/common.tcl flow/pnr/settings.tcl \
                               constraints/vanikoro_bin_func.sdc $(CENSUS_PNR)/final.odb $(CENSUS_PNR)/final.spef
	mkdir -p $(CENSUS_LOGS)
	$(CENSUS_ENV) CENSUS_CORNER=$$(echo $* | tr a-z A-Z) CENSUS_OUTPUT=$(CENSUS_DIR)/final_$* \
	    openroad -no_init -threads 4 -exit $(CENSUS_SCRIPT) > $(CENSUS_LOGS)/final_$*.log 2>&1 \
	    || { tail -n 5 $(CENSUS_LOGS)/final_$*.log; exit 1; }

$(CENSUS_DIR)/census.rst: scripts/hold_census.py $(CENSUS_DIR)/final_ss.buffers $(CENSUS_DIR)/final_ff.buffers \
                          $(foreach stage,$(CENSUS_STAGES),$(CENSUS_DIR)/names_$(lastword $(subst =, ,$(stage))).txt)
	python3 scripts/hold_census.py \
	    $(foreach stage,$(CENSUS_STAGES),--stage $(firstword $(subst =, ,$(stage)))=$(CENSUS_DIR)/names_$(lastword $(subst =, ,$(stage))).txt) \
	    --slow $(CENSUS_DIR)/final_ss --fast $(CENSUS_DIR)/final_ff > $@.tmp
	mv $@.tmp $@
	head -n 1 $@

hold_census: $(CENSUS_DIR)/census.rst

# The census must fail on a database without hold buffers, and the tables
# must not be written from a census file with a short line or from unit-pair
# runs that name no macro pin
hold_census_case: $(CENSUS_PNR)/8_scan_stitch.odb
	mkdir -p $(CENSUS_DIR)/case
	if PNR_DIR=$(CENSUS_PNR) CENSUS_DB=$< CENSUS_LIST_ONLY=1 CENSUS_OUTPUT=$(CENSUS_DIR)/case/names_stitch.txt \
	        openroad -no_init -threads 1 -exit $(CENSUS_SCRIPT) > $(CENSUS_DIR)/case/stitch.log 2>&1; then \
	    echo "hold_census.tcl passed a database without hold buffers"; exit 1; \
	fi
	grep 'Error: no instance of .* matches' $(CENSUS_DIR)/case/stitch.log
	printf 'hold1\tdata\tport>u_prim_in\t19.4\n' > $(CENSUS_DIR)/case/short.buffers
	cp $(CENSUS_DIR)/case/short.buffers $(CENSUS_DIR)/case/short_ff.buffers
	printf 'hold1\n' > $(CENSUS_DIR)/case/names.txt
	if python3 scripts/hold_census.py --stage cts=$(CENSUS_DIR)/case/names.txt \
	        --slow $(CENSUS_DIR)/case/short --fast $(CENSUS_DIR)/case/short_ff \
	        > $(CENSUS_DIR)/case/case.log 2>&1; then \
	    echo "hold_census.py passed a census file with a short line"; exit 1; \
	fi
	grep 'hold_census: FAIL .*: 4 fields, expected 10' $(CENSUS_DIR)/case/case.log
	printf 'hold1\tdata\tport>u_prim_in\t19.4\t-\t178.0\tport\tclock_free\tprim_data[0]\tu_prim_in.entry[0]/D\n' \
	    > $(CENSUS_DIR)/case/nomacro.buffers
	cp $(CENSUS_DIR)/case/nomacro.buffers $(CENSUS_DIR)/case/nomacro_ff.buffers
	printf '%s\tport\tu_prim_in\t1\t19.4\t-\t178.0\tprim_data[0]\tu_prim_in.entry[0]/D\n' setup hold \
	    | tee $(CENSUS_DIR)/case/nomacro.pairs > $(CENSUS_DIR)/case/nomacro_ff.pairs
	if python3 scripts/hold_census.py --stage cts=$(CENSUS_DIR)/case/names.txt \
	        --slow $(CENSUS_DIR)/case/nomacro --fast $(CENSUS_DIR)/case/nomacro_ff \
	        > $(CENSUS_DIR)/case/nomacro.log 2>&1; then \
	    echo "hold_census.py passed unit-pair runs that name no macro pin"; exit 1; \
	fi
	grep 'hold_census: FAIL the unit-pair runs name no macro pin' $(CENSUS_DIR)/case/nomacro.log
	@echo "hold_census.py fails on a short census line and on runs without macro pins as it should"
