// ====================================================================
// vrf_addr_gen.sv   Address generator for one read or write port
// ====================================================================

module vrf_addr_gen #(
  parameter logic [3:0] CREDIT_INIT = 4'd8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  len_code,
  input  logic        cmd_valid,
  input  logic        cmd_reg_ok,
  input  logic [8:0]  cmd_start,
  input  logic [9:0]  cmd_count,
  output logic        cmd_pop,
  input  logic [10:0] table_entry,
  input  logic        credit_return,
  output logic        req_valid,
  output logic [7:0]  req_bank,
  output logic [7:0]  req_row,
  input  logic        grant,
  output logic        skip,
  output logic        done,
  output logic        error,
  output logic        busy
);

  // --------------------------------------------------------------------
  // Command decode
  // --------------------------------------------------------------------
  logic [7:0]  table_base;
  logic [2:0]  table_skew;
  logic [7:0]  first_pair;
  logic [2:0]  first_bank;
  logic [7:0]  decode_bank;
  logic [7:0]  decode_row;
  logic [9:0]  decode_words;
  logic        decode_zero;
  logic        decode_last;
  logic [10:0] span_end;
  logic [10:0] length_limit;
  logic        decode_legal;

  assign {table_skew, table_base} = table_entry;

  assign first_pair  = cmd_start[8:1];
  assign first_bank  = first_pair[2:0] + table_skew;
  assign decode_bank = 8'b1 << first_bank;
  assign decode_row  = table_base + {3'b000, first_pair[7:3]};

  // Odd counts round up to a whole word
  assign decode_words = 10'((11'(cmd_count) + 11'd1) >> 1);
  assign decode_zero  = (cmd_count == 10'd0);
  assign decode_last  = (decode_words == 10'd1);

  assign span_end     = 11'(cmd_start) + 11'(cmd_count) + 11'(cmd_count[0]);
  assign length_limit = 11'd32 << len_code;
  assign decode_legal = cmd_reg_ok & ~cmd_start[0] & (span_end <= length_limit);

  // --------------------------------------------------------------------
  // Current command
  // --------------------------------------------------------------------
  logic       active;
  logic       illegal;
  logic [9:0] words_left;
  logic       last_word;
  logic [2:0] pair_phase;
  logic [7:0] bank;
  logic [7:0] row;
  logic       request;
  logic       skip_word;
  logic [3:0] credit;
  logic       error_pulse;
  logic       finish_pending;

  logic credit_one;
  logic credit_two;

  assign credit_one = (credit != 4'd0);
  assign credit_two = (credit > 4'd1);

  // --------------------------------------------------------------------
  // Next state without a word this cycle
  // --------------------------------------------------------------------
  logic       hold_take;
  logic       hold_take_zero;
  logic       hold_active;
  logic       hold_illegal;
  logic       hold_credit_ok;
  logic [9:0] hold_words;
  logic       hold_last;
  logic [2:0] hold_phase;
  logic [7:0] hold_bank;
  logic [7:0] hold_row;

  // A command without words is taken only by an idle generator, and not
  // while a done pulse is one stage from the output. This keeps the done
  // pulses of a port apart and in command order.
  assign hold_take      = ~active & cmd_valid & ~decode_zero;
  assign hold_take_zero = ~active & cmd_valid & decode_zero & ~finish_pending;
  assign hold_active    = active | hold_take;
  assign hold_illegal   = active ? illegal : ~decode_legal;
  assign hold_credit_ok = credit_return | credit_one;

  always_comb begin
    if (active) begin
      hold_words = words_left;
      hold_last  = last_word;
      hold_phase = pair_phase;
      hold_bank  = bank;
      hold_row   = row;
    end else begin
      hold_words = decode_words;
      hold_last  = decode_last;
      hold_phase = first_pair[2:0];
      hold_bank  = decode_bank;
      hold_row   = decode_row;
    end
  end

  // --------------------------------------------------------------------
  // Next state after a word this cycle
  // --------------------------------------------------------------------
  logic       move_take;
  logic       move_active;
  logic       move_illegal;
  logic       move_credit_ok;
  logic       move_finish;
  logic [9:0] move_words;
  logic       move_last;
  logic [2:0] move_phase;
  logic [7:0] move_bank;
  logic [7:0] move_row;

  assign move_take         = last_word & cmd_valid & ~decode_zero;
  assign move_active       = ~last_word | move_take;
  assign move_illegal      = last_word ? ~decode_legal : illegal;
  assign move_credit_ok    = credit_return ? credit_one : credit_two;
  assign move_finish       = last_word & ~illegal;

  always_comb begin
    if (last_word) begin
      move_words = decode_words;
      move_last  = decode_last;
      move_phase = first_pair[2:0];
      move_bank  = decode_bank;
      move_row   = decode_row;
    end else begin
      move_words = words_left - 10'd1;
      move_last  = (words_left == 10'd2);
      move_phase = pair_phase + 3'd1;
      move_bank  = {bank[6:0], bank[7]};
      move_row   = (pair_phase == 3'd7) ? row + 8'd1 : row;
    end
  end

  // --------------------------------------------------------------------
  // Grant loop
  // --------------------------------------------------------------------
  // The grant only picks one of the two prepared states.
  logic move;

  assign move    = (request & grant) | skip_word;
  assign cmd_pop = move ? move_take : (hold_take | hold_take_zero);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      illegal   <= 1'b0;
      request   <= 1'b0;
      skip_word <= 1'b0;
      credit    <= CREDIT_INIT;
    end else if (move) begin
      active    <= move_active;
      illegal   <= move_illegal;
      request   <= move_active & ~move_illegal & move_credit_ok;
      skip_word <= move_active & move_illegal & move_credit_ok & ~move_finish;
      credit    <= credit + 4'(credit_return) - 4'd1;
    end else begin
      active    <= hold_active;
      illegal   <= hold_illegal;
      request   <= hold_active & ~hold_illegal & hold_credit_ok;
      skip_word <= hold_active & hold_illegal & hold_credit_ok;
      credit    <= credit + 4'(credit_return);
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      words_left <= move_words;
      last_word  <= move_last;
      pair_phase <= move_phase;
      bank       <= move_bank;
      row        <= move_row;
    end else begin
      words_left <= hold_words;
      last_word  <= hold_last;
      pair_phase <= hold_phase;
      bank       <= hold_bank;
      row        <= hold_row;
    end
  end

  // --------------------------------------------------------------------
  // Error and done
  // --------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_pulse <= 1'b0;
    end else begin
      error_pulse <= cmd_pop & ~decode_legal;
    end
  end

  // Done rises two cycles after the last grant, after the bank read or
  // write edge, and one cycle after a discard or a command without words.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_pending <= 1'b0;
      done           <= 1'b0;
    end else begin
      finish_pending <= move & move_finish;
      done           <= finish_pending | (move & last_word & illegal) | (~move & hold_take_zero);
    end
  end

  // --------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------
  assign req_valid = request;
  assign req_bank  = bank;
  assign req_row   = row;
  assign skip      = skip_word;
  assign error     = error_pulse;
  assign busy      = active | error_pulse;

endmodule
