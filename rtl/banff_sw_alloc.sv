// ===========================================================================
// banff_sw_alloc.sv   separable input-first switch allocator
// ===========================================================================

module banff_sw_alloc (
  input  logic            clk,
  input  logic            reset,

  // Input VC r = 3 * input + VC
  input  logic [23:0]     vc_ready,
  input  logic [24*8-1:0] vc_target,
  input  logic            sink_request,
  output logic [23:0]     vc_select,
  output logic [7:0]      input_granted,

  // Configuration response at output 7
  input  logic            response_ready,
  output logic            response_granted,

  // Output q grants requester 0 to 7 (inputs) or 8 (response)
  output logic [8*9-1:0]  output_grant,
  output logic [7:0]      output_granted,
  input  logic            sink_open,
  output logic            sink_grant
);

  logic [8:0] output_request [8];
  logic [8:0] output_won [8];

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < 8; i++) begin : g_input
    banff_rr_arbiter #(
      .N (3)
    ) u_arbiter (
      .clk     (clk),
      .reset   (reset),
      .request (vc_ready[3*i +: 3]),
      .accept  (input_granted[i]),
      .grant   (vc_select[3*i +: 3])
    );
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      for (int i = 0; i < 8; i++) begin
        output_request[q][i] = 1'b0;
        for (int v = 0; v < 3; v++) begin
          output_request[q][i] = output_request[q][i] | (vc_select[3*i + v] & vc_target[8*(3*i + v) + q]);
        end
      end
      output_request[q][8] = (q == 7) & response_ready;
      output_granted[q] = |output_request[q];
    end
  end

  for (genvar q = 0; q < 8; q++) begin : g_output
    banff_rr_arbiter #(
      .N (9)
    ) u_arbiter (
      .clk     (clk),
      .reset   (reset),
      .request (output_request[q]),
      .accept  (output_granted[q]),
      .grant   (output_won[q])
    );

    assign output_grant[9*q +: 9] = output_won[q];
  end

  // Only VC 0 of input 7 asks for the sink, and only one access is
  // outstanding, so the sink needs no arbiter.
  assign sink_grant = vc_select[21] & sink_request & sink_open;

  assign response_granted = output_won[7][8];

  // ---------------------------------------------------------------------------
  // Grants back to the inputs
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      input_granted[i] = 1'b0;
      for (int q = 0; q < 8; q++) begin
        input_granted[i] = input_granted[i] | output_won[q][i];
      end
    end
    input_granted[7] = input_granted[7] | sink_grant;
  end

endmodule
