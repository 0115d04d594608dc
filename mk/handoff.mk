# ==============================================================================
# handoff.mk: hand-off views for chip integration
# ==============================================================================

HANDOFF_PNR       ?= $(BUILD)/pnr
HANDOFF_DIR       := $(BUILD)/handoff
HANDOFF_LOGS      := $(HANDOFF_DIR)/logs
HANDOFF_THREADS   := 8
HANDOFF_SCRIPTS   := flow/handoff
HANDOFF_COMMON    := $(HANDOFF_SCRIPTS)/handoff.tcl flow/pnr/common.tcl flow/pnr/settings.tcl \
                     $(BUILD)/kit/kit.mk
HANDOFF_VIEWS     := $(BUILD)/views/fakeram_256x128.lib $(BUILD)/views/fakeregfile_128x64.lib
HANDOFF_DB        := $(HANDOFF_PNR)/final.odb
HANDOFF_SPEF      := $(HANDOFF_PNR)/final.spef
HANDOFF_GDS       := $(HANDOFF_PNR)/final.gds
HANDOFF_MODEL_SDC := $(HANDOFF_DIR)/work/vanikoro_bin_func_model.sdc
HANDOFF_CORNERS   := ss tt ff
HANDOFF_MODES     := func shift

HANDOFF_ENV := PNR_DIR=$(HANDOFF_PNR) PNR_KIT=$(BUILD)/kit/kit.tcl PNR_VIEWS=$(BUILD)/views \
               HANDOFF_DIR=$(HANDOFF_DIR)

HANDOFF_LEF     := $(HANDOFF_DIR)/lef/vanikoro_bin.lef
HANDOFF_LIBS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/vanikoro_bin_$(corner).lib)
HANDOFF_NETLIST := $(HANDOFF_DIR)/netlist/vanikoro_bin.v $(HANDOFF_DIR)/netlist/vanikoro_bin_lvs.v
HANDOFF_FILES   := $(HANDOFF_DIR)/gds/vanikoro_bin.gds $(HANDOFF_LEF) $(HANDOFF_DIR)/lef/pins.rst \
                   $(HANDOFF_LIBS) $(HANDOFF_NETLIST) \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/vanikoro_bin_$(corner).spef) \
                   $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/vanikoro_bin_$(mode).sdc \
                                                   $(HANDOFF_DIR)/sdc/vanikoro_bin_$(mode)_final.sdc)

# Every job runs in a fresh session and logs under build/handoff/logs
# $(1): script, $(2): log name, $(3): environment settings, if any
define handoff_run
	mkdir -p $(HANDOFF_LOGS)
	start=$$(date +%s); \
	$(HANDOFF_ENV) $(3) openroad -no_init -threads $(HANDOFF_THREADS) -exit $(HANDOFF_SCRIPTS)/$(1).tcl \
	    > $(HANDOFF_LOGS)/$(2).log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s"
endef

.PHONY: handoff handoff_views handoff_lef_case handoff_pg_case

# ------------------------------------------------------------------------------
# All views
# ------------------------------------------------------------------------------

handoff: $(HANDOFF_FILES)
	@grep '^check_lef' $(HANDOFF_LOGS)/check_lef.log
	@for view in $(HANDOFF_LEF) $(HANDOFF_LIBS); do \
	    if cmp -s $$view views/$$(basename $$view); then state=equal; else state=differs; fi; \
	    echo "views/$$(basename $$view): $$state"; \
	done

# Copies the built LEF and Liberty models over the committed ones
handoff_views: $(HANDOFF_LEF) $(HANDOFF_LIBS)
	cp $^ views/

# The finish stage writes the SPEF with the final database, so it has no rule
# of its own
$(HANDOFF_SPEF): $(HANDOFF_DB) ;

# ------------------------------------------------------------------------------
# GDS and parasitics
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/gds/vanikoro_bin.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

# The kit has one set of extraction rules, so every sign-off corner gets the
# same parasitics under its own name.
$(HANDOFF_DIR)/spef/vanikoro_bin_%.spef: $(HANDOFF_SPEF)
	mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

$(HANDOFF_LEF): $(HANDOFF_SCRIPTS)/lef.tcl $(HANDOFF_SCRIPTS)/check_lef.tcl $(HANDOFF_COMMON) $(HANDOFF_DB)
	$(call handoff_run,lef,lef)
	$(HANDOFF_ENV) openroad -no_init -exit $(HANDOFF_SCRIPTS)/check_lef.tcl \
	    > $(HANDOFF_LOGS)/check_lef.log 2>&1 || { grep -E '^(MISS|check_lef|Error)' $(HANDOFF_LOGS)/check_lef.log; rm -f $@; exit 1; }
	grep '^check_lef' $(HANDOFF_LOGS)/check_lef.log

