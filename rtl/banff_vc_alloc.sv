// ===========================================================================
// banff_vc_alloc.sv   separable input-first output VC allocator
// ===========================================================================

module banff_vc_alloc (
  input  logic            clk,
  input  logic            reset,

  // Input VC r = 3 * input + VC, one request each
  input  logic [23:0]     head_request,
  input  logic [24*8-1:0] head_port,
  input  logic [24*3-1:0] head_vc,
  output logic [23:0]     head_grant,

  // Configuration response, VCs of output 7 only
  input  logic [2:0]      response_request,
  output logic            response_grant,

  // Output VC o = 3 * output + VC
  input  logic [23:0]     allocatable,
  output logic [23:0]     vc_taken
);

  localparam int RESPONSE = 24;

  // ---------------------------------------------------------------------------
  // Requesters of each output VC
  // ---------------------------------------------------------------------------

  // VC 0 of input 7 never asks for an output VC, a head on VC 0 keeps VC 0
  // outside output 7, and the response asks for output 7 only. Each arbiter
  // takes the remaining requesters in their order, so the round-robin order
  // among them is unchanged.
  function automatic bit can_request(int o, int r);
    if (r == 21) begin
      return 1'b0;
    end
    if (r == RESPONSE) begin
      return (o / 3 == 7);
    end
    if (o / 3 == 7 || o % 3 == 0) begin
      return 1'b1;
    end
    return (r % 3 != 0);
  endfunction

  function automatic int requester_count(int o);
    int n;
    n = 0;
    for (int r = 0; r <= RESPONSE; r++) begin
      if (can_request(o, r)) begin
        n++;
      end
    end
    return n;
  endfunction

  function automatic int requester_index(int o, int k);
    int n;
    n = 0;
    for (int r = 0; r <= RESPONSE; r++) begin
      if (can_request(o, r)) begin
        if (n == k) begin
          return r;
        end
        n++;
      end
    end
    return 0;
  endfunction

  function automatic int requester_position(int o, int r);
    int n;
    n = 0;
    for (int q = 0; q < r; q++) begin
      if (can_request(o, q)) begin
        n++;
      end
    end
    return can_request(o, r) ? n : -1;
  endfunction

  // ---------------------------------------------------------------------------
  // One arbiter per output VC
  // ---------------------------------------------------------------------------

  // The input stage is trivial because every requester names exactly one
  // output VC. Allocatability is checked again on the current owners and
  // counters, since the route was chosen a cycle earlier. All requesters of
  // one arbiter share that check, so it gates the grant and the pointer
  // rather than every request, which keeps it off the arbiter input.
  logic [RESPONSE:0] won [24];

  for (genvar o = 0; o < 24; o++) begin : g_output_vc
    localparam int N = requester_count(o);

    logic [N-1:0] request;
    logic [N-1:0] grant;

    // Requester indexes are folded at elaboration, so that simulators do not
    // search for them in every evaluation.
    logic [RESPONSE:0] won_here;

    for (genvar k = 0; k < N; k++) begin : g_requester
      localparam int R = requester_index(o, k);

      if (R == RESPONSE) begin : g_response
        assign request[k] = response_request[o%3];
      end else begin : g_head
        assign request[k] = head_request[R] & head_port[8*R + o/3] & head_vc[3*R + o%3];
      end
    end

    assign vc_taken[o] = allocatable[o] & |request;

    for (genvar r = 0; r <= RESPONSE; r++) begin : g_won
      localparam int K = requester_position(o, r);

      if (K < 0) begin : g_none
        assign won_here[r] = 1'b0;
      end else begin : g_arbiter
        assign won_here[r] = allocatable[o] & grant[K];
      end
    end

    assign won[o] = won_here;

    banff_rr_arbiter #(
      .N (N)
    ) u_arbiter (
      .clk     (clk),
      .reset   (reset),
      .request (request),
      .accept  (vc_taken[o]),
      .grant   (grant)
    );
  end

  // ---------------------------------------------------------------------------
  // Grants back to the requesters
  // ---------------------------------------------------------------------------

  always_comb begin
    head_grant = '0;
    response_grant = 1'b0;
    for (int o = 0; o < 24; o++) begin
      head_grant = head_grant | won[o][23:0];
      response_grant = response_grant | won[o][RESPONSE];
    end
  end

endmodule
