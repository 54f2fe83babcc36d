# ============================================================================
# hochtor_ohp_flow.sdc : the layout flow's additions to the top's constraints
# ============================================================================

# Read after hochtor_ohp_func.sdc by the layout flow only; sign-off and the
# project's reports read the functional constraints alone.

source /opt/signoff/sdc.tcl

# Every path from oduc_rx_ready needs 100 ps of setup at SS in flat timing
# (specification, section 8.10). The flow times the port 100 ps later than
# its 445 ps budget, so that placement and every repair keep that margin.
# In top run 45, timed to the budget alone, the routed hold repair put a
# delay cell on the port's net and the paths kept -5.7 ps.
set_input_delay {*}[at_mean_arrival core_clk] -max 545.0 [get_ports oduc_rx_ready]
