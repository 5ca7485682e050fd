// ====================================================================
// vrf_cmd_buffer.sv   Two-entry command skid buffer with table index
// ====================================================================

module vrf_cmd_buffer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] regs_code,
  input  logic       block,
  input  logic       in_valid,
  output logic       in_ready,
  input  logic [4:0] in_reg,
  input  logic [2:0] in_win,
  input  logic [8:0] in_start,
  input  logic [9:0] in_count,
  output logic       out_valid,
  output logic [5:0] out_entry,
  output logic       out_reg_ok,
  output logic [8:0] out_start,
  output logic [9:0] out_count,
  input  logic       out_pop
);

  localparam int WIDTH = 26;

  logic             head_valid;
  logic             tail_valid;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] tail;
  logic [WIDTH-1:0] incoming;
  logic             push;

  // --------------------------------------------------------------------
  // Table entry and register range
  // --------------------------------------------------------------------
  // Both are taken on the way in, which keeps the adder out of the lookup
  // cycle. CTRL only changes while every buffer is empty.
  logic [5:0] window_offset;
  logic [5:0] entry;
  logic       reg_ok;

  always_comb begin
    case (regs_code)
      2'd0: begin
        window_offset = {in_win, 3'b000};
        reg_ok        = (in_reg[4:3] == 2'b00);
      end
      2'd1: begin
        window_offset = {in_win[1:0], 4'b0000};
        reg_ok        = ~in_reg[4];
      end
      default: begin
        window_offset = {in_win[0], 5'b00000};
        reg_ok        = 1'b1;
      end
    endcase
  end

  assign entry = window_offset + {1'b0, in_reg};

  // --------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------
  // Ready comes straight from the tail flop, so it is "not full"
  assign in_ready = ~tail_valid & ~block;
  assign push     = in_valid & in_ready;
  assign incoming = {entry, reg_ok, in_start, in_count};

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (out_pop) begin
      head_valid <= tail_valid | push;
      tail_valid <= 1'b0;
    end else if (head_valid) begin
      tail_valid <= tail_valid | push;
    end else begin
      head_valid <= push;
    end
  end

  // Payload
  always_ff @(posedge clk) begin
    if (out_pop && tail_valid) begin
      head <= tail;
    end else if (push && (out_pop || !head_valid)) begin
      head <= incoming;
    end
    if (push && head_valid && !out_pop) begin
      tail <= incoming;
    end
  end

  assign out_valid = head_valid;
  assign {out_entry, out_reg_ok, out_start, out_count} = head;

endmodule
