# ==============================================================================
# check_floorplan_signal_m8.tcl: settings with signals up to M8
# ==============================================================================

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

set threads              8

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set core_utilization     0.54
set core_aspect          1.3
set place_site           asap7sc7p5t
set frozen_core_width    189.216
set frozen_core_height   145.260

# 2.16 um is the least common multiple of the row (0.27), the M2 followpin
# pitch (0.54) and the M4 track (0.048), so rows, rails and macro pins line up
# with a macro placed flush with the core's bottom edge.
set core_margin          4.32

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pins_north           {prim_*}
set pins_south           {axi_*}
set pins_west            {apb_* core_clk core_rst_n apb_pclk apb_presetn scan_* done_*}
set pins_east            {}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macro_wcb            fakeram_256x128
set macro_summary        fakeregfile_128x64
set macro_wcb_wrapper    vbin_sram_wcb
set macro_halo           2.16

# Rows kept under the write-combining macros for the AXI port registers and
# the routes to the south pins, which would otherwise lie behind the macros.
# Over 14 um, so the rows get taps; a multiple of 2.16 um keeps the grid.
set wcb_band             17.28
set channel_wcb          14.688
set channel_summary      10.8
set macro_grid_x         0.432
set macro_grid_y         0.048

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

set tap_cell             TAPCELL_ASAP7_75t_R
set tap_distance         25

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density        0.60
set place_timing_driven  1
set port_buffer          BUFx4_ASAP7_75t_R
set setup_margin         0.0

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

set hold_margin          10
set scan_in_hold_margin  20
set hold_buffer_percent  40

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chains          16
set scan_chain_apb       15
set sync_modules         {vbin_sync_2ff vbin_reset_sync}
set sync_first_register  meta

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set signal_layers        {M2 M8}
set clock_layers         {M5 M6}
set supply_top_layer     M9
