// ====================================================================
// vrf_write_buffer.sv   Three-word buffer of one write port
// ====================================================================

module vrf_write_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         pop,
  output logic [127:0] head,
  output logic         pushed
);

  logic       push;
  logic       ready;
  logic       pushed_pulse;
  logic [1:0] count;
  logic [1:0] count_next;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;

  assign push       = in_valid & ready;
  assign count_next = count + 2'(push) - 2'(pop);

  // --------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------
  logic [2:0][127:0] entry;

  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] value;

    vrf_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & write_pointer[i]),
      .test_en   (test_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entry[i] = value;
  end

  // --------------------------------------------------------------------
  // Pointers and ready
  // --------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= 2'd0;
      ready         <= 1'b1;
      pushed_pulse  <= 1'b0;
      write_pointer <= 3'b001;
      read_pointer  <= 3'b001;
    end else begin
      count        <= count_next;
      ready        <= (count_next != 2'd3);
      pushed_pulse <= push;
      if (push) begin
        write_pointer <= {write_pointer[1:0], write_pointer[2]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[1:0], read_pointer[2]};
      end
    end
  end

  assign head = (entry[0] & {128{read_pointer[0]}})
              | (entry[1] & {128{read_pointer[1]}})
              | (entry[2] & {128{read_pointer[2]}});

  assign in_ready = ready;
  assign pushed   = pushed_pulse;

endmodule
