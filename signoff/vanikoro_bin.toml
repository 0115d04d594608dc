# ==============================================================================
# vanikoro_bin.toml: sign-off configuration of the Vanikoro-BIN binner
# ==============================================================================

include  = "signoff/vanikoro_bin.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/synth/vanikoro_bin.v"
odb   = "build/pnr/final.odb"
gds   = "build/pnr/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vanikoro_bin_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vanikoro_bin_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Derived views without clock-pin internal power, built by flow/views
[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = { typical = "build/views/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]",
          "axi_awaddr[5]", "axi_awlen", "done_bytes[0]", "done_bytes[1]", "done_bytes[2]"]
reason = "every burst is two beats of one 64-byte line, and the stream length is a whole number of 8-byte words"

[[allow]]
what   = "unread_input"
names  = ["prim_data[36]", "prim_data[37]", "prim_data[38]", "prim_data[39]", "prim_data[40]",
          "prim_data[108]", "prim_data[109]", "prim_data[110]", "prim_data[111]", "prim_data[112]",
          "prim_data[180]", "prim_data[181]", "prim_data[182]", "prim_data[183]", "prim_data[184]",
          "prim_data[251]", "prim_data[252]", "prim_data[253]", "prim_data[254]", "prim_data[255]"]
reason = "bits 255:251 are reserved; every tile corner lies on a 32-pixel grid, so only C >> 5 decides a corner's sign"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.meta", "u_core_reset_sync.reset"]
reason = "asynchronous core reset, released by its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["apb_presetn"]
to     = ["u_apb_reset_sync.meta", "u_apb_reset_sync.reset"]
reason = "asynchronous APB reset, released by its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.cfg_enable", "u_flush.idle", "u_flush.batches_gray", "u_flush.batches[15]"]
reason = "ENABLE into the core; IDLE and the Gray-coded batch count back to APB (synthesis shares bit 15 of the binary and Gray counts)"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.cfg_last_col", "u_apb_regs.cfg_last_row", "u_apb_regs.cfg_stream_lines",
          "u_apb_regs.cfg_stream_base0", "u_apb_regs.cfg_stream_base1",
          "u_apb_regs.cfg_summary_base0", "u_apb_regs.cfg_summary_base1"]
reason = "configuration held while ENABLE is 0 and captured only at a batch start, which follows the synchronized ENABLE"
