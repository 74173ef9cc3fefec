// ===========================================================================
// banff_route.sv   route computation for the heads of one input
// ===========================================================================

module banff_route #(
  parameter int PORT = 0
) (
  input  logic           clk,
  input  logic           reset,

  // Heads, one for each VC
  input  logic [2:0]     head_valid,
  input  logic [3*7-1:0] head_dest,

  // Configuration
  input  logic [6:0]     node_id,
  input  logic [7:0]     port_enable,

  // Dimension ranking, shared by all inputs
  input  logic [7*8-1:0] dim_port,
  input  logic [7*7-1:0] dim_beats,

  // Output VC state
  input  logic [7:0]     vc1_free,
  input  logic [7:0]     adaptive_free,
  input  logic [2:0]     local_vc,

  // Registered route
  output logic [2:0]     route_valid,
  output logic [3*8-1:0] route_port,
  output logic [3*3-1:0] route_vc
);

  localparam logic [2:0] VC0 = 3'b001;
  localparam logic [2:0] VC1 = 3'b010;
  localparam logic [2:0] VC2 = 3'b100;

  // ---------------------------------------------------------------------------
  // Outputs open to this input
  // ---------------------------------------------------------------------------

  // A dimension input whose own link is disabled may still leave through
  // every dimension port, so that both ends of a swapped pair drain. The
  // port state is mapped to dimensions here, ahead of the heads.
  logic [7:0] open_port;
  logic [6:0] dim_usable;
  logic [6:0] dim_vc1;

  always_comb begin
    open_port[6:0] = port_enable[6:0];
    if (PORT < 7) begin
      open_port[6:0] = port_enable[6:0] | {7{~port_enable[PORT % 8]}};
    end
    open_port[7] = port_enable[7];
    for (int d = 0; d < 7; d++) begin
      dim_usable[d] = |(dim_port[8*d +: 8] & open_port & adaptive_free);
      dim_vc1[d] = |(dim_port[8*d +: 8] & vc1_free);
    end
  end

  // ---------------------------------------------------------------------------
  // Route of each head
  // ---------------------------------------------------------------------------

  logic [6:0] profitable [3];
  logic [6:0] ecube_dim [3];
  logic [6:0] candidate [3];
  logic [6:0] winner [3];
  logic [6:0] chosen_dim [3];
  logic [2:0] use_escape;
  logic [2:0] to_local;
  logic [2:0] escape_ok;
  logic [2:0] adaptive_any;
  logic [2:0] adaptive_vc1;
  logic [2:0] valid;
  logic [2:0] vc [3];
  logic [2:0] local_choice [3];

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      profitable[v] = head_dest[7*v +: 7] ^ node_id;
      to_local[v] = ~|profitable[v];

      // E-cube dimension, lowest profitable one. Its VC 0 is asked for
      // whether or not it is owned: VC allocation grants it only while it is
      // allocatable, so every head sees a release in the same cycle.
      escape_ok[v] = 1'b0;
      for (int d = 0; d < 7; d++) begin
        ecube_dim[v][d] = profitable[v][d];
        for (int e = 0; e < d; e++) begin
          ecube_dim[v][d] = ecube_dim[v][d] & ~profitable[v][e];
        end
        escape_ok[v] = escape_ok[v] | (ecube_dim[v][d] & |(dim_port[8*d +: 8] & open_port));
      end

      // Adaptive dimension, most credits, lowest dimension on a tie
      candidate[v] = profitable[v] & dim_usable;
      adaptive_vc1[v] = 1'b0;
      for (int d = 0; d < 7; d++) begin
        winner[v][d] = candidate[v][d];
        for (int e = 0; e < 7; e++) begin
          if (e != d) begin
            winner[v][d] = winner[v][d] & (~candidate[v][e] | dim_beats[7*d + e]);
          end
        end
        adaptive_vc1[v] = adaptive_vc1[v] | (winner[v][d] & dim_vc1[d]);
      end
      adaptive_any[v] = |candidate[v];

      // Choice, made on dimensions. A head to this node has no profitable
      // dimension.
      use_escape[v] = (v == 0) | ~adaptive_any[v];
      chosen_dim[v] = use_escape[v] ? ecube_dim[v] : winner[v];
      // At output 7 the allocatable VC with the most credits, and VC 0
      // when none is, for the same reason as the escape VC
      local_choice[v] = (|local_vc) ? local_vc : VC0;
      if (to_local[v]) begin
        valid[v] = port_enable[7];
        vc[v] = local_choice[v];
      end else if (use_escape[v]) begin
        valid[v] = escape_ok[v];
        vc[v] = VC0;
      end else begin
        valid[v] = 1'b1;
        vc[v] = adaptive_vc1[v] ? VC1 : VC2;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Route register
  // ---------------------------------------------------------------------------

  // The route is kept as a dimension and mapped to its port in the next
  // cycle, beside the request logic of VC allocation. Heads get no output VC
  // while DIM_MAP may change, so the map of both cycles is the same for
  // every route that is granted.
  logic [6:0] route_dim_q [3];
  logic [2:0] route_local_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      route_valid <= '0;
    end else begin
      route_valid <= head_valid & valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 3; v++) begin
      if (head_valid[v]) begin
        route_dim_q[v] <= chosen_dim[v];
        route_local_q[v] <= to_local[v];
        route_vc[3*v +: 3] <= vc[v];
      end
    end
  end

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      route_port[8*v +: 8] = {route_local_q[v], 7'b0};
      for (int d = 0; d < 7; d++) begin
        route_port[8*v +: 8] = route_port[8*v +: 8] | ({8{route_dim_q[v][d]}} & dim_port[8*d +: 8]);
      end
    end
  end

endmodule
