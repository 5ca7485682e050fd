#===========================================================================
# scan_order.tcl   Scan chain order by clock-tree leaf, after the tree
#===========================================================================

# Sourced by cts.tcl once the tree is built and the port registers have
# moved between leaf nets. The chains were stitched by placement, before
# any leaf existed, so that neighbours in a chain sat on different leaves
# and each such step asked for hold buffers. They are made again from a
# walk of each clock's tree (see "New order"), so that each flop shifts
# into a flop on the same leaf net wherever it can, and otherwise into one
# on a sibling leaf. The clk chains stay within one flop of each other's
# length, and each chain keeps its scan ports.
#
# In:  $scan_chain_in   chain description of the stitch after placement
# Out: $scan_chain_out  the same description in the new order

proc order_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc order_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc order_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan_order: [$inst getName] has no clock net"
  }
  return [$net getName]
}

# A flop fed straight, or through buffers, from a flop of another clock
# is the first stage of a synchronizer, which no chain may end on.
proc order_first_stage {inst own_clock} {
  set net [[$inst findITerm D] getNet]
  for {set seen 0} {$net ne "NULL" && $seen < 8} {incr seen} {
    set driver [order_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      set root [lindex [dict get $::order_clock_of [$source getName]] 0]
      return [expr {$root ne $own_clock}]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# Removes buffers that drive nothing any more, and their input nets when
# those are left without loads, back to a driver that is not a buffer.
proc order_sweep {net} {
  set swept 0
  while {$net ne "NULL"} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "NULL"} {
      return $swept
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $swept
    }
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr swept
    set net $next
  }
  return $swept
}

# The pin that the old last flop of a chain drives on the way to its
# scan_out port, through buffers and inverters only (repair may have put
# either there; the path keeps its polarity): {iterm PIN} of the first
# cell, or {bterm PORT} where the port hangs on the flop's output net.
# A cell whose output also feeds logic stays with the old flop, and the
# path is cut below it. Moving it took the old flop's functional loads
# along to the new last flop in three chains of run r16. The third
# element is 1 where the cells left behind invert, so that an inverter
# must take their place.
proc order_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Inverters from a cell down to the flop that drives it through buffers
proc order_inversions {inst last} {
  set count 0
  for {set seen 0} {$inst ne $last && $seen < 16} {incr seen} {
    if {[regexp {^INV} [[$inst getMaster] getName]]} {
      incr count
    }
    set inst [[order_driver [[$inst findITerm A] getNet]] getInst]
  }
  return $count
}

proc order_tail {chain last} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_order: no net on port scan_out\[$chain\]"
  }
  set tail [list bterm $bterm]
  set net [$bterm getNet]
  for {set seen 0} {$seen < 16} {incr seen} {
    set driver [order_driver $net]
    if {$driver eq "NULL"} {
      error "scan_order: scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    if {$inst eq $last} {
      return [list {*}$tail 0]
    }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      error "scan_order: scan_out\[$chain\] is driven by [$inst getName], not by the chain's last flop through buffers"
    }
    if {[order_loads $net] > 1} {
      incr ::order_shared_tails
      return [list {*}$tail [expr {[order_inversions $inst $last] % 2}]]
    }
    set input [$inst findITerm A]
    set tail [list iterm $input]
    set net [$input getNet]
  }
  error "scan_order: scan_out\[$chain\] lies more than 16 buffers from its chain"
}

