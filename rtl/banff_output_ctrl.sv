// ===========================================================================
// banff_output_ctrl.sv   output VC owners, credits and tx sideband
// ===========================================================================

module banff_output_ctrl #(
  parameter int DEPTH = 5
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            port_reset,

  // Link
  input  logic [2:0]      tx_credit,
  output logic [23:0]     tx_sb,

  // Configuration
  input  logic [3:0]      credit_limit,
  input  logic [3:0]      credit_limit_next,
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
  // counter equals CREDIT_LIMIT and the credit sum are kept in flops for the
  // same reason, the compare taken against the limit as it will stand after
  // a configuration write.
  logic [3:0] count_q [3];
  logic [2:0] credit_ready_q [2];
  logic [2:0] full_q;
  logic [2:0] credit_next;
  logic [5:0] sum_q;
  logic [3:0] count_base [3];
  logic [3:0] count_next [3];
  logic [1:0] credit_count;
  logic [5:0] sum_base;

  always_comb begin
    for (int w = 0; w < 3; w++) begin
      count_base[w] = count_q[w] + 4'(credit_q[w]);
      count_next[w] = sent[w] ? count_base[w] - 4'd1 : count_base[w];
      credit_next[w] = tx_credit[w] | (count_base[w] > 4'd1) | ((count_base[w] == 4'd1) & ~sent[w]);
    end
    credit_count = 2'(credit_q[0]) + 2'(credit_q[1]) + 2'(credit_q[2]);
    sum_base = sum_q + 6'(credit_count);
    credit_sum = sum_q;
    credit_ready = {credit_ready_q[1], credit_ready_q[0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int w = 0; w < 3; w++) begin
        count_q[w] <= RESET_LIMIT;
      end
      for (int c = 0; c < 2; c++) begin
        credit_ready_q[c] <= '1;
      end
      full_q <= '1;
      sum_q <= 6'(3 * DEPTH);
    end else if (reload) begin
      for (int w = 0; w < 3; w++) begin
        count_q[w] <= credit_limit;
      end
      for (int c = 0; c < 2; c++) begin
        credit_ready_q[c] <= {3{credit_limit != 4'd0}} | tx_credit;
      end
      full_q <= '1;
      sum_q <= {credit_limit, 1'b0} + 6'(credit_limit);
    end else begin
      for (int w = 0; w < 3; w++) begin
        count_q[w] <= count_next[w];
        full_q[w] <= sent[w] ? (count_base[w] - 4'd1 == credit_limit_next) : (count_base[w] == credit_limit_next);
      end
      for (int c = 0; c < 2; c++) begin
        credit_ready_q[c] <= credit_next;
      end
      sum_q <= granted ? sum_base - 6'd1 : sum_base;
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

  assign idle = ~|owned & (&full_q) & ~|credit_q;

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
