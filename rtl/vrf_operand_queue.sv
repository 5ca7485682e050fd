// ====================================================================
// vrf_operand_queue.sv   Operand queue and output stage of a read port
// ====================================================================

module vrf_operand_queue #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic [127:0] west_data,
  input  logic [127:0] east_data,
  input  logic         west_hit,
  input  logic         east_hit,
  input  logic         zero_word,
  input  logic         out_ready,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         popped
);

  logic             push;
  logic [127:0]     push_word;
  logic             load_output;
  logic             empty;
  logic [3:0]       count;
  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;

  // A zero word arrives with no hit, so its data is the zero of the OR
  assign push      = west_hit | east_hit | zero_word;
  assign push_word = west_data | east_data;

  // --------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------
  logic [DEPTH-1:0][127:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] value;

    vrf_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & write_pointer[i]),
      .test_en   (test_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_word;
    end

    assign entry[i] = value;
  end

  // --------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------
  assign empty       = (count == 4'd0);
  assign load_output = ~empty & (~out_valid | out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= 4'd0;
      write_pointer <= DEPTH'(1);
      read_pointer  <= DEPTH'(1);
    end else begin
      count <= count + 4'(push) - 4'(load_output);
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (load_output) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
    end
  end

  // --------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------
  logic [127:0] head;
  logic         output_valid;
  logic [127:0] output_word;
  logic         popped_pulse;

  always_comb begin
    head = 128'b0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {128{read_pointer[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      popped_pulse <= 1'b0;
    end else begin
      output_valid <= ~empty | (output_valid & ~out_ready);
      popped_pulse <= load_output;
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      output_word <= head;
    end
  end

  assign out_valid = output_valid;
  assign out_data  = output_word;
  assign popped    = popped_pulse;

endmodule
