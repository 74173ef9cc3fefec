// ===========================================================================
// banff_input_ctrl.sv   input port queues, VC state and credits
// ===========================================================================

module banff_input_ctrl #(
  parameter int DEPTH = 5,
  parameter int PORT  = 0
) (
  input  logic           clk,
  input  logic           reset,
  input  logic           port_reset,

  // Link
  input  logic [23:0]    rx_sb,
  output logic [2:0]     rx_credit,

  // Tile controls, one register copy per tile
  output logic [8*5-1:0] wr_ctrl,
  output logic [8*4-1:0] rd_ctrl,

  // Heads for route computation
  output logic [2:0]     head_valid,
  output logic [3*7-1:0] head_dest,

  // VC allocation
  input  logic [2:0]     route_valid,
  input  logic [3*8-1:0] route_port,
  input  logic [3*3-1:0] route_vc,
  output logic [2:0]     vc_request,
  input  logic [2:0]     vc_grant,

  // Switch allocation
  input  logic [8*3-1:0] credit_ready,
  output logic [2:0]     vc_ready,
  output logic [3*8-1:0] vc_target,
  output logic           sink_request,
  input  logic [2:0]     vc_select,
  input  logic           granted,
  output logic [2:0]     send_vc,
  output logic           send_tail,
  output logic [20:0]    send_sideband,

  // Configuration: the pause of head allocation at every input, the check
  // and the request fields at input 7
  input  logic [2:0]     config_rx,
  input  logic           config_active,
  input  logic [6:0]     node_id,
  input  logic           outstanding,
  output logic [18:0]    config_fields,
  output logic           config_queued,
  output logic           config_captured,

  output logic           idle
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [DEPTH-1:0] FIRST_SLOT = DEPTH'(1);

  // VC 0 of input 7 carries configuration packets only
  localparam bit CONFIG_PORT = (PORT == 7);

  // ---------------------------------------------------------------------------
  // Sideband register
  // ---------------------------------------------------------------------------

  logic        rx_valid_q;
  logic [22:0] rx_fields_q;

  always_ff @(posedge clk) begin
    rx_valid_q <= rx_sb[0] & ~reset;
    rx_fields_q <= rx_sb[23:1];
  end

  logic        in_valid;
  logic [1:0]  in_vc;
  logic        in_head;
  logic        in_tail;
  logic [6:0]  in_dest;
  logic [11:0] in_endpoint;
  logic [2:0]  in_write;
  logic [2:0]  open_q;
  logic        in_drop;

  // A flit on VC 3 is ignored and returns no credit
  always_comb begin
    in_vc = rx_fields_q[1:0];
    in_head = rx_fields_q[2];
    in_tail = rx_fields_q[3];
    in_dest = rx_fields_q[10:4];
    in_endpoint = rx_fields_q[22:11];
    in_valid = rx_valid_q & (in_vc != 2'd3);
    for (int v = 0; v < 3; v++) begin
      in_write[v] = in_valid & (in_vc == 2'(v));
    end
    in_drop = in_head ? |(open_q & in_write) : ~|(open_q & in_write);
  end

  // ---------------------------------------------------------------------------
  // Receive state
  // ---------------------------------------------------------------------------

  // A head opens a packet on its VC and a tail closes it. Heads on an open
  // VC and body flits on a closed one are stored marked to drop.
  always_ff @(posedge clk) begin
    if (reset) begin
      open_q <= '0;
    end else begin
      for (int v = 0; v < 3; v++) begin
        if (in_write[v] & ~in_drop) begin
          open_q[v] <= ~in_tail;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queues
  // ---------------------------------------------------------------------------

  // Slot pointers are one-hot. The switch grant arrives at the very end of
  // the cycle, so a removal is applied to the count, the read pointer and
  // the VC state one cycle later. Until then removed_q stands for it, and
  // the front is taken one slot further on.
  logic [DEPTH-1:0]      write_slot_q [3];
  logic [DEPTH-1:0]      read_slot_q [3];
  logic [COUNT_BITS-1:0] count_q [3];
  // Bit k is set while count_q is above k, so the front needs no compare
  logic [2:0]            level_q [3];
  logic [COUNT_BITS-1:0] count_next [3];
  logic [2:0]            removed_q;
  logic [2:0]            removed_tail_q;
  logic [2:0]            removed_drop_q;
  logic [DEPTH-1:0]      front_slot [3];
  logic [COUNT_BITS-1:0] count [3];
  logic [3:0]            write_index [3];
  logic [3:0]            read_index [3];
  logic [2:0]            remove;
  logic [2:0]            droppable;
  logic [2:0]            drop_select;

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      front_slot[v] = removed_q[v] ? {read_slot_q[v][DEPTH-2:0], read_slot_q[v][DEPTH-1]} : read_slot_q[v];
      count[v] = count_q[v] - COUNT_BITS'(removed_q[v]);
      count_next[v] = count[v] + COUNT_BITS'(in_write[v]);
    end
  end

  logic [DEPTH-1:0] entry_head_q [3];
  logic [DEPTH-1:0] entry_tail_q [3];
  logic [DEPTH-1:0] entry_drop_q [3];
  logic [6:0]       entry_dest_q [3][DEPTH];
  logic [11:0]      entry_endpoint_q [3][DEPTH];

  always_ff @(posedge clk) begin
    for (int v = 0; v < 3; v++) begin
      for (int s = 0; s < DEPTH; s++) begin
        if (in_write[v] & write_slot_q[v][s]) begin
          entry_head_q[v][s] <= in_head;
          entry_tail_q[v][s] <= in_tail;
          entry_drop_q[v][s] <= in_drop;
          entry_dest_q[v][s] <= in_dest;
          entry_endpoint_q[v][s] <= in_endpoint;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int v = 0; v < 3; v++) begin
        write_slot_q[v] <= FIRST_SLOT;
        read_slot_q[v] <= FIRST_SLOT;
        count_q[v] <= '0;
        level_q[v] <= '0;
      end
      removed_q <= '0;
    end else begin
      for (int v = 0; v < 3; v++) begin
        if (in_write[v]) begin
          write_slot_q[v] <= {write_slot_q[v][DEPTH-2:0], write_slot_q[v][DEPTH-1]};
        end
        read_slot_q[v] <= front_slot[v];
        count_q[v] <= count_next[v];
        for (int k = 0; k < 3; k++) begin
          level_q[v][k] <= (count_next[v] > COUNT_BITS'(k));
        end
      end
      removed_q <= remove;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry written into the tiles
  // ---------------------------------------------------------------------------

  logic [3:0] write_entry;

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      write_index[v] = '0;
      read_index[v] = '0;
      for (int s = 0; s < DEPTH; s++) begin
        write_index[v] = write_index[v] | ({4{write_slot_q[v][s]}} & 4'(v * DEPTH + s));
        read_index[v] = read_index[v] | ({4{front_slot[v][s]}} & 4'(v * DEPTH + s));
      end
    end
  end

  always_comb begin
    write_entry = '0;
    for (int v = 0; v < 3; v++) begin
      write_entry = write_entry | ({4{in_write[v]}} & write_index[v]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_ctrl <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        wr_ctrl[5*k +: 5] <= {in_valid, write_entry};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Front of each queue
  // ---------------------------------------------------------------------------

  logic [2:0]  has_front;
  logic [2:0]  front_head;
  logic [2:0]  front_tail;
  logic [2:0]  front_drop;
  logic [6:0]  front_dest [3];
  logic [11:0] front_endpoint [3];

  // The entries at the read pointer and the two behind it are read from
  // flops, and the pending removal only selects among them.
  logic [DEPTH-1:0] slot_1 [3];
  logic [DEPTH-1:0] slot_2 [3];
  logic [2:0]       head_at [3];
  logic [2:0]       tail_at [3];
  logic [2:0]       drop_at [3];
  logic [6:0]       dest_at [3][3];
  logic [11:0]      endpoint_at [3][2];

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      slot_1[v] = {read_slot_q[v][DEPTH-2:0], read_slot_q[v][DEPTH-1]};
      slot_2[v] = {slot_1[v][DEPTH-2:0], slot_1[v][DEPTH-1]};
      head_at[v] = {|(slot_2[v] & entry_head_q[v]), |(slot_1[v] & entry_head_q[v]), |(read_slot_q[v] & entry_head_q[v])};
      tail_at[v] = {|(slot_2[v] & entry_tail_q[v]), |(slot_1[v] & entry_tail_q[v]), |(read_slot_q[v] & entry_tail_q[v])};
      drop_at[v] = {|(slot_2[v] & entry_drop_q[v]), |(slot_1[v] & entry_drop_q[v]), |(read_slot_q[v] & entry_drop_q[v])};
      for (int k = 0; k < 3; k++) begin
        dest_at[v][k] = '0;
      end
      for (int k = 0; k < 2; k++) begin
        endpoint_at[v][k] = '0;
      end
      for (int s = 0; s < DEPTH; s++) begin
        dest_at[v][0] = dest_at[v][0] | ({7{read_slot_q[v][s]}} & entry_dest_q[v][s]);
        dest_at[v][1] = dest_at[v][1] | ({7{slot_1[v][s]}} & entry_dest_q[v][s]);
        dest_at[v][2] = dest_at[v][2] | ({7{slot_2[v][s]}} & entry_dest_q[v][s]);
        endpoint_at[v][0] = endpoint_at[v][0] | ({12{read_slot_q[v][s]}} & entry_endpoint_q[v][s]);
        endpoint_at[v][1] = endpoint_at[v][1] | ({12{slot_1[v][s]}} & entry_endpoint_q[v][s]);
      end
    end
  end

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      has_front[v] = removed_q[v] ? level_q[v][1] : level_q[v][0];
      front_head[v] = removed_q[v] ? head_at[v][1] : head_at[v][0];
      front_tail[v] = removed_q[v] ? tail_at[v][1] : tail_at[v][0];
      front_drop[v] = removed_q[v] ? drop_at[v][1] : drop_at[v][0];
      front_dest[v] = removed_q[v] ? dest_at[v][1] : dest_at[v][0];
      front_endpoint[v] = removed_q[v] ? endpoint_at[v][1] : endpoint_at[v][0];
    end
  end

  // Flags of the front kept for the removal applied next cycle
  always_ff @(posedge clk) begin
    removed_tail_q <= front_tail;
    removed_drop_q <= front_drop;
  end

  // ---------------------------------------------------------------------------
  // Output VC held by each VC
  // ---------------------------------------------------------------------------

  // A granted tail gives up the output VC
  logic [2:0] active_q;
  logic [2:0] active;
  logic [7:0] held_port_q [3];
  logic [2:0] held_vc_q [3];

  assign active = active_q & ~(removed_q & removed_tail_q & ~removed_drop_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= '0;
    end else begin
      active_q <= active | vc_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 3; v++) begin
      if (vc_grant[v]) begin
        held_port_q[v] <= route_port[8*v +: 8];
        held_vc_q[v] <= route_vc[3*v +: 3];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Heads for route computation
  // ---------------------------------------------------------------------------

  // An idle VC routes its front head, or the head in the sideband register
  // when the queue is empty. A VC whose tail is at the front routes the head
  // behind it, so that the next packet can be allocated in the cycle after
  // the tail leaves. Both are formed for the front as it stands in the
  // registers and for the front one slot further on, and the pending
  // removal only selects between them at the end.
  logic [2:0] in_head_ok;
  logic [1:0] view_front [3];
  logic [1:0] view_next [3];
  logic [1:0] view_active [3];
  logic [1:0] view_valid [3];
  logic [6:0] view_dest [3][2];

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      in_head_ok[v] = in_write[v] & in_head & ~in_drop;
      view_active[v][0] = active_q[v];
      view_active[v][1] = active_q[v] & ~(removed_tail_q[v] & ~removed_drop_q[v]);
      for (int r = 0; r < 2; r++) begin
        view_front[v][r] = level_q[v][r];
        view_next[v][r] = level_q[v][r+1];
        if (!view_active[v][r]) begin
          view_valid[v][r] = view_front[v][r] ? (head_at[v][r] & ~drop_at[v][r]) : in_head_ok[v];
          view_dest[v][r] = view_front[v][r] ? dest_at[v][r] : in_dest;
        end else begin
          view_valid[v][r] = view_front[v][r] & tail_at[v][r] & ~drop_at[v][r] & (view_next[v][r] ? (head_at[v][r+1] & ~drop_at[v][r+1]) : in_head_ok[v]);
          view_dest[v][r] = view_next[v][r] ? dest_at[v][r+1] : in_dest;
        end
      end
      head_valid[v] = removed_q[v] ? view_valid[v][1] : view_valid[v][0];
      head_dest[7*v +: 7] = removed_q[v] ? view_dest[v][1] : view_dest[v][0];
    end
    if (CONFIG_PORT) begin
      head_valid[0] = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Pause of head allocation around configuration accesses
  // ---------------------------------------------------------------------------

  // Heads get no output VC while VC 0 of input 7 holds a flit or an access
  // is outstanding, nor in the cycle after. A flit enters that queue only
  // from the sideband register and an access only from the queue, so the
  // pause is the VC 0 sideband flag or the state of the cycle before. Every
  // input keeps its own copy of both flops to keep the fan-out off the
  // allocation path.
  //
  // The sideband copy takes the rx7 pins undecoded and without reset. A net
  // of the flattened design that is driven by pins alone is never updated
  // after time 0 in the testbench's Verilator build, so no gate may sit
  // between the pins and these flops. No head asks for a VC in the first
  // cycle after reset, so the missing reset is never seen.
  logic [2:0] pause_sideband_q;
  logic       pause_state_q;
  logic       hold_heads;

  always_ff @(posedge clk) begin
    pause_sideband_q <= config_rx;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pause_state_q <= 1'b0;
    end else begin
      pause_state_q <= config_active;
    end
  end

  assign hold_heads = (pause_sideband_q == 3'b001) | pause_state_q;

  // ---------------------------------------------------------------------------
  // VC allocation requests
  // ---------------------------------------------------------------------------

  always_comb begin
    vc_request = route_valid & ~active & {3{~hold_heads}};
    if (CONFIG_PORT) begin
      vc_request[0] = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration check at the front of VC 0
  // ---------------------------------------------------------------------------

  // Each entry of VC 0 keeps whether it is a configuration packet for
  // NODE_ID. The flag is formed again every cycle, because a NODE_ID write
  // must change the verdict on the packets behind it. It lags the register
  // by one cycle, which is hidden because the access stays outstanding for
  // at least two cycles after the write.
  logic [DEPTH-1:0] entry_config_q;
  logic [DEPTH-1:0] entry_match_q;
  logic             in_config;

  assign in_config = in_head & in_tail & ~in_drop & (in_endpoint == 12'hfff);

  always_ff @(posedge clk) begin
    for (int s = 0; s < DEPTH; s++) begin
      if (in_write[0] & write_slot_q[0][s]) begin
        entry_config_q[s] <= CONFIG_PORT & in_config;
        entry_match_q[s] <= CONFIG_PORT & in_config & (in_dest == node_id);
      end else begin
        entry_match_q[s] <= CONFIG_PORT & entry_config_q[s] & (entry_dest_q[0][s] == node_id);
      end
    end
  end

  // A packet that fails the check is dropped whole: the VC discards up to
  // its tail.
  logic discard_q;
  logic discard;
  logic config_match;
  logic config_drop;

  always_comb begin
    discard = discard_q;
    if (removed_q[0] & ~removed_drop_q[0]) begin
      discard = ~removed_tail_q[0];
    end
    config_match = |(front_slot[0] & entry_match_q);
    config_drop = front_drop[0] | discard | (~outstanding & ~config_match);
    sink_request = CONFIG_PORT & has_front[0] & ~discard & config_match & ~outstanding;
    config_fields = {front_endpoint[0], front_dest[0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      discard_q <= 1'b0;
    end else begin
      discard_q <= CONFIG_PORT & discard;
    end
  end

  // ---------------------------------------------------------------------------
  // Switch allocation requests
  // ---------------------------------------------------------------------------

  logic [2:0] credit_ok;

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      credit_ok[v] = 1'b0;
      for (int q = 0; q < 8; q++) begin
        for (int w = 0; w < 3; w++) begin
          credit_ok[v] = credit_ok[v] | (held_port_q[v][q] & held_vc_q[v][w] & credit_ready[3*q + w]);
        end
      end
      vc_ready[v] = active[v] & has_front[v] & ~front_drop[v] & credit_ok[v];
      vc_target[8*v +: 8] = held_port_q[v] & {8{active[v]}};
    end
    if (CONFIG_PORT) begin
      vc_ready[0] = sink_request;
      vc_target[7:0] = '0;
    end
  end

  always_comb begin
    send_vc = '0;
    send_tail = 1'b0;
    for (int v = 0; v < 3; v++) begin
      send_vc = send_vc | ({3{vc_select[v]}} & held_vc_q[v]);
      send_tail = send_tail | (vc_select[v] & front_tail[v]);
    end
  end

  // ---------------------------------------------------------------------------
  // Removal from the queues
  // ---------------------------------------------------------------------------

  // Dropped flits leave from the front, lowest VC first, in a cycle in
  // which the input is not granted.
  always_comb begin
    droppable = has_front & front_drop;
    if (CONFIG_PORT) begin
      droppable[0] = has_front[0] & config_drop;
    end
    drop_select[0] = droppable[0];
    drop_select[1] = droppable[1] & ~droppable[0];
    drop_select[2] = droppable[2] & ~droppable[1] & ~droppable[0];
    remove = granted ? vc_select : drop_select;
  end

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------

  logic [2:0] rx_credit_q;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      rx_credit_q <= '0;
    end else begin
      rx_credit_q <= remove;
    end
  end

  assign rx_credit = rx_credit_q;

  // ---------------------------------------------------------------------------
  // Entry read and sideband of the selected flit
  // ---------------------------------------------------------------------------

  logic [3:0]  read_entry;
  logic [20:0] select_sideband;
  logic [20:0] send_sideband_q;

  always_comb begin
    read_entry = '0;
    select_sideband = '0;
    for (int v = 0; v < 3; v++) begin
      read_entry = read_entry | ({4{vc_select[v]}} & read_index[v]);
      select_sideband = select_sideband | ({21{vc_select[v]}} & {front_endpoint[v], front_dest[v], front_tail[v], front_head[v]});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_ctrl <= '0;
      send_sideband_q <= '0;
    end else if (|vc_select) begin
      for (int k = 0; k < 8; k++) begin
        rd_ctrl[4*k +: 4] <= read_entry;
      end
      send_sideband_q <= select_sideband;
    end
  end

  assign send_sideband = send_sideband_q;

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  // Only input 7 drives these; the strip top reads its copy
  assign config_queued = CONFIG_PORT & has_front[0];
  assign config_captured = CONFIG_PORT & in_write[0];

  assign idle = ~|has_front & ~in_valid & ~|open_q;

endmodule
