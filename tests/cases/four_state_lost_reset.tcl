# ==============================================================================
# four_state_lost_reset.tcl: done_valid flop cut off from its reset
# ==============================================================================

# The flop keeps its power-up value, so done_valid stays unknown after reset
set hold_flop {u_flush.done_valid$*}
