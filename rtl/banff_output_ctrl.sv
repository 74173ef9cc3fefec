// ===========================================================================
// banff_output_ctrl.sv   output VC owners, credits and tx sideband
// ===========================================================================

module banff_output_ctrl #(
  parameter int DEPTH = 5,
  parameter bit LOCAL = 1'b0
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            port_reset,

  // Link
  input  logic [2:0]      tx_credit,
  output logic [23:0]     tx_sb,

  // Configuration
  input  logic [3:0]      credit_limit,
  input  logic            reload,

  // VC allocation
  input  logic [2:0]      vc_taken,
  output logic [2:0]      allocatable,
  output logic [2:0]      best_vc,
  output logic [5:0]      credit_sum,

  // Switch allocation, requester 8 is the configuration response
  input  logic            granted,
  input  logic [8:0]      grant,
  input  logic [9*3-1:0]  send_vc,
  input  logic [8:0]      send_tail,
  input  logic [9*21-1:0] send_sideband,
  output logic [2*3-1:0]  credit_ready,

  output logic            idle,
  output logic [8*5-1:0]  xbar_ctrl
);

  localparam logic [3:0] RESET_LIMIT = 4'(DEPTH);

  logic [2:0] credit_q;
  logic [2:0] sent;
  logic [2:0] release_vc;

  // ---------------------------------------------------------------------------
  // Credit capture
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= '0;
    end else begin
      credit_q <= tx_credit;
    end
  end

  // ---------------------------------------------------------------------------
  // Flit sent in switch allocation
  // ---------------------------------------------------------------------------

  always_comb begin
    sent = '0;
    release_vc = '0;
    for (int r = 0; r < 9; r++) begin
      sent = sent | ({3{grant[r]}} & send_vc[3*r +: 3]);
      release_vc = release_vc | ({3{grant[r] & send_tail[r]}} & send_vc[3*r +: 3]);
    end
  end

  // ---------------------------------------------------------------------------
  // Credit counters
  // ---------------------------------------------------------------------------

  // Switch allocation reads whether a VC has a credit from flops of its
  // own, formed with the counter from the credit on the pins, since the
  // captured credit counts in the next cycle anyway. They come in two
  // copies, for inputs 0 to 3 and 4 to 7, to halve the fan-out. Whether a
  // counter is back at its loaded limit and the credit sum are kept in flops
  // for the same reason.
  //
  // A reload moves the counters by the new limit less the loaded one, so
  // flits still out stay counted. A counter can then drop below 0, hence the
  // sign bit, and the sum handed to the dimension ranking stops at 0.
  logic signed [4:0] count_q [3];
  logic signed [4:0] count_base [3];
  logic signed [4:0] count_next [3];
  logic signed [4:0] unmoved [3];
  logic signed [4:0] move;
  logic signed [6:0] sum_q;
  logic signed [6:0] sum_base;
  logic signed [6:0] sum_move;
  logic [3:0]        loaded_q;
  logic [2:0]        credit_ready_q [2];
  // verilator lint_off UNUSEDSIGNAL
  // Output 7 reads the adaptive VCs' flags only
  logic [2:0]        full_q;
  // verilator lint_on UNUSEDSIGNAL
  logic [2:0]        full_next;
  logic [2:0]        credit_next;
  logic [1:0]        credit_count;

  always_comb begin
    move = reload ? (5'(credit_limit) - 5'(loaded_q)) : 5'sd0;
    for (int w = 0; w < 3; w++) begin
      unmoved[w] = count_q[w] + 5'(credit_q[w]);
      count_base[w] = unmoved[w] + move;
      count_next[w] = sent[w] ? count_base[w] - 5'sd1 : count_base[w];
      full_next[w] = sent[w] ? (unmoved[w] - 5'sd1 == 5'(loaded_q)) : (unmoved[w] == 5'(loaded_q));
      credit_next[w] = (tx_credit[w] & ~count_base[w][4]) | (~count_base[w][4] & |count_base[w][3:1])
                     | ((count_base[w] == 5'sd1) & ~sent[w]);
    end
    credit_count = 2'(credit_q[0]) + 2'(credit_q[1]) + 2'(credit_q[2]);
    sum_move = {{2{move[4]}}, move};
    sum_base = sum_q + 7'(credit_count) + sum_move + sum_move + sum_move;
    credit_sum = sum_q[6] ? 6'd0 : sum_q[5:0];
    credit_ready = {credit_ready_q[1], credit_ready_q[0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int w = 0; w < 3; w++) begin
        count_q[w] <= 5'(RESET_LIMIT);
      end
      for (int c = 0; c < 2; c++) begin
        credit_ready_q[c] <= '1;
      end
      full_q <= '1;
      sum_q <= 7'(3 * DEPTH);
      loaded_q <= RESET_LIMIT;
    end else begin
      for (int w = 0; w < 3; w++) begin
        count_q[w] <= count_next[w];
      end
      for (int c = 0; c < 2; c++) begin
        credit_ready_q[c] <= credit_next;
      end
      full_q <= full_next;
      sum_q <= granted ? sum_base - 7'sd1 : sum_base;
      if (reload) begin
        loaded_q <= credit_limit;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // VC owners
  // ---------------------------------------------------------------------------

  // The release by a tail is registered as it comes and cleared from the
  // owner flags in the next cycle, to keep the late grant away from them
  logic [2:0] owned_q;
  logic [2:0] release_q;
  logic [2:0] owned;

  assign owned = owned_q & ~release_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      owned_q <= '0;
      release_q <= '0;
    end else begin
      owned_q <= owned | vc_taken;
      release_q <= release_vc;
    end
  end

  // Adaptive VCs are handed on only when the downstream buffer is empty
  always_comb begin
    allocatable[0] = ~owned[0];
    allocatable[1] = ~owned[1] & full_q[1];
    allocatable[2] = ~owned[2] & full_q[2];
  end

  // Allocatable VC with the most credits, lowest VC on a tie
  logic more_0_1;
  logic more_0_2;
  logic more_1_2;

  always_comb begin
    more_0_1 = count_q[0] >= count_q[1];
    more_0_2 = count_q[0] >= count_q[2];
    more_1_2 = count_q[1] >= count_q[2];
    best_vc[0] = allocatable[0] & (~allocatable[1] | more_0_1) & (~allocatable[2] | more_0_2);
    best_vc[1] = allocatable[1] & (~allocatable[0] | ~more_0_1) & (~allocatable[2] | more_1_2);
    best_vc[2] = allocatable[2] & (~allocatable[0] | ~more_0_2) & (~allocatable[1] | ~more_1_2);
  end

  // Output 7 carries the configuration responses, whose credits a poll of
  // PORT_IDLE must not wait for, since every read is answered there. Each
  // VC counts the credits still to come up to the last packet flit sent,
  // as credits return in the order of their flits.
  if (LOCAL) begin : g_local_idle
    logic [2:0] packet_sent;
    logic [3:0] awaited_q [3];
    logic [3:0] awaited_base [3];
    logic [3:0] out_base [3];

    always_comb begin
      packet_sent = sent & ~({3{grant[8]}} & send_vc[3*8 +: 3]);
      for (int w = 0; w < 3; w++) begin
        awaited_base[w] = awaited_q[w] - 4'((awaited_q[w] != 4'd0) & credit_q[w]);
        out_base[w] = 4'(5'(loaded_q) - unmoved[w]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        for (int w = 0; w < 3; w++) begin
          awaited_q[w] <= '0;
        end
      end else begin
        for (int w = 0; w < 3; w++) begin
          awaited_q[w] <= packet_sent[w] ? out_base[w] + 4'd1 : awaited_base[w];
        end
      end
    end

    assign idle = ~|owned & (awaited_base[0] == 4'd0) & (awaited_base[1] == 4'd0) & (awaited_base[2] == 4'd0);
  end else begin : g_link_idle
    assign idle = ~|owned & (&full_q) & ~|credit_q;
  end

  // ---------------------------------------------------------------------------
  // Crossbar select, one register copy per tile
  // ---------------------------------------------------------------------------

  logic [3:0] source;

  always_comb begin
    source[3] = grant[8];
    source[2] = |grant[7:4];
    source[1] = grant[2] | grant[3] | grant[6] | grant[7];
    source[0] = grant[1] | grant[3] | grant[5] | grant[7];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      xbar_ctrl <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        xbar_ctrl[5*k +: 5] <= {granted, source};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tx sideband pipeline
  // ---------------------------------------------------------------------------

  logic [8:0]  grant_q;
  logic [1:0]  grant_vc_q;
  logic [20:0] stage_sideband;
  logic [23:0] tx_stage_q;
  logic [23:0] tx_sb_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_q <= '0;
      grant_vc_q <= '0;
    end else begin
      grant_q <= grant;
      grant_vc_q <= {sent[2], sent[1]};
    end
  end

  always_comb begin
    stage_sideband = '0;
    for (int r = 0; r < 9; r++) begin
      stage_sideband = stage_sideband | ({21{grant_q[r]}} & send_sideband[21*r +: 21]);
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      tx_stage_q <= '0;
      tx_sb_q <= '0;
    end else begin
      tx_stage_q <= {stage_sideband, grant_vc_q, |grant_q};
      tx_sb_q <= tx_stage_q;
    end
  end

  assign tx_sb = tx_sb_q;

endmodule