$(HANDOFF_DIR)/lef/pins.rst: scripts/lef_pins.tcl $(HANDOFF_LEF)
	tclsh scripts/lef_pins.tcl $(HANDOFF_LEF) > $@.tmp
	mv $@.tmp $@

# The check must fail on an abstract whose supply pins lack their M8 shapes
handoff_lef_case: $(HANDOFF_LEF)
	mkdir -p $(HANDOFF_DIR)/work
	awk '/^      LAYER M8 ;/ { skip = 1; next } skip && /^ +RECT/ { next } { skip = 0; print }' \
	    $(HANDOFF_LEF) > $(HANDOFF_DIR)/work/vanikoro_bin_no_m8.lef
	if $(HANDOFF_ENV) HANDOFF_LEF=$(HANDOFF_DIR)/work/vanikoro_bin_no_m8.lef \
	        openroad -no_init -exit $(HANDOFF_SCRIPTS)/check_lef.tcl > $(HANDOFF_LOGS)/check_lef_case.log 2>&1; then \
	    echo "check_lef passed an abstract without M8 supply pins"; exit 1; \
	fi
	grep -E '^(MISS  V(DD|SS) has no shape on M8|check_lef)' $(HANDOFF_LOGS)/check_lef_case.log
	@echo "check_lef fails on an abstract without M8 supply pins as it should"

# ------------------------------------------------------------------------------
# Timing models, one session a corner
# ------------------------------------------------------------------------------

# The input driving cell is left out of the model constraints
$(HANDOFF_MODEL_SDC): constraints/vanikoro_bin_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	if grep -n 'set_driving_cell' $@; then echo "a driving cell is left in $@"; rm -f $@; exit 1; fi

$(HANDOFF_DIR)/lib/vanikoro_bin_%.lib: $(HANDOFF_SCRIPTS)/liberty.tcl $(HANDOFF_SCRIPTS)/pg_pins.tcl \
                                       $(HANDOFF_COMMON) $(HANDOFF_VIEWS) \
                                       $(HANDOFF_DB) $(HANDOFF_SPEF) $(HANDOFF_MODEL_SDC)
	$(call handoff_run,liberty,liberty_$*,HANDOFF_CORNER=$$(echo $* | tr a-z A-Z))

# The supply pin step must fail on a model without a cell group. The input is
# the committed SS model cut before its cell, without header and voltage maps.
handoff_pg_case: $(HANDOFF_SCRIPTS)/pg_pins.tcl $(BUILD)/kit/kit.mk
	mkdir -p $(HANDOFF_DIR)/work $(HANDOFF_LOGS)
	awk '/^\/\*/ || /voltage_map/ { next } /^ +cell *\(/ { exit } { print } END { print "}" }' \
	    views/vanikoro_bin_ss.lib > $(HANDOFF_DIR)/work/vanikoro_bin_no_cell.lib
	if tclsh $(HANDOFF_SCRIPTS)/pg_pins.tcl $(BUILD)/kit/kit.tcl SS $(HANDOFF_DIR)/work/vanikoro_bin_no_cell.lib \
	        > $(HANDOFF_LOGS)/pg_pins_case.log 2>&1; then \
	    echo "pg_pins passed a model without a cell group"; exit 1; \
	fi
	grep '^pg_pins: .* has no cell group$$' $(HANDOFF_LOGS)/pg_pins_case.log
	@echo "pg_pins fails on a model without a cell group as it should"

# ------------------------------------------------------------------------------
# Netlists and constraints
# ------------------------------------------------------------------------------

$(HANDOFF_NETLIST) &: $(HANDOFF_SCRIPTS)/netlist.tcl $(HANDOFF_COMMON) $(HANDOFF_DB)
	$(call handoff_run,netlist,netlist)

$(HANDOFF_DIR)/sdc/vanikoro_bin_%_final.sdc: $(HANDOFF_SCRIPTS)/sdc.tcl $(HANDOFF_COMMON) $(HANDOFF_VIEWS) \
                                             $(HANDOFF_DB) $(HANDOFF_SPEF) constraints/vanikoro_bin_%.sdc
	$(call handoff_run,sdc,sdc_$*,HANDOFF_MODE=$*)

$(HANDOFF_DIR)/sdc/vanikoro_bin_%.sdc: constraints/vanikoro_bin_%.sdc
	mkdir -p $(@D)
	cp $< $@
