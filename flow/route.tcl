# ======================================================================
# route.tcl   Routing, fill, final checks and sign-off files
# ======================================================================

source flow/settings.tcl
file mkdir $reports
set final $::env(FINAL_DIR)
file mkdir $final

load_libraries $corners
read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_estimates
set_dont_use $dont_use_cells
set slvt [get_lib_cells */$slvt_cells]
set_dont_use $slvt
set hold_cells [get_lib_cells */$hold_cell_pattern]
source flow/port_hold.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
# The router ends without an error when its overflow lies within the
# capacity that adjustments take off, so the total of its final
# congestion table is checked here. A log without the table stops the
# run too.
proc route_overflow {path} {
  set channel [open $path]
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} [read $channel]]
  close $channel
  if {[llength $totals] == 0} {
    error "route: no congestion table in $path"
  }
  return [lindex $totals end]
}

log_begin $reports/route_global.log
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
log_end
set overflow [route_overflow $reports/route_global.log]
if {$overflow > 0} {
  error "route: global route overflow of $overflow"
}

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental

# The repair leaves nets alone that case analysis holds, yet sign-off
# checks their slew in every mode (the scan enable tree into the clock
# gates). The cases are lifted for the repair and read again with the
# constraints after it.
proc repair_limits {} {
  global held_ports slew_margin cap_margin
  foreach port $held_ports {
    if {[llength [get_ports -quiet $port]] > 0 && $port ni {clk pclk}} {
      unset_case_analysis [get_ports $port]
    }
  }
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  read_sdc $::env(SDC)
}
repair_limits

unset_dont_use $slvt
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $setup_margin
set_dont_use $slvt

# Setup repair rebuffers nets without a look at their slew: in a trial
# of run r07 it left a BUFx3 driving 95 um of wire, 167 ps at SS on the
# extraction. The limits are repaired once more behind it.
repair_limits

# Hold repair pads only the ends under the margin (hook_repair_hold).
# The layout tool's repair otherwise also pads ends that already meet it,
# to keep slack in hand: in run r07 this call laid 1,793 buffers for 57
# ends under the margin, and took 827 class input ports that met it from
# 5 to 21 ps up to about 34 ps (runs/r11_signoff.rst). What each repair
# saw at the class input ports, and what came of it, is written beside
# the reports (flow/port_hold.tcl).
port_hold_report $reports/route_port_hold_pre1.txt pre1 fast
unset_dont_use $hold_cells
hook_repair_hold $hold_margin
set_dont_use $hold_cells
port_hold_report $reports/route_port_hold_post1.txt post1 fast

# Hold repair drives its loads with weak delay cells: in a trial of run
# r07 an HB1xp67 drove an SRAM data pin (5 fF) at 175 ps at SS. The limits
# are repaired behind it, and hold once more where that took slack away.
repair_limits
port_hold_report $reports/route_port_hold_pre2.txt pre2 fast
unset_dont_use $hold_cells
hook_repair_hold $hold_margin
set_dont_use $hold_cells
port_hold_report $reports/route_port_hold_post2.txt post2 fast

detailed_placement
global_route -end_incremental
check_placement

