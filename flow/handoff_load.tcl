# ======================================================================
# handoff_load.tcl   Hand-off views loaded as a parent would
# ======================================================================

# The netlist session (HANDOFF_LOAD) links the block's own netlist with
# its parasitics. The macro and model sessions link a parent that holds
# the block as one cell of its Liberty and LEF views, and the model
# session writes the model's port figures.

source flow/settings.tcl
source flow/handoff_ports.tcl
set session $::env(HANDOFF_LOAD)
set views   $::env(HANDOFF_DIR)
set mode    $::env(HANDOFF_MODE)
set scenes  $::env(HANDOFF_CORNERS)
set work    $::env(HANDOFF_CHECK_WORK)/${session}_[file rootname $mode]
# The Liberty views may be read from another folder (the views as
# written, before their correction), and the model session's figures
# may go to another file, one line for each edge of a port's signal.
set libraries [expr {[info exists ::env(HANDOFF_LIB_DIR)] ? $::env(HANDOFF_LIB_DIR) : $views}]
set figures   [expr {[info exists ::env(HANDOFF_FIGURES)] ? $::env(HANDOFF_FIGURES) : "$::env(HANDOFF_CHECK_WORK)/model.txt"}]
set edges     [expr {[info exists ::env(HANDOFF_EDGES)] && $::env(HANDOFF_EDGES)}]
file mkdir $work

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "handoff_load: $text"
}

