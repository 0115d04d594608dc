# ==============================================================================
# vanikoro_bin.limits.toml: sign-off limits of the Vanikoro-BIN binner
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                  # ceiling, twice the planned 50,000 cells

[limits]
ir_drop_pct = 3                 # per rail

[routing]
top_layer        = "M7"         # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power.macro_mw]
fakeregfile_128x64 = 1.2        # summary banks
fakeram_256x128    = 2.5        # write-combining buffer

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.111          # 900 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = ["apb_pclk"]
modes          = ["func"]
period_ns      = 10.0           # 100 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = ["core_clk", "apb_pclk"]
modes          = ["shift"]
period_ns      = 10.0           # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name      = ["prim_*"]          # primitive link, setup unit adjoins
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["axi_*", "done_*"] # AXI4 write master and batch-done handshake
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name       = ["scan_*"]         # scan ports outside shift
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["*"]              # every port in scan shift
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_batch_cycles"   # one lane: 1,024 primitives of two groups, then the flush
max    = 2348                   # 2 x 1,024 + 300

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"         # 197.856 x 153.900 um: 54% utilization at 1.3:1
min    = 30449
max    = 30451
