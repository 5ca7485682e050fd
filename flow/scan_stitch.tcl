#===========================================================================
# scan_stitch.tcl   Stitch scan chains by placement, buffer scan_en
#===========================================================================

# Chains 0 to 14 hold the clk flops in equal shares, chain 15 the pclk
# flops. Each chain runs scan_in[i] -> SI ... QN -> SI ... QN -> scan_out[i],
# so every flop inverts the shifted bit once.

set scan_block [ord::get_db_block]
set scan_db    [ord::get_db]

if {![info exists ::scan_clk_chains]} {
  set ::scan_clk_chains 15
}
if {![info exists ::scan_pclk_chain]} {
  set ::scan_pclk_chain 15
}
if {![info exists ::scan_leaf_fanout]} {
  set ::scan_leaf_fanout 24
}
if {![info exists ::scan_branch_fanout]} {
  set ::scan_branch_fanout 12
}
if {![info exists ::scan_chain_file]} {
  if {[info exists ::env(SCAN_CHAIN_FILE)]} {
    set ::scan_chain_file $::env(SCAN_CHAIN_FILE)
  } elseif {[info exists ::env(PNR_DIR)]} {
    set ::scan_chain_file $::env(PNR_DIR)/scan_chains.txt
  } elseif {[info exists ::env(RESULTS_DIR)]} {
    set ::scan_chain_file $::env(RESULTS_DIR)/scan_chains.txt
  } else {
    set ::scan_chain_file scan_chains.txt
  }
}

# ---------------------------------------------------------------------------
# Clock roots
# ---------------------------------------------------------------------------

# Follows a clock net back through buffers, inverters and clock gates to
# the port that drives it.
proc scan_clock_root {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    incr seen
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set next [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set next [$inst findITerm A]
    } else {
      return ""
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc scan_flop_clock {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    return ""
  }
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {![info exists ::scan_root_cache($key)]} {
    set ::scan_root_cache($key) [scan_clock_root $net]
  }
  return $::scan_root_cache($key)
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_is_flop {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(DFF|SDF)} $master]
}

