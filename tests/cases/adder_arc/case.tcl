# ======================================================================
# case.tcl   The timing model writer's full adder arcs on a small netlist
# ======================================================================
# CASE_STEP=block times the netlist at SS, writes each input port's
# setup figure (data rising and falling) with the adder's arcs as the
# library gives them and again with its CON to SN arc disabled, and
# writes the netlist's timing model. CASE_STEP=parent links the model as
# one cell of a parent and writes the same figures from it. compare.py
# puts the three side by side.

source flow/settings.tcl
source flow/handoff_ports.tcl
set case   tests/cases/adder_arc
set out    $::env(CASE_OUT)
set step   $::env(CASE_STEP)
file mkdir $out

proc case_figures {path} {
  set channel [open $path w]
  foreach port {ci a[0] a[1] a[2] b[0] b[1] b[2]} {
    foreach edge {rise fall} {
      foreach kind {max min} {
        set worst [input_figure SS [get_ports $port] clk $kind $edge]
        puts $channel [format "%-4s %-4s %-5s %s" $port $edge [expr {$kind eq "max" ? "setup" : "hold"}] \
          [expr {$worst eq "" ? "none" : [format %.2f [lindex $worst 0]]}]]
      }
    }
  }
  close $channel
}

load_libraries {SS SS}
if {$step eq "block"} {
  read_verilog $case/adder_arc.v
  link_design adder_arc
  read_sdc $case/adder_arc.sdc
  report_checks -from [get_ports ci] -to [get_pins u_sum1_reg/D] -format full -fields {input_pins} -digits 2
  case_figures $out/block.txt
  write_timing_model -scene SS -library_name adder_arc_SS $out/adder_arc_SS.lib
  set_disable_timing -from CON -to SN [get_lib_cells */FAx1_ASAP7_75t_L]
  report_checks -from [get_ports ci] -to [get_pins u_sum1_reg/D] -format full -fields {input_pins} -digits 2
  case_figures $out/block_no_con_sn.txt
} else {
  read_lef $case/adder_arc.lef
  read_liberty -corner SS $out/adder_arc_SS.lib
  read_verilog $case/parent.v
  link_design adder_arc_parent
  read_sdc $case/adder_arc.sdc
  case_figures $out/model.txt
}
