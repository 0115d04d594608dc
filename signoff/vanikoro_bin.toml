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
