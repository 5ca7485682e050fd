// ====================================================================
// huchen_vrf.sv   Banked vector register file, top level
// ====================================================================

module huchen_vrf #(
  parameter int QUEUE_DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         seq_rd0_valid,
  output logic         seq_rd0_ready,
  input  logic [4:0]   seq_rd0_reg,
  input  logic [2:0]   seq_rd0_win,
  input  logic [8:0]   seq_rd0_start,
  input  logic [9:0]   seq_rd0_count,
  output logic         seq_rd0_done,
  input  logic         seq_rd1_valid,
  output logic         seq_rd1_ready,
  input  logic [4:0]   seq_rd1_reg,
  input  logic [2:0]   seq_rd1_win,
  input  logic [8:0]   seq_rd1_start,
  input  logic [9:0]   seq_rd1_count,
  output logic         seq_rd1_done,
  input  logic         seq_rd2_valid,
  output logic         seq_rd2_ready,
  input  logic [4:0]   seq_rd2_reg,
  input  logic [2:0]   seq_rd2_win,
  input  logic [8:0]   seq_rd2_start,
  input  logic [9:0]   seq_rd2_count,
  output logic         seq_rd2_done,
  input  logic         seq_wx_valid,
  output logic         seq_wx_ready,
  input  logic [4:0]   seq_wx_reg,
  input  logic [2:0]   seq_wx_win,
  input  logic [8:0]   seq_wx_start,
  input  logic [9:0]   seq_wx_count,
  input  logic         seq_wl_valid,
  output logic         seq_wl_ready,
  input  logic [4:0]   seq_wl_reg,
  input  logic [2:0]   seq_wl_win,
  input  logic [8:0]   seq_wl_start,
  input  logic [9:0]   seq_wl_count,
  output logic         seq_wx_done,
  output logic         seq_wl_done,

  output logic         ex_rd0_valid,
  input  logic         ex_rd0_ready,
  output logic [127:0] ex_rd0_data,
  output logic         ex_rd1_valid,
  input  logic         ex_rd1_ready,
  output logic [127:0] ex_rd1_data,
  output logic         ex_rd2_valid,
  input  logic         ex_rd2_ready,
  output logic [127:0] ex_rd2_data,
  input  logic         ex_wr_valid,
  output logic         ex_wr_ready,
  input  logic [127:0] ex_wr_data,
  input  logic         ld_wr_valid,
  output logic         ld_wr_ready,
  input  logic [127:0] ld_wr_data,

  input  logic [575:0] bus_in,
  output logic [575:0] bus_out,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // --------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------
  logic core_rst_n;
  logic apb_rst_n;
  logic core_up;

  vrf_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .d         (1'b1),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  vrf_reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .d         (1'b1),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  vrf_reset_sync u_core_flag (
    .clk       (pclk),
    .arst_n    (rst_n),
    .d         (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_up)
  );

  // Chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out    = 16'h0000;

  // --------------------------------------------------------------------
  // Refill bus
  // --------------------------------------------------------------------
  vrf_bus_pipe u_bus (
    .clk     (clk),
    .bus_in  (bus_in),
    .bus_out (bus_out)
  );

  // --------------------------------------------------------------------
  // Configuration bridge
  // --------------------------------------------------------------------
  logic        cfg_req;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic        cfg_held;
  logic [31:0] cfg_rdata;
  logic        all_idle;
  logic        apply_now;
  logic [1:0]  regs_code;
  logic [2:0]  len_code;
  logic [4:0]  err_set;
  logic        table_we;
  logic [5:0]  table_index;
  logic [10:0] table_wdata;
  logic [5:0]  table_read_index;
  logic [10:0] table_read_data;

  vrf_apb u_apb (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .core_up     (core_up),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_held    (cfg_held),
    .cfg_rdata   (cfg_rdata)
  );

  vrf_cfg u_cfg (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_held         (cfg_held),
    .cfg_rdata        (cfg_rdata),
    .all_idle         (all_idle),
    .apply_now        (apply_now),
    .regs_code        (regs_code),
    .len_code         (len_code),
    .err_set          (err_set),
    .table_we         (table_we),
    .table_index      (table_index),
    .table_wdata      (table_wdata),
    .table_read_index (table_read_index),
    .table_read_data  (table_read_data)
  );

  // --------------------------------------------------------------------
  // Command buffers
  // --------------------------------------------------------------------
  logic [4:0]       cmd_ready;
  logic [4:0]       cmd_valid;
  logic [4:0][5:0]  cmd_entry;
  logic [4:0]       cmd_reg_ok;
  logic [4:0][8:0]  cmd_start;
  logic [4:0][9:0]  cmd_count;
  logic [4:0]       cmd_pop;

  vrf_cmd_buffer u_cmd_rd0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .regs_code  (regs_code),
    .block      (apply_now),
    .in_valid   (seq_rd0_valid),
    .in_ready   (cmd_ready[0]),
    .in_reg     (seq_rd0_reg),
    .in_win     (seq_rd0_win),
    .in_start   (seq_rd0_start),
    .in_count   (seq_rd0_count),
    .out_valid  (cmd_valid[0]),
    .out_entry  (cmd_entry[0]),
    .out_reg_ok (cmd_reg_ok[0]),
    .out_start  (cmd_start[0]),
    .out_count  (cmd_count[0]),
    .out_pop    (cmd_pop[0])
  );

  vrf_cmd_buffer u_cmd_rd1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .regs_code  (regs_code),
    .block      (apply_now),
    .in_valid   (seq_rd1_valid),
    .in_ready   (cmd_ready[1]),
    .in_reg     (seq_rd1_reg),
    .in_win     (seq_rd1_win),
    .in_start   (seq_rd1_start),
    .in_count   (seq_rd1_count),
    .out_valid  (cmd_valid[1]),
    .out_entry  (cmd_entry[1]),
    .out_reg_ok (cmd_reg_ok[1]),
    .out_start  (cmd_start[1]),
    .out_count  (cmd_count[1]),
    .out_pop    (cmd_pop[1])
  );

  vrf_cmd_buffer u_cmd_rd2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .regs_code  (regs_code),
    .block      (apply_now),
    .in_valid   (seq_rd2_valid),
    .in_ready   (cmd_ready[2]),
    .in_reg     (seq_rd2_reg),
    .in_win     (seq_rd2_win),
    .in_start   (seq_rd2_start),
    .in_count   (seq_rd2_count),
    .out_valid  (cmd_valid[2]),
    .out_entry  (cmd_entry[2]),
    .out_reg_ok (cmd_reg_ok[2]),
    .out_start  (cmd_start[2]),
    .out_count  (cmd_count[2]),
    .out_pop    (cmd_pop[2])
  );

  vrf_cmd_buffer u_cmd_wx (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .regs_code  (regs_code),
    .block      (apply_now),
    .in_valid   (seq_wx_valid),
    .in_ready   (cmd_ready[3]),
    .in_reg     (seq_wx_reg),
    .in_win     (seq_wx_win),
    .in_start   (seq_wx_start),
    .in_count   (seq_wx_count),
    .out_valid  (cmd_valid[3]),
    .out_entry  (cmd_entry[3]),
    .out_reg_ok (cmd_reg_ok[3]),
    .out_start  (cmd_start[3]),
    .out_count  (cmd_count[3]),
    .out_pop    (cmd_pop[3])
  );

  vrf_cmd_buffer u_cmd_wl (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .regs_code  (regs_code),
    .block      (apply_now),
    .in_valid   (seq_wl_valid),
    .in_ready   (cmd_ready[4]),
    .in_reg     (seq_wl_reg),
    .in_win     (seq_wl_win),
    .in_start   (seq_wl_start),
    .in_count   (seq_wl_count),
    .out_valid  (cmd_valid[4]),
    .out_entry  (cmd_entry[4]),
    .out_reg_ok (cmd_reg_ok[4]),
    .out_start  (cmd_start[4]),
    .out_count  (cmd_count[4]),
    .out_pop    (cmd_pop[4])
  );

  // --------------------------------------------------------------------
  // Partition table
  // --------------------------------------------------------------------
  logic [4:0][10:0] lookup_entry;

  vrf_part_table u_table (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_en      (scan_en),
    .write_enable (table_we),
    .write_index  (table_index),
    .write_data   (table_wdata),
    .lookup_index (cmd_entry),
    .lookup_entry (lookup_entry),
    .read_index   (table_read_index),
    .read_data    (table_read_data)
  );

  // --------------------------------------------------------------------
  // Control cluster
  // --------------------------------------------------------------------
  logic [4:0]      credit_return;
  logic [7:0][4:0] bank_grant;
  logic [7:0][7:0] bank_row;
  logic [7:0]      load_select;
  logic [2:0]      zero_word;
  logic [1:0]      write_pop;
  logic [2:0]      read_done;
  logic [1:0]      write_done;
  logic            generators_idle;

  vrf_control #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_control (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .len_code        (len_code),
    .cmd_valid       (cmd_valid),
    .cmd_reg_ok      (cmd_reg_ok),
    .cmd_start       (cmd_start),
    .cmd_count       (cmd_count),
    .cmd_pop         (cmd_pop),
    .table_entry     (lookup_entry),
    .credit_return   (credit_return),
    .bank_grant      (bank_grant),
    .bank_row        (bank_row),
    .load_select     (load_select),
    .zero_word       (zero_word),
    .write_pop       (write_pop),
    .read_done       (read_done),
    .write_done      (write_done),
    .err_set         (err_set),
    .generators_idle (generators_idle)
  );

  // Registered signals only, so apply_now stays short
  assign all_idle = ~|cmd_valid & generators_idle;

  // --------------------------------------------------------------------
  // Write buffers and write crossbar
  // --------------------------------------------------------------------
  logic              execute_ready;
  logic              load_ready;
  logic [127:0]      execute_word;
  logic [127:0]      load_word;
  logic [7:0][127:0] bank_write_word;

  vrf_write_buffer u_wbuf_wx (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .test_en  (scan_en),
    .in_valid (ex_wr_valid),
    .in_ready (execute_ready),
    .in_data  (ex_wr_data),
    .pop      (write_pop[0]),
    .head     (execute_word),
    .pushed   (credit_return[3])
  );

  vrf_write_buffer u_wbuf_wl (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .test_en  (scan_en),
    .in_valid (ld_wr_valid),
    .in_ready (load_ready),
    .in_data  (ld_wr_data),
    .pop      (write_pop[1]),
    .head     (load_word),
    .pushed   (credit_return[4])
  );

  vrf_write_xbar u_wxbar (
    .execute_word (execute_word),
    .load_word    (load_word),
    .load_select  (load_select),
    .bank_word    (bank_write_word)
  );

  // --------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------
  logic [7:0]        sram_ce;
  logic [7:0]        sram_we;
  logic [7:0][7:0]   sram_addr;
  logic [7:0][127:0] sram_wdata;
  logic [7:0][127:0] sram_rdata;
  logic [7:0]        return_valid;
  logic [7:0][1:0]   return_tag;

  vrf_bank_issue u_issue0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_en      (scan_en),
    .grant        (bank_grant[0]),
    .row          (bank_row[0]),
    .write_data   (bank_write_word[0]),
    .sram_ce      (sram_ce[0]),
    .sram_we      (sram_we[0]),
    .sram_addr    (sram_addr[0]),
    .sram_wdata   (sram_wdata[0]),
    .return_valid (return_valid[0]),
    .return_tag   (return_tag[0])
  );

  vrf_bank_issue u_issue1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_en      (scan_en),
    .grant        (bank_grant[1]),
    .row          (bank_row[1]),
    .write_data   (bank_write_word[1]),
    .sram_ce      (sram_ce[1]),
    .sram_we      (sram_we[1]),
    .sram_addr    (sram_addr[1]),
    .sram_wdata   (sram_wdata[1]),
    .return_valid (return_valid[1]),
    .return_tag   (return_tag[1])
  );

  vrf_bank_issue u_issue2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_en      (scan_en),
    .grant        (bank_grant[2]),
    .row          (bank_row[2]),
    .write_data   (bank_write_word[2]),
    .sram_ce      (sram_ce[2]),
    .sram_we      (sram_we[2]),
    .sram_addr    (sram_addr[2]),
    .sram_wdata   (sram_wdata[2]),
    .return_valid (return_valid[2]),
    .return_tag   (return_tag[2])
  );

  vrf_bank_issue u_issue3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_en      (scan_en),
    .grant        (bank_grant[3]),
    .row          (bank_row[3]),
    .write_data   (bank_write_word[3]),
    .sram_ce      (sram_ce[3]),
    .sram_we      (sram_we[3]),
    .sram_addr    (sram_addr[3]),
    .sram_wdata   (sram_wdata[3]),
    .return_valid (return_valid[3]),
    .return_tag   (return_tag[3])
  );

  vrf_bank_issue u_issue4 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_en      (scan_en),
    .grant        (bank_grant[4]),
    .row          (bank_row[4]),
    .write_data   (bank_write_word[4]),
    .sram_ce      (sram_ce[4]),
    .sram_we      (sram_we[4]),
    .sram_addr    (sram_addr[4]),
    .sram_wdata   (sram_wdata[4]),
    .return_valid (return_valid[4]),
    .return_tag   (return_tag[4])
  );

  vrf_bank_issue u_issue5 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_en      (scan_en),
    .grant        (bank_grant[5]),
    .row          (bank_row[5]),
    .write_data   (bank_write_word[5]),
    .sram_ce      (sram_ce[5]),
    .sram_we      (sram_we[5]),
    .sram_addr    (sram_addr[5]),
    .sram_wdata   (sram_wdata[5]),
    .return_valid (return_valid[5]),
    .return_tag   (return_tag[5])
  );

  vrf_bank_issue u_issue6 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_en      (scan_en),
    .grant        (bank_grant[6]),
    .row          (bank_row[6]),
    .write_data   (bank_write_word[6]),
    .sram_ce      (sram_ce[6]),
    .sram_we      (sram_we[6]),
    .sram_addr    (sram_addr[6]),
    .sram_wdata   (sram_wdata[6]),
    .return_valid (return_valid[6]),
    .return_tag   (return_tag[6])
  );

  vrf_bank_issue u_issue7 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_en      (scan_en),
    .grant        (bank_grant[7]),
    .row          (bank_row[7]),
    .write_data   (bank_write_word[7]),
    .sram_ce      (sram_ce[7]),
    .sram_we      (sram_we[7]),
    .sram_addr    (sram_addr[7]),
    .sram_wdata   (sram_wdata[7]),
    .return_valid (return_valid[7]),
    .return_tag   (return_tag[7])
  );

  vrf_sram u_sram0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[0]),
    .rdata (sram_rdata[0])
  );

  vrf_sram u_sram1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[1]),
    .rdata (sram_rdata[1])
  );

  vrf_sram u_sram2 (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (sram_wdata[2]),
    .rdata (sram_rdata[2])
  );

  vrf_sram u_sram3 (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[3]),
    .wdata (sram_wdata[3]),
    .rdata (sram_rdata[3])
  );

  vrf_sram u_sram4 (
    .clk   (clk),
    .ce    (sram_ce[4]),
    .we    (sram_we[4]),
    .addr  (sram_addr[4]),
    .wdata (sram_wdata[4]),
    .rdata (sram_rdata[4])
  );

  vrf_sram u_sram5 (
    .clk   (clk),
    .ce    (sram_ce[5]),
    .we    (sram_we[5]),
    .addr  (sram_addr[5]),
    .wdata (sram_wdata[5]),
    .rdata (sram_rdata[5])
  );

  vrf_sram u_sram6 (
    .clk   (clk),
    .ce    (sram_ce[6]),
    .we    (sram_we[6]),
    .addr  (sram_addr[6]),
    .wdata (sram_wdata[6]),
    .rdata (sram_rdata[6])
  );

  vrf_sram u_sram7 (
    .clk   (clk),
    .ce    (sram_ce[7]),
    .we    (sram_we[7]),
    .addr  (sram_addr[7]),
    .wdata (sram_wdata[7]),
    .rdata (sram_rdata[7])
  );

  // --------------------------------------------------------------------
  // Read crossbar
  // --------------------------------------------------------------------
  logic [2:0][127:0] west_data;
  logic [2:0][127:0] east_data;
  logic [2:0]        west_hit;
  logic [2:0]        east_hit;

  vrf_read_xbar_half u_xbar_west (
    .bank_data    (sram_rdata[3:0]),
    .return_valid (return_valid[3:0]),
    .return_tag   (return_tag[3:0]),
    .port_data    (west_data),
    .port_hit     (west_hit)
  );

  vrf_read_xbar_half u_xbar_east (
    .bank_data    (sram_rdata[7:4]),
    .return_valid (return_valid[7:4]),
    .return_tag   (return_tag[7:4]),
    .port_data    (east_data),
    .port_hit     (east_hit)
  );

  // --------------------------------------------------------------------
  // Operand queues
  // --------------------------------------------------------------------
  logic [2:0]        read_valid;
  logic [2:0][127:0] read_data;

  vrf_operand_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue_rd0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_en   (scan_en),
    .west_data (west_data[0]),
    .east_data (east_data[0]),
    .west_hit  (west_hit[0]),
    .east_hit  (east_hit[0]),
    .zero_word (zero_word[0]),
    .out_ready (ex_rd0_ready),
    .out_valid (read_valid[0]),
    .out_data  (read_data[0]),
    .popped    (credit_return[0])
  );

  vrf_operand_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue_rd1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_en   (scan_en),
    .west_data (west_data[1]),
    .east_data (east_data[1]),
    .west_hit  (west_hit[1]),
    .east_hit  (east_hit[1]),
    .zero_word (zero_word[1]),
    .out_ready (ex_rd1_ready),
    .out_valid (read_valid[1]),
    .out_data  (read_data[1]),
    .popped    (credit_return[1])
  );

  vrf_operand_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue_rd2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_en   (scan_en),
    .west_data (west_data[2]),
    .east_data (east_data[2]),
    .west_hit  (west_hit[2]),
    .east_hit  (east_hit[2]),
    .zero_word (zero_word[2]),
    .out_ready (ex_rd2_ready),
    .out_valid (read_valid[2]),
    .out_data  (read_data[2]),
    .popped    (credit_return[2])
  );

  // --------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------
  // Handshake outputs fall with rst_n, before any clock edge
  assign seq_rd0_ready = core_rst_n & cmd_ready[0];
  assign seq_rd1_ready = core_rst_n & cmd_ready[1];
  assign seq_rd2_ready = core_rst_n & cmd_ready[2];
  assign seq_wx_ready  = core_rst_n & cmd_ready[3];
  assign seq_wl_ready  = core_rst_n & cmd_ready[4];
  assign seq_rd0_done  = core_rst_n & read_done[0];
  assign seq_rd1_done  = core_rst_n & read_done[1];
  assign seq_rd2_done  = core_rst_n & read_done[2];
  assign seq_wx_done   = core_rst_n & write_done[0];
  assign seq_wl_done   = core_rst_n & write_done[1];
  assign ex_rd0_valid  = core_rst_n & read_valid[0];
  assign ex_rd1_valid  = core_rst_n & read_valid[1];
  assign ex_rd2_valid  = core_rst_n & read_valid[2];
  assign ex_wr_ready   = core_rst_n & execute_ready;
  assign ld_wr_ready   = core_rst_n & load_ready;
  assign ex_rd0_data   = read_data[0];
  assign ex_rd1_data   = read_data[1];
  assign ex_rd2_data   = read_data[2];

endmodule
