# ==============================================================================
# synth.tcl: flat Yosys synthesis with register clock gates
# ==============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl

read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ------------------------------------------------------------------------------
# Library guard
# ------------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
  if { [string match *SLVT* [file tail $lib]] } {
    error "SLVT library $lib in LIB_FILES"
  }
}

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args

# Stop on register arrays that should have been macros
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print

# Flops take the name of the register they hold
yosys rename -wire t:*DFF*
opt -purge

# ------------------------------------------------------------------------------
# Clock gates and flops
# ------------------------------------------------------------------------------

techmap -map $::env(LATCH_MAP_FILE)

# SE is tied low here and moved to scan_en when the flops are swapped for scan
# flops. An ICG has the area of about three enable multiplexers, so groups
# under CLOCK_GATE_MIN_FLOPS keep their multiplexers.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

setundef -zero
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ------------------------------------------------------------------------------
# Checks and netlist
# ------------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args

check -assert -mapped
select -assert-none t:*_ASAP7_75t_SL

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