# Runs one read of the hand-off views and keeps its messages. An error
# fails the step, and so does a warning unless it names one of the
# allowed words.
proc view_step {name command {allowed {}}} {
  set failed [catch {with_output_to_variable text {uplevel #0 $command}} message]
  puts -nonewline $text
  if {$failed} {
    set errors [regexp -all -inline -line {^\[ERROR .*$} $text]
    fault "$name: [expr {[llength $errors] > 0 ? [lindex $errors end] : $message}]"
    return
  }
  foreach line [regexp -all -inline -line {^\[(?:ERROR|WARNING) .*$} $text] {
    set words [regexp -all -inline {\w+} $line]
    set known 0
    foreach word $allowed {
      if {$word in $words} {
        set known 1
      }
    }
    if {!$known} {
      fault "$name: $line"
    }
  }
}

# ----------------------------------------------------------------------
# Kit and block views
# ----------------------------------------------------------------------
set kit_corners {}
foreach scene $scenes {
  lappend kit_corners $scene $scene
}
load_libraries $kit_corners
view_step "block LEF" [list read_lef $views/$design.lef]

# Liberty warnings are shown and pass, since the timing check holds every
# arc of a class port against the block's own timing.
foreach scene $scenes {
  if {[catch {with_output_to_variable text {read_liberty -corner $scene $libraries/${design}_$scene.lib}} message]} {
    fault "Liberty $scene: $message"
    continue
  }
  puts -nonewline $text
  foreach line [regexp -all -inline -line {^\[WARNING .*$} $text] {
    puts "handoff_load: note, Liberty $scene: $line"
  }
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
# Masters without Liberty that have no signal pin (fill, decap and tap
# cells) are expected. An instance of any other master without Liberty
# is an unlinked cell.
proc has_signal_pins {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

proc without_liberty {masters} {
  set found {}
  foreach master $masters {
    if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      lappend found $master
    }
  }
  return $found
}

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [without_liberty [$library getMasters]] {
    if {![has_signal_pins $master]} {
      lappend physical [$master getName]
    }
  }
}

# The parent is written from the port list of the block's netlist, so a
# port that the LEF or Liberty view lacks fails the link.
if {$session eq "netlist"} {
  set top $design
  view_step "netlist" [list read_verilog $views/$design.v]
} else {
  set top ${design}_parent
  set channel [open $views/$design.v]
  set text [read $channel]
  close $channel
  if {![regexp "module\\s+$design\\s*\\((\[^)\]*)\\)\\s*;(.*?)endmodule" $text -> port_list body]} {
    error "handoff_load: no module $design in $views/$design.v"
  }
  set names [regexp -all -inline {[^\s,]+} $port_list]
  set declarations {}
  set connections {}
  foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $body] {
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  if {[llength $connections] != [llength $names]} {
    error "handoff_load: the netlist declares [llength $connections] of its [llength $names] ports"
  }
  set channel [open $work/$top.v w]
  puts $channel "module $top ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $design u_block (\n[join $connections ,\n]\n  );"
  puts $channel "endmodule"
  close $channel
  view_step "parent" [list read_verilog $work/$top.v]
}
view_step "link" [list link_design $top] $physical

if {[ord::get_db_block] eq "NULL"} {
  fault "link: no design"
} else {
  set masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]]
  foreach master [without_liberty $masters] {
    if {[has_signal_pins $master]} {
      fault "link: [$master getName] has signal pins and no Liberty cell"
    }
  }
}

# The block in the parent: one instance of the Liberty cell and of the
# LEF block, with a pin on every parent port
if {$session ne "netlist" && [llength $faults] == 0} {
  set block [get_cells -quiet u_block]
  if {[llength $block] != 1 || [get_property $block liberty_cell] eq ""} {
    fault "link: u_block is not one Liberty cell"
  } elseif {![[[[ord::get_db_block] findInst u_block] getMaster] isBlock]} {
    fault "link: the LEF master of u_block is not a block"
  } else {
    set ports [llength [get_ports *]]
    set pins 0
    foreach pin [get_pins u_block/*] {
      if {[get_property $pin liberty_port] ne ""} {
        incr pins
      }
    }
    if {$pins != $ports} {
      fault "link: u_block has $pins pins of its Liberty cell for $ports parent ports"
    }
  }
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# The netlist session reads each corner's SPEF. A driver left without
# parasitics passes only where its net has no load.
if {$session eq "netlist" && [llength $faults] == 0} {
  foreach scene $scenes {
    view_step "SPEF $scene" [list read_spef -corner $scene $views/${design}_$scene.spef]
  }
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found (\d+) partially unannotated drivers} $text -> count list partial]} {
    fault "SPEF: unreadable annotation report\n$text"
  } else {
    set loaded 0
    foreach name [regexp -all -inline {\S+} $list] {
      set net [get_nets -of_objects [get_pins $name]]
      if {[llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]] > 0} {
        incr loaded
      }
    }
    if {$loaded > 0 || $partial > 0} {
      fault "SPEF: $loaded unannotated and $partial partly annotated drivers with loads"
    } else {
      puts "handoff_load: $count drivers without parasitics, none with a load"
    }
  }
}

# ----------------------------------------------------------------------
# Constraints and report
# ----------------------------------------------------------------------
# The model session reads the constraints without set_driving_cell, as
# the timing views were written.
set ::clock_tree_built 1
if {$session eq "model"} {
  copy_without_drivers $views $work/constraints
  set sdc $work/constraints/$mode
} else {
  set sdc $views/$mode
}
if {[llength $faults] == 0} {
  view_step "SDC $mode" [list read_sdc $sdc]
  if {[llength [get_clocks -quiet {clk pclk}]] != 2} {
    fault "SDC $mode: clk and pclk are not both defined"
  }
}

if {[llength $faults] == 0} {
  set name [file rootname $mode]
  foreach scene $scenes {
    foreach kind {max min} {
      set end [lindex [find_timing_paths -path_delay $kind -scenes $scene -sort_by_slack] 0]
      if {$end eq ""} {
        fault "$name $scene: no $kind path"
        continue
      }
      puts [format "NOTE  %-7s %s %-3s %-5s slack %7.1f ps at %s" $session $name $scene \
        [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $end slack] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  check_setup -verbose > $work/${name}_check_setup.rpt
  report_checks -path_delay min_max -group_path_count 5 -digits 1 > $work/${name}_checks.rpt
}

if {$session eq "model" && [llength $faults] == 0} {
  if {$edges} {
    set ports [write_edge_figures $figures $scenes]
  } else {
    set ports [write_port_figures $figures $scenes]
  }
  puts "handoff_load: figures of $ports class ports at [llength $scenes] corners written"
}

if {[llength $faults] > 0} {
  puts "FAIL  $session  $mode: [llength $faults] faults, the first: [lindex $faults 0]"
  error "handoff_load: $session views failed to load"
}
puts "PASS  $session  $mode at [join $scenes {, }] loaded without errors"
