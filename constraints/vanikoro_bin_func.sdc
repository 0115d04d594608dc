# ==============================================================================
# vanikoro_bin_func.sdc: functional mode constraints, in ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 1111  [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is off, so every clock gate follows its enable and every scan
# flop takes D
set_case_analysis 0 [get_ports scan_en]

# With SE held at 0 a scan flop never captures SI, but the kit's SDFH views
# carry SI setup and hold arcs without a 'when' on SE, so the shift paths would
# be timed at the functional period. Scan flops exist only after the scan swap.
set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
if {[llength $scan_flops]} {
    set_false_path -to [get_pins -of_objects $scan_flops -filter "name == SI"]
}

# The lockup latches (scan_lockup_*) on chain links between clock roots stay
# timed as ordinary endpoints in this mode. Each stands beside its launch flop
# on the same leaf net, and its output reaches only an SI pin, which the false
# path above covers.

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, which serves every corner
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# core_clk interfaces
# ------------------------------------------------------------------------------

set core_arrival [at_mean_arrival core_clk]

# Primitive link
set_input_delay  {*}$core_arrival -max 445 [get_ports {prim_valid prim_data*}]
set_input_delay  {*}$core_arrival -min 0   [get_ports {prim_valid prim_data*}]
set_output_delay {*}$core_arrival -max 445 [get_ports prim_ready]
set_output_delay {*}$core_arrival -min 0   [get_ports prim_ready]

# AXI4 write master and batch-done handshake
set axi_inputs  [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid done_ready}]
set axi_outputs [get_ports {axi_awaddr* axi_awlen* axi_awvalid axi_wdata* axi_wlast axi_wvalid
                            axi_bready done_valid done_slot done_bytes* done_order done_overflow
                            done_axi_error}]
set_input_delay  {*}$core_arrival -max 555 $axi_inputs
set_input_delay  {*}$core_arrival -min 0   $axi_inputs
set_output_delay {*}$core_arrival -max 555 $axi_outputs
set_output_delay {*}$core_arrival -min 0   $axi_outputs

# Scan chains 0 to 14 and the scan enable, idle in this mode
set core_scan_in  [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  [get_ports scan_in\[$chain\]]
    lappend core_scan_out [get_ports scan_out\[$chain\]]
}
set_input_delay  {*}$core_arrival -max [expr {0.4 * 1111}] $core_scan_in
set_input_delay  {*}$core_arrival -min 0                   $core_scan_in
set_output_delay {*}$core_arrival -max [expr {0.4 * 1111}] $core_scan_out
set_output_delay {*}$core_arrival -min 0                   $core_scan_out

# ------------------------------------------------------------------------------
# apb_pclk interfaces
# ------------------------------------------------------------------------------

set apb_arrival [at_mean_arrival apb_pclk]

# APB register file
set apb_inputs  [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb_arrival -max 4000 $apb_inputs
set_input_delay  {*}$apb_arrival -min 0    $apb_inputs
set_output_delay {*}$apb_arrival -max 4000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0    $apb_outputs

# Scan chain 15
set_input_delay  {*}$apb_arrival -max [expr {0.4 * 10000}] [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_arrival -min 0                    [get_ports {scan_in[15]}]
set_output_delay {*}$apb_arrival -max [expr {0.4 * 10000}] [get_ports {scan_out[15]}]
set_output_delay {*}$apb_arrival -min 0                    [get_ports {scan_out[15]}]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Each reset port reaches only the asynchronous pins of its two-flop reset
# synchronizer, which releases on its own clock. Assertion is asynchronous,
# so no hold check applies, and one core period bounds the route.
set reset_ports [get_ports {core_rst_n apb_presetn}]
set_max_delay 1111 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# CTRL.ENABLE enters the core through the two-flop synchronizer u_enable_sync.
# The bound keeps its route within one core period.
set enable_sync [get_cells u_enable_sync.meta*]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks apb_pclk] -to $enable_sync
set_false_path -hold -from [get_clocks apb_pclk] -to $enable_sync

# SCREEN, STREAM_LINES and the base registers are sampled by the batch
# controller only at a batch start, which follows the synchronized ENABLE, and
# software changes them only while ENABLE is 0 and IDLE reads 1. Bounding them
# like ENABLE keeps every bit settled before the synchronized ENABLE can rise.
set config_registers [get_cells {u_apb_regs.cfg_last_* u_apb_regs.cfg_stream_*
                                 u_apb_regs.cfg_summary_*}]
set_max_delay 1111 -ignore_clock_latency -from $config_registers -to [get_clocks core_clk]
set_false_path -hold -from $config_registers -to [get_clocks core_clk]

# IDLE and the Gray-coded BATCHES count return through the two-flop
# synchronizers of the APB domain. The count steps at most once a core cycle,
# so a bound of one core period keeps two successive Gray values from meeting
# at one sample.
set status_sync [get_cells {u_apb_regs.u_sync_idle.meta* u_apb_regs.u_sync_batches.meta*}]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to $status_sync
set_false_path -hold -from [get_clocks core_clk] -to $status_sync
