# ======================================================================
# handoff.tcl   Timing view and abstract of one corner
# ======================================================================

source flow/settings.tcl
source flow/handoff_ports.tcl
set corner $::env(HANDOFF_CORNER)
set views  $::env(HANDOFF_DIR)
set work   $::env(HANDOFF_WORK)/$corner
set raw    $::env(HANDOFF_RAW)
file mkdir $views $work $raw

load_libraries [list $corner $corner]
read_def $::env(FINAL_DIR)/$design.def

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# The sign-off run's SPEF of the corner is taken when it is there, and
# the route stage's extraction stands in for it otherwise.
set spef $views/${design}_$corner.spef
set signoff_spef $::env(HANDOFF_PARASITICS)/$corner.spef
if {[file exists $signoff_spef]} {
  puts "handoff: parasitics of $signoff_spef"
  file copy -force $signoff_spef $spef
  file mtime $spef [clock seconds]
} else {
  puts "handoff: no $signoff_spef, extracting"
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
}
read_spef $spef

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# The timing model counts a port's driving cell into every arc, and the
# parent would then count its own driver a second time. The views are
# therefore written from copies of the constraints without
# set_driving_cell.
foreach path [glob [file dirname $::env(SDC)]/*.sdc] {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set channel [open $work/[file tail $path] w]
  puts -nonewline $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
  close $channel
}
set ::clock_tree_built 1
read_sdc $work/[file tail $::env(SDC)]

# The output loads of the constraints take effect only once the SPEF is
# read again.
read_spef $spef

# ----------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------
# The view is written into the folder of views as written. The hand-off
# view is that view corrected at the ports where it misstates the block
# (scripts/correct_views.py), from the block's own figures written
# here: one for each class port, figure and edge of the port's signal,
# then the same with the full adders' CON to SN arcs disabled, which
# the model writer leaves out.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_latency -digits 1
write_timing_model -scene $corner -library_name ${design}_$corner $raw/${design}_$corner.lib

set ports [write_edge_figures $raw/block_$corner.txt $corner]
puts "handoff: block figures of $ports class ports written"
set adders 0
foreach cell [get_lib_cells */FA*] {
  if {[llength [get_lib_pins -quiet [get_full_name $cell]/CON]] && [llength [get_lib_pins -quiet [get_full_name $cell]/SN]]} {
    set_disable_timing -from CON -to SN $cell
    incr adders
  }
}
if {$adders == 0} {
  error "handoff: no full adder cell with CON and SN"
}
write_edge_figures $raw/block_no_con_sn_$corner.txt $corner
puts "handoff: block figures without the CON to SN arcs of $adders full adder cells written"

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------
# The abstract does not depend on the corner, so the SS session alone
# writes it. The M8 straps join the M9 ones as supply pins, so that the
# parent can reach the grid on either layer.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set strap_layer [[ord::get_db_tech] findLayer M8]
  foreach name {VDD VSS} {
    set supply_pin [odb::dbBPin_create [$block findBTerm $name]]
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $strap_layer} {
          odb::dbBox_create $supply_pin $strap_layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        }
      }
    }
    $supply_pin setPlacementStatus FIRM
  }

  write_abstract_lef -bloat_occupied_layers $work/$design.lef

  # Every occupied layer comes out blocked over the whole die, the supply
  # mesh and implant layers too. Only M1 to M7 are kept, since the parent
  # lands its M9 straps on the block's.
  set blocked_layers {M1 M2 M3 M4 M5 M6 M7}
  set channel [open $work/$design.lef]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set section ""
  set keep 1
  set pin ""
  set pin_layers {}
  set obstructions {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set section pin
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
      set section ""
      set keep 1
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {$section eq "obs"} {
        set keep [expr {$layer in $blocked_layers}]
        if {$keep} {
          lappend obstructions $layer
        }
      } elseif {$pin in {VDD VSS}} {
        dict set pin_layers $pin $layer 1
      }
    }
    if {$keep} {
      lappend kept $line
    }
  }
  foreach name {VDD VSS} {
    if {![dict exists $pin_layers $name] || [lsort [dict keys [dict get $pin_layers $name]]] ne {M8 M9}} {
      error "handoff: $name pins on [expr {[dict exists $pin_layers $name] ? [dict keys [dict get $pin_layers $name]] : {no layer}}], not on M8 and M9"
    }
  }
  if {[lsort $obstructions] ne $blocked_layers} {
    error "handoff: obstructions on $obstructions, not on $blocked_layers"
  }
  set channel [open $views/$design.lef w]
  puts -nonewline $channel [join $kept \n]
  close $channel
}
