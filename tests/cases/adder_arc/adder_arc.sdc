# adder_arc.sdc   Constraints of the small netlist and of its parent
create_clock -name clk -period 1250 [get_ports clk]
set_input_delay  0 -clock clk [get_ports {a* b* ci}]
set_output_delay 0 -clock clk [get_ports {sum_q* carry_q}]
set_load 10 [get_ports {sum_q* carry_q}]
