// ====================================================================
// vrf_control.sv   Address generators and bank arbiters
// ====================================================================

module vrf_control #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       len_code,
  input  logic [4:0]       cmd_valid,
  input  logic [4:0]       cmd_reg_ok,
  input  logic [4:0][8:0]  cmd_start,
  input  logic [4:0][9:0]  cmd_count,
  output logic [4:0]       cmd_pop,
  input  logic [4:0][10:0] table_entry,
  input  logic [4:0]       credit_return,
  output logic [7:0][4:0]  bank_grant,
  output logic [7:0][7:0]  bank_row,
  output logic [7:0]       load_select,
  output logic [2:0]       zero_word,
  output logic [1:0]       write_pop,
  output logic [2:0]       read_done,
  output logic [1:0]       write_done,
  output logic [4:0]       err_set,
  output logic             generators_idle
);

  localparam logic [3:0] READ_CREDITS = 4'(QUEUE_DEPTH);

  // Requesters in priority order: rd0, rd1, rd2, wx, wl
  logic [4:0]      req_valid;
  logic [4:0][7:0] req_bank;
  logic [4:0][7:0] req_row;
  logic [4:0]      port_grant;
  logic [4:0]      skip;
  logic [4:0]      busy;

  logic [4:0]      done;

  // --------------------------------------------------------------------
  // Address generators
  // --------------------------------------------------------------------
  vrf_addr_gen #(
    .CREDIT_INIT (READ_CREDITS)
  ) u_gen_rd0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .len_code      (len_code),
    .cmd_valid     (cmd_valid[0]),
    .cmd_reg_ok    (cmd_reg_ok[0]),
    .cmd_start     (cmd_start[0]),
    .cmd_count     (cmd_count[0]),
    .cmd_pop       (cmd_pop[0]),
    .table_entry   (table_entry[0]),
    .credit_return (credit_return[0]),
    .req_valid     (req_valid[0]),
    .req_bank      (req_bank[0]),
    .req_row       (req_row[0]),
    .grant         (port_grant[0]),
    .skip          (skip[0]),
    .done          (done[0]),
    .error         (err_set[0]),
    .busy          (busy[0])
  );

  vrf_addr_gen #(
    .CREDIT_INIT (READ_CREDITS)
  ) u_gen_rd1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .len_code      (len_code),
    .cmd_valid     (cmd_valid[1]),
    .cmd_reg_ok    (cmd_reg_ok[1]),
    .cmd_start     (cmd_start[1]),
    .cmd_count     (cmd_count[1]),
    .cmd_pop       (cmd_pop[1]),
    .table_entry   (table_entry[1]),
    .credit_return (credit_return[1]),
    .req_valid     (req_valid[1]),
    .req_bank      (req_bank[1]),
    .req_row       (req_row[1]),
    .grant         (port_grant[1]),
    .skip          (skip[1]),
    .done          (done[1]),
    .error         (err_set[1]),
    .busy          (busy[1])
  );

  vrf_addr_gen #(
    .CREDIT_INIT (READ_CREDITS)
  ) u_gen_rd2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .len_code      (len_code),
    .cmd_valid     (cmd_valid[2]),
    .cmd_reg_ok    (cmd_reg_ok[2]),
    .cmd_start     (cmd_start[2]),
    .cmd_count     (cmd_count[2]),
    .cmd_pop       (cmd_pop[2]),
    .table_entry   (table_entry[2]),
    .credit_return (credit_return[2]),
    .req_valid     (req_valid[2]),
    .req_bank      (req_bank[2]),
    .req_row       (req_row[2]),
    .grant         (port_grant[2]),
    .skip          (skip[2]),
    .done          (done[2]),
    .error         (err_set[2]),
    .busy          (busy[2])
  );

  vrf_addr_gen #(
    .CREDIT_INIT (4'd0)
  ) u_gen_wx (
    .clk           (clk),
    .rst_n         (rst_n),
    .len_code      (len_code),
    .cmd_valid     (cmd_valid[3]),
    .cmd_reg_ok    (cmd_reg_ok[3]),
    .cmd_start     (cmd_start[3]),
    .cmd_count     (cmd_count[3]),
    .cmd_pop       (cmd_pop[3]),
    .table_entry   (table_entry[3]),
    .credit_return (credit_return[3]),
    .req_valid     (req_valid[3]),
    .req_bank      (req_bank[3]),
    .req_row       (req_row[3]),
    .grant         (port_grant[3]),
    .skip          (skip[3]),
    .done          (done[3]),
    .error         (err_set[3]),
    .busy          (busy[3])
  );

  vrf_addr_gen #(
    .CREDIT_INIT (4'd0)
  ) u_gen_wl (
    .clk           (clk),
    .rst_n         (rst_n),
    .len_code      (len_code),
    .cmd_valid     (cmd_valid[4]),
    .cmd_reg_ok    (cmd_reg_ok[4]),
    .cmd_start     (cmd_start[4]),
    .cmd_count     (cmd_count[4]),
    .cmd_pop       (cmd_pop[4]),
    .table_entry   (table_entry[4]),
    .credit_return (credit_return[4]),
    .req_valid     (req_valid[4]),
    .req_bank      (req_bank[4]),
    .req_row       (req_row[4]),
    .grant         (port_grant[4]),
    .skip          (skip[4]),
    .done          (done[4]),
    .error         (err_set[4]),
    .busy          (busy[4])
  );

  // --------------------------------------------------------------------
  // Bank arbiters
  // --------------------------------------------------------------------
  logic [7:0][4:0] bank_request;
  logic [7:0]      load_first;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    for (genvar p = 0; p < 5; p++) begin : g_port
      assign bank_request[b][p] = req_valid[p] & req_bank[p][b];
    end
  end

  vrf_bank_arb u_arb0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (bank_request[0]),
    .grant      (bank_grant[0]),
    .load_first (load_first[0])
  );

  vrf_bank_arb u_arb1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (bank_request[1]),
    .grant      (bank_grant[1]),
    .load_first (load_first[1])
  );

  vrf_bank_arb u_arb2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (bank_request[2]),
    .grant      (bank_grant[2]),
    .load_first (load_first[2])
  );

  vrf_bank_arb u_arb3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (bank_request[3]),
    .grant      (bank_grant[3]),
    .load_first (load_first[3])
  );

  vrf_bank_arb u_arb4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (bank_request[4]),
    .grant      (bank_grant[4]),
    .load_first (load_first[4])
  );

  vrf_bank_arb u_arb5 (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (bank_request[5]),
    .grant      (bank_grant[5]),
    .load_first (load_first[5])
  );

  vrf_bank_arb u_arb6 (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (bank_request[6]),
    .grant      (bank_grant[6]),
    .load_first (load_first[6])
  );

  vrf_bank_arb u_arb7 (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (bank_request[7]),
    .grant      (bank_grant[7]),
    .load_first (load_first[7])
  );

  // --------------------------------------------------------------------
  // Grants back to the generators and rows to the banks
  // --------------------------------------------------------------------
  always_comb begin
    port_grant = 5'b00000;
    for (int b = 0; b < 8; b++) begin
      port_grant = port_grant | bank_grant[b];
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_row[b] = 8'h00;
      for (int p = 0; p < 5; p++) begin
        bank_row[b] = bank_row[b] | (req_row[p] & {8{bank_grant[b][p]}});
      end
    end
  end

  // The write word of a bank comes from the load port where that port
  // requests it and wins against the execution port. This matches the
  // grant whenever a write is granted, without waiting for it.
  for (genvar b = 0; b < 8; b++) begin : g_select
    assign load_select[b] = bank_request[b][4] & (~bank_request[b][3] | load_first[b]);
  end

  // --------------------------------------------------------------------
  // Zero words of illegal reads
  // --------------------------------------------------------------------
  // Two more stages line the zero word up with the bank path, so it
  // reaches the queue in the cycle that a granted word would.
  logic [2:0] zero_issue;
  logic [2:0] zero_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_issue  <= 3'b000;
      zero_return <= 3'b000;
    end else begin
      zero_issue  <= skip[2:0];
      zero_return <= zero_issue;
    end
  end

  assign zero_word       = zero_return;
  assign write_pop       = skip[4:3] | port_grant[4:3];
  assign read_done       = done[2:0];
  assign write_done      = done[4:3];
  assign generators_idle = ~|busy;

endmodule