# ----------------------------------------------------------------------
# Crossings of the bus strip
# ----------------------------------------------------------------------
# Guides that cross a cut line, against the tracks of that layer along
# the line less those under supply wires. The north-south cut through
# the middle of the macro row carries the refill bus, and the east-west
# cut through the middle of the bus channel in the south band carries
# the read crossbar.
proc cut_usage {layers axis at low high} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set result {}
  foreach name $layers {
    set layer [$tech findLayer $name]
    set demand 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach guide [$net getGuides] {
        if {[$guide getLayer] ne $layer} {
          continue
        }
        set box [$guide getBox]
        if {$axis eq "y"} {
          set crosses [expr {[$box yMin] < $at && [$box yMax] > $at && [$box xMax] > $low && [$box xMin] < $high}]
        } else {
          set crosses [expr {[$box xMin] < $at && [$box xMax] > $at && [$box yMax] > $low && [$box yMin] < $high}]
        }
        if {$crosses} {
          incr demand
          break
        }
      }
    }
    set pitch [$layer getPitch]
    set tracks [expr {($high - $low) / $pitch}]
    set blocked 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox getTechLayer] ne $layer} {
            continue
          }
          if {$axis eq "y" && [$sbox yMin] <= $at && [$sbox yMax] >= $at} {
            set overlap [expr {min([$sbox xMax], $high) - max([$sbox xMin], $low)}]
          } elseif {$axis eq "x" && [$sbox xMin] <= $at && [$sbox xMax] >= $at} {
            set overlap [expr {min([$sbox yMax], $high) - max([$sbox yMin], $low)}]
          } else {
            continue
          }
          if {$overlap > 0} {
            incr blocked [expr {int(ceil(($overlap + [$layer getSpacing]) / double($pitch)))}]
          }
        }
      }
    }
    lappend result $name $demand [expr {$tracks - $blocked}]
  }
  return $result
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set macro_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $macro_boxes]
set strip_low  [[lindex $macro_boxes 3] xMin]
set strip_high [[lindex $macro_boxes 4] xMax]
set row_low    [[lindex $macro_boxes 0] yMin]
set row_high   [[lindex $macro_boxes 0] yMax]
set row_middle [expr {($row_low + $row_high) / 2}]
set channel    [expr {([[lindex $macro_boxes 3] xMax] + [[lindex $macro_boxes 4] xMin]) / 2}]
set south_low  [[$block getCoreArea] yMin]

set crossings {}
foreach {name demand tracks} [cut_usage {M5 M7} y $row_middle $strip_low $strip_high] {
  lappend crossings [list "bus strip across the macro row" $name $demand $tracks]
}
foreach {name demand tracks} [cut_usage {M4 M6} x $channel $south_low $row_low] {
  lappend crossings [list "south band across the bus channel" $name $demand $tracks]
}
set channel_report [open $reports/route_crossings.rpt w]
foreach row $crossings {
  lassign $row cut name demand tracks
  set line [format "%-34s %-3s %5d nets %5d tracks %5.1f%%" $cut $name $demand $tracks [expr {100.0 * $demand / $tracks}]]
  puts $channel_report $line
  puts "route: $line"
}
close $channel_report

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------
# The kit's LEF has no antenna rules and no diode, so the check must find
# nothing and there is nothing to repair with.
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
if {$antennas > 0} {
  error "route: $antennas antenna violations on global routes"
}

# ----------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------
# Fill goes in ahead of detailed routing, so that the router sees its
# shapes and no decap lands beside a finished wire.
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# Markers of a fresh check, counted in its report. A report that is not
# written stops the run.
file delete -force $reports/route_drc_final.rpt
hook_check_routing $reports/route_drc_final.rpt
set drc_report [open $reports/route_drc_final.rpt]
set drc_count [llength [regexp -all -inline -line {^violation type:} [read $drc_report]]]
close $drc_report

# ----------------------------------------------------------------------
# Hold patch on the routed wires
# ----------------------------------------------------------------------
# Hold was repaired on global routes, and routed wires read otherwise: in
# run r17 the port end u_cmd_rd2.tail[3] read -0.3 ps on this extraction
# and -1.7 ps in sign-off. Ends under the patch margin are padded on the
# extraction, the pads placed with every other cell locked, and the nets
# that changed routed again.
source flow/hold_patch.tcl
set patch_count [hold_patch $hold_patch_margin $results/route_unpatched.spef $reports]
if {$patch_count >= 0} {
  set drc_count $patch_count
}

# ----------------------------------------------------------------------
# Final checks and files
# ----------------------------------------------------------------------
check_placement
global_connect
write_db      $results/route.odb
write_def     $final/$design.def
write_verilog $final/$design.v

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------
# The timer takes an extraction only through a parasitics file, so the
# routed wires are extracted, written and read back for each corner on
# its own. Without this the reports below priced the global routes. The
# file also serves route_report.tcl, which reports each mode from it.
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/route.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $results/route.spef
}
# The port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival), which the constraints choose when they are read. The
# sign-off run reads them with its extraction loaded, so they are read
# again here: with the choice made on the global-route estimates, the
# class input ports read a median 5.8 ps more hold slack than sign-off
# found on the same layout (run r09).
read_sdc $::env(SDC)
foreach corner [dict keys $corners] {
  read_spef -corner $corner $results/route.spef
}
port_hold_report $reports/route_port_hold_routed.txt routed fast
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.rpt
report_clock_skew -digits 1
report_clock_latency -digits 1

