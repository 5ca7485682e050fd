# ======================================================================
# cts.tcl   Clock trees, SRAM clocks and repair at both corners
# ======================================================================

source flow/settings.tcl
file mkdir $reports

load_libraries $corners
read_db $results/place.odb
read_sdc $::env(SDC)
set_wire_estimates
set_dont_use $dont_use_cells
set slvt [get_lib_cells */$slvt_cells]
set_dont_use $slvt

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------
# Every port that switches must meet a buffer or an inverter before any
# logic. Clocks and the ports that case analysis holds in every mode are
# left out.
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set direction [$bterm getIoType]
  if {[$bterm getName] in $held_ports || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {(($direction eq "INPUT" && [$iterm isInputSignal]) || ($direction eq "OUTPUT" && [$iterm isOutputSignal])) &&
        ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
  if {$direction eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
      -buffer_name port_buffer -net_name port_buffer]

    # Repair took the buffers of the reset inputs out again, since no
    # budget but a maximum delay times them, so these are held.
    if {[$bterm getName] in $reset_ports} {
      [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    }
  } else {
    insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$bterm getName]] -location [list $x $y] \
      -buffer_name port_buffer -net_name port_buffer
  }
  incr port_buffers
}
puts "cts: $port_buffers port buffers"
detailed_placement

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------
# The SRAMs leave the tree while it is built, so that the tree builder
# does not balance the registers against their clock pins.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------
hook_clock_tree $cts_sink_slew -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -max_skew $cts_max_skew -apply_ndr none

# Trunk nets, which reach no register, get double spacing on the clock
# layers. The router keeps no wider width on these layers, whose cuts
# would have to widen with the metal.
lassign $cts_trunk_rule rule_name rule_width rule_spacing
set rule_layers [string map {- :} $clock_layers]
create_ndr -name $rule_name -width [list $rule_layers $rule_width] \
  -spacing [list $rule_layers $rule_spacing]
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *BUF* [[[$iterm getInst] getMaster] getName]]} {
      set trunk 0
      break
    }
  }
  if {$trunk} {
    assign_ndr -ndr $rule_name -net [$net getName]
    incr trunks
  }
}
puts "cts: $trunks trunk nets on $rule_name"
set ::clock_tree_built 1
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------
# Rising arrival at a clock pin, midway between early and late, by clock
# name, at one corner.
proc clock_arrivals {pin corner} {
  set found {}
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    dict set found $clock [expr {($early + $late) / 2}]
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ----------------------------------------------------------------------
# Tree nets
# ----------------------------------------------------------------------
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc location {iterm} {
  lrange [$iterm getAvgXY] 1 2
}

# The clock gate that a net lies behind, or none. A clock pin may move
# only between nets behind the same gate.
proc gate_of {net} {
  while {[set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Clock drivers
# The ECO revision keeps the tree and must hold 110 ps on every clock pin
# at SS. A clock net over the aim gets a stronger driver of its own kind:
# in the first ECO trial on run r07 an ICGx1 drove the root buffer of its
# subtree at 114 ps. This runs ahead of the SRAM clocks and port registers,
# which are set against the arrivals that it leaves.
proc clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] > 0} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

estimate_parasitics -placement
set upsized 0
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set family [expr {[string match ICG* $master] ? $clock_gate_sizes : $clock_buffer_sizes}]
  set size [lsearch -exact $family $master]
  while {$size >= 0 && $size < [llength $family] - 1 && [clock_net_slew $net] > $clock_slew_aim} {
    incr size
    $inst swapMaster [[ord::get_db] findMaster [lindex $family $size]]
    estimate_parasitics -placement
    puts "cts: [$inst getName] now [lindex $family $size], [format %.1f [clock_net_slew $net]] ps on [$net getName]"
    incr upsized
  }
}
puts "cts: $upsized clock drivers upsized to hold $clock_slew_aim ps"

# Nets of the clk tree that a buffer drives, with the place of that
# buffer's output, its gate and its arrival at each corner
set tree_nets {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" ||
      ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set row [list $net {*}[location $driver] [gate_of $net]]
  foreach corner [dict keys $corners] {
    set at [clock_arrivals $pin $corner]
    if {![dict exists $at clk]} {
      break
    }
    lappend row [dict get $at clk]
  }
  if {[llength $row] == 4 + [dict size $corners]} {
    lappend tree_nets $row
  }
}

# Tree nets near a pin and behind the same gate as its net
proc nets_near {iterm} {
  global tree_nets rehang_radius dbu
  lassign [location $iterm] x y
  set gate [gate_of [$iterm getNet]]
  set nets {}
  foreach row $tree_nets {
    lassign $row net nx ny net_gate
    if {$net_gate eq $gate && abs($nx - $x) + abs($ny - $y) <= $rehang_radius * $dbu} {
      lappend nets $net
    }
  }
  return $nets
}

# Nets on the way from a clock pin up to the root, through buffers and
# clock gates, that no gate stands ahead of
proc nets_above {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {[set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    } elseif {[gate_of $net] eq ""} {
      lappend nets $net
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $nets
}

# Nets that a net reaches through buffers and clock gates
proc nets_below {net} {
  set found [list $net]
  for {set at 0} {$at < [llength $found]} {incr at} {
    foreach iterm [[lindex $found $at] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
            [[$output getNet] getSigType] eq "CLOCK" && [lsearch -exact $found [$output getNet]] < 0} {
          lappend found [$output getNet]
        }
      }
    }
  }
  return $found
}

# Moves a pin onto the candidate net that brings the given clock pins'
# mean arrival nearest the targets. The tries go by the arrival at each
# net's driver at the first corner, plus the delay from the pin to the
# clock pins.
proc rehang {iterm registers targets candidates} {
  global tree_nets
  set old [$iterm getNet]
  set corner [lindex [dict keys $::corners] 0]
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set delay [expr {[mean [lmap register $registers {dict get [clock_arrivals $register $corner] clk}]] -
                   [dict get [clock_arrivals $pin $corner] clk]}]
  set below {}
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend below {*}[nets_below [$output getNet]]
    }
  }
  set ranked {}
  foreach row $tree_nets {
    if {[lsearch -exact $candidates [lindex $row 0]] >= 0 && [lsearch -exact $below [lindex $row 0]] < 0} {
      lappend ranked [list [expr {abs([lindex $row 4] + $delay - [lindex $targets 0])}] [lindex $row 0]]
    }
  }
  set best [list [arrival_error $registers $targets] $old]
  foreach pick [lrange [lsort -real -index 0 $ranked] 0 11] {
    $iterm disconnect
    $iterm connect [lindex $pick 1]
    estimate_parasitics -placement
    set error [arrival_error $registers $targets]
    if {$error < [lindex $best 0]} {
      set best [list $error [lindex $pick 1]]
    }
  }
  $iterm disconnect
  $iterm connect [lindex $best 1]
  estimate_parasitics -placement
  return [lindex $best 0]
}

