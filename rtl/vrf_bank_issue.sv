// ====================================================================
// vrf_bank_issue.sv   Issue register and returning tag of one bank
// ====================================================================

module vrf_bank_issue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic [4:0]   grant,
  input  logic [7:0]   row,
  input  logic [127:0] write_data,
  output logic         sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_addr,
  output logic [127:0] sram_wdata,
  output logic         return_valid,
  output logic [1:0]   return_tag
);

  logic       access;
  logic       write;
  logic       read;
  logic [1:0] port_number;

  assign access      = |grant;
  assign write       = grant[3] | grant[4];
  assign read        = |grant[2:0];
  assign port_number = {grant[2], grant[1]};

  // --------------------------------------------------------------------
  // Strobes
  // --------------------------------------------------------------------
  // These flops are never gated and clear in every cycle without a grant,
  // so an idle bank sees no access.
  logic issue_ce;
  logic issue_we;
  logic issue_read;
  logic return_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ce    <= 1'b0;
      issue_we    <= 1'b0;
      issue_read  <= 1'b0;
      return_read <= 1'b0;
    end else begin
      issue_ce    <= access;
      issue_we    <= write;
      issue_read  <= read;
      return_read <= issue_read;
    end
  end

  // --------------------------------------------------------------------
  // Address and tag
  // --------------------------------------------------------------------
  logic       address_clk;
  logic [7:0] issue_row;
  logic [1:0] issue_tag;
  logic [1:0] late_tag;

  vrf_clock_gate u_gate_address (
    .clk       (clk),
    .enable    (access),
    .test_en   (test_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    issue_row <= row;
    issue_tag <= port_number;
  end

  // Lines up with the bank output
  always_ff @(posedge clk) begin
    late_tag <= issue_tag;
  end

  // --------------------------------------------------------------------
  // Write data
  // --------------------------------------------------------------------
  logic         data_clk;
  logic [127:0] issue_data;

  vrf_clock_gate u_gate_data (
    .clk       (clk),
    .enable    (write),
    .test_en   (test_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    issue_data <= write_data;
  end

  assign sram_ce      = issue_ce;
  assign sram_we      = issue_we;
  assign sram_addr    = issue_row;
  assign sram_wdata   = issue_data;
  assign return_valid = return_read;
  assign return_tag   = late_tag;

endmodule
