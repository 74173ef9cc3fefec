// ===========================================================================
// banff_rr_arbiter.sv   round-robin arbiter with accepted-grant pointer
// ===========================================================================

module banff_rr_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic [N-1:0] request,
  input  logic         accept,
  output logic [N-1:0] grant
);

  // Requesters above the last accepted winner go first
  logic [N-1:0] priority_mask_q;
  logic [N-1:0] masked;
  logic [N-1:0] masked_below;
  logic [N-1:0] request_below;
  logic         masked_any;
  logic         masked_seen;
  logic         request_seen;

  // ---------------------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------------------

  always_comb begin
    masked = request & priority_mask_q;
    masked_any = |masked;
    masked_seen = 1'b0;
    request_seen = 1'b0;
    for (int i = 0; i < N; i++) begin
      masked_below[i] = masked_seen;
      request_below[i] = request_seen;
      masked_seen = masked_seen | masked[i];
      request_seen = request_seen | request[i];
    end
  end

  // Small arbiters sit on the switch allocation path, so they compare every
  // pair of requesters against an order decoded from the pointer alone.
  // Large ones use the two prefix chains, which cost N rather than N*N gates.
  if (N <= 9) begin : g_pairs
    logic [N-1:0] ahead [N];

    always_comb begin
      for (int i = 0; i < N; i++) begin
        for (int j = 0; j < N; j++) begin
          if (i < j) begin
            ahead[i][j] = priority_mask_q[i] | ~priority_mask_q[j];
          end else if (i > j) begin
            ahead[i][j] = priority_mask_q[i] & ~priority_mask_q[j];
          end else begin
            ahead[i][j] = 1'b1;
          end
        end
      end
      for (int i = 0; i < N; i++) begin
        grant[i] = request[i] & (&(~request | ahead[i]));
      end
    end
  end else begin : g_chains
    always_comb begin
      grant = masked_any ? (masked & ~masked_below) : (request & ~request_below);
    end
  end

  // ---------------------------------------------------------------------------
  // Pointer
  // ---------------------------------------------------------------------------

  // The winner is the lowest request of the chosen vector, so the requests
  // below each place already tell which places lie above the winner. This
  // keeps the pointer update beside the grant rather than behind it.
  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask_q <= '1;
    end else if (accept) begin
      priority_mask_q <= masked_any ? masked_below : request_below;
    end
  end

endmodule
