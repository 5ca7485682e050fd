// ====================================================================
// vrf_cfg.sv   Core half of the bridge, CTRL and ERROR
// ====================================================================

module vrf_cfg (
  input  logic        clk,
  // synchronous here, asynchronous inside the synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_held,
  output logic [31:0] cfg_rdata,

  input  logic        all_idle,
  output logic        apply_now,
  output logic [1:0]  regs_code,
  output logic [2:0]  len_code,
  input  logic [4:0]  err_set,

  output logic        table_we,
  output logic [5:0]  table_index,
  output logic [10:0] table_wdata,
  output logic [5:0]  table_read_index,
  input  logic [10:0] table_read_data
);

  // ------------------------------------------------------------------
  // Request detection
  // ------------------------------------------------------------------

  logic req_sync;
  logic armed;
  logic busy;
  logic ack;
  logic take;
  logic owned;
  logic done;

  // Reads high out of reset, so that a request still raised from before
  // the reset is not taken.
  vrf_sync #(.RESET_VALUE(1'b1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (req_sync)
  );

  // armed is set by a low request and cleared when one is taken, so it
  // acts as the edge detector. It also keeps a rise that arrives while an
  // abandoned write is still waiting for all_idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end else if (take) begin
      armed <= 1'b0;
    end
  end

  assign take = req_sync & armed & ~busy & ~ack;

  // ------------------------------------------------------------------
  // Transfer copy
  // ------------------------------------------------------------------

  logic        op_write;
  logic [6:0]  op_word;
  logic [10:0] op_wdata;

  always_ff @(posedge clk) begin
    if (take) begin
      op_write <= cfg_write;
      op_word  <= cfg_addr[8:2];
      op_wdata <= cfg_wdata[10:0];
    end
  end

  // The APB side forwards only CTRL, ERROR and TABLE, so two address
  // bits tell them apart.
  logic is_table;
  logic is_error;
  logic is_ctrl;

  assign is_table = op_word[6];
  assign is_error = ~op_word[6] & op_word[1];
  assign is_ctrl  = ~op_word[6] & ~op_word[1];

  // ------------------------------------------------------------------
  // Completion and acknowledge
  // ------------------------------------------------------------------

  // A request that fell before completion was abandoned by an APB reset,
  // so its transfer finishes without an acknowledge.
  assign apply_now = busy & op_write & all_idle;
  assign done      = apply_now | (busy & ~op_write);
  assign owned     = req_sync & ~armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      ack  <= 1'b0;
    end else begin
      if (take) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
      if (done) begin
        ack <= owned;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  assign cfg_ack = ack;

  // Posted write held for the APB side's STATUS.PENDING. A register of its
  // own, so that the synchronizer never sees a glitch.
  logic held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (take) begin
      held <= cfg_write;
    end else if (done) begin
      held <= 1'b0;
    end
  end

  assign cfg_held = held;

  // ------------------------------------------------------------------
  // CTRL and ERROR
  // ------------------------------------------------------------------

  logic [1:0] regs;
  logic [2:0] len;
  logic [4:0] errors;
  logic [4:0] error_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      regs <= 2'd2;
      len  <= 3'd2;
    end else if (apply_now && is_ctrl) begin
      regs <= op_wdata[1:0];
      len  <= op_wdata[6:4];
    end
  end

  // a new error wins over a clear in the same cycle
  assign error_clear = (apply_now && is_error) ? op_wdata[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= 5'd0;
    end else begin
      errors <= (errors & ~error_clear) | err_set;
    end
  end

  assign regs_code = regs;
  assign len_code  = len;

  // ------------------------------------------------------------------
  // Table access
  // ------------------------------------------------------------------

  assign table_we         = apply_now & is_table;
  assign table_index      = op_word[5:0];
  assign table_wdata      = op_wdata;
  assign table_read_index = op_word[5:0];

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------

  logic [10:0] read_data;

  always_ff @(posedge clk) begin
    if (busy && !op_write) begin
      if (is_table) begin
        read_data <= table_read_data;
      end else if (is_error) begin
        read_data <= {6'd0, errors};
      end else begin
        read_data <= {4'd0, len, 2'd0, regs};
      end
    end
  end

  assign cfg_rdata = {21'd0, read_data};

  // unused address and data bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_bits;
  assign unused_bits = ^{cfg_addr[11:9], cfg_addr[1:0], cfg_wdata[31:11]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
