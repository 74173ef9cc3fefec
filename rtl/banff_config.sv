// ===========================================================================
// banff_config.sv   configuration registers, accesses and response
// ===========================================================================

module banff_config #(
  parameter int DEPTH = 5
) (
  input  logic           clk,
  input  logic           reset,

  // Access from the configuration sink
  input  logic           sink_grant,
  input  logic [18:0]    request_fields,
  // verilator lint_off UNUSEDSIGNAL
  // Only the address, write and data fields of the request are read
  input  logic [63:0]    tile_cfg_req,
  // verilator lint_on UNUSEDSIGNAL
  output logic [63:0]    tile_cfg_rsp,
  input  logic [7:0]     port_idle,
  output logic           outstanding,

  // Registers
  output logic [6:0]     node_id,
  output logic [7*8-1:0] dim_port,
  output logic [8*4-1:0] credit_limit,
  output logic [7:0]     port_enable,
  output logic [7:0]     reload,

  // Response at output 7
  input  logic [2:0]     best_vc,
  output logic [2:0]     response_request,
  input  logic           response_vc_grant,
  input  logic [2:0]     credit_ready,
  output logic           response_ready,
  input  logic           response_granted,
  output logic [2:0]     response_vc,
  output logic [20:0]    response_sideband
);

  localparam logic [7:0] ADDR_NODE_ID     = 8'h00;
  localparam logic [3:0] PAGE_DIM_MAP     = 4'h1;
  localparam logic [3:0] PAGE_LIMIT       = 4'h2;
  localparam logic [7:0] ADDR_PORT_ENABLE = 8'h30;
  localparam logic [7:0] ADDR_PORT_IDLE   = 8'h31;
  localparam logic [3:0] RESET_LIMIT      = 4'(DEPTH);

  // ---------------------------------------------------------------------------
  // Access pipeline
  // ---------------------------------------------------------------------------

  // The entry granted the sink in cycle c is read in the tiles in c+2, and
  // their low bytes reach the request register at the end of c+3.
  logic        read_stage1_q;
  logic        read_stage2_q;
  logic        read_stage3_q;
  logic        access_q;
  logic [7:0]  address_q;
  logic        write_q;
  logic [7:0]  data_q;
  logic [18:0] request_fields_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_stage1_q <= 1'b0;
      read_stage2_q <= 1'b0;
      read_stage3_q <= 1'b0;
      access_q <= 1'b0;
    end else begin
      read_stage1_q <= sink_grant;
      read_stage2_q <= read_stage1_q;
      read_stage3_q <= read_stage2_q;
      access_q <= read_stage3_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage3_q) begin
      address_q <= tile_cfg_req[7:0];
      write_q <= tile_cfg_req[8];
      data_q <= tile_cfg_req[23:16];
    end
    if (sink_grant) begin
      request_fields_q <= request_fields;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  logic       hit_node_id;
  logic [6:0] hit_dim_map;
  logic [7:0] hit_limit;
  logic       hit_port_enable;
  logic       hit_port_idle;
  logic       known;

  always_comb begin
    hit_node_id = (address_q == ADDR_NODE_ID);
    for (int d = 0; d < 7; d++) begin
      hit_dim_map[d] = (address_q[7:4] == PAGE_DIM_MAP) & (address_q[3:0] == 4'(d));
    end
    for (int p = 0; p < 8; p++) begin
      hit_limit[p] = (address_q[7:4] == PAGE_LIMIT) & (address_q[3:0] == 4'(p));
    end
    hit_port_enable = (address_q == ADDR_PORT_ENABLE);
    hit_port_idle = (address_q == ADDR_PORT_IDLE);
    known = hit_node_id | (|hit_dim_map) | (|hit_limit) | hit_port_enable | hit_port_idle;
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic [6:0] node_id_q;
  // DIM_MAP is held decoded, one bit for each port, because every route
  // reads it as a select
  logic [7:0] dim_port_q [7];
  logic [2:0] dim_map [7];
  logic [7:0] write_port;
  logic [3:0] limit_q [8];
  logic [7:0] port_enable_q;
  logic       write_access;
  logic       limit_refused;

  assign write_access = access_q & write_q;

  // A CREDIT_LIMIT write to an enabled output is refused, because its credit
  // counters would keep the old limit
  assign limit_refused = write_q & |(hit_limit & port_enable_q);

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      write_port[q] = (data_q[2:0] == 3'(q));
    end
    for (int d = 0; d < 7; d++) begin
      dim_map[d] = '0;
      for (int q = 0; q < 8; q++) begin
        dim_map[d] = dim_map[d] | ({3{dim_port_q[d][q]}} & 3'(q));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      node_id_q <= '0;
      for (int d = 0; d < 7; d++) begin
        dim_port_q[d] <= 8'(1 << d);
      end
      for (int p = 0; p < 8; p++) begin
        limit_q[p] <= RESET_LIMIT;
      end
      port_enable_q <= '1;
    end else if (write_access) begin
      if (hit_node_id) begin
        node_id_q <= data_q[6:0];
      end
      for (int d = 0; d < 7; d++) begin
        if (hit_dim_map[d]) begin
          dim_port_q[d] <= write_port;
        end
      end
      for (int p = 0; p < 8; p++) begin
        if (hit_limit[p] & ~limit_refused) begin
          limit_q[p] <= data_q[3:0];
        end
      end
      if (hit_port_enable) begin
        port_enable_q <= data_q;
      end
    end
  end

  // Setting an enable bit reloads that output's credit counters
  assign reload = {8{write_access & hit_port_enable}} & data_q & ~port_enable_q;

  always_comb begin
    node_id = node_id_q;
    for (int d = 0; d < 7; d++) begin
      dim_port[8*d +: 8] = dim_port_q[d];
    end
    for (int p = 0; p < 8; p++) begin
      credit_limit[4*p +: 4] = limit_q[p];
    end
    port_enable = port_enable_q;
  end

  // ---------------------------------------------------------------------------
  // Port idle report
  // ---------------------------------------------------------------------------

  // A link port reads idle only if it stayed idle in every cycle since the
  // last access to PORT_IDLE. A flit that crosses the router between two
  // reads is then seen, which a snapshot can miss. Port 7 is read as it
  // stands, because every access is itself answered there.
  logic [6:0] busy_q;
  logic [7:0] idle_report;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= '0;
    end else if (access_q & hit_port_idle) begin
      busy_q <= '0;
    end else begin
      busy_q <= busy_q | ~port_idle[6:0];
    end
  end

  assign idle_report = {port_idle[7], port_idle[6:0] & ~busy_q};

  // ---------------------------------------------------------------------------
  // Response word
  // ---------------------------------------------------------------------------

  logic [7:0] current;
  logic [7:0] value;
  logic [7:0] mask;

  always_comb begin
    current = '0;
    mask = '0;
    if (hit_node_id) begin
      current = 8'(node_id_q);
      mask = 8'h7f;
    end
    for (int d = 0; d < 7; d++) begin
      if (hit_dim_map[d]) begin
        current = 8'(dim_map[d]);
        mask = 8'h07;
      end
    end
    for (int p = 0; p < 8; p++) begin
      if (hit_limit[p]) begin
        current = 8'(limit_q[p]);
        mask = 8'h0f;
      end
    end
    if (hit_port_enable) begin
      current = port_enable_q;
      mask = 8'hff;
    end
    if (hit_port_idle) begin
      current = idle_report;
    end
    value = (write_q & ~hit_port_idle & ~limit_refused) ? (data_q & mask) : current;
  end

  // Bytes 3 to 7 of the response word are always 0, so tiles 3 to 7 get
  // constants.
  logic [7:0] response_byte_q [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < 3; k++) begin
        response_byte_q[k] <= '0;
      end
    end else if (access_q) begin
      response_byte_q[0] <= address_q;
      response_byte_q[1] <= {1'b1, ~known, limit_refused, 4'b0, write_q};
      response_byte_q[2] <= value;
    end
  end

  assign tile_cfg_rsp = {40'b0, response_byte_q[2], response_byte_q[1], response_byte_q[0]};

  // ---------------------------------------------------------------------------
  // Response requester
  // ---------------------------------------------------------------------------

  // The response asks for the allocatable VC of output 7 with the most
  // credits, one cycle ahead of VC allocation, whatever PORT_ENABLE[7] holds.
  logic       outstanding_q;
  logic       wait_vc_q;
  logic       has_vc_q;
  logic [2:0] route_vc_q;
  logic [2:0] response_vc_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding_q <= 1'b0;
      wait_vc_q <= 1'b0;
      has_vc_q <= 1'b0;
      route_vc_q <= '0;
      response_vc_q <= '0;
    end else begin
      if (sink_grant) begin
        outstanding_q <= 1'b1;
      end else if (response_granted) begin
        outstanding_q <= 1'b0;
      end
      if (access_q) begin
        wait_vc_q <= 1'b1;
      end else if (response_vc_grant) begin
        wait_vc_q <= 1'b0;
      end
      if (response_vc_grant) begin
        has_vc_q <= 1'b1;
        response_vc_q <= route_vc_q;
      end else if (response_granted) begin
        has_vc_q <= 1'b0;
      end
      route_vc_q <= best_vc;
    end
  end

  assign outstanding = outstanding_q;
  assign response_request = route_vc_q & {3{wait_vc_q}};
  assign response_ready = has_vc_q & |(response_vc_q & credit_ready);
  assign response_vc = response_vc_q;
  assign response_sideband = {request_fields_q, 1'b1, 1'b1};

endmodule
