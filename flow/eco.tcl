# ======================================================================
# eco.tcl   Hold and transition ECO on the routed base
# ======================================================================

source flow/settings.tcl

# ----------------------------------------------------------------------
# ECO settings
# ----------------------------------------------------------------------
# The margins are kept over the limits of the constraints for the nets
# that the ECO adds, which are estimated until they are routed. The
# router also moves wires of nets that the ECO leaves alone, and one of
# them grew from 103 to 110 ps at sign-off, so the slew margin is 10%.
# Once routed, nets are judged on the flow's own extraction. On the two
# r07 trial layouts, of the 7,549 and 7,682 pins over 80 ps at SS outside
# the bus spans, sign-off read at most 12.7% and 13.9% more slew than
# that extraction, so the routed margin is 14%. The hold margin of 3 ps
# covers the flow's timer on sign-off's parasitics, which gave the base
# sign-off's FF hold slack within 0.1 ps, and the nets routed again: in
# run r08 the flow read 3.3 ps at FF and sign-off 0.9 ps (bus_in[14]).
set eco_dir          $::env(ECO_DIR)
set eco_reports      $eco_dir/reports
set eco_sdc          [dict create func $::env(SDC) \
                        shift [file join [file dirname $::env(SDC)] huchen_vrf_eco_shift.sdc]]
set eco_hold_margin  3
set eco_slew_margin  10
set eco_routed_margin 14
set eco_moved_max    0.02
set eco_rounds_max   4
set eco_routed_rounds 2
set span_layers      M6-M7
file mkdir $eco_reports
file delete -force $eco_dir/$design.def

load_libraries $corners
read_db $results/route.odb
set ::clock_tree_built 1
read_sdc [dict get $eco_sdc func]
set_wire_estimates
set_dont_use $dont_use_cells
set slvt [get_lib_cells */$slvt_cells]
set_dont_use $slvt
set hold_cells [get_lib_cells */$hold_cell_pattern]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The shift mode holds the resets by case analysis, and read_sdc adds to
# what is loaded, so those cases are lifted before a mode is read.
proc read_mode {mode} {
  global eco_sdc reset_ports
  foreach port $reset_ports {
    unset_case_analysis [get_ports $port]
  }
  read_sdc [dict get $eco_sdc $mode]
}

# ----------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------
# Logic and buffer cells, without macros, taps and fill
proc is_cell {master} {
  expr {[$master getType] eq "CORE"}
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set start [dict create]
foreach inst [$block getInsts] {
  if {[is_cell [$inst getMaster]]} {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# Clock tree, registers and macros
set clock_nets {}
set frozen_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend frozen_cells [[$iterm getInst] getName]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend frozen_cells [$inst getName]
  }
}
foreach cell [all_registers -cells] {
  lappend frozen_cells [[sta::sta_to_db_inst $cell] getName]
}
set frozen_cells [lsort -unique $frozen_cells]
set_dont_touch [get_nets $clock_nets]

# The repair moves cells that it neither sizes nor buffers, registers
# among them, so the frozen cells are also locked in place until the
# legalizer has run.
set frozen_locked {}
foreach name $frozen_cells {
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend frozen_locked $inst
  }
}

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------
# The frozen clock nets cannot be repaired here, so their slew
# violations are counted apart from those of signal nets. Signal nets
# held against repair (the bus spans) are counted again on their own.
proc slew_violators {report} {
  global clock_nets
  report_check_types -max_slew -violators -digits 1 > $report
  set channel [open $report]
  set signal 0
  set clock 0
  set held 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin]} {
      set object [get_pins -quiet $pin]
      if {[llength $object] == 0} {
        set object [get_ports $pin]
      }
      set net [get_nets -of_objects $object]
      if {[get_full_name $net] in $clock_nets} {
        incr clock
      } else {
        incr signal
        if {[[sta::sta_to_db_net $net] isDoNotTouch]} {
          incr held
        }
      }
    }
  }
  close $channel
  list $signal $clock $held
}

