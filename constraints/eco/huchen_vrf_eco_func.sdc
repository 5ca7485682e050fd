# ====================================================================
# huchen_vrf_eco_func.sdc   Functional mode of the ECO revision
# ====================================================================

source [file join [file dirname [info script]] .. huchen_vrf_func.sdc]

# --------------------------------------------------------------------
# Aging margins
# --------------------------------------------------------------------

set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]
set_max_transition 110 [current_design]
