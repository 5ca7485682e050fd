# ======================================================================
# check_eco_sdc.tcl   ECO constraints against the aging figures
# ======================================================================

source flow/settings.tcl

set sdc      $::env(ECO_SDC)
set hold_ps  $::env(ECO_HOLD_PS)
set slew_ps  $::env(ECO_SLEW_PS)
set out      $::env(ECO_SDC_OUT)
file mkdir $out

# ----------------------------------------------------------------------
# Constraints as the timer holds them
# ----------------------------------------------------------------------
# The file is read on the netlist and written back, so that values that
# a later line overrides, or that come from a sourced file, are judged as
# they stand.
load_libraries
read_verilog $::env(ECO_SDC_NETLIST)
link_design $design
read_sdc $sdc
set_cmd_units -time ps -capacitance fF
set effective $out/[file rootname [file tail $sdc]].effective.sdc
write_sdc -no_timestamp -digits 3 $effective

set channel [open $effective]
set lines [split [read $channel] \n]
close $channel

set hold {}
set slews {}
foreach line $lines {
  if {[regexp {^set_clock_uncertainty\s+(-setup\s+|-hold\s+)?([-0-9.]+)\s+(.*)$} $line -> side value clocks]} {
    if {[string trim $side] eq "-setup"} {
      continue
    }
    foreach clock [regsub -all {\[get_clocks|[\[\]\{\}]} $clocks { }] {
      dict set hold $clock $value
    }
  } elseif {[regexp {^set_max_transition\s+([-0-9.]+)\s+\[current_design\]} $line -> value]} {
    lappend slews $value
  }
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------
set failed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $hold $name]} {
    puts "FAIL  hold uncertainty of $name: none set; at least $hold_ps ps"
    set failed 1
  } elseif {[dict get $hold $name] < $hold_ps} {
    puts "FAIL  hold uncertainty of $name: [dict get $hold $name] ps; at least $hold_ps ps"
    set failed 1
  } else {
    puts "PASS  hold uncertainty of $name: [dict get $hold $name] ps; at least $hold_ps ps"
  }
}
if {[llength [all_clocks]] == 0} {
  puts "FAIL  clocks: none defined"
  set failed 1
}
if {[llength $slews] != 1} {
  puts "FAIL  max transition of the design: [llength $slews] values set; one of at most $slew_ps ps"
  set failed 1
} elseif {[lindex $slews 0] > $slew_ps} {
  puts "FAIL  max transition of the design: [lindex $slews 0] ps; at most $slew_ps ps"
  set failed 1
} else {
  puts "PASS  max transition of the design: [lindex $slews 0] ps; at most $slew_ps ps"
}
puts "eco_sdc: [expr {$failed ? {FAIL} : {PASS}}] $sdc"
exit $failed
