# ======================================================================
# hold_trim.tcl   Hold cells that no end needs any more
# ======================================================================
#
# The hold repair pads the worst end first. Where several ends share a
# start (a port that feeds the entries of a write buffer), it may pad
# one end's own branch first and then the shared stem for the others,
# so that the first pad is no longer needed: in run r11 the end
# u_wbuf_wl.g_entry[2].value[61] held 55.5 ps right after the tree
# stage's repair, behind two cells on its own branch (hold9074,
# hold9075, inserted first) and one on the stem (hold10519, inserted
# later for entries 0 and 1, which held 13.1 ps).
#
# trim_hold_cells takes such cells out again. For each cell that the
# repair inserted (instances named hold*), from the cells with the most
# slack down, it reads the worst hold path through the cell's output at
# every corner, and the cell's delay on that path; the cell is removed
# when the path would still hold margin + guard without it. Timing is
# updated after each removal, so that cells in series are judged one at
# a time. A cell that is not a plain one-input buffer is left alone.
#
# trim_hold_cells MARGIN GUARD REPORT returns the number of cells removed
# and writes each removed cell, its slack and delay (ps) to REPORT.

proc hold_path_through {cell} {
  set found [find_timing_paths -through [get_pins [get_full_name $cell]/Y] -path_delay min \
               -group_path_count 1 -endpoint_path_count 1]
  if {[llength $found] == 0} {
    return {}
  }
  set path [lindex $found 0]
  set name [get_full_name $cell]
  set in {}
  set out {}
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {$pin eq "$name/A"} {
      set in [get_property $point arrival]
    } elseif {$pin eq "$name/Y"} {
      set out [get_property $point arrival]
    }
  }
  if {$in eq "" || $out eq ""} {
    return {}
  }
  return [list [get_property $path slack] [expr {$out - $in}] \
            [get_full_name [get_property $path endpoint]]]
}

proc trim_hold_cells {margin guard report} {
  set channel [open $report w]
  puts $channel "# cell master slack_ps delay_ps end: hold cells removed (trim_hold_cells, margin $margin ps, guard $guard ps)"
  set candidates {}
  foreach cell [get_cells -quiet hold*] {
    set found [hold_path_through $cell]
    if {$found ne ""} {
      lappend candidates [list [get_full_name $cell] [lindex $found 0]]
    }
  }
  set removed 0
  foreach entry [lsort -real -decreasing -index 1 $candidates] {
    set name [lindex $entry 0]
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [llength [get_pins -quiet $name/*]] != 2} {
      continue
    }
    set found [hold_path_through $cell]
    if {$found eq ""} {
      continue
    }
    lassign $found slack delay end
    if {$slack - $delay < $margin + $guard} {
      continue
    }
    set master [[$inst getMaster] getName]
    remove_buffers $name
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
      close $channel
      error "trim_hold_cells: $name was not removed"
    }
    incr removed
    puts $channel [format "%s %s %.1f %.1f %s" $name $master $slack $delay $end]
  }
  puts $channel "# removed $removed of [llength $candidates] hold cells"
  close $channel
  return $removed
}
