// ====================================================================
// vrf_part_table.sv   Partition table, 64 entries of base and skew
// ====================================================================

module vrf_part_table (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             write_enable,
  input  logic [5:0]       write_index,
  input  logic [10:0]      write_data,
  input  logic [4:0][5:0]  lookup_index,
  output logic [4:0][10:0] lookup_entry,
  input  logic [5:0]       read_index,
  output logic [10:0]      read_data
);

  logic [63:0][10:0] entry;

  // --------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------
  // Reset loads entry i with base 8 x (i mod 32) and skew i mod 8, so the
  // gate is opened by reset as well as by a write to the entry.
  for (genvar i = 0; i < 64; i++) begin : g_entry
    localparam logic [7:0]  RESET_BASE = 8'(8 * (i % 32));
    localparam logic [2:0]  RESET_SKEW = 3'(i % 8);

    logic        entry_enable;
    logic        entry_clk;
    logic [10:0] value;

    assign entry_enable = ~rst_n | (write_enable & (write_index == 6'(i)));

    vrf_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .test_en   (test_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        value <= {RESET_SKEW, RESET_BASE};
      end else begin
        value <= write_data;
      end
    end

    assign entry[i] = value;
  end

  // --------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------
  for (genvar p = 0; p < 5; p++) begin : g_lookup
    assign lookup_entry[p] = entry[lookup_index[p]];
  end

  assign read_data = entry[read_index];

endmodule
