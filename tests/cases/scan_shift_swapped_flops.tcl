# ==============================================================================
# scan_shift_swapped_flops.tcl: chain 3 listed with two flops swapped
# ==============================================================================

# Positions count from zero at scan_in
set swap_chain     3
set swap_positions {100 101}
