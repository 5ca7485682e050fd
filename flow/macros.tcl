# ======================================================================
# macros.tcl   SRAM bank row across the middle of the core
# ======================================================================

# Banks in order of their index, found by master
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  error "macros: expected 8 instances of $sram_master, found [llength $banks]"
}

# Row height on a common multiple of the rows and the M4 tracks, so that
# every SRAM pin lies on a track.
set macro_ly [expr {$core_ly + ($core_height - $sram_height) / 2}]
set macro_ly [expr {round($macro_ly / $macro_grid_y) * $macro_grid_y}]
set macro_uy [expr {$macro_ly + $sram_height}]

# ----------------------------------------------------------------------
# Facing pairs
# ----------------------------------------------------------------------
# The SRAM pins are on the west edge in R0, so MY turns them east. Even
# banks are mirrored and face the odd bank across their shared channel.
# Banks that stand back to back keep the M4 spacing between their
# obstructions, which run up to their edges.
#                bank  orientation  space to the next bank
set row_plan [list \
                 0     MY           $bank_channel \
                 1     R0           $macro_pair_gap \
                 2     MY           $bank_channel \
                 3     R0           $bus_channel \
                 4     MY           $bank_channel \
                 5     R0           $macro_pair_gap \
                 6     MY           $bank_channel \
                 7     R0           0]

set x $core_lx
set macro_x {}
foreach {bank orient space} $row_plan {
  set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
  set name [lindex $banks $bank]
  place_macro -macro_name $name -location [list $x $macro_ly] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  lappend macro_x $x
  set x [expr {$x + $sram_width + $space}]
}
set east_strip [expr {$core_ux - $x}]
if {$east_strip < $east_strip_min - 1e-6} {
  error "macros: east strip of $east_strip um is under $east_strip_min um"
}

set bus_lx   [expr {[lindex $macro_x 3] + $sram_width}]
set bus_ux   [lindex $macro_x 4]
set strip_lx [lindex $macro_x 3]
set strip_ux [expr {[lindex $macro_x 4] + $sram_width}]

# ----------------------------------------------------------------------
# Pin walls
# ----------------------------------------------------------------------
# Each bank's clock pin must lie on the edge that faces its channel.
foreach {bank orient space} $row_plan {
  set inst [[ord::get_db_block] findInst [lindex $banks $bank]]
  set box  [$inst getBBox]
  set pin  [[$inst findITerm clk] getBBox]
  if {$orient eq "MY"} {
    set wall [$box xMax]
  } else {
    set wall [$box xMin]
  }
  if {min(abs([$pin xMin] - $wall), abs([$pin xMax] - $wall)) > 0.1 * $dbu} {
    error "macros: bank $bank ([$inst getName]) has its pins off the channel wall"
  }
  puts [format "macros: bank %d %-28s %s at x %.3f, pins at x %.3f" \
    $bank [$inst getName] $orient [expr {[$box xMin] / double($dbu)}] \
    [expr {[$pin xMin] / double($dbu)}]]
}
puts [format "macros: row y %.2f to %.2f, bus channel x %.2f to %.2f, east strip %.2f um" \
  $macro_ly $macro_uy $bus_lx $bus_ux $east_strip]
