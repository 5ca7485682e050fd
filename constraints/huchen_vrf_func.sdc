# ====================================================================
# huchen_vrf_func.sdc   Functional mode, clk at 800 MHz
# ====================================================================

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

create_clock -name clk  -period  1250 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# --------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Test mode is off, so both resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] huchen_vrf_common.sdc]
