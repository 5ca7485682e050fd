# ======================================================================
# padded_ends.tcl   Every end that a hold cell pads, on the extraction
# ======================================================================

# One session on the routed layout of the func mode: the parasitics of
# the route stage's extraction, then the constraints, read as the
# sign-off run reads them. For each hold cell (instances named hold*)
# the worst hold path through its output at FF gives the end that the
# cell serves; each such end is written once, with its slack, its class
# (hold_classes.tcl) and its start point, to PADDED_ENDS.

source flow/settings.tcl
source flow/hold_classes.tcl
load_libraries $corners
read_db $results/route.odb
set ::clock_tree_built 1
foreach corner [dict keys $corners] {
  read_spef -corner $corner $results/route.spef
}
read_sdc $::env(SDC)
foreach corner [dict keys $corners] {
  read_spef -corner $corner $results/route.spef
}

set ends {}
set cells 0
foreach cell [get_cells -quiet hold*] {
  incr cells
  set found [find_timing_paths -through [get_pins [get_full_name $cell]/Y] -path_delay min -scenes fast \
               -group_path_count 1 -endpoint_path_count 1]
  if {[llength $found] == 0} {
    continue
  }
  set end [lindex $found 0]
  dict set ends [get_full_name [get_property $end endpoint]] \
    [list [get_property $end slack] [hold_classes_of_path $end] [get_full_name [get_property $end startpoint]]]
}
if {$cells == 0 || [dict size $ends] == 0} {
  error "padded_ends: $cells hold cells, [dict size $ends] ends"
}
set channel [open $::env(PADDED_ENDS) w]
puts $channel "# endpoint slack_ps class startpoint: each end that a hold cell pads, FF, func, route-stage extraction"
dict for {end values} $ends {
  puts $channel [format "%s %.2f %s %s" $end {*}$values]
}
close $channel
puts "padded_ends: [dict size $ends] ends of $cells hold cells written to $::env(PADDED_ENDS)"
