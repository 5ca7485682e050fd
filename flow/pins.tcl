# ======================================================================
# pins.tcl   Block pins by interface and edge
# ======================================================================

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique $names]
}

proc edge_range {side low high} {
  return [format "%s:%.3f-%.3f" $side $low $high]
}

set north_low  [expr {$macro_uy + $pin_corner_gap}]
set north_high [expr {$core_uy - $pin_corner_gap}]
set south_low  [expr {$core_ly + $pin_corner_gap}]
set south_high [expr {$macro_ly - $pin_corner_gap}]

# ----------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------
#                  side   from          to            ports
set pin_plan [list \
  sequencer        left   $north_low    $north_high   {seq_*} \
  control          left   $south_low    $south_high   {clk rst_n pclk presetn apb_* scan_* test_mode} \
  execution_write  right  $north_low    $north_high   {ex_wr_*} \
  execution_read   right  $south_low    $south_high   {ex_rd*} \
  load_write       top    [expr {$strip_ux + $pin_corner_gap}] [expr {$core_ux - $pin_corner_gap}] {ld_wr_*} \
  bus_in           top    $strip_lx     $strip_ux     {bus_in*}]

set placed_ports {}
foreach {interface side low high patterns} $pin_plan {
  set names [port_names $patterns]
  if {[llength $names] == 0} {
    error "pins: no port matches $patterns ($interface)"
  }
  set_io_pin_constraint -pin_names $names -region [edge_range $side $low $high]
  lappend placed_ports {*}$names
  puts [format "pins: %s, %d on %s from %.2f to %.2f um" $interface [llength $names] $side $low $high]
}

# ----------------------------------------------------------------------
# Refill bus
# ----------------------------------------------------------------------
# Bit i leaves on the south edge at the x where it enters on the north
# edge, so each bit runs straight down the bus strip.
set pairs {}
foreach name [port_names {bus_in*}] {
  regsub {^bus_in} $name bus_out partner
  lappend pairs $name $partner
  lappend placed_ports $partner
}
set_io_pin_constraint -mirrored_pins $pairs

# Every port belongs to exactly one interface.
set all_ports [port_names *]
set repeated [expr {[llength $placed_ports] - [llength [lsort -unique $placed_ports]]}]
set missing {}
foreach name $all_ports {
  if {[lsearch -exact $placed_ports $name] < 0} {
    lappend missing $name
  }
}
if {$repeated > 0 || [llength $missing] > 0} {
  error "pins: $repeated ports in two interfaces, [llength $missing] in none ([lrange $missing 0 9])"
}

place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v \
  -corner_avoidance $pin_corner_gap

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------
set block [ord::get_db_block]
set misaligned 0
foreach {in_name out_name} $pairs {
  set in_box  [[lindex [[$block findBTerm $in_name]  getBPins] 0] getBBox]
  set out_box [[lindex [[$block findBTerm $out_name] getBPins] 0] getBBox]
  if {[$in_box xMin] != [$out_box xMin]} {
    incr misaligned
  }
}
if {$misaligned > 0} {
  error "pins: $misaligned bus bits leave at another x than they enter"
}
