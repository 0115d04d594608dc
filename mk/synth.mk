# ==============================================================================
# synth.mk: kit lists, macro views and synthesis
# ==============================================================================

FLOW_HOME     ?= /opt/orfs/flow
KIT_DIR       := $(BUILD)/kit
VIEWS_DIR     := $(BUILD)/views
SYNTH_DIR     := $(BUILD)/synth
SYNTH_THREADS ?= 4
LANES         ?= 1

RTL_LIST      := $(BUILD)/stamps/rtl_files.txt
RTL_SOURCES   := $(wildcard rtl/*.sv) $(RTL_LIST)
MACRO_VIEWS   := $(VIEWS_DIR)/fakeram_256x128.lib $(VIEWS_DIR)/fakeregfile_128x64.lib
SYNTH_INPUTS  := $(KIT_DIR)/kit.mk $(MACRO_VIEWS) $(RTL_SOURCES) flow/config.mk \
                 flow/synth/synth.tcl constraints/vanikoro_bin_func.sdc

.PHONY: kit views synth synth-report lanes-sizing FORCE

# ------------------------------------------------------------------------------
# RTL file list
# ------------------------------------------------------------------------------

# Rewritten only when design.json's list of RTL files changes, so that an edit
# of the bench entries does not start a synthesis.
$(RTL_LIST): FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ------------------------------------------------------------------------------
# Kit lists and macro views
# ------------------------------------------------------------------------------

kit: $(KIT_DIR)/kit.mk

$(KIT_DIR)/kit.mk: flow/setup_kit.tcl
	tclsh flow/setup_kit.tcl $(KIT_DIR)

views: $(MACRO_VIEWS)

$(MACRO_VIEWS) &: flow/views/derive_macro_views.tcl
	tclsh flow/views/derive_macro_views.tcl $(VIEWS_DIR)
	printf 'read_liberty %s\n' $(MACRO_VIEWS) > $(VIEWS_DIR)/read_views.tcl
	sta -no_init -exit $(VIEWS_DIR)/read_views.tcl > $(VIEWS_DIR)/read_views.log

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The platform sets DONT_USE_CELLS with '=', so only the command line overrides it.
# $(1): ORFS work folder, $(2): number of lanes
define orfs_synth
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(abspath $(1)) \
	    KIT_DIR=$(abspath $(KIT_DIR)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	    NUM_CORES=$(SYNTH_THREADS) LANES=$(2) \
	    DONT_USE_CELLS="$$(tr '\n' ' ' < $(KIT_DIR)/dont_use.txt)" \
	    synth
endef

ORFS_RESULTS = $(1)/results/asap7/vanikoro_bin/base

synth: $(SYNTH_DIR)/vanikoro_bin.v

$(SYNTH_DIR)/vanikoro_bin.v: $(SYNTH_INPUTS)
	rm -rf $(SYNTH_DIR)/orfs
	$(call orfs_synth,$(SYNTH_DIR)/orfs,$(LANES))
	cp $(call ORFS_RESULTS,$(SYNTH_DIR)/orfs)/1_2_yosys.v $@

synth-report: $(SYNTH_DIR)/report.txt

$(SYNTH_DIR)/report.txt: $(SYNTH_DIR)/vanikoro_bin.v flow/synth/report_synth.tcl
	NETLIST=$< KIT_DIR=$(KIT_DIR) VIEWS_DIR=$(VIEWS_DIR) \
	    sta -no_init -threads $(SYNTH_THREADS) -exit flow/synth/report_synth.tcl > $@.tmp
	mv $@.tmp $@
	cat $@

# ------------------------------------------------------------------------------
# LANES sizing
# ------------------------------------------------------------------------------

SIZING_LANES := 1 2 3

.PRECIOUS: $(BUILD)/synth_lanes%/vanikoro_bin.v

$(BUILD)/synth_lanes%/vanikoro_bin.v: $(SYNTH_INPUTS)
	rm -rf $(BUILD)/synth_lanes$*/orfs
	$(call orfs_synth,$(BUILD)/synth_lanes$*/orfs,$*)
	cp $(call ORFS_RESULTS,$(BUILD)/synth_lanes$*/orfs)/1_2_yosys.v $@

$(BUILD)/synth_lanes%/report.txt: $(BUILD)/synth_lanes%/vanikoro_bin.v flow/synth/report_synth.tcl
	NETLIST=$< KIT_DIR=$(KIT_DIR) VIEWS_DIR=$(VIEWS_DIR) \
	    sta -no_init -threads 1 -exit flow/synth/report_synth.tcl > $@.tmp
	mv $@.tmp $@

lanes-sizing: $(foreach n,$(SIZING_LANES),$(BUILD)/synth_lanes$(n)/report.txt)
	@printf 'lanes,logic_cells,all_cells,cell_area_um2,setup_wns_ps\n' > $(SYNTH_DIR)/lanes_sizing.csv
	@for n in $(SIZING_LANES); do \
	    awk -v n=$$n '/^(logic_cells|all_cells|cell_area_um2|setup_wns_ps) / {value[$$1] = $$2} \
	        END {if (length(value) != 4) exit 1; \
	             printf "%s,%s,%s,%s,%s\n", n, value["logic_cells"], value["all_cells"], \
	                 value["cell_area_um2"], value["setup_wns_ps"]}' \
	        $(BUILD)/synth_lanes$$n/report.txt >> $(SYNTH_DIR)/lanes_sizing.csv; \
	done
	cat $(SYNTH_DIR)/lanes_sizing.csv
	@awk -F, 'NR > 1 {gap = $$2 - 50000; gap = gap < 0 ? -gap : gap; \
	    if (best == "" || gap < least) {best = $$1; least = gap}} \
	    END {printf "nearest 50000 logic cells: LANES = %s\n", best}' $(SYNTH_DIR)/lanes_sizing.csv