# A flop fed straight from a flop of another clock is taken as the first
# stage of a synchronizer, since crossings are judged that way.
proc scan_first_stage {inst own_clock} {
  set net [[$inst findITerm D] getNet]
  set seen 0
  while {$net ne "NULL" && $seen < 8} {
    incr seen
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    if {[scan_is_flop $source]} {
      set source_clock [scan_flop_clock $source]
      return [expr {$source_clock ne "" && $source_clock ne $own_clock}]
    }
    if {![regexp {^(BUF|HB|INV)} [[$source getMaster] getName]]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# ---------------------------------------------------------------------------
# Scan flops by clock
# ---------------------------------------------------------------------------

set scan_clk_flops  {}
set scan_pclk_flops {}
foreach inst [$scan_block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set root [scan_flop_clock $inst]
  lassign [scan_center $inst] x y
  switch -- $root {
    clk     { lappend scan_clk_flops  [list $inst $x $y] }
    pclk    { lappend scan_pclk_flops [list $inst $x $y] }
    default { error "scan_stitch: [$inst getName] is clocked from '$root', not from clk or pclk" }
  }
}
if {[llength $scan_clk_flops] < $::scan_clk_chains || [llength $scan_pclk_flops] == 0} {
  error "scan_stitch: [llength $scan_clk_flops] clk and [llength $scan_pclk_flops] pclk scan flops, too few for the chains"
}

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------

# Orders a band of flops as a U: east along its lower half, back west along
# its upper half, so both ends lie near the west edge where the scan pins are.
# Within each half the flops go in columns of 2 um, up and down in turn.
proc scan_u_order {flops} {
  set by_y [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set lower [lrange $by_y 0 [expr {$half - 1}]]
  set upper [lrange $by_y $half end]
  set column [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set order {}
  foreach part [list $lower $upper] direction {1 -1} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set col [expr {$x / $column}]
      set rank [expr {$direction > 0 ? $col : -$col}]
      set y_key [expr {($col % 2) ? -$y : $y}]
      lappend keyed [list $rank $y_key $flop]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

# The clk flops are cut by height into bands of equal count, one a chain.
set scan_sorted [lsort -integer -index 2 $scan_clk_flops]
set scan_total  [llength $scan_sorted]
set scan_bands  {}
for {set band 0} {$band < $::scan_clk_chains} {incr band} {
  set first [expr {($band * $scan_total) / $::scan_clk_chains}]
  set last  [expr {(($band + 1) * $scan_total) / $::scan_clk_chains - 1}]
  lappend scan_bands [scan_u_order [lrange $scan_sorted $first $last]]
}

# Bands go to the clk chains in the height order of their scan_in pins.
proc scan_pin_y {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set box [$bterm getBBox]
  if {$box eq "NULL" || [$box xMax] <= [$box xMin]} {
    return ""
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set scan_clk_ids {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain != $::scan_pclk_chain} {
    set pin_y [scan_pin_y "scan_in\[$chain\]"]
    if {$pin_y eq ""} {
      set pin_y $chain
    }
    lappend scan_clk_ids [list $chain $pin_y]
  }
}
foreach item [lsort -integer -index 1 $scan_clk_ids] band $scan_bands {
  set scan_chain([lindex $item 0]) $band
}
set scan_chain($::scan_pclk_chain) [scan_u_order $scan_pclk_flops]

# Keep a synchronizer's first stage off the end of a chain.
for {set chain 0} {$chain < 16} {incr chain} {
  set flops $scan_chain($chain)
  set clock [expr {$chain == $::scan_pclk_chain ? "pclk" : "clk"}]
  set position [expr {[llength $flops] - 1}]
  while {$position >= 0 && [scan_first_stage [lindex $flops $position 0] $clock]} {
    incr position -1
  }
  if {$position < 0} {
    error "scan_stitch: chain $chain holds only synchronizer first stages"
  }
  if {$position != [llength $flops] - 1} {
    set moved [lindex $flops $position]
    set flops [lreplace $flops $position $position]
    lappend flops $moved
    set scan_chain($chain) $flops
  }
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

proc scan_output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $pin connect $net
  }
  return $net
}

# The RTL ties scan_out low. The tie and its buffers go once nothing else
# reads them.
proc scan_free_port {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL"} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      return
    }
    set next "NULL"
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(TIE|BUF|HB)} $master]} {
        return
      }
      if {[string match BUF* $master] || [string match HB* $master]} {
        set next [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc scan_vt {inst} {
  regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt
  return $vt
}

set scan_chain_count 0
for {set chain 0} {$chain < 16} {incr chain} {
  set flops $scan_chain($chain)

  set in_port [$scan_block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [scan_output_net $inst]
  }

  set out_port [$scan_block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL"} {
    error "scan_stitch: no port scan_out\[$chain\]"
  }
  scan_free_port $out_port
  set last [lindex $flops end 0]
  set port_net [odb::dbNet_create $scan_block "scan_out\[$chain\]"]
  set buffer [odb::dbInst_create $scan_block [$scan_db findMaster "BUFx2_ASAP7_75t_[scan_vt $last]"] "scan_out_buf_$chain"]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $out_port connect $port_net
  incr scan_chain_count
}

# ---------------------------------------------------------------------------
# scan_en tree
# ---------------------------------------------------------------------------

# Cuts points across their longer side into the given number of groups
# of near-equal size.
proc scan_split {points groups} {
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set index [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set left  [expr {$groups / 2}]
  set cut   [expr {([llength $sorted] * $left) / $groups}]
  return [concat [scan_split [lrange $sorted 0 [expr {$cut - 1}]] $left] \
                 [scan_split [lrange $sorted $cut end] [expr {$groups - $left}]]]
}

set scan_en_port [$scan_block findBTerm scan_en]
set scan_en_net  [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $scan_block scan_en]
  $scan_en_port connect $scan_en_net
}

# Sinks: every SE pin of a scan flop and whatever already reads scan_en
set scan_sinks {}
foreach iterm [$scan_en_net getITerms] {
  lassign [scan_center [$iterm getInst]] x y
  lappend scan_sinks [list $iterm $x $y]
}
for {set chain 0} {$chain < 16} {incr chain} {
  foreach flop $scan_chain($chain) {
    lassign $flop inst x y
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    lappend scan_sinks [list $pin $x $y]
  }
}
foreach sink $scan_sinks {
  set pin [lindex $sink 0]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
}

set scan_leaf_master   [$scan_db findMaster BUFx4f_ASAP7_75t_L]
set scan_branch_master [$scan_db findMaster BUFx8_ASAP7_75t_L]
set scan_level   0
set scan_buffers 0
set fanout $::scan_leaf_fanout
while {[llength $scan_sinks] > $::scan_branch_fanout} {
  set next_sinks {}
  set group_index 0
  set master [expr {$scan_level == 0 ? $scan_leaf_master : $scan_branch_master}]
  set groups [expr {([llength $scan_sinks] + $fanout - 1) / $fanout}]
  foreach group [scan_split $scan_sinks $groups] {
    set name "scan_en_buf_${scan_level}_${group_index}"
    set net [odb::dbNet_create $scan_block "scan_en_${scan_level}_${group_index}"]
    set buffer [odb::dbInst_create $scan_block $master $name]
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink pin x y
      $pin connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    lappend next_sinks [list [$buffer findITerm A] $x $y]
    incr group_index
    incr scan_buffers
  }
  set scan_sinks $next_sinks
  set fanout $::scan_branch_fanout
  incr scan_level
}
foreach sink $scan_sinks {
  [lindex $sink 0] connect $scan_en_net
}

if {[llength [$scan_block getGlobalConnects]] > 0} {
  global_connect
}

# ---------------------------------------------------------------------------
# Chain description
# ---------------------------------------------------------------------------

# One line a flop, from scan_in to scan_out. Inversions counts the QN
# outputs from scan_in up to and including this flop's own. Names are
# written as in the netlist, without the database's escapes.
file mkdir [file dirname $::scan_chain_file]
set out [open $::scan_chain_file w]
puts $out "# chain position inversions clock instance"
set scan_lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain == $::scan_pclk_chain ? "pclk" : "clk"}]
  set position 0
  foreach flop $scan_chain($chain) {
    set name [string map {\\ {}} [[lindex $flop 0] getName]]
    puts $out "$chain $position [expr {$position + 1}] $clock $name"
    incr position
  }
  lappend scan_lengths $position
}
close $out

puts "scan_stitch: $scan_chain_count chains, lengths $scan_lengths"
puts "scan_stitch: scan_en tree of $scan_buffers buffers in $scan_level levels"
puts "scan_stitch: chains written to $::scan_chain_file"
