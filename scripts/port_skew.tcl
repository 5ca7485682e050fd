# ======================================================================
# port_skew.tcl   Port registers against the mean clock arrival
# ======================================================================

source flow/settings.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set limit_ps   [setting SKEW_LIMIT_PS 30]
set shown      [setting SKEW_SHOWN 10]
set static     [setting SKEW_STATIC_PORTS {rst_n presetn scan_en test_mode}]
set spef       [setting SKEW_SPEF ""]

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
load_libraries
read_def $::env(SKEW_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_estimates
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set unit [sta::time_sta_ui 1e-12]

# ----------------------------------------------------------------------
# Clock arrival at every register
# ----------------------------------------------------------------------
# The arrival is taken midway between the early and the late one, so
# that the derates cancel.
set clock_ports {}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set registers($name) {}
  foreach {transition option} {rise -rise_clock fall -fall_clock} {
    foreach pin [all_registers $option $name -edge_triggered -clock_pins] {
      set late  [get_property $pin arrival_max_$transition]
      set early [get_property $pin arrival_min_$transition]
      set cell  [get_full_name [get_cells -of_objects $pin]]
      set arrival($cell) [expr {($late + $early) / 2.0 / $unit}]
      set domain($cell) $name
      lappend registers($name) $cell
    }
  }

  # A clock whose port drives every register directly has no tree, and
  # its skew would pass unmeasured.
  foreach source [get_property $clock sources] {
    set port [get_property $source full_name]
    lappend clock_ports $port
    set direct [get_pins -quiet -of_objects [get_nets $port] -filter "direction == input"]
    if {[llength $registers($name)] > 1 && [llength $direct] >= [llength $registers($name)]} {
      puts "port_skew: FAIL, $name has no clock tree ([llength $direct] loads on $port)"
      exit 1
    }
  }
}

# ----------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------
# Clocks and the static inputs (resets, scan enable and test mode) are
# left out, because their fanout is every register of a domain.
set inputs {}
foreach port [all_inputs] {
  set name [get_property $port full_name]
  if {$name ni $clock_ports && $name ni $static} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

array set side {}
set ends [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled]
foreach cell [get_cells -quiet -of_objects [get_pins -quiet $ends]] {
  set name [get_full_name $cell]
  if {[info exists arrival($name)]} {
    set side($name) in
  }
}
set starts [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled]
foreach cell [get_cells -quiet -of_objects [get_pins -quiet $starts]] {
  set name [get_full_name $cell]
  if {[info exists arrival($name)]} {
    if {[info exists side($name)]} {
      set side($name) in/out
    } else {
      set side($name) out
    }
  }
}

# ----------------------------------------------------------------------
# Offsets from the mean
# ----------------------------------------------------------------------
set failed 0
set checked 0
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set count [llength $registers($name)]
  if {$count == 0} {
    continue
  }
  set sum 0.0
  foreach cell $registers($name) {
    set sum [expr {$sum + $arrival($cell)}]
  }
  set mean [expr {$sum / $count}]

  set offsets {}
  foreach cell $registers($name) {
    if {[info exists side($cell)]} {
      lappend offsets [list [expr {$arrival($cell) - $mean}] $cell $side($cell)]
    }
  }
  set offsets [lsort -real -decreasing -command {apply {{a b} {
    expr {abs([lindex $a 0]) < abs([lindex $b 0]) ? -1 : abs([lindex $a 0]) > abs([lindex $b 0]) ? 1 : 0}
  }}} $offsets]
  set outside 0
  foreach entry $offsets {
    if {abs([lindex $entry 0]) > $limit_ps} {
      incr outside
    }
  }
  incr checked [llength $offsets]
  if {$outside > 0} {
    set failed 1
  }

  set worst [expr {[llength $offsets] ? abs([lindex $offsets 0 0]) : 0.0}]
  puts [format "%-4s %-5s %5d registers, mean arrival %.1f ps, %d on port paths, worst %.1f ps, %d beyond %s ps" \
    [expr {$outside ? "FAIL" : "PASS"}] $name $count $mean [llength $offsets] $worst $outside $limit_ps]
  foreach entry [lrange $offsets 0 [expr {$shown - 1}]] {
    lassign $entry offset cell where
    puts [format "       %+7.1f ps  %-6s %s" $offset $where $cell]
  }
}

if {$checked == 0} {
  puts "port_skew: FAIL, no register on a port path"
  exit 1
}
puts "port_skew: [expr {$failed ? {FAIL} : {PASS}}], $checked port registers against $limit_ps ps"
exit $failed
