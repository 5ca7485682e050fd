# ======================================================================
# floorplan.tcl   Outline, macro row, taps, pins and power grid
# ======================================================================

source flow/settings.tcl
file mkdir $reports

load_libraries
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------
# The swap comes before the outline, so that the core is sized from the
# scan flops that are placed.
if {[file exists flow/scan_swap.tcl]} {
  source flow/scan_swap.tcl
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set cell_area  0.0
set macro_area 0.0
set srams      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $srams] != 8} {
  error "expected 8 SRAM macros, found [llength $srams]"
}

set sram_master_db [[lindex $srams 0] getMaster]
set sram_width  [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_db getHeight] / double($dbu)}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]
set tap_area    [expr {[[[ord::get_db] findMaster $tap_master] getWidth] * $row_height / $dbu}]

# Taps: an end cap at each end of every row piece, five pieces a row
# beside the banks, and a tap every other tap distance in the full rows.
set band_rows  [expr {$sram_height / $row_height}]
set core_width [expr {sqrt(($cell_area + $macro_area) / $core_utilization * $core_aspect)}]
for {set pass 0} {$pass < 3} {incr pass} {
  set rows      [expr {$core_width / $core_aspect / $row_height}]
  set tap_count [expr {2 * $rows + 8 * $band_rows + ($rows - $band_rows) * $core_width / (2 * $tap_distance)}]
  set core_area [expr {($cell_area + $macro_area + $tap_count * $tap_area) / $core_utilization}]
  set core_width [expr {sqrt($core_area * $core_aspect)}]
}

# The macro row sets a floor on the width. Bank channels give way first.
# Each bank starts on a site, so it takes a whole number of sites, and
# the gap of each back to back pair takes one more.
set sram_span [expr {ceil($sram_width / $site_width) * $site_width}]
set row_fixed [expr {8 * $sram_span + 2 * $site_width + $bus_channel + $east_strip_min}]
set channel_room [expr {($core_width - $row_fixed) / 4.0}]
if {$channel_room < $bank_channel} {
  set bank_channel [expr {max($bank_channel_min, floor($channel_room / $site_width) * $site_width)}]
}
set width_floor [expr {$row_fixed + 4 * $bank_channel}]
if {$core_width < $width_floor} {
  puts "floorplan: width $core_width um is below the macro row floor of $width_floor um"
  set core_width $width_floor
}
set core_height [expr {$core_width / $core_aspect}]

set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux  [expr {$core_ux + $core_margin}]
set die_uy  [expr {$core_uy + $core_margin}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl
set_wire_estimates

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, bank channel %.2f um" \
  $cell_area $macro_area $core_width $core_height $bank_channel]

# ----------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------
source flow/macros.tcl

# ----------------------------------------------------------------------
# Halos and blockages
# ----------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# The bus channel gets no rows and no cells, so that its M5 and M7 tracks
# stay free for the refill bus.
set bus_box [list $bus_lx [expr {$macro_ly - $macro_halo_y}] $bus_ux [expr {$macro_uy + $macro_halo_y}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= [lindex $bus_box 0] * $dbu && [$box xMax] <= [lindex $bus_box 2] * $dbu} {
    odb::dbRow_destroy $row
  }
}
create_blockage -region $bus_box

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo_x \
  -halo_width_y   $macro_halo_y

# The tap step may leave a short row beside a macro without a tap, and
# such a row piece gets one in its middle.
set tap_db   [[ord::get_db] findMaster $tap_master]
set site_dbu [$site getWidth]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_db} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [$box xMin]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set has_tap 1
        break
      }
    }
  }
  if {$has_tap} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $site_dbu * $site_dbu}]
  set tap [odb::dbInst_create $block $tap_db "TAP_CHANNEL_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added
}
puts "floorplan: $added taps added in short rows"

# ----------------------------------------------------------------------
# Pins and power grid
# ----------------------------------------------------------------------
source flow/pins.tcl
source flow/pdn.tcl

global_connect

# ----------------------------------------------------------------------
# Bus stage regions
# ----------------------------------------------------------------------
# Bus stage 1 stays in the north band and stage 2 in the top rows of the
# south band, so that every bit crosses the macro row between its flops
# and the flop to flop path keeps its wire against hold.
set span_low  [expr {$macro_uy + $macro_halo_y}]
set span_high [expr {$span_low + $bus_span_rows * $row_height}]
set bus_bands [list \
  u_bus?stage1* $span_high $core_uy \
  u_bus?stage2* [expr {$macro_ly - $macro_halo_y - $bus_receive_depth}] [expr {$macro_ly - $macro_halo_y}]]
foreach {pattern low high} $bus_bands {
  set region [odb::dbRegion_create $block [string range $pattern 6 11]]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($strip_lx * $dbu)}] [expr {round($low * $dbu)}] \
                            [expr {round($strip_ux * $dbu)}] [expr {round($high * $dbu)}]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $region addInst $inst
      incr members
    }
  }
  if {$members != 576} {
    error "floorplan: $members flops match $pattern, expected 576"
  }
}

# ----------------------------------------------------------------------
# Bus span drivers
# ----------------------------------------------------------------------
# Synthesis drives each span across the macro row from a small inverter,
# and timing-driven placement then sizes it down and buffers the span in
# the middle of placement. The cell that drives each stage 2 flop is sized
# up here, kept in the bottom rows of the north band and held with its
# net against later repairs, and the net is routed over the bus strip.
# Regions must not overlap, so stage 1 starts above these rows.
set span_region [odb::dbRegion_create $block span]
$span_region setRegionType INCLUSIVE
odb::dbBox_create $span_region [expr {round($strip_lx * $dbu)}] [expr {round($span_low * $dbu)}] \
                               [expr {round($strip_ux * $dbu)}] [expr {round($span_high * $dbu)}]

set span_nets {}
set inserted 0
foreach inst [$block getInsts] {
  if {![string match u_bus?stage2* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [regexp {^(INV|BUF)x} [[$driver getMaster] getName] -> kind]} {
    $driver swapMaster [[ord::get_db] findMaster [dict get $bus_span_cells $kind]]
  } else {
    set driver [insert_buffer -buffer_cell [dict get $bus_span_cells BUF] -net [$net getName] \
      -buffer_name bus_span -net_name bus_span]
    set driver [$block findInst [get_full_name $driver]]
    incr inserted
  }
  set net [[$inst findITerm D] getNet]
  $span_region addInst $driver
  $driver setDoNotTouch 1
  $net setDoNotTouch 1
  lappend span_nets [$net getName]
}
hook_net_layers $bus_span_layers [get_nets -of_objects [get_pins -hierarchical u_bus?stage2*/D]]
puts "floorplan: [llength $span_nets] bus span drivers, $inserted of them added"

report_design_area
write_db  $results/floorplan.odb
write_def $results/floorplan.def