# Clock arrival of a leaf net at the corner $scan_order_corner, midway
# between early and late, at one of its flops' clock pins
set ::order_arrivals {}
proc order_leaf_arrival {leaf inst} {
  if {![dict exists $::order_arrivals $leaf]} {
    set pin [get_pins [$inst getName]/CLK]
    with_output_to_variable text {report_arrival -scene $::scan_order_corner -digits 3 $pin}
    if {![regexp {\((clk|pclk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      error "scan_order: no clock arrival at [$inst getName]/CLK in:\n$text"
    }
    dict set ::order_arrivals $leaf [expr {($early + $late) / 2}]
  }
  dict get $::order_arrivals $leaf
}

# --------------------------------------------------------------------------
# Chains of the stitch after placement
# --------------------------------------------------------------------------
set order_block [ord::get_db_block]
set order_names {}
foreach inst [$order_block getInsts] {
  dict set order_names [string map {\\ {}} [$inst getName]] $inst
}

set order_chains {}
set ::order_clock_of {}
set channel [open $scan_chain_in]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  if {[llength $line] != 5} {
    error "scan_order: unparsed line in $scan_chain_in: $line"
  }
  lassign $line chain position inversions clock name
  if {![dict exists $order_names $name]} {
    error "scan_order: no instance $name of chain $chain"
  }
  set inst [dict get $order_names $name]
  if {$position != [llength [expr {[dict exists $order_chains $chain] ? [dict get $order_chains $chain] : {}}]]} {
    error "scan_order: chain $chain is out of order at position $position"
  }
  dict lappend order_chains $chain $inst
  dict set ::order_clock_of [$inst getName] [list $clock $chain]
}
close $channel
if {[dict size $order_chains] == 0} {
  error "scan_order: no chains in $scan_chain_in"
}

# --------------------------------------------------------------------------
# New order
# --------------------------------------------------------------------------
# The scan flops of each clock are taken in a depth-first walk of that
# clock's tree, so that flops on one leaf net follow each other and the
# step from one leaf to the next goes to a sibling leaf, whose clock path
# parts from this one's as late as the tree allows. At each net the walk
# takes the nearest child subtree next, by the mean place of its scan
# flops, and on a leaf the nearest flop. The walk of clk is cut into the
# clk chains in equal shares; chain $::scan_pclk_chain takes the walk of
# pclk. The chains keep their scan ports.

# Net below a clock cell's clock input, or NULL where the pin is no
# clock input of a buffer, inverter or clock gate
proc order_child_net {iterm} {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$iterm getMTerm] getName]
  if {[regexp {^(BUF|INV|HB|CKINV)} $master] && $pin eq "A"} {
    return [[$inst findITerm Y] getNet]
  }
  if {[string match ICG* $master] && $pin eq "CLK"} {
    return [[$inst findITerm GCLK] getNet]
  }
  return NULL
}

# Scan flops below a net: count and summed place, kept by net name
proc order_subtree {net} {
  set name [$net getName]
  if {[dict exists $::order_stats $name]} {
    return [dict get $::order_stats $name]
  }
  dict set ::order_stats $name {0 0 0}
  set count 0
  set sx 0
  set sy 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::order_member [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [order_center $inst] x y
      incr count
      incr sx $x
      incr sy $y
    } elseif {[set child [order_child_net $iterm]] ne "NULL"} {
      lassign [order_subtree $child] c x y
      incr count $c
      incr sx $x
      incr sy $y
    }
  }
  dict set ::order_stats $name [list $count $sx $sy]
  return [list $count $sx $sy]
}

# Depth-first walk from a net; appends scan flops to ::order_walk and
# keeps the place of the last one in ::order_at
proc order_visit {net} {
  set sinks {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::order_member [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $inst
    } elseif {[set child [order_child_net $iterm]] ne "NULL"} {
      lassign [order_subtree $child] count sx sy
      if {$count > 0} {
        lappend children [list $child [expr {$sx / $count}] [expr {$sy / $count}]]
      }
    }
  }

  # Flops on this net first, nearest first
  while {[llength $sinks] > 0} {
    set best 0
    set best_distance -1
    set position 0
    foreach inst $sinks {
      lassign [order_center $inst] x y
      set d [expr {abs($x - [lindex $::order_at 0]) + abs($y - [lindex $::order_at 1])}]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $position
        set best_distance $d
      }
      incr position
    }
    set inst [lindex $sinks $best]
    set sinks [lreplace $sinks $best $best]
    lappend ::order_walk $inst
    set ::order_at [order_center $inst]
  }

  # Then the subtrees, nearest first
  while {[llength $children] > 0} {
    set best 0
    set best_distance -1
    set position 0
    foreach child $children {
      lassign $child net x y
      set d [expr {abs($x - [lindex $::order_at 0]) + abs($y - [lindex $::order_at 1])}]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $position
        set best_distance $d
      }
      incr position
    }
    set child [lindex $children $best]
    set children [lreplace $children $best $best]
    order_visit [lindex $child 0]
  }
}

# Walk of one clock's tree over the given scan flops, from the place of
# the first of them
proc order_walk_clock {port flops} {
  set ::order_member {}
  foreach inst $flops {
    dict set ::order_member [$inst getName] 1
  }
  set ::order_stats {}
  set ::order_walk {}
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_order: no net on clock port $port"
  }
  set ::order_at [order_center [lindex $flops 0]]
  order_visit [$bterm getNet]
  if {[llength $::order_walk] != [llength $flops]} {
    error "scan_order: the walk of $port reached [llength $::order_walk] of [llength $flops] scan flops"
  }
  return $::order_walk
}

