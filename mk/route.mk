# ==============================================================================
# route.mk: clock tree, routing, fill and GDS
# ==============================================================================

ROUTE_DIR     := $(BUILD)/pnr
ROUTE_LOGS    := $(ROUTE_DIR)/logs
ROUTE_THREADS := 8
ROUTE_SCRIPTS := flow/pnr
ROUTE_COMMON  := $(ROUTE_SCRIPTS)/common.tcl $(ROUTE_SCRIPTS)/settings.tcl
ROUTE_SDC     := constraints/vanikoro_bin_func.sdc constraints/vanikoro_bin_shift.sdc
ROUTE_VIEWS   := $(BUILD)/views/fakeram_256x128.lib $(BUILD)/views/fakeregfile_128x64.lib
PYTHON_EXE    ?= python3

# Every stage runs in a fresh session, logs under build/pnr/logs and records
# its wall time beside the log.
# $(1): stage script, $(2): log name, $(3): environment settings, if any
define route_run
	mkdir -p $(ROUTE_LOGS)
	start=$$(date +%s); \
	$(3) openroad -no_init -threads $(ROUTE_THREADS) -exit $(ROUTE_SCRIPTS)/$(1).tcl \
	    > $(ROUTE_LOGS)/$(2).log 2>&1 || { tail -n 20 $(ROUTE_LOGS)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee $(ROUTE_LOGS)/$(2).time
	grep -E '^(Saved|\[ERROR|Error)' $(ROUTE_LOGS)/$(2).log || true
endef

.PHONY: cts groute droute eco hold_eco route_fix finish gds route clock_insertion clock_insertion_cts \
        clock_insertion_case

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

cts:    $(ROUTE_DIR)/9_cts.odb
groute: $(ROUTE_DIR)/10_groute.odb
droute: $(ROUTE_DIR)/11_droute.odb
eco:    $(ROUTE_DIR)/13_eco_route.odb
hold_eco: $(ROUTE_DIR)/15_hold_route.odb
route_fix: $(ROUTE_DIR)/16_route_fix.odb
finish: $(ROUTE_DIR)/final.odb
gds:    $(ROUTE_DIR)/final.gds
route:  gds clock_insertion

$(ROUTE_DIR)/9_cts.odb: $(ROUTE_SCRIPTS)/cts.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/8_scan_stitch.odb \
                        $(ROUTE_VIEWS) $(ROUTE_SDC)
	$(call route_run,cts,9_cts)

$(ROUTE_DIR)/10_groute.odb: $(ROUTE_SCRIPTS)/groute.tcl $(ROUTE_DIR)/9_cts.odb
	$(call route_run,groute,10_groute)

$(ROUTE_DIR)/11_droute.odb: $(ROUTE_SCRIPTS)/droute.tcl $(ROUTE_DIR)/10_groute.odb
	$(call route_run,droute,11_droute)

# Each routed database is extracted in a session of its own, which saves no
# database: extraction rewrites the wires in memory (extract.tcl)
$(ROUTE_DIR)/11_droute.spef: $(ROUTE_SCRIPTS)/extract.tcl $(ROUTE_DIR)/11_droute.odb
	$(call route_run,extract,11_extract,EXTRACT_STAGE=11_droute)

$(ROUTE_DIR)/12_eco.odb: $(ROUTE_SCRIPTS)/eco.tcl $(ROUTE_DIR)/11_droute.odb $(ROUTE_DIR)/11_droute.spef
	$(call route_run,eco,12_eco,ECO_FROM=11_droute ECO_TO=12_eco ECO_REPAIR=full)

# Every wire is routed again on the kept guides once the repair has changed
# anything (eco.tcl)
$(ROUTE_DIR)/13_eco_route.odb: $(ROUTE_SCRIPTS)/droute.tcl $(ROUTE_DIR)/12_eco.odb
	$(call route_run,droute,13_eco_route,DROUTE_FROM=12_eco DROUTE_TO=13_eco_route)

$(ROUTE_DIR)/13_eco_route.spef: $(ROUTE_SCRIPTS)/extract.tcl $(ROUTE_DIR)/13_eco_route.odb
	$(call route_run,extract,13_extract,EXTRACT_STAGE=13_eco_route)

# Hold on the extraction of the last route, repaired only where it misses
$(ROUTE_DIR)/14_hold_eco.odb: $(ROUTE_SCRIPTS)/eco.tcl $(ROUTE_DIR)/13_eco_route.odb $(ROUTE_DIR)/13_eco_route.spef
	$(call route_run,eco,14_hold_eco,ECO_FROM=13_eco_route ECO_TO=14_hold_eco ECO_REPAIR=hold)

# With no hold miss the database is routed already, and the router is not run
$(ROUTE_DIR)/15_hold_route.odb: $(ROUTE_SCRIPTS)/droute.tcl $(ROUTE_DIR)/14_hold_eco.odb
	mkdir -p $(ROUTE_LOGS)
	if grep -Eq '^nets with new pins +0$$' $(ROUTE_DIR)/reports/14_hold_eco.rpt; then \
	    cp $(ROUTE_DIR)/14_hold_eco.odb $@; \
	    echo "15_hold_route: no hold repair, nothing to route" | tee $(ROUTE_LOGS)/15_hold_route.log; \
	else \
	    DROUTE_FROM=14_hold_eco DROUTE_TO=15_hold_route \
	        openroad -no_init -threads $(ROUTE_THREADS) -exit $(ROUTE_SCRIPTS)/droute.tcl \
	        > $(ROUTE_LOGS)/15_hold_route.log 2>&1 || { tail -n 20 $(ROUTE_LOGS)/15_hold_route.log; exit 1; }; \
	fi
	grep -E '^(Saved|\[ERROR|Error|15_hold_route)' $(ROUTE_LOGS)/15_hold_route.log || true

# The router's checker over the whole block, and the nets at its markers
# routed again on a working copy (route_fix.sh, route_fix.tcl); the stage ends
# with a check. One round: most of the whole-block markers lie on the edges of
# the checker's own tiles (every 3.99 um) and come back after any route, so
# further rounds do not converge (runs/full_pass_5.rst).
FIX_ROUNDS := 1
$(ROUTE_DIR)/16_route_fix.odb: $(ROUTE_SCRIPTS)/route_fix.sh $(ROUTE_SCRIPTS)/route_fix.tcl $(ROUTE_DIR)/15_hold_route.odb
	bash $(ROUTE_SCRIPTS)/route_fix.sh $(ROUTE_DIR) $(ROUTE_THREADS) $(FIX_ROUNDS)

$(ROUTE_DIR)/final.odb: $(ROUTE_SCRIPTS)/finish.tcl $(ROUTE_DIR)/16_route_fix.odb
	$(call route_run,finish,17_finish)

$(ROUTE_DIR)/final.gds: $(ROUTE_SCRIPTS)/gds.py $(ROUTE_DIR)/final.odb $(BUILD)/kit/kit.tcl
	$(PYTHON_EXE) $(ROUTE_SCRIPTS)/gds.py $(ROUTE_DIR) $(BUILD)/kit/kit.tcl \
	    > $(ROUTE_LOGS)/18_gds.log 2>&1 || { tail -n 20 $(ROUTE_LOGS)/18_gds.log; exit 1; }
	tail -n 3 $(ROUTE_LOGS)/18_gds.log

# ------------------------------------------------------------------------------
# Clock insertion delay, one session a corner
# ------------------------------------------------------------------------------

INSERTION_LIMIT ?= 350

# Both corners are always measured, and the target fails if either misses.
# $(1): stage database, $(2): limit in ps
define insertion_run
	mkdir -p $(ROUTE_LOGS)
	status=0; \
	for corner in SS FF; do \
	    log=$(ROUTE_LOGS)/insertion_$(1)_$$corner.log; \
	    INSERTION_STAGE=$(1) INSERTION_CORNER=$$corner INSERTION_LIMIT=$(2) \
	        openroad -no_init -threads $(ROUTE_THREADS) -exit scripts/clock_insertion.tcl \
	        > $$log 2>&1 || status=1; \
	    tail -n 1 $$log; \
	done; \
	exit $$status
endef

clock_insertion: $(ROUTE_DIR)/final.odb scripts/clock_insertion.tcl
	$(call insertion_run,final,$(INSERTION_LIMIT))

clock_insertion_cts: $(ROUTE_DIR)/9_cts.odb scripts/clock_insertion.tcl
	$(call insertion_run,9_cts,$(INSERTION_LIMIT))

# The check must fail, and say so, once the limit is set below the tree's
# slowest sink at FF.
clock_insertion_case: $(ROUTE_DIR)/9_cts.odb scripts/clock_insertion.tcl
	mkdir -p $(ROUTE_LOGS)
	if INSERTION_STAGE=9_cts INSERTION_CORNER=FF INSERTION_LIMIT=200 \
	        openroad -no_init -threads $(ROUTE_THREADS) -exit scripts/clock_insertion.tcl \
	        > $(ROUTE_LOGS)/insertion_case.log 2>&1; then \
	    echo "clock_insertion passed a limit of 200 ps"; exit 1; \
	fi
	grep '^FAIL  clock insertion' $(ROUTE_LOGS)/insertion_case.log
	@echo "clock_insertion fails with a 200 ps limit as it should"
