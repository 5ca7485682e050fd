// ====================================================================
// vrf_reset_sync.sv   Reset synchronizer with test bypass
// ====================================================================

module vrf_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic d,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // assert at once, release through two flops
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  // test mode passes the raw reset through
  assign rst_n_out = test_mode ? arst_n : stage2;

endmodule
