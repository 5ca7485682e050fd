// ====================================================================
// vrf_bank_arb.sv   Rotating-priority arbiter for one bank
// ====================================================================

module vrf_bank_arb (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [4:0] request,
  output logic [4:0] grant,
  output logic       load_first
);

  // One-hot pointer to the requester with the highest priority
  logic [4:0] pointer;

  // Requester i wins when the pointer sits at some s and nobody from s up
  // to i - 1, counting round the ring, is requesting.
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      logic reach;
      logic blocked;
      reach = 1'b0;
      for (int distance = 0; distance < 5; distance++) begin
        blocked = 1'b0;
        for (int j = 1; j <= distance; j++) begin
          blocked = blocked | request[(i + 5 - j) % 5];
        end
        reach = reach | (pointer[(i + 5 - distance) % 5] & ~blocked);
      end
      grant[i] = request[i] & reach;
    end
  end

  // The load port is ahead of the execution port only with the pointer on
  // it. The write data select uses this and stays out of the grant loop.
  assign load_first = pointer[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 5'b00001;
    end else if (request != 5'b00000) begin
      pointer <= {grant[3:0], grant[4]};
    end
  end

endmodule