# Register clock latency at each corner, midway between early and late,
# and the lead of each SRAM clock over its bank's issue registers
proc rising_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text all early late]} {
    return {}
  }
  expr {($early + $late) / 2}
}

set clock_rows {}
foreach corner [dict keys $corners] {
  set latencies {}
  set issue {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set at [rising_arrival $pin $corner]
    if {$at ne ""} {
      lappend latencies $at
      if {[regexp {^u_issue(\d+)\.} [get_full_name $pin] -> bank]} {
        dict lappend issue $bank $at
      }
    }
  }
  set latencies [lsort -real $latencies]
  set leads {}
  dict for {bank times} $issue {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend leads [format %.0f [expr {$mean - [rising_arrival [get_pins u_sram$bank.u_ram/clk] $corner]}]]
  }
  lappend clock_rows "clk latency at $corner (ps)" [format "min %.1f, mean %.1f, max %.1f, spread %.1f" \
    [lindex $latencies 0] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
    [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
  lappend clock_rows "SRAM clock lead at $corner (ps)" [join $leads " "]
}

# Bus spans at stage 2
set span_slews {}
foreach pin [get_pins -hierarchical u_bus?stage2*/D] {
  lappend span_slews [get_property $pin slew_max]
}
set span_slews [lsort -real $span_slews]
set spans [llength $span_slews]

# Wire, cells, SLVT and hold buffers
set wire_length 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr wire_length [[$net getWire] getLength]
  }
}
set cell_area 0.0
set hold_area 0.0
set cells 0
set slvt_count 0
set hold_count 0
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
    incr hold_count
  }
}

# Last number that a report command prints
proc reported {command} {
  with_output_to_variable text $command
  lindex [regexp -all -inline {[-0-9.]+} $text] end
}

set summary [open $reports/route_summary.rpt w]
foreach {label value} [list \
  "setup WNS at SS (ps)"        [reported {report_worst_slack -max -digits 1}] \
  "setup TNS at SS (ps)"        [reported {report_tns -max -digits 1}] \
  "hold WNS at FF (ps)"         [reported {report_worst_slack -min -digits 1}] \
  "hold TNS at FF (ps)"         [reported {report_tns -min -digits 1}] \
  "routing DRC markers"         $drc_count \
  "global route overflow"       $overflow \
  "signal wire length (um)"     [format %.0f [expr {$wire_length / double($dbu)}]] \
  "cells"                       $cells \
  "cell area (um2)"             [format %.1f $cell_area] \
  "SLVT cells"                  [format "%d (%.1f%%)" $slvt_count [expr {100.0 * $slvt_count / $cells}]] \
  "hold buffers"                [format "%d, %.1f um2 (%.1f%%)" $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]] \
  "bus span slew at SS (ps)"    [format "min %.1f, median %.1f, max %.1f over %d bits" \
                                   [lindex $span_slews 0] [lindex $span_slews [expr {$spans / 2}]] \
                                   [lindex $span_slews end] $spans] \
  {*}$clock_rows] {
  puts $summary [format "%-32s %s" $label $value]
  puts [format "route: %-32s %s" $label $value]
}
close $summary

if {$drc_count > 0} {
  error "route: $drc_count routing DRC markers"
}
if {$hold_area > $hold_area_max * $cell_area} {
  error [format "route: hold buffers take %.1f%% of the cell area" [expr {100 * $hold_area / $cell_area}]]
}
if {$slvt_count > $slvt_share_max * $cells} {
  error [format "route: SLVT share %.1f%% exceeds %.0f%%" [expr {100.0 * $slvt_count / $cells}] [expr {100 * $slvt_share_max}]]
}
write_def $results/route.def
