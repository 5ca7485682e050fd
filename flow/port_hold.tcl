# ======================================================================
# port_hold.tcl   Hold slack of the class input ports at one stage
# ======================================================================

# Defines port_hold_report {path tag scene}, which writes one line for
# each input port of the seq_, ex_, ld_wr_data and bus_in interfaces:
# the stage's tag, the port, its worst hold slack at the scene with the
# parasitics and constraints loaded at the time, the hold cells on that
# worst path, the start arrival (the port budget's reference clock
# arrival), the capture clock delay and the endpoint. The route stage
# writes it before and after each hold repair, and on its extraction,
# so that what each repair saw can be held against what came of it.

proc port_hold_report {path tag scene} {
  set channel [open $path w]
  puts $channel "# tag port slack_ps hold_cells start_ps capture_clock_ps endpoint"
  puts $channel "# [hold_cell_step $scene]"
  set reference [lindex [at_mean_arrival clk] end]
  puts $channel "# reference pin of the port budgets: [get_full_name $reference]"
  set count 0
  foreach pattern {seq_* ex_* ld_wr_data* bus_in*} {
    foreach port [get_ports -filter "direction == input" $pattern] {
      set ends [find_timing_paths -from $port -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        continue
      }
      set end [lindex $ends 0]
      set points [get_property $end points]
      set hold_cells 0
      foreach point $points {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"
            && [string match hold* [get_full_name [get_cells -of_objects $pin]]]} {
          incr hold_cells
        }
      }
      puts $channel [format "%s %s %.2f %d %.2f %.2f %s" $tag [get_full_name $port] [get_property $end slack] \
        $hold_cells [get_property [lindex $points 0] arrival] [expr {[$end target_clk_delay] * 1e12}] \
        [get_full_name [get_property $end endpoint]]]
      incr count
    }
  }
  close $channel
  if {$count == 0} {
    error "port_hold_report: no class input port with a hold path"
  }
  return $count
}

# One step of the smallest hold cell: the median delay, input to output,
# of the placed HB1xp67 hold cells at the scene, with the parasitics
# loaded at the time
proc hold_cell_step {scene} {
  set delays {}
  foreach cell [get_cells -quiet hold*] {
    if {[get_property $cell ref_name] ne "HB1xp67_ASAP7_75t_L"} {
      continue
    }
    set name [get_full_name $cell]
    set ends [find_timing_paths -through [get_pins $name/Y] -path_delay min -scenes $scene \
                -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      continue
    }
    set input {}
    foreach point [get_property [lindex $ends 0] points] {
      set pin [get_property $point pin]
      if {[get_full_name $pin] eq "$name/A"} {
        set input [get_property $point arrival]
      } elseif {[get_full_name $pin] eq "$name/Y" && $input ne ""} {
        lappend delays [expr {[get_property $point arrival] - $input}]
      }
    }
  }
  if {[llength $delays] == 0} {
    return "no HB1xp67_ASAP7_75t_L hold cell on a hold path"
  }
  set delays [lsort -real $delays]
  format "smallest hold cell HB1xp67_ASAP7_75t_L at %s: median delay %.1f ps (%.1f to %.1f) over %d cells" \
    $scene [lindex $delays [expr {[llength $delays] / 2}]] [lindex $delays 0] [lindex $delays end] [llength $delays]
}
