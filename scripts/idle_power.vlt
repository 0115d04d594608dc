`verilator_config
// ==============================================================================
// idle_power.vlt: activity recorded for the design only
// ==============================================================================

// The simulator records every scope whatever $dumpvars names, and the
// bench's package scopes stop OpenSTA's SAIF reader, so only the design
// under test is traced.
tracing_off -scope "*"
tracing_on  -scope "idle_power_activity.bench.dut*"