# Largest distance over the corners between the registers' mean arrival
# and the target of that corner. An empty target is not looked at.
proc arrival_error {registers targets} {
  global corners
  set error 0.0
  foreach corner [dict keys $corners] target $targets {
    if {$target eq ""} {
      continue
    }
    set mean [mean [lmap pin $registers {dict get [clock_arrivals $pin $corner] clk}]]
    set error [expr {max($error, abs($mean - $target))}]
  }
  return $error
}

# ----------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------
# Each SRAM clock pin gets a buffer of its own at the pin, which joins
# the net of the register tree near it that clocks the SRAM the lead
# before its own bank's issue registers at SS. At FF the lead shrinks with
# the tree, and hold repair pads what it leaves.
set issue_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[regexp {^u_issue(\d+)\.} [get_full_name $pin] -> bank] &&
      ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict lappend issue_pins $bank $pin
  }
}

set lead_rows {}
dict for {name net_name} $sram_clocks {
  regexp {u_sram(\d+)} $name -> bank
  set issue [lmap corner [dict keys $corners] {
    mean [lmap pin [dict get $issue_pins $bank] {dict get [clock_arrivals $pin $corner] clk}]
  }]
  set slow_target [expr {[lindex $issue 0] - $sram_clock_lead}]
  set iterm [[$block findInst $name] findITerm clk]
  $iterm connect [$block findNet $net_name]
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $name/clk] \
    -buffer_name sram_clock -net_name sram_clock]
  set buffer [$block findInst [get_full_name $buffer]]
  $buffer setLocation {*}[location $iterm]
  set near [nets_near $iterm]
  set candidates {}
  foreach pin [dict get $issue_pins $bank] {
    set register [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK]
    foreach net [nets_above $register] {
      if {[lsearch -exact $near $net] >= 0} {
        lappend candidates $net
      }
    }
  }
  rehang [$buffer findITerm A] [get_pins $name/clk] [list $slow_target {}] [lsort -unique [concat $candidates $near]]

  # Buffer size for the last few ps
  set best {}
  foreach master $sram_clock_trim {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    set error [arrival_error [get_pins $name/clk] [list $slow_target {}]]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $master]
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  set row [list $name]
  foreach corner [dict keys $corners] at $issue {
    lappend row [format %.1f [expr {$at - [dict get [clock_arrivals [get_pins $name/clk] $corner] clk]}]]
  }
  lappend lead_rows $row
}
puts "cts: SRAM clock lead over the issue registers (ps), [dict keys $corners]"
foreach row $lead_rows {
  puts [format "  %-16s %8s %8s" {*}$row]
}