proc timing_figures {label} {
  global eco_reports corners
  set figures {}
  foreach mode {func shift} {
    read_mode $mode
    foreach corner [dict keys $corners] {
      lappend figures "$label setup WNS $mode $corner (ps)" [format %.1f [worst_slack -max -corner $corner]]
      lappend figures "$label hold WNS $mode $corner (ps)"  [format %.1f [worst_slack -min -corner $corner]]
    }
    lappend figures "$label hold violators $mode" [sta::endpoint_violation_count min]
  }
  read_mode func
  lassign [slew_violators $eco_reports/${label}_slew.rpt] signal clock
  set spans {}
  foreach pin [get_pins -hierarchical u_bus?stage2*/D] {
    lappend spans [get_property $pin slew_max]
  }
  lappend figures "$label slew violators, signal nets" $signal \
                  "$label slew violators, clock nets"  $clock \
                  "$label bus span slew max (ps)"      [format %.1f [tcl::mathfunc::max {*}$spans]]
  foreach {name value} $figures {
    puts [format "eco: %-36s %s" $name $value]
  }
  return $figures
}

# The repair is judged on the base sign-off's extraction of this layout.
# The flow's own extraction puts the slew of single nets up to 30% off
# sign-off's, either way (a bus span reads 88 ps here and 119 ps there),
# which no margin covers. Nets that the ECO adds are estimated.
foreach {corner process} $corners {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$process.spef
}
set before [timing_figures start]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
# The repair leaves nets alone that case analysis holds, as in the route
# stage, so the cases are lifted for it. Hold buffers can break the
# slew limit on long nets, and faster drivers take hold slack, so the
# two repairs run in rounds until nothing is left or a round gains
# nothing.
proc repair_slew {margin} {
  global held_ports cap_margin
  foreach port $held_ports {
    if {[llength [get_ports -quiet $port]] > 0 && $port ni {clk pclk}} {
      unset_case_analysis [get_ports $port]
    }
  }
  repair_design -slew_margin $margin -cap_margin $cap_margin
}

# Slew violators that a round can repair, and hold violators
proc round_violators {report} {
  lassign [slew_violators $report] signal clock held
  set count [expr {$signal - $held}]
  foreach mode {func shift} {
    read_mode $mode
    incr count [sta::endpoint_violation_count min]
  }
  read_mode func
  return $count
}

remove_fillers
global_route -start_incremental

set last_count -1
for {set round 1} {$round <= $eco_rounds_max} {incr round} {
  repair_slew $eco_slew_margin
  unset_dont_use $hold_cells
  foreach mode {func shift} {
    read_mode $mode
    hook_patch_hold $eco_hold_margin
  }
  set_dont_use $hold_cells
  set count [round_violators $eco_reports/round${round}_slew.rpt]
  puts "eco: round $round leaves $count slew and hold violators"
  if {$count == 0 || ($last_count >= 0 && $count >= $last_count)} {
    break
  }
  set last_count $count
}
set rounds [expr {min($round, $eco_rounds_max)}]

# ----------------------------------------------------------------------
# Bus spans
# ----------------------------------------------------------------------
# The span drivers and nets are held against repair. The slew at the far
# end comes from the wire, and a span routed on M5 reaches the flop
# 15 ps slower than one on M7, where a larger driver gains about 5 ps.
# A span over the limit less the margin is therefore routed again on the
# upper layers. Its D pin is connected anew so that the global router
# takes the net up again.
set slew_limit [sta::max_slew_check_limit]
set span_nets {}
foreach pin [get_pins -hierarchical u_bus?stage2*/D] {
  if {[get_property $pin slew_max] <= $slew_limit * (1 - $eco_slew_margin / 100.0)} {
    continue
  }
  hook_net_layers $span_layers [get_nets -of_objects $pin]
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  lappend span_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set flop [$iterm getInst]
      $flop setDoNotTouch 0
      $net setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $net setDoNotTouch 1
      $flop setDoNotTouch 1
    }
  }
}
puts "eco: [llength $span_nets] bus spans routed again on $span_layers"

# ----------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------
# Unchanged cells are locked while the legalizer runs, and placed again
# after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start $name]
      && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst [concat $locked $frozen_locked] {
  $inst setPlacementStatus PLACED
}
check_placement

