// ===========================================================================
// banff_ctrl.sv   control strip of the router
// ===========================================================================

module banff_ctrl #(
  parameter int DEPTH = 5
) (
  input  logic            clk,
  input  logic            rst_n,
  // verilator lint_off UNUSEDSIGNAL
  // Scan chains are stitched in the layout
  input  logic            scan_en,
  input  logic [1:0]      scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]      scan_out,

  input  logic [8*24-1:0] rx_sb,
  output logic [8*3-1:0]  rx_credit,
  output logic [8*24-1:0] tx_sb,
  input  logic [8*3-1:0]  tx_credit,

  output logic [8*40-1:0] tile_wr_ctrl,
  output logic [8*32-1:0] tile_rd_ctrl,
  output logic [8*40-1:0] tile_xbar_ctrl,
  input  logic [8*8-1:0]  tile_cfg_req,
  output logic [8*8-1:0]  tile_cfg_rsp
);

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  // rst_n is taken by a pin register and a second stage. The ports close
  // while either stage is low, the rest of the strip resets on the second.
  logic rst_pin_q;
  logic rst_stage2_q;
  logic reset;
  logic port_reset;

  always_ff @(posedge clk) begin
    rst_pin_q <= rst_n;
    rst_stage2_q <= rst_pin_q;
  end

  assign reset = ~rst_stage2_q;
  assign port_reset = ~rst_pin_q | ~rst_stage2_q;

  // ---------------------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------------------

  // Configuration registers
  logic [6:0]     node_id;
  logic [7*8-1:0] dim_port;
  logic [8*4-1:0] credit_limit;
  logic [7:0]     port_enable;
  logic [7:0]     reload;
  logic           outstanding;
  logic [7:0]     port_idle;

  // Inputs
  logic [23:0]     head_valid;
  logic [24*7-1:0] head_dest;
  logic [23:0]     route_valid;
  logic [24*8-1:0] route_port;
  logic [24*3-1:0] route_vc;
  logic [23:0]     vc_request;
  logic [23:0]     vc_grant;
  logic [23:0]     vc_ready;
  logic [24*8-1:0] vc_target;
  logic [23:0]     vc_select;
  logic [7:0]      input_granted;
  logic [8*3-1:0]  send_vc;
  logic [7:0]      send_tail;
  logic [8*21-1:0] send_sideband;
  logic [7:0]      input_idle;

  // Outputs
  logic [23:0]     allocatable;
  logic [23:0]     vc_taken;
  logic [2*24-1:0] credit_ready;
  logic [23:0]     credit_ready_low;
  logic [23:0]     credit_ready_high;
  logic [8*6-1:0]  credit_sum;
  logic [8*9-1:0]  output_grant;
  logic [7:0]      output_granted;
  logic [7:0]      output_idle;

  // Only input 7 carries configuration packets and only output 7 chooses a
  // VC for heads to this node, so the other ports leave these unread.
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]      sink_ready;
  logic [8*19-1:0] config_fields;
  logic [7:0]      config_queued;
  logic [7:0]      config_captured;
  logic [8*3-1:0]  best_vc;
  // verilator lint_on UNUSEDSIGNAL

  // Configuration response
  logic [2:0]  response_request;
  logic        response_vc_grant;
  logic        response_ready;
  logic        response_granted;
  logic [2:0]  response_vc;
  logic [20:0] response_sideband;
  logic        sink_grant;

  // ---------------------------------------------------------------------------
  // Head pause around configuration accesses
  // ---------------------------------------------------------------------------

  // Every input registers this and the VC 0 flag of input 7's sideband for
  // its own pause of head allocation
  logic config_active;

  assign config_active = config_captured[7] | config_queued[7] | outstanding;

  // ---------------------------------------------------------------------------
  // Dimension ranking
  // ---------------------------------------------------------------------------

  // Shared by the route units of all inputs: the credit sum of the port of
  // each dimension, and which dimension ranks first in each pair (most
  // credits, lowest dimension on a tie).
  logic [5:0]     dim_sum [7];
  logic [7*7-1:0] dim_beats;
  logic [7:0]     vc1_free;
  logic [7:0]     adaptive_free;

  always_comb begin
    for (int d = 0; d < 7; d++) begin
      dim_sum[d] = '0;
      for (int q = 0; q < 8; q++) begin
        dim_sum[d] = dim_sum[d] | ({6{dim_port[8*d + q]}} & credit_sum[6*q +: 6]);
      end
    end
    for (int d = 0; d < 7; d++) begin
      for (int e = 0; e < 7; e++) begin
        if (d < e) begin
          dim_beats[7*d + e] = (dim_sum[d] >= dim_sum[e]);
        end else begin
          dim_beats[7*d + e] = (dim_sum[d] > dim_sum[e]);
        end
      end
    end
    for (int q = 0; q < 8; q++) begin
      vc1_free[q] = allocatable[3*q + 1];
      adaptive_free[q] = allocatable[3*q + 1] | allocatable[3*q + 2];
    end
  end

  // ---------------------------------------------------------------------------
  // Inputs and their route units
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < 8; p++) begin : g_input
    logic [8*5-1:0] wr_copies;
    logic [8*4-1:0] rd_copies;

    banff_input_ctrl #(
      .DEPTH (DEPTH),
      .PORT  (p)
    ) u_input (
      .clk             (clk),
      .reset           (reset),
      .port_reset      (port_reset),
      .rx_sb           (rx_sb[24*p +: 24]),
      .rx_credit       (rx_credit[3*p +: 3]),
      .wr_ctrl         (wr_copies),
      .rd_ctrl         (rd_copies),
      .head_valid      (head_valid[3*p +: 3]),
      .head_dest       (head_dest[21*p +: 21]),
      .route_valid     (route_valid[3*p +: 3]),
      .route_port      (route_port[24*p +: 24]),
      .route_vc        (route_vc[9*p +: 9]),
      .vc_request      (vc_request[3*p +: 3]),
      .vc_grant        (vc_grant[3*p +: 3]),
      .credit_ready    ((p < 4) ? credit_ready_low : credit_ready_high),
      .vc_ready        (vc_ready[3*p +: 3]),
      .vc_target       (vc_target[24*p +: 24]),
      .sink_request    (sink_ready[p]),
      .vc_select       (vc_select[3*p +: 3]),
      .granted         (input_granted[p]),
      .send_vc         (send_vc[3*p +: 3]),
      .send_tail       (send_tail[p]),
      .send_sideband   (send_sideband[21*p +: 21]),
      .config_rx       (rx_sb[24*7 +: 3]),
      .config_active   (config_active),
      .node_id         (node_id),
      .outstanding     (outstanding),
      .config_fields   (config_fields[19*p +: 19]),
      .config_queued   (config_queued[p]),
      .config_captured (config_captured[p]),
      .idle            (input_idle[p])
    );

    banff_route #(
      .PORT (p)
    ) u_route (
      .clk           (clk),
      .reset         (reset),
      .head_valid    (head_valid[3*p +: 3]),
      .head_dest     (head_dest[21*p +: 21]),
      .node_id       (node_id),
      .port_enable   (port_enable),
      .dim_port      (dim_port),
      .dim_beats     (dim_beats),
      .vc1_free      (vc1_free),
      .adaptive_free (adaptive_free),
      .local_vc      (best_vc[21 +: 3]),
      .route_valid   (route_valid[3*p +: 3]),
      .route_port    (route_port[24*p +: 24]),
      .route_vc      (route_vc[9*p +: 9])
    );

    for (genvar k = 0; k < 8; k++) begin : g_tile
      assign tile_wr_ctrl[40*k + 5*p +: 5] = wr_copies[5*k +: 5];
      assign tile_rd_ctrl[32*k + 4*p +: 4] = rd_copies[4*k +: 4];
    end
  end

  // ---------------------------------------------------------------------------
  // Allocators
  // ---------------------------------------------------------------------------

  banff_vc_alloc u_vc_alloc (
    .clk              (clk),
    .reset            (reset),
    .head_request     (vc_request),
    .head_port        (route_port),
    .head_vc          (route_vc),
    .head_grant       (vc_grant),
    .response_request (response_request),
    .response_grant   (response_vc_grant),
    .allocatable      (allocatable),
    .vc_taken         (vc_taken)
  );

  // Paths from the DIM_MAP registers are timed over two cycles. A map is
  // written only while its access is outstanding, so no input asks for an
  // output VC in the two cycles after it changes, and the route registers
  // are loaded again in the second one.
  dim_map_settled : assert property (@(posedge clk) disable iff (reset)
      (dim_port != $past(dim_port) || $past(dim_port) != $past(dim_port, 2)) |-> vc_request == '0)
    else $error("VC request within two cycles of a DIM_MAP change");

  banff_sw_alloc u_sw_alloc (
    .clk              (clk),
    .reset            (reset),
    .vc_ready         (vc_ready),
    .vc_target        (vc_target),
    .sink_request     (sink_ready[7]),
    .vc_select        (vc_select),
    .input_granted    (input_granted),
    .response_ready   (response_ready),
    .response_granted (response_granted),
    .output_grant     (output_grant),
    .output_granted   (output_granted),
    .sink_open        (~outstanding),
    .sink_grant       (sink_grant)
  );

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  // Requester 8 of every output is the configuration response, which only
  // output 7 grants.
  logic [9*3-1:0]  requester_vc;
  logic [8:0]      requester_tail;
  logic [9*21-1:0] requester_sideband;

  assign requester_vc = {response_vc, send_vc};
  assign requester_tail = {1'b1, send_tail};
  assign requester_sideband = {response_sideband, send_sideband};

  for (genvar q = 0; q < 8; q++) begin : g_output
    logic [8*5-1:0] xbar_copies;

    banff_output_ctrl #(
      .DEPTH (DEPTH),
      .LOCAL (q == 7)
    ) u_output (
      .clk               (clk),
      .reset             (reset),
      .port_reset        (port_reset),
      .tx_credit         (tx_credit[3*q +: 3]),
      .tx_sb             (tx_sb[24*q +: 24]),
      .credit_limit      (credit_limit[4*q +: 4]),
      .reload            (reload[q]),
      .vc_taken          (vc_taken[3*q +: 3]),
      .allocatable       (allocatable[3*q +: 3]),
      .best_vc           (best_vc[3*q +: 3]),
      .credit_sum        (credit_sum[6*q +: 6]),
      .granted           (output_granted[q]),
      .grant             (output_grant[9*q +: 9]),
      .send_vc           (requester_vc),
      .send_tail         (requester_tail),
      .send_sideband     (requester_sideband),
      .credit_ready      (credit_ready[6*q +: 6]),
      .idle              (output_idle[q]),
      .xbar_ctrl         (xbar_copies)
    );

    for (genvar k = 0; k < 8; k++) begin : g_tile
      assign tile_xbar_ctrl[40*k + 5*q +: 5] = xbar_copies[5*k +: 5];
    end
  end

  for (genvar q = 0; q < 8; q++) begin : g_credit_copy
    assign credit_ready_low[3*q +: 3] = credit_ready[6*q +: 3];
    assign credit_ready_high[3*q +: 3] = credit_ready[6*q + 3 +: 3];
  end

  assign port_idle = output_idle & input_idle;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  banff_config #(
    .DEPTH (DEPTH)
  ) u_config (
    .clk               (clk),
    .reset             (reset),
    .sink_grant        (sink_grant),
    .request_fields    (config_fields[19*7 +: 19]),
    .tile_cfg_req      (tile_cfg_req),
    .tile_cfg_rsp      (tile_cfg_rsp),
    .port_idle         (port_idle),
    .outstanding       (outstanding),
    .node_id           (node_id),
    .dim_port          (dim_port),
    .credit_limit      (credit_limit),
    .port_enable       (port_enable),
    .reload            (reload),
    .best_vc           (best_vc[21 +: 3]),
    .response_request  (response_request),
    .response_vc_grant (response_vc_grant),
    .credit_ready      (credit_ready_high[21 +: 3]),
    .response_ready    (response_ready),
    .response_granted  (response_granted),
    .response_vc       (response_vc),
    .response_sideband (response_sideband)
  );

endmodule
