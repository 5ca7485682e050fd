# ======================================================================
# hold_classes.tcl   Hold buffers by the path that they serve
# ======================================================================

# Defines hold_classes {report}, which sorts every hold buffer of the
# loaded layout (instances named hold*) by the path that it pads. The
# worst hold path through the buffer's output, at each corner in the
# mode whose constraints are loaded, gives the class by its startpoint
# and endpoint, in this order:
#
#   port path           from an input port or into an output port
#   SRAM input          into a pin of an SRAM
#   scan shift link     into a scan input (from the previous flop)
#   bus stage 1 to 2    from a bus stage 1 register to a stage 2 register
#   register path       any other path between registers
#
# The corner of the least slack among those paths is the corner that
# binds with the buffers in place: the one that the repair worked to. A
# buffer with no hold path through it is counted on a row of its own.

# Class of a hold path from its startpoint and endpoint pins
proc hold_classes_of_path {end} {
  set from [get_property $end startpoint]
  set to   [get_property $end endpoint]
  if {[get_property $from is_port] || [get_property $to is_port]} {
    return port
  }
  set to_cell [get_cells -of_objects $to]
  if {[get_property $to_cell is_macro]} {
    return sram
  }
  if {[get_property $to lib_pin_name] eq "SI"} {
    return scan
  }
  if {[string match *u_bus.stage1* [get_full_name $from]] && [string match *u_bus.stage2* [get_full_name $to]]} {
    return bus
  }
  return register
}

proc hold_classes {report} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set corners [dict keys $::corners]

  set total_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
      set total_area [expr {$total_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }

  set labels {
    scan     "scan shift link"
    bus      "bus stage 1 to stage 2"
    sram     "SRAM input"
    port     "input or output port path"
    register "other register path (func)"
  }
  foreach class [dict keys $labels] {
    dict set count $class 0
    dict set area  $class 0.0
  }
  set buffers 0
  set port_groups {}
  foreach class [concat [dict keys $labels] none] {
    dict set binding $class {}
    foreach corner $corners {
      dict set binding $class $corner 0
    }
  }
  dict set count none 0
  dict set area none 0.0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    incr buffers
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]

    # The worst hold path through the buffer at each corner; the least
    # slack of them names the binding corner and the class.
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set worst {}
    foreach corner $corners {
      set ends [find_timing_paths -through $output -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack]
      foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $corner $end]
        }
      }
    }
    if {$worst eq ""} {
      set class none
    } else {
      set end [lindex $worst 2]
      set class [hold_classes_of_path $end]
      dict set binding $class [lindex $worst 1] [expr {[dict get $binding $class [lindex $worst 1]] + 1}]
      if {$class eq "port"} {
        foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] side {in out} {
          if {[get_property $pin is_port]} {
            regexp {^([a-z]+_)} [get_full_name $pin] -> prefix
            dict incr port_groups "$side $prefix"
            break
          }
        }
      }
    }
    dict incr count $class
    dict set area $class [expr {[dict get $area $class] + $cell_area}]
  }
  if {$buffers == 0} {
    error "hold_classes: no hold buffers (instances named hold*) in the layout"
  }

  set lines {}
  lappend lines [format "%-28s %7s %9s %8s  %s" class buffers "area um2" "% cells" \
    "binding corner of the worst path through the buffer ([join $corners {, }])"]
  set sum_count 0
  set sum_area 0.0
  dict set labels none "no hold path found"
  foreach class [dict keys $labels] {
    set counts [lmap corner $corners {dict get $binding $class $corner}]
    lappend lines [format "%-28s %7d %9.1f %7.2f%%  %s" [dict get $labels $class] \
      [dict get $count $class] [dict get $area $class] [expr {100 * [dict get $area $class] / $total_area}] \
      [join $counts {, }]]
    incr sum_count [dict get $count $class]
    set sum_area [expr {$sum_area + [dict get $area $class]}]
  }
  lappend lines [format "%-28s %7d %9.1f %7.2f%%" total $sum_count $sum_area [expr {100 * $sum_area / $total_area}]]

  foreach key [lsort [dict keys $port_groups]] {
    lassign $key side prefix
    lappend lines [format "  port path, %-6s %-5s %7d" [expr {$side eq "in" ? "from" : "to"}] ${prefix}* \
      [dict get $port_groups $key]]
  }

  set channel [open $report w]
  foreach line $lines {
    puts $channel $line
    puts "hold classes: $line"
  }
  close $channel
}
