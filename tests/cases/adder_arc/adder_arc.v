// adder_arc.v   Small netlist for the timing model writer's full adder arcs
//
// A ripple of three full adders between input ports and registers, as in
// the block's queue counters: port ci reaches the first adder's CI
// through a small buffer, and each carry output CON drives the next
// adder's CI. The sum output SN has arcs from A, B and CI, and from the
// carry output CON as well; a timer takes the longer of CI->SN and
// CI->CON->SN.
module adder_arc (clk, a, b, ci, sum_q, carry_q);
  input  clk, ci;
  input  [2:0] a, b;
  output [2:0] sum_q;
  output carry_q;
  wire   ci_buf;
  wire   [2:0] sn, con;

  HB1xp67_ASAP7_75t_L  u_port_buffer (.A(ci), .Y(ci_buf));
  FAx1_ASAP7_75t_L     u_fa0 (.A(a[0]), .B(b[0]), .CI(ci_buf), .CON(con[0]), .SN(sn[0]));
  FAx1_ASAP7_75t_L     u_fa1 (.A(a[1]), .B(b[1]), .CI(con[0]), .CON(con[1]), .SN(sn[1]));
  FAx1_ASAP7_75t_L     u_fa2 (.A(a[2]), .B(b[2]), .CI(con[1]), .CON(con[2]), .SN(sn[2]));
  DFFHQNx1_ASAP7_75t_L u_sum0_reg  (.CLK(clk), .D(sn[0]),  .QN(sum_q[0]));
  DFFHQNx1_ASAP7_75t_L u_sum1_reg  (.CLK(clk), .D(sn[1]),  .QN(sum_q[1]));
  DFFHQNx1_ASAP7_75t_L u_sum2_reg  (.CLK(clk), .D(sn[2]),  .QN(sum_q[2]));
  DFFHQNx1_ASAP7_75t_L u_carry_reg (.CLK(clk), .D(con[2]), .QN(carry_q));
endmodule
