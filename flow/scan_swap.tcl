#===========================================================================
# scan_swap.tcl   Replace functional flip-flops by scan flip-flops
#===========================================================================

# Every DFFHQNx<n> becomes SDFHx<n> of the same Vt. Both cells hold !D
# and drive it on QN, so with SE low the swap changes no function.
# DFFHQx4 has no scan twin: it becomes SDFHx4 with an inverter behind QN.
# SE and SI are left open here and are connected by scan_stitch.tcl.

set scan_block [ord::get_db_block]
set scan_db    [ord::get_db]

# Synchronizer stages and the reset and flag wrappers stay plain flops.
# Every vrf_sync instance is named u_*_sync, and flat names keep that.
if {![info exists ::scan_keep_patterns]} {
  set ::scan_keep_patterns {
    u_core_reset[./]*
    u_apb_reset[./]*
    u_core_flag[./]*
    *_sync[./]*
  }
}
if {![info exists ::scan_keep_modules]} {
  set ::scan_keep_modules {vrf_sync vrf_reset_sync}
}
if {![info exists ::scan_keep_registers]} {
  set ::scan_keep_registers {}
}

proc scan_kept {inst} {
  set name [$inst getName]
  foreach pattern $::scan_keep_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  foreach pattern $::scan_keep_registers {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  set module [$inst getModule]
  while {$module ne "NULL" && $module ne ""} {
    if {[lsearch -exact $::scan_keep_modules [$module getName]] >= 0} {
      return 1
    }
    set parent [$module getModInst]
    if {$parent eq "NULL" || $parent eq ""} {
      break
    }
    set module [$parent getParent]
  }
  return 0
}

# Candidate flops
set scan_swaps {}
set scan_count_kept 0
set scan_count_async 0
set scan_count_other 0
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    set target "SDFHx${drive}_ASAP7_75t_${vt}"
    set inverted 0
  } elseif {[regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $master_name -> vt]} {
    set target "SDFHx4_ASAP7_75t_${vt}"
    set inverted 1
  } elseif {[string match DFFASRHQN* $master_name]} {
    incr scan_count_async
    continue
  } else {
    incr scan_count_other
    continue
  }
  if {[scan_kept $inst]} {
    incr scan_count_kept
    continue
  }
  lappend scan_swaps [list $inst $target $inverted $vt]
}

# Swap
set scan_count_inverted 0
foreach swap $scan_swaps {
  lassign $swap inst target inverted vt
  set master [$scan_db findMaster $target]
  if {$master eq "NULL" || $master eq ""} {
    error "scan_swap: no master $target"
  }
  set name   [$inst getName]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set d_net   [[$inst findITerm D] getNet]
  set clk_net [[$inst findITerm CLK] getNet]
  set module  [$inst getModule]
  if {$inverted} {
    set out_net [[$inst findITerm Q] getNet]
  } else {
    set out_net [[$inst findITerm QN] getNet]
  }
  odb::dbInst_destroy $inst

  if {$module eq "NULL" || $module eq [$scan_block getTopModule]} {
    set flop [odb::dbInst_create $scan_block $master $name]
  } else {
    set flop [odb::dbInst_create $scan_block $master $name 0 $module]
  }
  $flop setOrient $orient
  $flop setLocation $x $y
  if {$status ne "NONE"} {
    $flop setPlacementStatus $status
  }
  if {$d_net ne "NULL"} {
    [$flop findITerm D] connect $d_net
  }
  if {$clk_net ne "NULL"} {
    [$flop findITerm CLK] connect $clk_net
  }
  if {$out_net eq "NULL"} {
    continue
  }
  if {$inverted} {
    set inverter_master [$scan_db findMaster "INVx2_ASAP7_75t_${vt}"]
    set qn_net   [odb::dbNet_create $scan_block "${name}_scan_qn"]
    set inverter [odb::dbInst_create $scan_block $inverter_master "${name}_scan_q"]
    $inverter setLocation $x $y
    [$flop findITerm QN] connect $qn_net
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect $out_net
    incr scan_count_inverted
  } else {
    [$flop findITerm QN] connect $out_net
  }
}

puts [format "scan_swap: %d flops swapped (%d behind an inverter), %d kept as synchronizer or wrapper stages, %d with asynchronous set or reset, %d of other kinds" \
  [llength $scan_swaps] $scan_count_inverted $scan_count_kept $scan_count_async $scan_count_other]
