// ====================================================================
// vrf_read_xbar_half.sv   Read crossbar for four banks
// ====================================================================

module vrf_read_xbar_half (
  input  logic [3:0][127:0] bank_data,
  input  logic [3:0]        return_valid,
  input  logic [3:0][1:0]   return_tag,
  output logic [2:0][127:0] port_data,
  output logic [2:0]        port_hit
);

  // Bank data is undefined outside its return cycle, so every bank word
  // passes through an AND with its own hit before the OR.
  logic [3:0][2:0] hit;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar p = 0; p < 3; p++) begin : g_port
      assign hit[b][p] = return_valid[b] & (return_tag[b] == 2'(p));
    end
  end

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      port_data[p] = 128'b0;
      port_hit[p]  = 1'b0;
      for (int b = 0; b < 4; b++) begin
        port_data[p] = port_data[p] | (bank_data[b] & {128{hit[b][p]}});
        port_hit[p]  = port_hit[p] | hit[b][p];
      end
    end
  end

endmodule
