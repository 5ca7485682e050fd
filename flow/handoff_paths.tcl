# ======================================================================
# handoff_paths.tcl   The block's worst paths at the ports of finding C7
# ======================================================================

# The session reads the routed layout as handoff_block.tcl does, with
# the hand-off folder's parasitics and constraints, and reports cell by
# cell the paths that set the figures of the ports where the written
# timing view misstated the block (doc/integration.rst, section 10):
# the latest paths from ex_rd2_ready and seq_rd1_reg[4], then the same
# with the full adders' CON to SN arcs disabled, the earliest falling
# path from seq_rd2_valid, and every path into apb_pslverr with the
# latest one launched by a register.

source flow/settings.tcl
source flow/handoff_ports.tcl
set corner $::env(HANDOFF_CORNER)
set views  $::env(HANDOFF_DIR)
set work   $::env(HANDOFF_WORK)/paths_$corner
set spef   $views/${design}_$corner.spef
set sdc    [lindex $::env(HANDOFF_CHECK_SDC) 0]

load_libraries [list $corner $corner]
read_def $::env(HANDOFF_CHECK_DEF)
read_spef $spef
copy_without_drivers $views $work
set ::clock_tree_built 1
read_sdc $work/$sdc
read_spef $spef
set ::sta_crpr_enabled 0

set report $::env(HANDOFF_WORK)/paths_$corner.rpt
set fields {-format full_clock_expanded -fields {slew cap input_pins} -digits 2}
proc section {title} {
  upvar report report
  set channel [open $report a]
  puts $channel "\n==== $title"
  close $channel
}
file delete $report

section "latest path from ex_rd2_ready"
report_checks -from [get_ports ex_rd2_ready] -path_delay max {*}$fields >> $report
section "latest path from seq_rd1_reg\[4\]"
report_checks -from [get_ports {seq_rd1_reg[4]}] -path_delay max {*}$fields >> $report
section "earliest falling path from seq_rd2_valid"
report_checks -fall_from [get_ports seq_rd2_valid] -path_delay min {*}$fields >> $report
section "latest path into apb_pslverr launched by a register"
report_checks -from [all_registers -clock pclk -clock_pins] -to [get_ports apb_pslverr] -path_delay max \
  {*}$fields >> $report

# Every path into apb_pslverr, by start point and arrival
set ends [find_timing_paths -to [get_ports apb_pslverr] -path_delay max -group_path_count 5000 \
            -endpoint_path_count 5000 -unique_paths_to_endpoint]
set starts {}
foreach end $ends {
  set name [get_full_name [get_property $end startpoint]]
  regsub {\[\d+\]$} $name {[*]} name
  set arrival [get_property $end arrival]
  if {![dict exists $starts $name] || $arrival > [dict get $starts $name]} {
    dict set starts $name $arrival
  }
}
section "every path into apb_pslverr: [llength $ends] paths, latest arrival by start point"
set channel [open $report a]
foreach {name arrival} $starts {
  puts $channel [format "%-45s %9.2f ps" $name $arrival]
}
close $channel

# The same latest paths with the full adders' CON to SN arcs disabled
foreach cell [get_lib_cells */FA*] {
  set_disable_timing -from CON -to SN $cell
}
section "latest path from ex_rd2_ready, CON to SN arcs disabled"
report_checks -from [get_ports ex_rd2_ready] -path_delay max {*}$fields >> $report
section "latest path from seq_rd1_reg\[4\], CON to SN arcs disabled"
report_checks -from [get_ports {seq_rd1_reg[4]}] -path_delay max {*}$fields >> $report
puts "PASS  paths  $corner paths written to $report"
