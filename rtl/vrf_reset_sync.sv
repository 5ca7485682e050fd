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

  // Test bypass from kit cells
  // A mux written in RTL was built with a redundant arst_n & stage2 term,
  // which let the raw reset reach every register in the functional mode.
  // The AND-OR cell keeps arst_n behind test_mode alone.
  logic test_mode_n;

  INVx1_ASAP7_75t_L u_test_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (arst_n),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (rst_n_out)
  );

endmodule
