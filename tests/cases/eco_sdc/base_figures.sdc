# ====================================================================
# base_figures.sdc   ECO functional mode left at the base figures
# ====================================================================

source [file join [file dirname [info script]] .. .. .. constraints huchen_vrf_func.sdc]

# --------------------------------------------------------------------
# Aging margins
# --------------------------------------------------------------------

set_clock_uncertainty -hold 5 [get_clocks {clk pclk}]
set_max_transition 160 [current_design]
