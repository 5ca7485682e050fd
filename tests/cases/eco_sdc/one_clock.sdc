# ====================================================================
# one_clock.sdc   ECO functional mode with pclk left at 5 ps of hold
# ====================================================================

source [file join [file dirname [info script]] .. .. .. constraints huchen_vrf_func.sdc]

# --------------------------------------------------------------------
# Aging margins
# --------------------------------------------------------------------

set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 110 [current_design]