# Scan flops of each clock, and the chains of each clock by the height of
# their scan_in pins, as the stitch gave them
set order_by_clock {}
dict for {chain flops} $order_chains {
  set clock [lindex [dict get $::order_clock_of [[lindex $flops 0] getName]] 0]
  dict lappend order_chain_ids $clock $chain
  foreach inst $flops {
    dict lappend order_by_clock $clock $inst
  }
}
proc order_pin_y {chain} {
  set box [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

set order_new {}
dict for {clock flops} $order_by_clock {
  set chains [lsort -command {apply {{a b} {expr {[order_pin_y $a] - [order_pin_y $b]}}}} \
    [dict get $order_chain_ids $clock]]
  set walk [order_walk_clock $clock $flops]
  set total [llength $walk]
  set parts [llength $chains]
  set index 0
  foreach chain $chains {
    set first [expr {($index * $total) / $parts}]
    set last  [expr {(($index + 1) * $total) / $parts - 1}]
    dict set order_new $chain [lrange $walk $first $last]
    incr index
  }
}

set order_dbu [$order_block getDbUnitsPerMicron]
set order_links_before 0
set order_span_before 0
set order_span_after 0
set order_later_before 0
set order_later_after 0
set order_cross_before 0
set order_links_after 0
set order_cross_after 0
dict for {chain flops} $order_chains {
  set clock [lindex [dict get $::order_clock_of [[lindex $flops 0] getName]] 0]
  set order [dict get $order_new $chain]

  # Keep a synchronizer's first stage off the end of the chain.
  set position [expr {[llength $order] - 1}]
  while {$position >= 0 && [order_first_stage [lindex $order $position] $clock]} {
    incr position -1
  }
  if {$position < 0} {
    error "scan_order: chain $chain holds only synchronizer first stages"
  }
  if {$position != [llength $order] - 1} {
    set moved [lindex $order $position]
    set order [lreplace $order $position $position]
    lappend order $moved
  }
  dict set order_new $chain $order

  foreach list [list $flops $order] kind {before after} {
    for {set i 1} {$i < [llength $list]} {incr i} {
      incr order_links_$kind
      set this [lindex $list $i]
      set previous [lindex $list [expr {$i - 1}]]
      if {[order_leaf $this] ne [order_leaf $previous]} {
        incr order_cross_$kind
        if {[order_leaf_arrival [order_leaf $this] $this] > [order_leaf_arrival [order_leaf $previous] $previous]} {
          incr order_later_$kind
        }
      }
      lassign [order_center $this] x1 y1
      lassign [order_center $previous] x0 y0
      set order_span_$kind [expr {[set order_span_$kind] + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
}
set order_all_before [lsort [concat {*}[dict values $order_chains]]]
set order_all_after  [lsort [concat {*}[dict values $order_new]]]
if {$order_all_before ne $order_all_after} {
  error "scan_order: the new chains do not hold the same flops as the old ones"
}

# --------------------------------------------------------------------------
# Stitch again
# --------------------------------------------------------------------------
# The net into each chain's first scan input and the path to its scan_out
# port stay as they are; every link between flops is made again from the
# QN net of one flop to the SI pin of the next.
set order_swept 0
set ::order_shared_tails 0
set order_heads {}
set order_tails {}
dict for {chain flops} $order_chains {
  set head_net [[[lindex $flops 0] findITerm SI] getNet]
  if {$head_net eq "NULL"} {
    error "scan_order: chain $chain has no net into its first scan input"
  }
  dict set order_heads $chain $head_net
  dict set order_tails $chain [order_tail $chain [lindex $flops end]]
}

# Every old link and every tail comes off first, since a flop may change
# its chain.
set old_nets {}
dict for {chain flops} $order_chains {
  foreach inst $flops {
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne "NULL" && [$pin getNet] ne [dict get $order_heads $chain]} {
      lappend old_nets [$pin getNet]
    }
    $pin disconnect
  }
  set tail_pin [lindex [dict get $order_tails $chain] 1]
  lappend old_nets [$tail_pin getNet]
  $tail_pin disconnect
}

dict for {chain flops} $order_new {
  set net [dict get $order_heads $chain]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $order_block "[$inst getName]_scan_out"]
      $output connect $net
    }
  }
  lassign [dict get $order_tails $chain] tail_kind tail_pin tail_flip
  if {$tail_flip} {
    set inverter [odb::dbInst_create $order_block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] \
      "scan_out_inv_$chain"]
    $inverter setLocation {*}[[lindex $flops end] getLocation]
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $net
    set net [odb::dbNet_create $order_block "scan_out_inverted_$chain"]
    [$inverter findITerm Y] connect $net
  }
  $tail_pin connect $net
  if {$tail_kind eq "iterm"} {
    set tail_buffer [$tail_pin getInst]
    $tail_buffer setLocation {*}[[lindex $flops end] getLocation]
    $tail_buffer setPlacementStatus PLACED
  }
}

foreach old [lsort -unique $old_nets] {
  incr order_swept [order_sweep $old]
}

# Chain description in the new order, in the format of the stitch
set channel [open $scan_chain_out w]
puts $channel "# chain position inversions clock instance"
set order_lengths {}
foreach chain [lsort -integer [dict keys $order_new]] {
  set position 0
  foreach inst [dict get $order_new $chain] {
    set clock [lindex [dict get $::order_clock_of [$inst getName]] 0]
    puts $channel "$chain $position [expr {$position + 1}] $clock [string map {\\ {}} [$inst getName]]"
    incr position
  }
  lappend order_lengths $position
}
close $channel

puts "scan_order: chains of lengths $order_lengths"
puts "scan_order: links between leaf nets $order_cross_before of $order_links_before before, $order_cross_after after"
puts "scan_order: of those, into a later clock at $scan_order_corner $order_later_before before, $order_later_after after"
puts [format "scan_order: distance between linked flops %.0f um before, %.0f um after" \
  [expr {double($order_span_before) / $order_dbu}] [expr {double($order_span_after) / $order_dbu}]]
puts "scan_order: $order_swept buffers left without loads removed"
puts "scan_order: $::order_shared_tails chain ends cut below a cell that also feeds logic"
puts "scan_order: chains written to $scan_chain_out"
