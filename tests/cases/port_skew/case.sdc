# ====================================================================
# case.sdc   Constraints of the port skew test designs
# ====================================================================

create_clock -name clk -period 1250 [get_ports clk]
set_input_delay  -clock clk 500 [get_ports din*]
set_output_delay -clock clk 500 [get_ports dout*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
