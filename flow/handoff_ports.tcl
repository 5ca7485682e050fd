# ======================================================================
# handoff_ports.tcl   Port timing figures of a hand-off check session
# ======================================================================

# Interface classes and their clocks
set port_classes {seq clk ex clk ld clk bus clk apb pclk}

# Copies of a folder's constraint files without set_driving_cell, as
# handoff.tcl writes the timing views from them, with the port budget
# helper beside them.
proc copy_without_drivers {views work} {
  file mkdir $work
  foreach path [glob $views/*.sdc] {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set channel [open $work/[file tail $path] w]
    puts -nonewline $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
    close $channel
  }
  file copy -force $views/sdc.tcl $work/sdc.tcl
}

# ----------------------------------------------------------------------
# Figures of one port
# ----------------------------------------------------------------------
# Every figure counts from the clock edge at the block's clock pin and
# leaves out clock uncertainty, as the Liberty view does.
#   setup   latest data path from the pin plus the check, less the
#           capture clock delay
#   hold    capture clock delay plus the check, less the earliest path
#   c2o_max latest arrival at the output pin, launched by the clock
#   c2o_min earliest arrival at the output pin, launched by the clock
# A path that ends at an output port, or starts at an input port for an
# output, is a feedthrough and is left out. A port with no path left
# gives no figure.
# An edge of "rise" or "fall" takes the paths on which the port's own
# signal rises or falls, and "" takes both.
proc input_figure {scene port clock kind {edge ""}} {
  set from [expr {$edge eq "" ? "-from" : "-${edge}_from"}]
  set ends [find_timing_paths $from $port -to [get_clocks $clock] -path_delay $kind -scenes $scene \
              -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    if {![$end is_check] || [$end is_output_delay]} {
      continue
    }
    set points [get_property $end points]
    set path_delay [expr {[get_property $end arrival] - [get_property [lindex $points 0] arrival]}]
    set clock_delay [expr {[$end target_clk_delay] * 1e12}]
    set check [expr {[$end margin] * 1e12}]
    set figure [expr {$kind eq "max" ? $path_delay + $check - $clock_delay : $clock_delay + $check - $path_delay}]
    if {$worst eq "" || $figure > [lindex $worst 0]} {
      set worst [list $figure [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

# Every launching register is clocked on the rising edge at time zero
# (the views hold rising_edge arcs alone), so the arrival is the figure.
# Where feedthroughs fill the first search, it is repeated from the
# clock pins of the clock's registers, the block's model among them.
proc output_figure {scene port clock kind {edge ""}} {
  set limit 50
  set to [expr {$edge eq "" ? "-to" : "-${edge}_to"}]
  set ends [find_timing_paths -from [get_clocks $clock] $to $port -path_delay $kind -scenes $scene \
              -group_path_count $limit -endpoint_path_count $limit -unique_paths_to_endpoint]
  set worst [launched_worst $ends $kind]
  if {$worst eq "" && [llength $ends] >= $limit} {
    set ends [find_timing_paths -from [all_registers -clock $clock -clock_pins] $to $port -path_delay $kind \
                -scenes $scene -group_path_count $limit -endpoint_path_count $limit -unique_paths_to_endpoint]
    set worst [launched_worst $ends $kind]
    if {$worst eq ""} {
      error "handoff_ports: no path from a register of $clock among the paths to [get_full_name $port]"
    }
  }
  return $worst
}

proc launched_worst {ends kind} {
  set worst ""
  foreach end $ends {
    set start [get_property $end startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    set figure [get_property $end arrival]
    if {$worst eq "" || ($kind eq "max" ? $figure > [lindex $worst 0] : $figure < [lindex $worst 0])} {
      set worst [list $figure [get_full_name $start]]
    }
  }
  return $worst
}

# ----------------------------------------------------------------------
# Figures of every class port
# ----------------------------------------------------------------------
# One line for each corner, port and figure: corner, class, port,
# figure, value in ps (or "none" for no path) and the far end of the
# path.
# Clock reconvergence credit is no part of any figure, but it would rank
# paths to one output by other than their arrival, so it is turned off
# while the figures are taken.
proc write_port_figures {path scenes} {
  global port_classes
  set crpr $::sta_crpr_enabled
  set ::sta_crpr_enabled 0
  set channel [open $path w]
  set total 0
  foreach scene $scenes {
    foreach {class clock} $port_classes {
      set count 0
      foreach port [get_ports ${class}_*] {
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
          set figures [list setup [input_figure $scene $port $clock max] hold [input_figure $scene $port $clock min]]
        } else {
          set figures [list c2o_max [output_figure $scene $port $clock max] c2o_min [output_figure $scene $port $clock min]]
        }
        foreach {figure worst} $figures {
          if {$worst eq ""} {
            puts $channel [format "%-3s %-4s %-20s %-8s %10s" $scene $class $name $figure none]
          } else {
            puts $channel [format "%-3s %-4s %-20s %-8s %10.2f %s" $scene $class $name $figure {*}$worst]
          }
        }
        incr count
      }
      if {$count == 0} {
        error "handoff_ports: no ${class}_ ports"
      }
      incr total $count
    }
  }
  close $channel
  set ::sta_crpr_enabled $crpr
  return $total
}

# ----------------------------------------------------------------------
# Figures of every class port, one for each edge of the port's signal
# ----------------------------------------------------------------------
# As write_port_figures, with the edge after the figure: "rise" or
# "fall" of the data at an input port (the rise_constraint or
# fall_constraint table of its check) and of the output port's signal
# (the cell_rise or cell_fall table of its clock arc). The correction of
# the timing views (scripts/correct_views.py) reads these lines.
proc write_edge_figures {path scenes} {
  global port_classes
  set crpr $::sta_crpr_enabled
  set ::sta_crpr_enabled 0
  set channel [open $path w]
  set total 0
  foreach scene $scenes {
    foreach {class clock} $port_classes {
      set count 0
      foreach port [get_ports ${class}_*] {
        set name [get_full_name $port]
        set input [expr {[get_property $port direction] eq "input"}]
        foreach edge {rise fall} {
          if {$input} {
            set figures [list setup [input_figure $scene $port $clock max $edge] \
                              hold [input_figure $scene $port $clock min $edge]]
          } else {
            set figures [list c2o_max [output_figure $scene $port $clock max $edge] \
                              c2o_min [output_figure $scene $port $clock min $edge]]
          }
          foreach {figure worst} $figures {
            if {$worst eq ""} {
              puts $channel [format "%-3s %-4s %-20s %-8s %-4s %10s" $scene $class $name $figure $edge none]
            } else {
              puts $channel [format "%-3s %-4s %-20s %-8s %-4s %10.2f %s" $scene $class $name $figure $edge {*}$worst]
            }
          }
        }
        incr count
      }
      if {$count == 0} {
        error "handoff_ports: no ${class}_ ports"
      }
      incr total $count
    }
  }
  close $channel
  set ::sta_crpr_enabled $crpr
  return $total
}