# Changes against the start
proc start_changes {} {
  global block start
  set added {}
  set resized {}
  set moved {}
  set kept 0
  foreach inst [$block getInsts] {
    if {![is_cell [$inst getMaster]]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $start $name]} {
      lappend added $name
      continue
    }
    incr kept
    lassign [dict get $start $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  list $added $resized $moved $kept
}

lassign [start_changes] added resized moved kept
set placed  [dict size $start]
set changed [lsort -unique [concat $added $resized $moved]]

# ----------------------------------------------------------------------
# Routing of touched nets
# ----------------------------------------------------------------------
# A net is routed again where its pins changed or one of its cells was
# added, resized or moved.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set pins [net_pins $net]
  set touch [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins || $name in $span_nets}]
  foreach pin $pins {
    if {!$touch && [lsearch -exact -sorted $changed [lindex [split $pin /] 0]] >= 0} {
      set touch 1
    }
  }
  if {$touch} {
    incr touched
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: $touched nets to route again"

# The total of the final congestion table is the overflow.
proc end_global_route {log} {
  log_begin $log
  global_route -end_incremental -verbose
  log_end
  set channel [open $log]
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} [read $channel]]
  close $channel
  if {[llength $totals] == 0} {
    error "eco: no congestion table in $log"
  }
  set overflow [lindex $totals end]
  if {$overflow > 0} {
    error "eco: global route overflow of $overflow"
  }
  return $overflow
}

set overflow [end_global_route $eco_reports/eco_global.log]
write_db $eco_dir/eco_placed.odb

# ----------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------
proc fill_and_route {} {
  global fill_cells eco_reports route_iterations
  filler_placement $fill_cells
  global_connect
  check_placement
  detailed_route -output_drc $eco_reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  file delete -force $eco_reports/eco_drc_final.rpt
  hook_check_routing $eco_reports/eco_drc_final.rpt
  set drc_report [open $eco_reports/eco_drc_final.rpt]
  set count [llength [regexp -all -inline -line {^violation type:} [read $drc_report]]]
  close $drc_report
  return $count
}

set drc_count [fill_and_route]

# ----------------------------------------------------------------------
# Repair on the routed wires
# ----------------------------------------------------------------------
# The first repair judged the nets that it touched on estimates, and
# their routed wires can come out slower. The flow's extraction also
# puts a net with many vias well under sign-off's: a scan input net read
# 109 ps here and 128 ps there. Pins over the limit less the routed
# margin on the routed wires are therefore repaired again, and the nets
# of every cell that this changes are routed again, for a bounded number
# of rounds.
proc routed_slew_pins {} {
  global clock_nets eco_routed_margin
  set limit [expr {[sta::max_slew_check_limit] * (1 - $eco_routed_margin / 100.0)}]
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || [get_full_name $net] in $clock_nets
        || [[sta::sta_to_db_net $net] isDoNotTouch]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

proc cell_state {} {
  global block
  set state [dict create]
  foreach inst [$block getInsts] {
    if {[is_cell [$inst getMaster]]} {
      dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $state
}

set routed_rounds 0
set routed_touched 0
for {set round 1} {$round <= $eco_routed_rounds} {incr round} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $eco_dir/routed_$round.spef
  read_spef $eco_dir/routed_$round.spef
  set slow_pins [routed_slew_pins]
  puts "eco: routed round $round finds [llength $slow_pins] pins over the slew target"
  if {[llength $slow_pins] == 0} {
    break
  }
  incr routed_rounds
  set before_state [cell_state]
  set before_nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set before_nets [$net getName] [net_pins $net]
    }
  }

  foreach inst $frozen_locked {
    $inst setPlacementStatus LOCKED
  }
  remove_fillers
  global_route -start_incremental
  repair_slew $eco_routed_margin
  unset_dont_use $hold_cells
  foreach mode {func shift} {
    read_mode $mode
    hook_patch_hold $eco_hold_margin
  }
  set_dont_use $hold_cells
  read_mode func

  set relocked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_state $name]
        && [lindex [dict get $before_state $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend relocked $inst
    }
  }
  detailed_placement
  foreach inst [concat $relocked $frozen_locked] {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set round_changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_cell [$inst getMaster]] && (![dict exists $before_state $name]
        || [dict get $before_state $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]])} {
      lappend round_changed $name
    }
  }
  set round_changed [lsort -unique $round_changed]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins [net_pins $net]
    set touch [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins}]
    foreach pin $pins {
      if {!$touch && [lsearch -exact -sorted $round_changed [lindex [split $pin /] 0]] >= 0} {
        set touch 1
      }
    }
    if {$touch} {
      incr routed_touched
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco: routed round $round changes [llength $round_changed] cells"
  set overflow [end_global_route $eco_reports/eco_global_routed$round.log]
  set drc_count [fill_and_route]
  if {$drc_count > 0} {
    break
  }
}

