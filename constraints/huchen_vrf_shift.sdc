# ====================================================================
# huchen_vrf_shift.sdc   Scan shift mode, both clocks at 100 MHz
# ====================================================================

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# --------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------

# Every scan flop takes its scan input, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Test mode passes rst_n and presetn straight to their domains.
set_case_analysis 1 [get_ports test_mode]

# Both resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports rst_n]

# The same for presetn
set_case_analysis 1 [get_ports presetn]

# The functional ports keep their budgets of the func mode, so that no
# port path is left unconstrained while the chains shift.
source [file join [file dirname [info script]] huchen_vrf_common.sdc]
