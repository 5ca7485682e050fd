// ====================================================================
// vrf_write_xbar.sv   Write word selection for the eight banks
// ====================================================================

module vrf_write_xbar (
  input  logic [127:0]      execute_word,
  input  logic [127:0]      load_word,
  input  logic [7:0]        load_select,
  output logic [7:0][127:0] bank_word
);

  // The issue register takes the word only on a write grant, so the
  // choice matters only for a bank that one of the two write ports wins.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign bank_word[b] = load_select[b] ? load_word : execute_word;
  end

endmodule