# ----------------------------------------------------------------------
# Scan chains by leaf
# ----------------------------------------------------------------------
# The chains were stitched by placement, before any leaf existed, and
# each step between two leaves asked for hold buffers (run r05: scan
# links were the largest class). They are ordered again now that every
# flop has its leaf net. They are ordered ahead of the port registers,
# because the first and last flop of each chain sit on the paths of its
# scan ports: ordered after them, the new ends went unchecked and two
# registers of u_issue2 ended 31 ps from the mean (run r17).
set scan_chain_in  $results/scan_chains.txt
set scan_chain_out $results/scan_chains_cts.txt
source flow/scan_order.tcl

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------
# Port budgets count from the mean arrival, so the registers on port
# paths must lie near it at every corner. A register beyond the aim
# moves to another leaf net near it.
set free_ports {clk pclk rst_n presetn scan_en test_mode}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $free_ports} {
    lappend inputs $port
  }
}
set port_clock_pins {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
  if {[get_property $pin is_port]} {
    continue
  }
  foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
    lappend port_clock_pins [get_full_name $clock_pin]
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {![get_property $pin is_port]} {
    lappend port_clock_pins [get_full_name $pin]
  }
}
set port_clock_pins [lsort -unique $port_clock_pins]

proc port_offsets {} {
  global corners port_clock_pins
  set offsets {}
  foreach corner [dict keys $corners] {
    set mean [mean_clock_arrival clk $corner]
    foreach name $port_clock_pins {
      set at [clock_arrivals [get_pins $name] $corner]
      if {[dict exists $at clk]} {
        dict lappend offsets $name [expr {[dict get $at clk] - $mean}]
      }
    }
  }
  return $offsets
}

set moved 0
set means [lmap corner [dict keys $corners] {mean_clock_arrival clk $corner}]
dict for {name offsets} [port_offsets] {
  if {[tcl::mathfunc::max {*}[lmap off $offsets {expr {abs($off)}}]] > $port_skew_aim} {
    set iterm [[$block findInst [string range $name 0 end-4]] findITerm CLK]
    rehang $iterm [get_pins $name] $means [nets_near $iterm]
    incr moved
  }
}

set port_faults 0
set worst {0.0 {}}
dict for {name offsets} [port_offsets] {
  foreach off $offsets {
    if {abs($off) > abs([lindex $worst 0])} {
      set worst [list $off $name]
    }
    if {abs($off) > $port_skew_max} {
      incr port_faults
    }
  }
}
puts [format "cts: %d port registers, %d clock pins moved, worst %.1f ps from the mean (%s)" \
  [llength $port_clock_pins] $moved {*}$worst]
if {$port_faults > 0} {
  error "cts: $port_faults port register arrivals over $port_skew_max ps from the mean"
}

# ----------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------
# The SDC is read again so that the port budgets count from the mean
# arrival of the tree just built.
read_sdc $::env(SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

unset_dont_use $slvt
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $setup_margin
set_dont_use $slvt

# Setup repair rebuffers nets without a look at their slew, so the
# limits are repaired once more behind it.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
# The hold repair may use the kit's delay cells, which the general bar
# on fractional drives keeps from every other step. Scan inputs, short
# register paths and the SRAM inputs at FF take several thousand pads,
# and delay cells need about 40% fewer of them than buffers.
set hold_cells [get_lib_cells */$hold_cell_pattern]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
# The repair pads the worst end first: where ends share a start, it may
# pad one end's branch and later the shared stem for the others, so that
# the first pad serves nothing. Those cells are taken out again.
source flow/hold_trim.tcl
set trimmed [trim_hold_cells $hold_margin $hold_trim_guard $reports/cts_hold_trim.txt]
puts "cts: $trimmed hold cells removed that no end needs any more ($reports/cts_hold_trim.txt)"
detailed_placement
check_placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/cts_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_design_area

set cell_area 0.0
set hold_area 0.0
set cells 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match $slvt_cells [$master getName]]} {
    incr slvt_count
  }
  if {![dict exists $before [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "cts: %d cells, %.1f um2, hold buffers %.1f um2 (%.1f%%), %d SLVT (%.1f%%)" \
  $cells $cell_area $hold_area [expr {100 * $hold_area / $cell_area}] \
  $slvt_count [expr {100.0 * $slvt_count / $cells}]]

write_db  $results/cts.odb
write_def $results/cts.def
if {$hold_area > $hold_area_max * $cell_area} {
  error [format "cts: hold buffers take %.1f%% of the cell area" [expr {100 * $hold_area / $cell_area}]]
}
if {$slvt_count > $slvt_share_max * $cells} {
  error [format "cts: SLVT share %.1f%% exceeds %.0f%%" [expr {100.0 * $slvt_count / $cells}] [expr {100 * $slvt_share_max}]]
}
