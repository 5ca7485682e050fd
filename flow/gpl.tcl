# ======================================================================
# gpl.tcl   Global placement, scan stitching and landing checks
# ======================================================================

source flow/settings.tcl
file mkdir $reports

load_libraries
read_db $results/floorplan.odb

proc file_lines {path} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

# The timer only warns on a name that matches nothing, so the messages of
# reading the constraints are kept and any such warning stops the flow.
log_begin $reports/gpl_sdc.log
read_sdc $::env(SDC)
log_end
set sdc_faults [lsearch -all -inline -regexp [file_lines $reports/gpl_sdc.log] \
  {not found|does nothing|matches nothing}]
if {[llength $sdc_faults] > 0} {
  puts [join $sdc_faults "\n"]
  error "gpl: [llength $sdc_faults] constraints match nothing"
}

set_wire_estimates
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells */$slvt_cells]

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
global_placement -timing_driven -density $gpl_density -random_seed $gpl_seed

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
if {[file exists flow/scan_stitch.tcl]} {
  source flow/scan_stitch.tcl
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set faults {}

# Unconstrained endpoints
log_begin $reports/gpl_check_setup.rpt
check_setup -verbose -unconstrained_endpoints
log_end
foreach line [lsearch -all -inline -regexp [file_lines $reports/gpl_check_setup.rpt] {unconstrained}] {
  lappend faults $line
}

# Macros: fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend faults "macro $name overlaps $other"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $macro_boxes] != 16} {
  lappend faults "expected 8 macros, found [expr {[llength $macro_boxes] / 2}]"
}

# Supply pins and grid
global_connect
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supply
      if {$open_supply <= 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supply > 10} {
  lappend faults "[expr {$open_supply - 10}] further supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "grid of $net: $message"
  }
}

if {[llength $faults] > 0} {
  puts [join $faults "\n"]
  error "gpl: [llength $faults] landing checks failed"
}
puts "gpl: constraints, macros and supplies checked"

report_design_area
write_db      $results/gpl.odb
write_verilog $results/gpl.v
write_def     $results/gpl.def