lassign [start_changes] added resized moved kept
set removed [expr {$placed - $kept}]
set changed [lsort -unique [concat $added $resized $moved]]

check_placement
global_connect
write_db      $eco_dir/$design.odb
write_verilog $eco_dir/$design.v

# ----------------------------------------------------------------------
# Timing and figures after the ECO
# ----------------------------------------------------------------------
# These figures come from the flow's own extraction, whose capacitance
# reads 8% over sign-off's at the median, so slew violators within a few
# ps of the limit here are not violators there.
extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_dir/eco.spef
read_spef $eco_dir/eco.spef
set after [timing_figures eco]
foreach mode {func shift} {
  read_mode $mode
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $eco_reports/eco_setup_$mode.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $eco_reports/eco_hold_$mode.rpt
}
read_mode func

set changes [open $eco_reports/eco_changes.rpt w]
foreach {kind names} [list added $added resized $resized moved $moved] {
  foreach name $names {
    puts $changes "$kind $name"
  }
}
close $changes

# Cells, SLVT and hold buffers
set cell_area 0.0
set hold_area 0.0
set cells 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match $slvt_cells [$master getName]]} {
    incr slvt_count
  }
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}

set moved_share [expr {double([llength $moved]) / $placed}]
set summary [open $eco_reports/eco_summary.rpt w]
foreach {label value} [list {*}$before {*}$after \
  "repair rounds"          $rounds \
  "bus spans routed again" [llength $span_nets] \
  "cells added"            [llength $added] \
  "cells resized"          [llength $resized] \
  "cells moved"            [format "%d (%.2f%% of %d)" [llength $moved] [expr {100 * $moved_share}] $placed] \
  "cells removed"          $removed \
  "nets routed again"      $touched \
  "routed repair rounds"   $routed_rounds \
  "nets routed again after" $routed_touched \
  "global route overflow"  $overflow \
  "routing DRC markers"    $drc_count \
  "cells"                  $cells \
  "SLVT cells"             [format "%d (%.1f%%)" $slvt_count [expr {100.0 * $slvt_count / $cells}]] \
  "hold buffer area"       [format "%.1f um2 (%.2f%%)" $hold_area [expr {100 * $hold_area / $cell_area}]]] {
  puts $summary [format "%-40s %s" $label $value]
}
close $summary

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
foreach name {eco_summary eco_changes eco_slew eco_drc_final eco_setup_func eco_hold_func
              eco_setup_shift eco_hold_shift} {
  if {![file exists $eco_reports/$name.rpt]} {
    error "eco: no report $eco_reports/$name.rpt"
  }
}
if {$drc_count > 0} {
  error "eco: $drc_count routing DRC markers"
}
# Slew is left to sign-off, whose extraction the flow's does not
# foretell net by net. Hold reads better here than there, so a miss here
# is a miss.
foreach {name value} $after {
  if {([string match *WNS* $name] && $value < 0) || ([string match "*hold violators*" $name] && $value > 0)} {
    error "eco: $name is $value"
  }
}
foreach name $changed {
  if {[lsearch -exact -sorted $frozen_cells $name] >= 0} {
    error "eco: frozen cell $name was changed"
  }
}
if {$removed > 0} {
  error "eco: $removed cells removed"
}
if {$moved_share > $eco_moved_max} {
  error [format "eco: %.2f%% of the cells moved" [expr {100 * $moved_share}]]
}
if {$hold_area > $hold_area_max * $cell_area} {
  error [format "eco: hold buffers take %.1f%% of the cell area" [expr {100 * $hold_area / $cell_area}]]
}
if {$slvt_count > $slvt_share_max * $cells} {
  error [format "eco: SLVT share %.1f%% exceeds %.0f%%" [expr {100.0 * $slvt_count / $cells}] [expr {100 * $slvt_share_max}]]
}
write_def $eco_dir/$design.def
