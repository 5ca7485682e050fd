# ======================================================================
# handoff_block.tcl   Block's own port timing at one corner
# ======================================================================

# The session reads the routed layout as handoff.tcl does when it writes
# the corner's timing view, with the hand-off folder's parasitics and
# constraints.

source flow/settings.tcl
source flow/handoff_ports.tcl
set corner $::env(HANDOFF_CORNER)
set views  $::env(HANDOFF_DIR)
set work   $::env(HANDOFF_CHECK_WORK)/block_$corner
set spef   $views/${design}_$corner.spef
set sdc    [lindex $::env(HANDOFF_CHECK_SDC) 0]

load_libraries [list $corner $corner]
read_def $::env(HANDOFF_CHECK_DEF)
read_spef $spef

copy_without_drivers $views $work
set ::clock_tree_built 1
read_sdc $work/$sdc

# Read again, so that the output loads of the constraints take effect
read_spef $spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set ports [write_port_figures $::env(HANDOFF_CHECK_WORK)/block_$corner.txt $corner]
puts "PASS  block  $corner figures of $ports class ports written"
