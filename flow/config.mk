# ==============================================================================
# config.mk: ORFS design configuration of vanikoro_bin
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
KIT_DIR      ?= $(PROJECT_ROOT)/build/kit
VIEWS_DIR    ?= $(PROJECT_ROOT)/build/views

include $(KIT_DIR)/kit.mk

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME        = vanikoro_bin
export PLATFORM           = asap7

RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                     $(PROJECT_ROOT)/design.json)
ifeq ($(strip $(RTL_FILES)),)
  $(error no RTL files listed in $(PROJECT_ROOT)/design.json)
endif

LANES ?= 1

export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/vanikoro_bin_func.sdc

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first flavour of the kit lists is the platform's primary one, which
# gives the tie cells, fillers and taps. The platform would add the other
# flavours' Liberty a second time, so the lists are set here whole.
export ASAP7_USE_VT       = $(firstword $(KIT_VT))
export WC_NLDM_LIB_FILES  = $(KIT_LIBS_SS)
export TC_NLDM_LIB_FILES  = $(KIT_LIBS_TT)
export BC_NLDM_LIB_FILES  = $(KIT_LIBS_FF)
export ADDITIONAL_LEFS    = $(wordlist 2,$(words $(KIT_CELL_LEFS)),$(KIT_CELL_LEFS)) $(KIT_MACRO_LEFS)
export ADDITIONAL_GDS     = $(wordlist 2,$(words $(KIT_GDS)),$(KIT_GDS))
export ADDITIONAL_LIBS    = $(VIEWS_DIR)/fakeram_256x128.lib $(VIEWS_DIR)/fakeregfile_128x64.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export CORNER                 = WC
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(PROJECT_ROOT)/flow/synth/synth.tcl
export SYNTH_HIERARCHICAL     = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ABC_AREA               = 1
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export CLOCK_GATE_CELL        = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS   = 4
