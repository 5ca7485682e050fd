// ====================================================================
// vrf_apb.sv   APB slave and pclk half of the bridge
// ====================================================================

module vrf_apb (
  input  logic        pclk,
  // synchronous here, asynchronous inside the synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        core_up,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        cfg_req,
  output logic        cfg_write,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic        cfg_held,
  input  logic [31:0] cfg_rdata
);

  // ------------------------------------------------------------------
  // Bridge states
  // ------------------------------------------------------------------

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] LOAD    = 2'd1;
  localparam logic [1:0] REQUEST = 2'd2;
  localparam logic [1:0] RELEASE = 2'd3;

  logic [1:0]  state;
  logic        request;
  logic        pending;
  logic        dropped;
  logic        reading;
  logic        read_done;
  logic [10:0] read_data;
  logic        write_hold;
  logic [6:0]  word_hold;
  logic [10:0] wdata_hold;
  logic        core_ready;
  logic        ack_sync;
  logic        held_sync;
  logic        held_valid;
  logic        held_q;
  logic        held_qq;
  logic        held_lost;
  logic        outstanding;

  // ------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------

  // The acknowledge reads high out of reset, so that a transfer that the
  // core finishes after an APB reset is not mistaken for a new one.
  vrf_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (cfg_ack),
    .q     (ack_sync)
  );

  // Reads high out of reset, so that PENDING shows a write that the core
  // may still hold until the real state has crossed.
  vrf_sync #(.RESET_VALUE(1'b1)) u_held_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (cfg_held),
    .q     (held_sync)
  );

  // Rises together with the first held_sync that is not its reset value.
  vrf_sync u_held_valid (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (held_valid)
  );

  // core_up falls without waiting for pclk, so every decision below reads
  // it through two flops. They have no reset, because the flag must stay
  // valid through an APB reset.
  vrf_sync u_core_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_up),
    .q     (core_ready)
  );

  assign outstanding = pending | held_sync;

  // ------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------

  logic [9:0] word;
  logic       sel_ctrl;
  logic       sel_status;
  logic       sel_error;
  logic       sel_table;
  logic       sel_core;

  assign word       = apb_paddr[11:2];
  assign sel_ctrl   = word == 10'h000;
  assign sel_status = word == 10'h001;
  assign sel_error  = word == 10'h002;
  assign sel_table  = word[9:6] == 4'b0001;
  assign sel_core   = sel_ctrl | sel_error | sel_table;

  // ------------------------------------------------------------------
  // CTRL legality
  // ------------------------------------------------------------------

  // REGS x LEN is 256 << (REGS + LEN) elements, at most 4096
  logic [1:0] new_regs;
  logic [2:0] new_len;
  logic [3:0] size_log;
  logic       ctrl_bad;

  assign new_regs = apb_pwdata[1:0];
  assign new_len  = apb_pwdata[6:4];
  assign size_log = {2'b00, new_regs} + {1'b0, new_len};
  assign ctrl_bad = sel_ctrl & ((new_regs == 2'd3) | (new_len > 3'd4) | (size_log > 4'd4));

  // ------------------------------------------------------------------
  // Access response
  // ------------------------------------------------------------------

  logic        access;
  logic        bridge_free;
  logic        start_write;
  logic        start_read;
  logic        ready;
  logic        error;
  logic [31:0] read_word;
  logic [31:0] status_word;

  assign access      = apb_psel & apb_penable;
  assign bridge_free = (state == IDLE) & ~ack_sync & core_ready & ~outstanding;
  assign start_write = access & sel_core & apb_pwrite & ~ctrl_bad & bridge_free;
  assign start_read  = access & sel_core & ~apb_pwrite & bridge_free;
  assign status_word = {29'd0, ~core_ready, dropped, outstanding};

  always_comb begin
    ready     = 1'b0;
    error     = 1'b0;
    read_word = 32'd0;
    if (access) begin
      if (sel_status) begin
        ready     = 1'b1;
        read_word = status_word;
      end else if (!sel_core || !core_ready || (apb_pwrite && ctrl_bad)) begin
        ready = 1'b1;
        error = 1'b1;
      end else if (outstanding && !ack_sync) begin
        // One write at a time. While the acknowledge is high the handshake
        // is still settling, so the access waits instead.
        ready = 1'b1;
        error = 1'b1;
      end else if (apb_pwrite) begin
        ready = bridge_free;
      end else begin
        ready     = read_done;
        read_word = {21'd0, read_data};
      end
    end
  end

  assign apb_pready  = rst_n & ready;
  assign apb_pslverr = rst_n & ready & error;
  assign apb_prdata  = (rst_n & ready & ~error & ~apb_pwrite) ? read_word : 32'd0;

  // ------------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------------

  logic abort;

  assign abort = (state == LOAD || state == REQUEST) && !core_ready;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state     <= IDLE;
      request   <= 1'b0;
      pending   <= 1'b0;
      reading   <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_done <= 1'b0;
      if (abort) begin
        state   <= RELEASE;
        request <= 1'b0;
        pending <= 1'b0;
        reading <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (start_write || start_read) begin
              state   <= LOAD;
              pending <= start_write;
              reading <= start_read;
            end
          end
          LOAD: begin
            // The raw flag closes the window in which a short core reset
            // has already ended but core_ready has not yet fallen.
            state   <= REQUEST;
            request <= core_up;
          end
          REQUEST: begin
            if (ack_sync) begin
              state     <= RELEASE;
              request   <= 1'b0;
              pending   <= 1'b0;
              reading   <= 1'b0;
              read_done <= reading;
            end
          end
          default: begin
            if (!ack_sync) begin
              state <= IDLE;
            end
          end
        endcase
      end
    end
  end

  // A write that only the core holds, as after an APB reset, is lost when
  // a core reset clears the core's held flag. That flag is cleared within
  // one clk cycle of the reset, so held_sync falls at most one pclk edge
  // before core_ready does, and the fall is kept for two edges. held_q
  // reads 0 until held_sync shows the core's own state.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      held_q  <= 1'b0;
      held_qq <= 1'b0;
    end else begin
      held_q  <= held_sync & held_valid;
      held_qq <= held_q;
    end
  end

  assign held_lost = (held_q | held_qq) & ~held_sync & ~core_ready;

  // STATUS.DROPPED, set wins over the clear
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else if ((abort && pending) || held_lost) begin
      dropped <= 1'b1;
    end else if (access && sel_status && apb_pwrite && apb_pwdata[1]) begin
      dropped <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Transfer data
  // ------------------------------------------------------------------

  // Only word address bits 8:2 and data bits 10:0 mean anything to a
  // core register, so the rest is not held.
  always_ff @(posedge pclk) begin
    if (start_write || start_read) begin
      write_hold <= apb_pwrite;
      word_hold  <= apb_paddr[8:2];
      wdata_hold <= apb_pwdata[10:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (state == REQUEST && ack_sync && reading) begin
      read_data <= cfg_rdata[10:0];
    end
  end

  assign cfg_req   = request;
  assign cfg_write = write_hold;
  assign cfg_addr  = {3'd0, word_hold, 2'd0};
  assign cfg_wdata = {21'd0, wdata_hold};

  // byte offset and unused data bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_bits;
  assign unused_bits = ^{apb_paddr[1:0], apb_pwdata[31:11], cfg_rdata[31:11]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
