// parent.v   The small netlist's model as one cell of a parent
module adder_arc_parent (clk, a, b, ci, sum_q, carry_q);
  input  clk, ci;
  input  [2:0] a, b;
  output [2:0] sum_q;
  output carry_q;

  adder_arc u_block (.clk(clk), .a(a), .b(b), .ci(ci), .sum_q(sum_q), .carry_q(carry_q));
endmodule
