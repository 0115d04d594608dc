# ==============================================================================
# check_placed_bad_func.sdc: deliberate test bug for check_placed.tcl
# ==============================================================================

source constraints/vanikoro_bin_func.sdc

# A pattern that matches nothing
set_false_path -to [get_ports axi_no_such_port]

# The APB clock is lost, so its registers are unclocked and unconstrained
delete_clock [get_clocks apb_pclk]
