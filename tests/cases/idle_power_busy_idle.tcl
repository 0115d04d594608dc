# ==============================================================================
# idle_power_busy_idle.tcl: workload activity given as the idle run
# ==============================================================================

set idle_activity $workload_activity
