// ====================================================================
// bridge_reset_tb.sv   Reset phase sweep of the APB bridge
// ====================================================================

`timescale 1ns/1ps

module bridge_reset_tb;

  parameter  int          PHASES       = 40;
  localparam int          APB_TIMEOUT  = 40;
  localparam int          POST_WAITS   = 6;
  localparam int          DRAIN_LIMIT  = 2000;
  localparam real         LONG_RESET   = 110.37;
  localparam logic [11:0] ADDR_STATUS  = 12'h004;
  localparam logic [11:0] ADDR_TABLE   = 12'h100;
  localparam real         PULSES [8]   = '{0.3, 0.55, 0.9, 1.3, 1.9, 2.6, 3.7, 5.2};
  localparam real         PCLK_SHIFT   = 0.36;
  localparam real         PRESETN_FALL = 3.7;

  typedef enum int {HELD_AFTER_APB_RESET, HELD, NO_WRITE, APPLIED, HELD_THEN_APPLIED, IN_APB_WINDOW,
                    POSTED_IDLE, APB_RESET_INSIDE} case_t;
  typedef enum int {HOLD_NONE, HOLD_CORE_SYNC, HOLD_HELD_SYNC} hold_t;

  // ==================================================================
  // Ports
  // ==================================================================
  logic         clk       = 1'b0;
  logic         pclk      = 1'b0;
  logic         rst_n     = 1'b0;
  logic         presetn   = 1'b0;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  logic         seq_rd0_valid = 1'b0, seq_rd1_valid = 1'b0, seq_rd2_valid = 1'b0;
  logic         seq_wx_valid  = 1'b0, seq_wl_valid  = 1'b0;
  logic [4:0]   seq_rd0_reg   = '0,   seq_rd1_reg   = '0,   seq_rd2_reg   = '0;
  logic [4:0]   seq_wx_reg    = '0,   seq_wl_reg    = '0;
  logic [2:0]   seq_rd0_win   = '0,   seq_rd1_win   = '0,   seq_rd2_win   = '0;
  logic [2:0]   seq_wx_win    = '0,   seq_wl_win    = '0;
  logic [8:0]   seq_rd0_start = '0,   seq_rd1_start = '0,   seq_rd2_start = '0;
  logic [8:0]   seq_wx_start  = '0,   seq_wl_start  = '0;
  logic [9:0]   seq_rd0_count = '0,   seq_rd1_count = '0,   seq_rd2_count = '0;
  logic [9:0]   seq_wx_count  = '0,   seq_wl_count  = '0;
  logic         seq_rd0_ready, seq_rd1_ready, seq_rd2_ready, seq_wx_ready, seq_wl_ready;
  logic         seq_rd0_done,  seq_rd1_done,  seq_rd2_done,  seq_wx_done,  seq_wl_done;

  logic         ex_rd0_ready = 1'b1, ex_rd1_ready = 1'b1, ex_rd2_ready = 1'b1;
  logic         ex_rd0_valid, ex_rd1_valid, ex_rd2_valid;
  logic [127:0] ex_rd0_data,  ex_rd1_data,  ex_rd2_data;
  logic         ex_wr_valid = 1'b0, ld_wr_valid = 1'b0;
  logic [127:0] ex_wr_data  = '0,   ld_wr_data  = '0;
  logic         ex_wr_ready, ld_wr_ready;

  logic [575:0] bus_in = '0;
  logic [575:0] bus_out;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  huchen_vrf dut (.*);

  // Clocks
  // The low phase of pclk is stretched once by pclk_stretch between
  // sweeps, which moves every pclk edge against clk.
  real pclk_stretch   = 0.0;
  real pclk_after_clk = 0.175;

  always #0.625 clk = ~clk;

  initial begin
    #3.3;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #(5.0 + pclk_stretch);
      pclk_stretch = 0.0;
    end
  end

  // ==================================================================
  // Bookkeeping
  // ==================================================================
  int    failures = 0;
  int    rounds   = 0;
  int    kind_rounds [string];
  string round_name = "start-up";

  function automatic void fail(string text);
    failures++;
    $display("BRIDGE RESET CHECK FAIL at %0.3f ns, %s: %s", $realtime, round_name, text);
  endfunction

  // rst_n falls this long after a rising pclk edge, or after presetn falls
  // in the APB reset window. Every fall and rise of rst_n stays at least
  // 4 ps from each clock edge at all three pclk offsets, so that no two
  // events share a time step.
  function automatic real phase_ns(int k, bit in_window);
    return in_window ? 0.9075 * k + 0.031 * (k % 7) : 0.25 * k + 0.07 + 0.031 * (k % 7);
  endfunction

  function automatic logic [10:0] default_entry(int i);
    return {3'(i % 8), 8'(8 * (i % 32))};
  endfunction

  // ==================================================================
  // Late synchronizer resolution
  // ==================================================================
  // A first stage that resolves late is modelled by forcing it to its old
  // value from the fall of its input until just after the next pclk edge.
  // Only the first stages of u_core_sync and u_held_sync are ever forced.
  hold_t hold_request = HOLD_NONE;
  int    holds_done   = 0;

  always @(negedge dut.u_apb.u_core_sync.d) begin
    if (hold_request == HOLD_CORE_SYNC && dut.u_apb.u_core_sync.stage1 === 1'b1) begin
      hold_request = HOLD_NONE;
      force dut.u_apb.u_core_sync.stage1 = 1'b1;
      @(posedge pclk);
      #0.1;
      release dut.u_apb.u_core_sync.stage1;
      holds_done++;
    end
  end

  always @(negedge dut.u_apb.u_held_sync.d) begin
    if (hold_request == HOLD_HELD_SYNC && dut.u_apb.u_held_sync.stage1 === 1'b1) begin
      hold_request = HOLD_NONE;
      force dut.u_apb.u_held_sync.stage1 = 1'b1;
      @(posedge pclk);
      #0.1;
      release dut.u_apb.u_held_sync.stage1;
      holds_done++;
    end
  end

  // ==================================================================
  // APB master
  // ==================================================================
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_back, output bit error, output int waits,
                            output bit answered);
    @(posedge pclk);
    #1.0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;

    waits    = 0;
    answered = 1'b0;
    while (!answered && waits <= APB_TIMEOUT) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) answered = 1'b1;
      else waits++;
    end
    read_back = apb_prdata;
    error     = apb_pslverr;
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    if (!answered)
      fail($sformatf("APB %s of 0x%03h not answered after %0d wait states", write ? "write" : "read",
                     address, waits));
  endtask

  task automatic read_status(output logic [2:0] bits, output bit ok);
    logic [31:0] value;
    bit          error;
    int          waits;
    apb_access(0, ADDR_STATUS, 32'h0, value, error, waits, ok);
    bits = value[2:0];
    if (!ok) return;
    if (error || waits != 0 || value[31:3] !== '0) begin
      fail($sformatf("STATUS read 0x%08h, pslverr %b after %0d wait states", value, error, waits));
      ok = 1'b0;
    end
  endtask

  // dropped_either: DROPPED may read 0 or 1
  task automatic expect_status(string when, logic [2:0] expected, bit dropped_either = 0);
    logic [2:0] bits;
    bit         ok;
    logic [2:0] mask = dropped_either ? 3'b101 : 3'b111;
    read_status(bits, ok);
    if (ok && (bits & mask) !== (expected & mask))
      fail($sformatf("%s STATUS reads %03b (CORE_RESET DROPPED PENDING), expected %s", when, bits,
                     dropped_either ? $sformatf("%b-%b", expected[2], expected[0]) : $sformatf("%03b", expected)));
  endtask

  task automatic post_write(int entry, logic [10:0] value);
    logic [31:0] read_back;
    bit          error;
    int          waits;
    bit          ok;
    apb_access(1, ADDR_TABLE + 12'(4 * entry), {21'h0, value}, read_back, error, waits, ok);
    if (ok && (error || waits > POST_WAITS))
      fail($sformatf("posted write to TABLE[%0d]: pslverr %b after %0d wait states", entry, error, waits));
  endtask

  task automatic expect_entry(int entry, logic [10:0] expected);
    logic [31:0] value;
    bit          error;
    int          waits;
    bit          ok;
    apb_access(0, ADDR_TABLE + 12'(4 * entry), 32'h0, value, error, waits, ok);
    if (ok && (error || value !== {21'h0, expected}))
      fail($sformatf("TABLE[%0d] reads 0x%08h with pslverr %b, expected 0x%08h", entry, value, error,
                     {21'h0, expected}));
  endtask

  task automatic clear_dropped();
    logic [31:0] read_back;
    bit          error;
    int          waits;
    bit          ok;
    apb_access(1, ADDR_STATUS, 32'h2, read_back, error, waits, ok);
    if (ok && (error || waits != 0))
      fail($sformatf("STATUS write: pslverr %b after %0d wait states", error, waits));
    expect_status("after clearing DROPPED", 3'b000);
  endtask

  // polls PENDING with the core idle, then reads the entry back
  task automatic confirm_applied(int entry, logic [10:0] written);
    logic [2:0] bits  = 3'b001;
    bit         ok    = 1'b1;
    int         polls = 0;
    while (ok && bits[0] && polls < 30) begin
      read_status(bits, ok);
      polls++;
    end
    if (!ok) return;
    if (bits !== 3'b000) begin
      fail($sformatf("STATUS reads %03b (CORE_RESET DROPPED PENDING) after %0d polls with the core idle, expected 000",
                     bits, polls));
      return;
    end
    expect_entry(entry, written);
    repeat (10) @(posedge pclk);
  endtask

  // ==================================================================
  // Core traffic
  // ==================================================================
  // A read of 128 elements with ex_rd0_ready low keeps the block busy, so
  // a posted write stays held by the core.
  task automatic stall_core(int register_index);
    int waited = 0;
    ex_rd0_ready  = 1'b0;
    @(negedge clk);
    seq_rd0_valid = 1'b1;
    seq_rd0_reg   = 5'(register_index);
    seq_rd0_win   = '0;
    seq_rd0_start = '0;
    seq_rd0_count = 10'd128;
    do begin
      @(posedge clk);
      waited++;
    end while (seq_rd0_ready !== 1'b1 && waited < 200);
    #0.1;
    seq_rd0_valid = 1'b0;
    if (waited >= 200) fail("read command on rd0 not taken");

    waited = 0;
    while (ex_rd0_valid !== 1'b1 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (ex_rd0_valid !== 1'b1) fail("stalled read on rd0 offers no word");
    repeat (8) @(posedge clk);
  endtask

  task automatic drain_core();
    int quiet  = 0;
    int waited = 0;
    ex_rd0_ready = 1'b1;
    while (quiet < 16 && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
      quiet = ex_rd0_valid === 1'b0 && rst_n ? quiet + 1 : 0;
    end
    if (quiet < 16) fail($sformatf("core not drained after %0d cycles", waited));
  endtask

  // ==================================================================
  // Resets
  // ==================================================================
  task automatic apb_reset(int cycles);
    @(posedge pclk);
    #(PRESETN_FALL);
    presetn = 1'b0;
    #(10.0 * cycles);
    presetn = 1'b1;
    repeat (5) @(posedge pclk);
  endtask

  // pulse_ns 0 holds rst_n low long enough to read STATUS in the reset, and
  // apb_inside > 0 gives an APB reset of that many pclk cycles within it
  task automatic core_reset(real phase, real pulse_ns, logic dropped, bit dropped_either, int apb_inside);
    realtime fall;
    @(posedge pclk);
    #(phase);
    rst_n = 1'b0;
    fall  = $realtime;
    if (pulse_ns > 0.0) begin
      #(pulse_ns);
      rst_n = 1'b1;
      return;
    end
    repeat (6) @(posedge pclk);
    expect_status("in core reset", {1'b1, dropped, 1'b0}, dropped_either);
    if (apb_inside > 0) begin
      apb_reset(apb_inside);
      expect_status("after an APB reset in the core reset", 3'b100);
    end
    #(fall + LONG_RESET + (apb_inside > 0 ? 100.0 : 0.0) - $realtime);
    rst_n = 1'b1;
  endtask

  // ==================================================================
  // Round
  // ==================================================================
  // apb_reset_cycles 0: no APB reset before the core reset
  task automatic run_round(case_t round_case, hold_t hold, int k, real pulse_ns, int delay_cycles,
                           int apb_reset_cycles);
    int          entry   = rounds % 64;
    logic [10:0] written = default_entry(entry) ^ 11'h5A5;
    logic        dropped = round_case inside {HELD, HELD_AFTER_APB_RESET};
    bit          posted  = round_case inside {HELD, HELD_AFTER_APB_RESET, HELD_THEN_APPLIED, IN_APB_WINDOW,
                                              POSTED_IDLE};
    bit          either  = round_case inside {IN_APB_WINDOW, POSTED_IDLE};
    bit          busy    = round_case != POSTED_IDLE;
    real         phase   = phase_ns(k, round_case == IN_APB_WINDOW);
    string       kind;

    case (round_case)
      HELD_AFTER_APB_RESET: kind = "held by the core after an APB reset";
      HELD:                 kind = "held, no APB reset";
      NO_WRITE:             kind = "no write";
      APPLIED:              kind = "applied long before";
      HELD_THEN_APPLIED:    kind = "held, then applied long before";
      IN_APB_WINDOW:        kind = "held, core reset in the APB reset window";
      APB_RESET_INSIDE:     kind = "no write, APB reset in the core reset";
      default:              kind = "posted with the core idle";
    endcase
    if (pulse_ns > 0.0)         kind = {kind, ", short pulse"};
    if (hold == HOLD_CORE_SYNC) kind = {kind, ", u_core_sync late"};
    if (hold == HOLD_HELD_SYNC) kind = {kind, ", u_held_sync late"};
    rounds++;
    kind_rounds[kind] = kind_rounds.exists(kind) ? kind_rounds[kind] + 1 : 1;

    round_name = $sformatf("round %0d (%s), pclk %0.3f ns after clk, rst_n falls %0.3f ns after %s",
                           rounds, kind, pclk_after_clk, phase, round_case == IN_APB_WINDOW ? "presetn" : "pclk");
    if (pulse_ns > 0.0) round_name = {round_name, $sformatf(", low %0.2f ns", pulse_ns)};
    if (posted) round_name = {round_name, $sformatf(", %0d pclk after the post", delay_cycles)};
    if (apb_reset_cycles > 0) round_name = {round_name, $sformatf(", presetn low %0d pclk", apb_reset_cycles)};

    // applied with the core idle
    if (round_case == APPLIED) begin
      post_write(entry, written);
      confirm_applied(entry, written);
    end

    if (busy) stall_core(entry % 32);

    // posted while the core is busy, or idle
    if (posted) begin
      post_write(entry, written);
      repeat (delay_cycles) @(posedge pclk);
    end

    if (apb_reset_cycles > 0 && !(round_case inside {IN_APB_WINDOW, APB_RESET_INSIDE})) begin
      apb_reset(apb_reset_cycles);
      expect_status("after the APB reset", {2'b00, round_case inside {HELD_AFTER_APB_RESET, HELD_THEN_APPLIED}});
      repeat (3) @(posedge pclk);
    end

    // held write applied once the stall ends
    if (round_case == HELD_THEN_APPLIED) begin
      drain_core();
      confirm_applied(entry, written);
      stall_core(entry % 32);
    end

    holds_done   = 0;
    hold_request = hold;
    if (round_case == IN_APB_WINDOW) begin
      fork
        apb_reset(apb_reset_cycles);
        core_reset(PRESETN_FALL + phase, pulse_ns, dropped, either, 0);
      join
    end else begin
      core_reset(phase, pulse_ns, dropped, either, round_case == APB_RESET_INSIDE ? apb_reset_cycles : 0);
    end
    drain_core();
    repeat (8) @(posedge pclk);
    hold_request = HOLD_NONE;
    if (hold != HOLD_NONE && holds_done != 1)
      fail($sformatf("late first stage not injected (%0d holds)", holds_done));

    expect_status("after the core reset", {1'b0, dropped, 1'b0}, either);
    expect_entry(entry, default_entry(entry));
    clear_dropped();
  endtask

  // ==================================================================
  // Main
  // ==================================================================
  initial begin
    #(2_000_000.0);
    fail("watchdog expired");
    $display("BRIDGE RESET FAIL: %0d checks failed", failures);
    $finish;
  end

  initial begin
    #20.0 rst_n = 1'b1;
    #13.3 presetn = 1'b1;
    repeat (10) @(posedge pclk);
    expect_status("after start-up", 3'b000);

    for (int shift = 0; shift < 3; shift++) begin
      pclk_stretch   = shift > 0 ? PCLK_SHIFT : 0.0;
      pclk_after_clk = 0.175 + shift * PCLK_SHIFT;
      repeat (2) @(posedge pclk);
      for (int k = 0; k < PHASES; k++) begin
        run_round(HELD_AFTER_APB_RESET, HOLD_NONE,      k, 0.0,           3,         1 + k % 2);
        run_round(HELD_AFTER_APB_RESET, HOLD_CORE_SYNC, k, 0.0,           3,         1 + k % 2);
        run_round(HELD_AFTER_APB_RESET, HOLD_HELD_SYNC, k, 0.0,           3,         2 - k % 2);
        run_round(HELD,                 HOLD_NONE,      k, 0.0,           k % 4,     0);
        run_round(HELD,                 HOLD_CORE_SYNC, k, 0.0,           k % 4,     0);
        run_round(HELD,                 HOLD_HELD_SYNC, k, 0.0,           2 + k % 2, 0);
        run_round(NO_WRITE,             HOLD_NONE,      k, 0.0,           0,         (k + 1) % 2);
        run_round(APPLIED,              HOLD_NONE,      k, 0.0,           0,         0);
        run_round(HELD_AFTER_APB_RESET, HOLD_NONE,      k, PULSES[k % 8], 3,         1 + k % 2);
        run_round(NO_WRITE,             HOLD_NONE,      k, PULSES[k % 8], 0,         (k / 8 + 1) % 2);
        run_round(HELD_THEN_APPLIED,    HOLD_NONE,      k, 0.0,           3,         k % 2 * (1 + k / 2 % 2));
        run_round(IN_APB_WINDOW,        HOLD_NONE,      k, 0.0,           3,         1);
        run_round(POSTED_IDLE,          HOLD_NONE,      k, 0.0,           k % 4,     0);
        run_round(APB_RESET_INSIDE,     HOLD_NONE,      k, 0.0,           0,         1 + k % 2);
      end
    end

    foreach (kind_rounds[kind]) $display("bridge reset: %0d rounds %s", kind_rounds[kind], kind);
    if (failures == 0) $display("BRIDGE RESET PASS, %0d rounds", rounds);
    else $display("BRIDGE RESET FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
