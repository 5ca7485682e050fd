# ======================================================================
# hold_patch.tcl   Hold patch of the routed base on its extraction
# ======================================================================

# Pins of a net, by cell and pin name
proc patch_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

# Ends whose worst hold path at any corner lies under the margin
proc patch_hold_ends {margin} {
  llength [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
}

# hold_patch MARGIN SPEF REPORTS pads the ends under MARGIN ps on the
# extraction written to SPEF, places the new cells with every other cell
# locked, routes the nets that changed and returns the fresh check's
# marker count, or -1 where no end was under the margin.
proc hold_patch {margin spef reports} {
  global corners rcx_rules fill_cells route_iterations hold_cells
  set block [ord::get_db_block]

  # The constraints choose the port budgets' reference register when they
  # are read, so they are read again with the extraction loaded, as
  # sign-off reads them.
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(SDC)
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $spef
  }
  set ends [patch_hold_ends $margin]
  puts "route: $ends ends under the hold patch margin of $margin ps on the extraction"
  if {$ends == 0} {
    return -1
  }

  set start_cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      dict set start_cells [$inst getName] 1
    }
  }
  set start_nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set start_nets [$net getName] [patch_net_pins $net]
    }
  }

  # Pads only; no cell of the routed layout moves or changes size.
  remove_fillers
  global_route -start_incremental
  unset_dont_use $hold_cells
  hook_patch_hold $margin
  set_dont_use $hold_cells

  set locked {}
  set added {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    if {![dict exists $start_cells [$inst getName]]} {
      lappend added [$inst getName]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # A net is routed again where its pins changed.
  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [patch_net_pins $net]} {
      incr touched
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "route: hold patch added [llength $added] cells, [llength $locked] kept in place, $touched nets to route again"

  log_begin $reports/route_patch_global.log
  global_route -end_incremental -verbose
  log_end
  set overflow [route_overflow $reports/route_patch_global.log]
  if {$overflow > 0} {
    error "route: global route overflow of $overflow after the hold patch"
  }

  filler_placement $fill_cells
  global_connect
  check_placement
  detailed_route -output_drc $reports/route_patch_drc.rpt -droute_end_iter $route_iterations -verbose 1
  file delete -force $reports/route_drc_final.rpt
  hook_check_routing $reports/route_drc_final.rpt
  set drc_report [open $reports/route_drc_final.rpt]
  set count [llength [regexp -all -inline -line {^violation type:} [read $drc_report]]]
  close $drc_report
  return $count
}
