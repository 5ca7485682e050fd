# ======================================================================
# route_report.tcl   Timing of the routed layout on its extraction
# ======================================================================

# One session for each mode (ROUTE_MODE = func or shift). The routed
# database and the parasitics that the route stage extracted and wrote
# are read back, the parasitics for each corner on its own, and the
# mode's constraints with the tree built. The report gives setup, hold
# and transition at every corner; the func session also sorts the hold
# buffers by the path that they serve (hold_classes.tcl).

source flow/settings.tcl
source flow/hold_classes.tcl
set mode $::env(ROUTE_MODE)
set sdc [file join [file dirname $::env(SDC)] huchen_vrf_$mode.sdc]
if {![file exists $sdc]} {
  error "route_report: no constraints for mode $mode ($sdc)"
}

load_libraries $corners
read_db $results/route.odb
set ::clock_tree_built 1
foreach corner [dict keys $corners] {
  read_spef -corner $corner $results/route.spef
}
# The constraints are read with the extraction loaded, as the sign-off
# run reads them, so that the port budgets count from the same register
# (route.tcl). The parasitics are read once more, since the output loads
# of the constraints take effect only then.
read_sdc $sdc
foreach corner [dict keys $corners] {
  read_spef -corner $corner $results/route.spef
}

# Worst slack of a kind (max or min) at one corner, over every path
# group. No path at all is an error, not a pass.
proc corner_slack {corner kind} {
  set ends [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "route_report: no $kind paths at $corner"
  }
  set worst {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

# Worst transition at one corner: the pin whose slew comes nearest its
# limit, read from the check report. A report that does not parse stops
# the run.
proc corner_transition {corner} {
  with_output_to_variable text {report_check_types -max_slew -scenes $corner -digits 1}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*\(?(VIOLATED|MET)?\)?\s*$} $line -> pin limit slew slack]} {
      return [list $slew $limit $slack $pin]
    }
  }
  error "route_report: no transition row at $corner in:\n$text"
}

set rows {}
foreach corner [dict keys $corners] {
  lassign [corner_slack $corner max] setup setup_end
  lassign [corner_slack $corner min] hold hold_end
  lassign [corner_transition $corner] slew limit slew_slack slew_pin
  lappend rows [format "%-6s %-5s setup %8.1f ps (%s)" $mode $corner $setup $setup_end]
  lappend rows [format "%-6s %-5s hold  %8.1f ps (%s)" $mode $corner $hold $hold_end]
  lappend rows [format "%-6s %-5s transition %6.1f ps, limit %.1f, slack %.1f (%s)" \
    $mode $corner $slew $limit $slew_slack $slew_pin]
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/route_${mode}_${corner}_setup.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/route_${mode}_${corner}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner \
    > $reports/route_${mode}_${corner}_limits.rpt
}

# The bound from presetn to the APB outputs, as the timer applies it
report_checks -from [get_ports presetn] -to [get_ports -filter "direction == output" apb_*] \
  -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/route_${mode}_presetn_apb.rpt
report_checks -from [get_ports presetn] -to [get_ports -filter "direction == output" apb_*] \
  -path_delay max -scenes slow -format full -digits 1 >> $reports/route_${mode}_presetn_apb.rpt

set channel [open $reports/route_timing_$mode.rpt w]
foreach row $rows {
  puts $channel $row
  puts "route_report: $row"
}
close $channel

if {$mode eq "func"} {
  hold_classes $reports/hold_classes.rpt
}
