// ====================================================================
// vrf_bus_pipe.sv   Two-stage refill bus pipeline
// ====================================================================

module vrf_bus_pipe (
  input  logic         clk,
  input  logic [575:0] bus_in,
  output logic [575:0] bus_out
);

  logic [575:0] stage1;
  logic [575:0] stage2;

  // no reset, so the delay holds in every reset state
  always_ff @(posedge clk) begin
    stage1 <= bus_in;
    stage2 <= stage1;
  end

  assign bus_out = stage2;

endmodule
