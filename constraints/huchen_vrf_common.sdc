# ====================================================================
# huchen_vrf_common.sdc   Constraints shared by every mode
# ====================================================================

# The mode file creates clk and pclk and sets its case analysis before
# sourcing this file. Times are in ps and loads in fF.

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 40 [get_clocks {clk pclk}]
set_clock_uncertainty -hold   5 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM Liberty is a typical view only, so it takes twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# --------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------

# Interfaces with their clock and their input and output budgets. The
# scan ports take the budget of the core-side ports, and chain 15 runs
# on pclk.
set interfaces {
    seq_*       clk     500   500
    ex_*        clk     500   500
    ld_*        clk     680   500
    bus_*       clk     625   625
    apb_*       pclk   4500  4500
    scan_*[0]   clk     500   500
    scan_*[1]   clk     500   500
    scan_*[2]   clk     500   500
    scan_*[3]   clk     500   500
    scan_*[4]   clk     500   500
    scan_*[5]   clk     500   500
    scan_*[6]   clk     500   500
    scan_*[7]   clk     500   500
    scan_*[8]   clk     500   500
    scan_*[9]   clk     500   500
    scan_*[10]  clk     500   500
    scan_*[11]  clk     500   500
    scan_*[12]  clk     500   500
    scan_*[13]  clk     500   500
    scan_*[14]  clk     500   500
    scan_*[15]  pclk    500   500
}

# Electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk rst_n presetn}]
foreach {pattern clock input output} $interfaces {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" $pattern]
    set_load 10 [get_ports -filter "direction == output" $pattern]
}
set_max_transition 160 [current_design]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set edge(clk)  [at_mean_arrival clk]
set edge(pclk) [at_mean_arrival pclk]

foreach {pattern clock input output} $interfaces {
    set inputs  [get_ports -filter "direction == input"  $pattern]
    set outputs [get_ports -filter "direction == output" $pattern]
    set_input_delay  {*}$edge($clock) -max $input  $inputs
    set_input_delay  {*}$edge($clock) -min 0       $inputs
    set_output_delay {*}$edge($clock) -max $output $outputs
    set_output_delay {*}$edge($clock) -min 0       $outputs
}

# --------------------------------------------------------------------
# Clock domain crossings
# --------------------------------------------------------------------

# Bits between clk and pclk pass two-flop synchronizers (vrf_sync), and
# the words that they qualify are held until the handshake completes.
# Each such path is bounded to one clk period in place of a setup check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# The same bound from pclk to clk
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Hold between the asynchronous clocks has no meaning at the synchronizers.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The same from pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# --------------------------------------------------------------------
# Asynchronous resets
# --------------------------------------------------------------------

# rst_n is asserted without a clock and released through vrf_reset_sync,
# so its paths are bounded to one clk period in place of a setup check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]

# No hold check from rst_n
set_false_path -hold -from [get_ports rst_n]

# The timer follows no path through a flop's asynchronous clear or
# preset arc unless it is told to. presetn reaches the APB outputs only
# that way, through the clear arc of the APB reset synchronizer, so the
# arcs are followed. Every other path through them starts at a reset
# input, bounded here, or at a synchronizer flop, timed as any path of
# its clock.
set sta_preset_clear_arcs_enabled 1

# presetn is bounded in the same way on its paths into registers.
set_max_delay 1250 -ignore_clock_latency -from [get_ports presetn] -to [all_registers]

# presetn also reaches the APB outputs without a register, through the
# clear arc of the APB reset synchronizer and the gates behind it
# (pready, pslverr, prdata). The parent reads those outputs one pclk
# period after presetn changes, so these paths are bounded to one APB
# period. The bound counts the outputs' 4500 ps budget, which the timer
# adds to a maximum delay that ends on a port with an output delay, and
# so leaves 5500 ps inside the block. No clock latency is added, since
# presetn has no clock.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] \
    -to [get_ports -filter "direction == output" apb_*]

# No hold check from presetn
set_false_path -hold -from [get_ports presetn]
