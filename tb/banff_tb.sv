// =============================================================================
// banff_tb.sv
// Self-checking testbench of the router top
// =============================================================================

`timescale 1ns/1ps

// =============================================================================
// Pins seen by the bench
// =============================================================================

interface banff_tb_pins;
    logic         rst_n;
    logic [511:0] rx_flit   [8];
    logic [23:0]  rx_sb     [8];
    logic [2:0]   rx_credit [8];
    logic [511:0] tx_flit   [8];
    logic [23:0]  tx_sb     [8];
    logic [2:0]   tx_credit [8];
endinterface

// =============================================================================
// Packets, partners, scoreboard and tests
// =============================================================================

package banff_tb_pkg;

    localparam int          DEPTH           = 5;
    localparam logic [15:0] MARK            = 16'hB5A3;
    localparam logic [11:0] CONFIG_ENDPOINT = 12'hFFF;

    class banff_packet;
        int           id;
        int           tag;
        int           in_port;
        int           in_vc;
        logic [6:0]   dest;
        logic [11:0]  endpoint;
        int           length;
        bit           virus;
        bit           drop;
        bit           probe;
        int           expect_port;
        int           expect_vc;
        int           sent;
        int           send_cycle;
        int           received;
        int           out_port;
        int           out_vc;
        int           out_cycle;
        int           tail_cycle;
        logic [511:0] data [];

        function new(int length);
            this.length = length;
            data        = new[length];
            expect_port = -1;
            expect_vc   = -1;
            send_cycle  = -1;
            out_port    = -1;
            out_vc      = -1;
            out_cycle   = -1;
            tail_cycle  = -1;
        endfunction
    endclass

    // =========================================================================
    // Types and constants
    // =========================================================================

    typedef enum logic [1:0] {
        ITEM_DATA,
        ITEM_CONFIG,
        ITEM_RAW
    } item_kind_t;

    typedef struct packed {
        item_kind_t  kind;
        logic [23:0] sb;
        int          tag;
        int          index;
        int          at_cycle;
    } flit_item_t;

    typedef struct packed {
        logic [6:0]  node;
        logic [20:0] map;
        logic [31:0] limit;
        logic [7:0]  enable;
    } registers_t;

    typedef struct packed {
        int          start;
        registers_t  regs;
    } epoch_t;

    typedef struct packed {
        logic [511:0] flit;
        logic [7:0]   address;
        logic         write;
        logic [7:0]   data;
        logic [6:0]   node;
        logic         unknown;
        logic         refused;
        logic [7:0]   value_care;
        logic [7:0]   value;
        int           expect_vc;
        logic [7:0]   reload;
        logic [31:0]  reload_limit;
        logic         sent;
        logic         done;
        int           send_cycle;
        int           response_cycle;
        logic [7:0]   result;
    } config_access_t;

    typedef struct packed {
        int          at_cycle;
        int          port;
        int          vc;
    } credit_item_t;

    localparam int TRAFFIC_OFF     = 0;
    localparam int TRAFFIC_UNIFORM = 1;
    localparam int TRAFFIC_VIRUS   = 2;
    localparam int TRAFFIC_RANDOM  = 3;
    localparam int TRAFFIC_LOCAL   = 4;

    localparam logic [7:0] ADDR_NODE_ID     = 8'h00;
    localparam logic [7:0] ADDR_DIM_MAP     = 8'h10;
    localparam logic [7:0] ADDR_CREDIT      = 8'h20;
    localparam logic [7:0] ADDR_PORT_ENABLE = 8'h30;
    localparam registers_t RESET_REGISTERS = '{
        node:   7'd0,
        map:    {3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0},
        limit:  {8{4'(DEPTH)}},
        enable: 8'hFF
    };
    localparam logic [7:0] ADDR_PORT_IDLE   = 8'h31;


    localparam int RESET_RELEASE_CYCLE = 5;
    localparam int WATCHDOG_CYCLES     = 12000;
    localparam int ERRORS_PRINTED      = 40;

    // =========================================================================
    // Bench
    // =========================================================================

    class banff_bench;

        virtual banff_tb_pins pins;
        event                 tick;

        // =====================================================================
        // Bench state
        // =====================================================================

        // Run
        string        test_name      = "smoke";
        int           seed           = 1;
        bit           cases_required = 0;
        bit           trace          = 0;
        int           cycle          = 0;
        int           errors         = 0;
        logic [31:0]  random_state   = 32'h2545_F491;

        // Reset
        logic         rst_drive           = 1'b0;
        int           reset_assert_cycle  = 0;
        int           reset_release_cycle = -1;
        int           open_cycle          = 1 << 30;
        bit           in_reset            = 1'b1;
        bit           reset_pending       = 0;

        // Senders
        // Queues are held in arrays of four VCs, not three. The Verilator
        // release in use loses a push_back into an array of queues whose
        // index needs a bound check.
        flit_item_t   send_queue    [8][4][$];
        flit_item_t   raw_queue     [8][$];
        int           sender_credit [8][3];
        int           sender_last   [8];
        bit           sender_hold   [8];
        logic [511:0] virus_base    [8];
        bit           virus_phase   [8];

        // Receivers
        int           occupancy     [8][3];
        int           credit_due    [8][4][$];
        logic [2:0]   credit_hold   [8];
        int           credit_delay  [8];
        int           credit_lag    [8];
        int           receive_limit [8];
        int           open_tag      [8][3];
        credit_item_t stale_credits [$];
        int           head_cycles   [8][4][$];
        logic [511:0] tx_last       [8];

        // Scoreboard
        banff_packet  packets [int];
        int           packet_count      = 0;
        int           tag_next          = 0;
        int           outstanding       = 0;
        int           latency_worst     = -1;
        int           latency_probes    = 0;
        int           delivered_packets = 0;
        int           delivered_flits   = 0;
        int           responses         = 0;

        // Configuration
        registers_t     model_regs     = RESET_REGISTERS;
        registers_t     live_regs      = RESET_REGISTERS;
        epoch_t         epochs [$];
        config_access_t config_accesses [int];
        int             response_order [$];
        int             access_count   = 0;
        bit             idle_responses = 0;
        logic [7:0]     quiet_links    = '0;

        // Traffic
        int           traffic_mode   [8];
        int           traffic_rate   [8];
        logic [2:0]   traffic_vcs    [8];
        int           virus_output   [8];
        int           link_dimension [8];
        int           length_min   = 1;
        int           length_max   = 6;
        logic [6:0]   traffic_dims = 7'h7F;

        // Throughput window
        bit           window_open   = 0;
        int           window_cycles = 0;
        int           window_flits  = 0;
        int           window_full   = 0;

        // Case files
        logic [63:0]  case_words [4096];

        function new(virtual banff_tb_pins pins);
            this.pins = pins;
        endfunction

        // =====================================================================
        // Utilities
        // =====================================================================

        function automatic void fail(string text);
            errors++;
            if (errors <= ERRORS_PRINTED) begin
                $display("ERROR cycle %0d: %s", cycle, text);
            end
        endfunction

        function automatic int unsigned random32();
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
            return random_state;
        endfunction

        function automatic int random_below(int limit);
            return int'(random32() % limit);
        endfunction

        function automatic logic [511:0] random_flit();
            logic [511:0] flit;
            for (int k = 0; k < 16; k++) begin
                flit[32*k +: 32] = random32();
            end
            return flit;
        endfunction

        function automatic logic [63:0] word_of(logic [511:0] flit);
            logic [63:0] word;
            for (int k = 0; k < 8; k++) begin
                word[8*k +: 8] = flit[64*k +: 8];
            end
            return word;
        endfunction

        // Every slice differs and odd flits are complemented, so every bit is
        // seen at both values. Slice 0 carries the tag for heads to 0xFFF.
        function automatic logic [511:0] payload(int id, int index, int tag);
            logic [511:0] flit;
            logic [63:0]  mix;
            mix = {32'(id), 16'(index), 16'h3C5A} ^ 64'h9E37_79B9_7F4A_7C15;
            for (int k = 1; k < 8; k++) begin
                mix = mix ^ (mix << 13);
                mix = mix ^ (mix >> 7);
                mix = mix ^ (mix << 17);
                flit[64*k +: 64] = mix;
            end
            flit[63:0] = {MARK, 16'(index), 4'd0, 12'(tag), 16'(id)};
            if (index[0]) begin
                flit = ~flit;
            end
            return flit;
        endfunction

        function automatic logic [2:0] map_of(registers_t regs, int dimension);
            return regs.map[3*dimension +: 3];
        endfunction

        function automatic int dimension_of_port(registers_t regs, int port);
            for (int d = 0; d < 7; d++) begin
                if (int'(map_of(regs, d)) == port) begin
                    return d;
                end
            end
            return -1;
        endfunction

        // =====================================================================
        // Routing reference
        // =====================================================================

        function automatic bit output_open(registers_t regs, int out, int in);
            if (out == 7) begin
                return regs.enable[7];
            end
            return regs.enable[out] || (in < 7 && !regs.enable[in]);
        endfunction

        function automatic int ecube_port(registers_t regs, logic [6:0] dest);
            logic [6:0] diff;
            diff = regs.node ^ dest;
            for (int d = 0; d < 7; d++) begin
                if (diff[d]) begin
                    return int'(map_of(regs, d));
                end
            end
            return 7;
        endfunction

        function automatic bit legal_route(registers_t regs, banff_packet packet, int out, int vc);
            logic [6:0] diff;
            diff = regs.node ^ packet.dest;

            // this node
            if (diff == 0) begin
                return out == 7 && output_open(regs, 7, packet.in_port);
            end
            if (out == 7) begin
                return 0;
            end

            // escape
            if (vc == 0) begin
                return out == ecube_port(regs, packet.dest) && output_open(regs, out, packet.in_port);
            end
            if (packet.in_vc == 0) begin
                return 0;
            end

            // adaptive
            for (int d = 0; d < 7; d++) begin
                if (diff[d] && int'(map_of(regs, d)) == out) begin
                    return output_open(regs, out, packet.in_port);
                end
            end
            return 0;
        endfunction

        // A head may be routed with any register state that stood from the
        // cycle in which it arrived until the cycle in which it left.
        function automatic bit route_allowed(banff_packet packet, int out, int vc);
            int next_start;
            for (int e = 0; e < epochs.size(); e++) begin
                next_start = (e + 1 < epochs.size()) ? epochs[e+1].start : (1 << 30);
                if (next_start <= packet.send_cycle) begin
                    continue;
                end
                if (epochs[e].start > cycle) begin
                    break;
                end
                if (legal_route(epochs[e].regs, packet, out, vc)) begin
                    return 1;
                end
            end
            return 0;
        endfunction

        // =====================================================================
        // Register model
        // =====================================================================

        // A CREDIT_LIMIT write to an enabled output is refused and changes
        // nothing
        function automatic void apply_access(inout registers_t regs, input logic [7:0] address,
                                             input bit write, input logic [7:0] data,
                                             output bit unknown, output bit refused,
                                             output bit value_known, output logic [7:0] value,
                                             output logic [7:0] rising);
            unknown     = 0;
            refused     = 0;
            value_known = 1;
            value       = '0;
            rising      = '0;
            if (address == ADDR_NODE_ID) begin
                if (write) begin
                    regs.node = data[6:0];
                end
                value = {1'b0, regs.node};
            end else if (address >= ADDR_DIM_MAP && address < ADDR_DIM_MAP + 7) begin
                if (write) begin
                    regs.map[3*(address-ADDR_DIM_MAP) +: 3] = data[2:0];
                end
                value = {5'd0, regs.map[3*(address-ADDR_DIM_MAP) +: 3]};
            end else if (address >= ADDR_CREDIT && address < ADDR_CREDIT + 8) begin
                refused = write && regs.enable[address-ADDR_CREDIT];
                if (write && !refused) begin
                    regs.limit[4*(address-ADDR_CREDIT) +: 4] = data[3:0];
                end
                value = {4'd0, regs.limit[4*(address-ADDR_CREDIT) +: 4]};
            end else if (address == ADDR_PORT_ENABLE) begin
                if (write) begin
                    rising      = data & ~regs.enable;
                    regs.enable = data;
                end
                value = regs.enable;
            end else if (address == ADDR_PORT_IDLE) begin
                value_known = 0;
            end else begin
                unknown = 1;
            end
        endfunction

        // =====================================================================
        // Packets
        // =====================================================================

        function automatic banff_packet make_packet(int port, int vc, logic [6:0] dest, int length,
                                                    bit drop = 0);
            banff_packet packet;
            packet = new(length);
            do begin
                tag_next = (tag_next + 1) % 4095;
            end while (packets.exists(tag_next));
            packet.id       = packet_count++;
            packet.tag      = tag_next;
            packet.in_port  = port;
            packet.in_vc    = vc;
            packet.dest     = dest;
            packet.endpoint = 12'(tag_next);
            packet.drop     = drop;
            packets[packet.tag] = packet;
            if (!drop) begin
                outstanding++;
            end
            return packet;
        endfunction

        function automatic void queue_flit(banff_packet packet, int index, bit head, bit tail);
            flit_item_t item;
            item.kind     = ITEM_DATA;
            item.sb       = {packet.endpoint, packet.dest, tail, head, 2'(packet.in_vc), 1'b1};
            item.tag      = packet.tag;
            item.index    = index;
            item.at_cycle = 0;
            send_queue[packet.in_port][packet.in_vc].push_back(item);
        endfunction

        function automatic void queue_flits(banff_packet packet, int first, int last);
            for (int i = first; i <= last; i++) begin
                queue_flit(packet, i, i == 0, i == packet.length - 1);
            end
        endfunction

        function automatic void queue_packet(banff_packet packet);
            queue_flits(packet, 0, packet.length - 1);
        endfunction

        // A flit outside the credit loop, driven in exactly the given cycle
        function automatic void queue_raw(int port, logic [23:0] sb, int tag, int at_cycle);
            flit_item_t item;
            item.kind     = ITEM_RAW;
            item.sb       = sb;
            item.tag      = tag;
            item.index    = 0;
            item.at_cycle = at_cycle;
            raw_queue[port].push_back(item);
        endfunction

        function automatic logic [6:0] dest_for_output(int out);
            int dimension;
            if (out == 7) begin
                return model_regs.node;
            end
            dimension = dimension_of_port(model_regs, out);
            if (dimension < 0) begin
                fail($sformatf("no dimension maps to port %0d", out));
                return model_regs.node ^ 7'(1 << out);
            end
            return model_regs.node ^ 7'(1 << dimension);
        endfunction

        function automatic logic [6:0] random_dest(int port);
            logic [6:0] dims;
            logic [6:0] mask;
            int         pick;
            dims = traffic_dims;
            if (link_dimension[port] >= 0) begin
                dims[link_dimension[port]] = 1'b0;
            end
            if (dims == 0 || random_below(8) == 0) begin
                return model_regs.node;
            end
            mask = 7'(random32()) & dims;
            while (mask == 0) begin
                pick = random_below(7);
                mask = dims & 7'(1 << pick);
            end
            return model_regs.node ^ mask;
        endfunction

        // =====================================================================
        // Configuration accesses
        // =====================================================================

        function automatic int config_post(logic [7:0] address, bit write, logic [7:0] data);
            config_access_t access;
            flit_item_t     item;
            bit             unknown;
            bit             refused;
            bit             value_known;
            logic [7:0]     value;
            logic [7:0]     rising;
            logic [6:0]     node;
            int             id;

            // the request is judged against the node ID that stands before it
            id   = access_count++;
            node = model_regs.node;
            apply_access(model_regs, address, write, data, unknown, refused, value_known, value, rising);

            // request bytes in the low byte of each slice, noise everywhere else
            access.flit = random_flit();
            access.flit[0 +: 8]   = address;
            access.flit[64 +: 8]  = {access.flit[71:65], write};
            access.flit[128 +: 8] = data;

            access.address      = address;
            access.write        = write;
            access.data         = data;
            access.node         = node;
            access.unknown      = unknown;
            access.refused      = refused;
            access.value_care   = value_known ? 8'hFF : 8'h00;
            access.value        = value;
            access.expect_vc    = -1;
            access.reload       = '0;
            access.reload_limit = '0;
            access.sent         = 0;
            access.done         = 0;
            access.send_cycle   = -1;
            access.response_cycle = -1;
            access.result       = '0;
            config_accesses[id] = access;
            response_order.push_back(id);

            item.kind     = ITEM_CONFIG;
            item.sb       = {CONFIG_ENDPOINT, node, 1'b1, 1'b1, 2'd0, 1'b1};
            item.tag      = id;
            item.index    = 0;
            item.at_cycle = 0;
            send_queue[7][0].push_back(item);
            return id;
        endfunction

        function automatic void config_expect(int id, logic [7:0] value, logic [7:0] care = 8'hFF);
            config_accesses[id].value_care = care;
            config_accesses[id].value      = value;
        endfunction

        task automatic config_wait(int id, output logic [7:0] value);
            int stop;
            stop  = cycle + 600;
            value = 'x;
            while (config_accesses.exists(id) && !config_accesses[id].done && cycle < stop) begin
                @(tick);
            end
            if (!config_accesses.exists(id) || !config_accesses[id].done) begin
                fail($sformatf("no response to configuration access %0d", id));
                return;
            end
            value = config_accesses[id].result;
        endtask

        task automatic config_wait_sent(int id, output int sent_cycle);
            int stop;
            stop = cycle + 200;
            while (!config_accesses[id].sent && cycle < stop) begin
                @(tick);
            end
            if (!config_accesses[id].sent) begin
                fail($sformatf("configuration access %0d was never sent", id));
            end
            sent_cycle = config_accesses[id].send_cycle;
        endtask

        task automatic config_read(logic [7:0] address, output logic [7:0] value);
            config_wait(config_post(address, 0, 8'h00), value);
        endtask

        task automatic config_write(logic [7:0] address, logic [7:0] data);
            logic [7:0] value;
            config_wait(config_post(address, 1, data), value);
        endtask

        task automatic config_check(logic [7:0] address, logic [7:0] expected);
            int         id;
            logic [7:0] value;
            id = config_post(address, 0, 8'h00);
            config_expect(id, expected);
            if (idle_responses) begin
                config_accesses[id].expect_vc = 0;
            end
            config_wait(id, value);
        endtask

        // Read the next register of a rotation of nine distinct values. The
        // data byte is ignored by a read and changes with every access too.
        // DIM_MAP[2] and DIM_MAP[5] come late, away from the writes to them
        // that go ahead of the rotation in the config test.
        function automatic int rotation_read(inout int step);
            logic [7:0] order [9];
            logic [7:0] address;
            int         id;
            order = '{ADDR_PORT_ENABLE, ADDR_DIM_MAP, ADDR_DIM_MAP + 8'd1, ADDR_DIM_MAP + 8'd3,
                      ADDR_DIM_MAP + 8'd4, ADDR_DIM_MAP + 8'd6, ADDR_DIM_MAP + 8'd2,
                      ADDR_DIM_MAP + 8'd5, ADDR_NODE_ID};
            address = order[step % 9];
            id = config_post(address, 0, 8'(8'h80 + step));
            step++;
            for (int back = 1; back <= DEPTH; back++) begin
                if (config_accesses.exists(id - back) && config_accesses[id - back].address == address) begin
                    fail($sformatf("access %0d repeats address %02h of access %0d", id, address, id - back));
                end
            end
            return id;
        endfunction

        task automatic config_wait_all();
            logic [7:0] value;
            if (response_order.size() != 0) begin
                config_wait(response_order[$], value);
            end
        endtask

        // PORT_IDLE after traffic. A read closes the interval in which the
        // traffic passed, and the read after it must show the expected value.
        task automatic idle_check(logic [7:0] expected);
            int         id;
            logic [7:0] value;
            id = config_post(ADDR_PORT_IDLE, 0, 8'h00);
            config_expect(id, expected, 8'h80);
            config_wait(id, value);
            config_check(ADDR_PORT_IDLE, expected);
        endtask

        // Sequential accesses in an idle router, so every response must
        // take VC 0 of output 7, the lowest of three VCs that tie on credits.
        // With traffic since the reset PORT_IDLE is read twice.
        task automatic check_reset_values(bit traffic = 0);
            idle_responses = 1;
            config_check(ADDR_NODE_ID, 8'h00);
            for (int d = 0; d < 7; d++) begin
                config_check(ADDR_DIM_MAP + 8'(d), 8'(d));
            end
            for (int p = 0; p < 8; p++) begin
                config_check(ADDR_CREDIT + 8'(p), 8'(DEPTH));
            end
            config_check(ADDR_PORT_ENABLE, 8'hFF);
            if (traffic) begin
                idle_check(8'hFF);
            end else begin
                config_check(ADDR_PORT_IDLE, 8'hFF);
            end
            idle_responses = 0;
        endtask

        // Read PORT_IDLE until every bit of the mask is set. Each read must
        // be the only access in flight and follow the response to the one
        // before, or the pause of head allocation would keep the port busy.
        task automatic wait_port_idle(logic [7:0] mask);
            int         id;
            int         previous;
            logic [7:0] value;
            previous = -1;
            for (int poll = 0; poll < 80; poll++) begin
                if (response_order.size() != 0) begin
                    fail($sformatf("PORT_IDLE poll %0d posted with %0d accesses in flight",
                                   poll, response_order.size()));
                end
                id = config_post(ADDR_PORT_IDLE, 0, 8'h00);
                config_wait(id, value);
                if (previous >= 0 && config_accesses[id].send_cycle <= config_accesses[previous].response_cycle) begin
                    fail($sformatf("PORT_IDLE poll %0d driven in cycle %0d, before the response to poll %0d in cycle %0d",
                                   poll, config_accesses[id].send_cycle, poll - 1,
                                   config_accesses[previous].response_cycle));
                end
                previous = id;
                if ((value & mask) === mask) begin
                    $display("PORT_IDLE showed %02h after %0d reads", mask, poll + 1);
                    return;
                end
                wait_cycles(4);
            end
            fail($sformatf("PORT_IDLE never showed %02h (last %02h)", mask, value));
        endtask

        // An access driven a given number of cycles after the response to
        // the access before it, with no other access in flight. With exact
        // set the drive must fall in that very cycle.
        task automatic config_post_after(int lag, bit exact, logic [7:0] address, bit write,
                                         logic [7:0] data, output int id);
            int         previous;
            int         due;
            int         sent_cycle;
            logic [7:0] value;
            if (response_order.size() != 0) begin
                fail($sformatf("access to %02h posted with %0d accesses in flight", address,
                               response_order.size()));
                config_wait_all();
            end
            previous = access_count - 1;
            due      = cycle + 1;
            if (config_accesses.exists(previous)) begin
                config_wait(previous, value);
                due = config_accesses[previous].response_cycle + lag;
            end
            while (cycle < due - 1) begin
                @(tick);
            end
            id = config_post(address, write, data);
            config_wait_sent(id, sent_cycle);
            if (exact && sent_cycle != due) begin
                fail($sformatf("bench drove access %0d in cycle %0d, planned %0d", id, sent_cycle, due));
            end
        endtask

        task automatic idle_read(int lag, bit exact, output logic [7:0] value, output int id);
            config_post_after(lag, exact, ADDR_PORT_IDLE, 0, 8'h00, id);
            config_wait(id, value);
        endtask

        // Steps 2 and 3 of the remap procedure at this end. The far ends are
        // the partners, which have ended step 2 once they send nothing more
        // on the links, so the confirming reads of step 3 follow at once and
        // repeat until one shows every bit of the mask.
        task automatic remap_wait_idle(logic [7:0] mask, output int confirm);
            logic [7:0] value;
            int         id;
            int         ended;
            ended   = 0;
            confirm = -1;
            for (int reads = 1; reads <= 40; reads++) begin
                idle_read(4, 0, value, id);
                if ((value & mask) === mask) begin
                    if (ended > 0) begin
                        confirm = id;
                        $display("remap: PORT_IDLE showed %02h at read %0d, confirmed at read %0d",
                                 mask, ended, reads);
                        return;
                    end
                    ended = reads;
                end
            end
            fail($sformatf("PORT_IDLE did not show %02h in steps 2 and 3 (last %02h)",
                           mask, value));
        endtask

        // =====================================================================
        // Cycle engine
        // =====================================================================

        function automatic void step();
            bit capture;

            cycle++;

            // reset pin
            if (rst_drive !== pins.rst_n) begin
                pins.rst_n = rst_drive;
                if (!rst_drive) begin
                    reset_assert_cycle  = cycle;
                    reset_release_cycle = -1;
                    reset_pending       = 1;
                end else begin
                    reset_release_cycle = cycle;
                    open_cycle          = cycle + 2;
                end
            end
            if (in_reset && reset_release_cycle >= 0 && cycle >= open_cycle) begin
                in_reset = 0;
            end

            check_pins();

            // The partner takes rst_n at the edge that ends cycle A, so a flit
            // shown in cycle A is lost with it.
            capture = !in_reset && cycle != reset_assert_cycle;
            receive_all(capture);
            return_credits();
            if (!in_reset) begin
                generate_traffic();
            end
            send_all();
            collect_credits();

            if (reset_pending) begin
                reset_partners();
                reset_pending = 0;
                in_reset      = 1;
            end

            if (cycle > WATCHDOG_CYCLES) begin
                fail("watchdog: the run did not finish");
                finish_run();
            end
        endfunction

        function automatic void check_pins();
            bit closed;
            closed = cycle >= reset_assert_cycle + 2
                  && (reset_release_cycle < 0 || cycle <= reset_release_cycle + 1);
            for (int p = 0; p < 8; p++) begin
                if (cycle >= 2 && $isunknown(pins.tx_sb[p])) begin
                    fail($sformatf("tx%0d_sb is unknown (%h)", p, pins.tx_sb[p]));
                end
                if (cycle >= 2 && $isunknown(pins.rx_credit[p])) begin
                    fail($sformatf("rx%0d_credit is unknown (%b)", p, pins.rx_credit[p]));
                end
                if (closed && (pins.tx_sb[p] !== '0 || pins.rx_credit[p] !== '0)) begin
                    fail($sformatf("port %0d not quiet in reset (A=%0d): tx_sb %h rx_credit %b",
                                   p, reset_assert_cycle, pins.tx_sb[p], pins.rx_credit[p]));
                end
                if (quiet_links[p] && (pins.tx_sb[p][0] !== 1'b0 || pins.rx_credit[p] !== '0)) begin
                    fail($sformatf("link %0d not quiet between the confirming PORT_IDLE round and the PORT_ENABLE write: tx%0d_sb %h rx%0d_credit %b",
                                   p, p, pins.tx_sb[p], p, pins.rx_credit[p]));
                end
            end

            // Output registers load only for a flit that leaves
            // Grants made up to cycle A+1 still load them while the ports
            // are closed, so the check starts again in cycle A+5.
            for (int p = 0; p < 8; p++) begin
                if (cycle > reset_assert_cycle + 4 && pins.tx_sb[p][0] !== 1'b1
                    && pins.tx_flit[p] !== tx_last[p]) begin
                    fail($sformatf("tx%0d_flit changed with tx%0d_sb valid low", p, p));
                end
                tx_last[p] = pins.tx_flit[p];
            end
        endfunction

        // ---------------------------------------------------------------------
        // Downstream partners
        // ---------------------------------------------------------------------

        function automatic void receive_all(bit capture);
            int valid_count;
            valid_count = 0;
            for (int p = 0; p < 8; p++) begin
                if (pins.tx_sb[p][0] !== 1'b1) begin
                    if (cycle >= 2 && pins.tx_sb[p] !== '0 && !$isunknown(pins.tx_sb[p])) begin
                        fail($sformatf("tx%0d_sb not zero without valid (%h)", p, pins.tx_sb[p]));
                    end
                    continue;
                end
                valid_count++;
                if (capture) begin
                    receive_flit(p, pins.tx_sb[p], pins.tx_flit[p]);
                end
            end
            if (window_open) begin
                window_cycles++;
                window_flits += valid_count;
                if (valid_count == 8) begin
                    window_full++;
                end
            end
        endfunction

        function automatic void receive_flit(int port, logic [23:0] sb, logic [511:0] flit);
            int          vc;
            int          held;
            int          tag;
            int          index;
            int          due;
            logic [23:0] expected_sb;
            banff_packet packet;

            vc = int'(sb[2:1]);
            if (trace) begin
                $display("trace %0d: tx%0d %h word %h", cycle, port, sb, word_of(flit));
            end
            if (vc == 3) begin
                fail($sformatf("tx%0d carries VC 3", port));
                return;
            end

            // downstream buffer
            held = occupancy[port][vc];
            if (held >= receive_limit[port]) begin
                fail($sformatf("tx%0d VC %0d sent into a full buffer (%0d held, limit %0d)",
                               port, vc, held, receive_limit[port]));
            end
            occupancy[port][vc]++;
            if (credit_lag[port] > 0) begin
                due = cycle + credit_lag[port];
            end else begin
                due = cycle + 1 + ((credit_delay[port] > 0) ? random_below(credit_delay[port] + 1) : 0);
            end
            if (credit_due[port][vc].size() != 0 && credit_due[port][vc][$] > due) begin
                due = credit_due[port][vc][$];
            end
            credit_due[port][vc].push_back(due);

            // head: find the packet
            if (sb[3]) begin
                if (open_tag[port][vc] >= 0) begin
                    fail($sformatf("tx%0d VC %0d: head inside packet %0d", port, vc, open_tag[port][vc]));
                    open_tag[port][vc] = -1;
                end
                if (sb[23:12] == CONFIG_ENDPOINT && flit[63:48] !== MARK) begin
                    check_response(port, vc, sb, flit, held);
                    return;
                end
                tag = (sb[23:12] == CONFIG_ENDPOINT) ? int'(flit[27:16]) : int'(sb[23:12]);
                if (!packets.exists(tag)) begin
                    fail($sformatf("tx%0d VC %0d: head of no packet sent (endpoint %h)",
                                   port, vc, sb[23:12]));
                    return;
                end
                packet = packets[tag];
                if (packet.drop) begin
                    fail($sformatf("tx%0d VC %0d: flit of packet %0d forwarded, but it must be dropped",
                                   port, vc, packet.id));
                    return;
                end
                if (packet.received != 0 || packet.out_port >= 0) begin
                    fail($sformatf("tx%0d VC %0d: packet %0d delivered twice", port, vc, packet.id));
                    return;
                end
                if (vc != 0 && held != 0) begin
                    fail($sformatf("tx%0d VC %0d: adaptive VC handed to packet %0d, %0d flits downstream",
                                   port, vc, packet.id, held));
                end
                if (!route_allowed(packet, port, vc)) begin
                    fail($sformatf("packet %0d (in %0d VC %0d, dest %02h) left on illegal tx%0d VC %0d",
                                   packet.id, packet.in_port, packet.in_vc, packet.dest, port, vc));
                end
                if ((packet.expect_port >= 0 && packet.expect_port != port)
                    || (packet.expect_vc >= 0 && packet.expect_vc != vc)) begin
                    fail($sformatf("packet %0d (in %0d VC %0d, dest %02h) on tx%0d VC %0d, expected tx%0d VC %0d",
                                   packet.id, packet.in_port, packet.in_vc, packet.dest, port, vc,
                                   packet.expect_port, packet.expect_vc));
                end
                packet.out_port  = port;
                packet.out_vc    = vc;
                packet.out_cycle = cycle;
                head_cycles[port][vc].push_back(cycle);
                if (packet.probe) begin
                    latency_probes++;
                    if (cycle - packet.send_cycle > latency_worst) begin
                        latency_worst = cycle - packet.send_cycle;
                    end
                end
                if (!sb[4]) begin
                    open_tag[port][vc] = tag;
                end
            end else begin
                if (open_tag[port][vc] < 0) begin
                    fail($sformatf("tx%0d VC %0d: body or tail with no open packet", port, vc));
                    return;
                end
                packet = packets[open_tag[port][vc]];
                if (sb[4]) begin
                    open_tag[port][vc] = -1;
                end
            end

            // flit against the record
            index = packet.received;
            if (index >= packet.sent) begin
                fail($sformatf("tx%0d VC %0d: packet %0d flit %0d leaves before it was sent",
                               port, vc, packet.id, index));
                return;
            end
            expected_sb = {packet.endpoint, packet.dest, index == packet.length - 1, index == 0,
                           2'(vc), 1'b1};
            if (sb !== expected_sb) begin
                fail($sformatf("tx%0d packet %0d flit %0d: sideband %h, expected %h",
                               port, packet.id, index, sb, expected_sb));
            end
            if (flit !== packet.data[index]) begin
                for (int k = 0; k < 8; k++) begin
                    if (flit[64*k +: 64] !== packet.data[index][64*k +: 64]) begin
                        fail($sformatf("tx%0d packet %0d flit %0d: slice %0d is %h, expected %h",
                                       port, packet.id, index, k, flit[64*k +: 64],
                                       packet.data[index][64*k +: 64]));
                        break;
                    end
                end
            end
            packet.received++;
            delivered_flits++;
            if (sb[4]) begin
                packet.tail_cycle = cycle;
            end
            if (sb[4] || packet.received == packet.length) begin
                if (packet.received != packet.length || !sb[4]) begin
                    fail($sformatf("tx%0d packet %0d: tail after %0d of %0d flits",
                                   port, packet.id, packet.received, packet.length));
                end
                if (sb[4]) begin
                    packets.delete(packet.tag);
                    outstanding--;
                    delivered_packets++;
                end
            end
        endfunction

        function automatic void check_response(int port, int vc, logic [23:0] sb, logic [511:0] flit,
                                               int held);
            int             id;
            config_access_t access;
            logic [511:0]   expected;
            logic [511:0]   care;

            if (port != 7) begin
                fail($sformatf("configuration response on tx%0d", port));
            end
            if (!sb[4]) begin
                fail("configuration response without tail");
            end
            if (vc != 0 && held != 0) begin
                fail($sformatf("response took adaptive VC %0d with %0d flits downstream", vc, held));
            end
            if (response_order.size() == 0) begin
                fail($sformatf("configuration response with none outstanding (word %h)", word_of(flit)));
                return;
            end
            id     = response_order.pop_front();
            access = config_accesses[id];

            expected = '0;
            care     = '1;
            expected[0 +: 8]   = access.address;
            expected[64 +: 8]  = {1'b1, access.unknown, access.refused, 4'd0, access.write};
            expected[128 +: 8] = access.value;
            care[128 +: 8]     = access.value_care;
            if (((flit ^ expected) & care) !== '0) begin
                fail($sformatf("response to access %0d (address %02h, write %0d): word %h, expected %h, mask %02h",
                               id, access.address, access.write, word_of(flit), word_of(expected),
                               access.value_care));
            end
            if (sb[11:5] !== access.node || sb[23:12] !== CONFIG_ENDPOINT) begin
                fail($sformatf("response to access %0d: sideband %h", id, sb));
            end
            if (access.expect_vc >= 0 && vc != access.expect_vc) begin
                fail($sformatf("response to access %0d on VC %0d, expected VC %0d",
                               id, vc, access.expect_vc));
            end

            access.done   = 1;
            access.result = flit[128 +: 8];
            access.response_cycle = cycle;
            responses++;
            config_accesses[id] = access;
            for (int p = 0; p < 8; p++) begin
                if (access.reload[p]) begin
                    receive_limit[p] = int'(access.reload_limit[4*p +: 4]);
                end
            end
        endfunction

        function automatic void return_credits();
            credit_item_t item;
            for (int p = 0; p < 8; p++) begin
                for (int v = 0; v < 3; v++) begin
                    pins.tx_credit[p][v] = 1'b0;
                    if (!in_reset && !credit_hold[p][v] && credit_due[p][v].size() != 0
                        && credit_due[p][v][0] <= cycle) begin
                        pins.tx_credit[p][v] = 1'b1;
                        void'(credit_due[p][v].pop_front());
                        occupancy[p][v]--;
                    end
                end
            end

            // stale credits outside the partner's count, each in its own cycle
            while (stale_credits.size() != 0 && stale_credits[0].at_cycle <= cycle) begin
                item = stale_credits.pop_front();
                if (item.at_cycle != cycle) begin
                    fail($sformatf("bench missed stale credit on tx%0d VC %0d for cycle %0d",
                                   item.port, item.vc, item.at_cycle));
                end
                pins.tx_credit[item.port][item.vc] = 1'b1;
            end
        endfunction

        // ---------------------------------------------------------------------
        // Upstream partners
        // ---------------------------------------------------------------------

        function automatic void send_all();
            flit_item_t  item;
            int          vc;
            int          v;
            banff_packet packet;
            logic [511:0] flit;

            for (int p = 0; p < 8; p++) begin
                pins.rx_sb[p] = '0;

                // raw flits in their own cycle
                if (raw_queue[p].size() != 0 && raw_queue[p][0].at_cycle <= cycle) begin
                    item = raw_queue[p].pop_front();
                    if (item.at_cycle != cycle) begin
                        fail($sformatf("bench missed raw flit on rx%0d for cycle %0d", p, item.at_cycle));
                    end
                    pins.rx_sb[p]   = item.sb;
                    pins.rx_flit[p] = random_flit();
                    if (item.tag >= 0 && packets.exists(item.tag)) begin
                        packets[item.tag].sent++;
                    end
                    continue;
                end
                if (in_reset) begin
                    continue;
                end

                // round robin over VCs that hold a flit and a credit
                vc = -1;
                for (int k = 1; k <= 3; k++) begin
                    v = (sender_last[p] + k) % 3;
                    if (send_queue[p][v].size() != 0 && sender_credit[p][v] > 0
                        && !(sender_hold[p] && send_queue[p][v][0].sb[3])) begin
                        vc = v;
                        break;
                    end
                end
                if (vc < 0) begin
                    continue;
                end
                sender_last[p] = vc;
                item = send_queue[p][vc].pop_front();

                // a record closed early by a bad tail has been reported already
                if (item.kind == ITEM_DATA && !packets.exists(item.tag)) begin
                    continue;
                end
                sender_credit[p][vc]--;

                if (item.kind == ITEM_CONFIG) begin
                    flit = config_accesses[item.tag].flit;
                    config_sent(item.tag);
                end else begin
                    packet = packets[item.tag];
                    if (packet.virus) begin
                        virus_phase[p] = !virus_phase[p];
                        flit = virus_phase[p] ? ~virus_base[p] : virus_base[p];
                    end else begin
                        flit = payload(packet.id, item.index, packet.tag);
                    end
                    packet.data[item.index] = flit;
                    packet.sent++;
                    if (item.index == 0) begin
                        packet.send_cycle = cycle;
                    end
                end
                pins.rx_sb[p]   = item.sb;
                pins.rx_flit[p] = flit;
                if (trace) begin
                    $display("trace %0d: rx%0d %h word %h", cycle, p, item.sb, word_of(flit));
                end
            end
        endfunction

        // The router applies an access in the order of arrival, and every head
        // that arrives from that cycle on sees it, so the bench's live register
        // state moves when the request is driven.
        function automatic void config_sent(int id);
            config_access_t access;
            bit             unknown;
            bit             refused;
            bit             value_known;
            logic [7:0]     value;
            logic [7:0]     rising;
            epoch_t         epoch;

            access = config_accesses[id];
            apply_access(live_regs, access.address, access.write, access.data,
                         unknown, refused, value_known, value, rising);
            access.sent       = 1;
            access.send_cycle = cycle;
            access.reload     = rising;
            access.reload_limit = live_regs.limit;
            for (int p = 0; p < 8; p++) begin
                if (rising[p] && int'(live_regs.limit[4*p +: 4]) > receive_limit[p]) begin
                    receive_limit[p] = int'(live_regs.limit[4*p +: 4]);
                end
            end
            config_accesses[id] = access;
            if (access.write && !unknown && !refused) begin
                epoch.start = cycle;
                epoch.regs  = live_regs;
                epochs.push_back(epoch);
            end
        endfunction

        function automatic void collect_credits();
            for (int p = 0; p < 8; p++) begin
                if (trace && (pins.rx_credit[p] !== '0 || pins.tx_credit[p] !== '0)) begin
                    $display("trace %0d: rx%0d_credit %b tx%0d_credit %b", cycle, p, pins.rx_credit[p],
                             p, pins.tx_credit[p]);
                end
                for (int v = 0; v < 3; v++) begin
                    if (!in_reset && pins.rx_credit[p][v] === 1'b1) begin
                        sender_credit[p][v]++;
                        if (sender_credit[p][v] > DEPTH) begin
                            fail($sformatf("rx%0d VC %0d returned a credit with none outstanding", p, v));
                            sender_credit[p][v] = DEPTH;
                        end
                    end
                end
            end
        endfunction

        // ---------------------------------------------------------------------
        // Traffic
        // ---------------------------------------------------------------------

        function automatic void generate_traffic();
            banff_packet packet;
            int          vc;
            int          length;
            for (int p = 0; p < 8; p++) begin
                if (sender_hold[p]) begin
                    continue;
                end
                case (traffic_mode[p])
                    TRAFFIC_UNIFORM: begin
                        for (int v = 0; v < 3; v++) begin
                            if (traffic_vcs[p][v] && send_queue[p][v].size() < 4) begin
                                packet = make_packet(p, v, dest_for_output(random_below(8)), 4);
                                queue_packet(packet);
                            end
                        end
                    end
                    TRAFFIC_VIRUS: begin
                        for (int v = 0; v < 3; v++) begin
                            if (traffic_vcs[p][v] && send_queue[p][v].size() < 16) begin
                                packet = make_packet(p, v, dest_for_output(virus_output[p]), 16);
                                packet.virus = 1;
                                queue_packet(packet);
                            end
                        end
                    end
                    TRAFFIC_RANDOM, TRAFFIC_LOCAL: begin
                        if (random_below(100) < traffic_rate[p]) begin
                            do begin
                                vc = random_below(3);
                            end while (!traffic_vcs[p][vc]);
                            if (send_queue[p][vc].size() < 8) begin
                                length = length_min + random_below(length_max - length_min + 1);
                                packet = make_packet(p, vc, (traffic_mode[p] == TRAFFIC_LOCAL)
                                                            ? model_regs.node : random_dest(p), length);
                                queue_packet(packet);
                            end
                        end
                    end
                    default: begin
                    end
                endcase
            end
        endfunction

        function automatic void traffic_stop();
            for (int p = 0; p < 8; p++) begin
                traffic_mode[p] = TRAFFIC_OFF;
            end
        endfunction

        function automatic void traffic_random(logic [7:0] ports, int rate, int mode = TRAFFIC_RANDOM);
            for (int p = 0; p < 8; p++) begin
                if (ports[p]) begin
                    traffic_mode[p] = mode;
                    traffic_rate[p] = rate;
                end
            end
        endfunction

        function automatic void credit_delays(int d0, int d1, int d2, int d3, int d4, int d5, int d6, int d7);
            credit_delay = '{d0, d1, d2, d3, d4, d5, d6, d7};
        endfunction

        // ---------------------------------------------------------------------
        // Reset of the partners and the scoreboard
        // ---------------------------------------------------------------------

        function automatic void reset_partners();
            epoch_t epoch;
            packets.delete();
            outstanding = 0;
            for (int p = 0; p < 8; p++) begin
                raw_queue[p].delete();
                sender_last[p]   = 0;
                receive_limit[p] = DEPTH;
                for (int v = 0; v < 3; v++) begin
                    send_queue[p][v].delete();
                    credit_due[p][v].delete();
                    sender_credit[p][v] = DEPTH;
                    occupancy[p][v]     = 0;
                    open_tag[p][v]      = -1;
                end
            end
            config_accesses.delete();
            response_order.delete();
            model_regs  = RESET_REGISTERS;
            live_regs   = RESET_REGISTERS;
            epoch.start = cycle;
            epoch.regs  = RESET_REGISTERS;
            epochs.delete();
            epochs.push_back(epoch);
        endfunction

        // =====================================================================
        // Test helpers
        // =====================================================================

        task automatic wait_cycles(int count);
            repeat (count) @(tick);
        endtask

        function automatic bit router_idle();
            if (outstanding != 0 || response_order.size() != 0) begin
                return 0;
            end
            for (int p = 0; p < 8; p++) begin
                if (raw_queue[p].size() != 0) begin
                    return 0;
                end
                for (int v = 0; v < 3; v++) begin
                    if (send_queue[p][v].size() != 0 || credit_due[p][v].size() != 0
                        || sender_credit[p][v] != DEPTH) begin
                        return 0;
                    end
                end
            end
            return 1;
        endfunction

        function automatic void report_pending();
            int shown;
            shown = 0;
            foreach (packets[tag]) begin
                if (!packets[tag].drop && shown < 8) begin
                    $display("  pending packet %0d: in %0d VC %0d dest %02h, %0d of %0d flits sent, %0d received",
                             packets[tag].id, packets[tag].in_port, packets[tag].in_vc, packets[tag].dest,
                             packets[tag].sent, packets[tag].length, packets[tag].received);
                    shown++;
                end
            end
            for (int p = 0; p < 8; p++) begin
                for (int v = 0; v < 3; v++) begin
                    if (sender_credit[p][v] != DEPTH || send_queue[p][v].size() != 0) begin
                        $display("  rx%0d VC %0d: %0d credits, %0d flits queued", p, v,
                                 sender_credit[p][v], send_queue[p][v].size());
                    end
                end
            end
            if (response_order.size() != 0) begin
                $display("  %0d configuration responses outstanding", response_order.size());
            end
        endfunction

        // Drained: every packet delivered, every credit back on both sides
        task automatic wait_idle(int limit = 2000);
            int stop;
            stop = cycle + limit;
            while (!router_idle() && cycle < stop) begin
                @(tick);
            end
            if (!router_idle()) begin
                fail($sformatf("router did not drain within %0d cycles", limit));
                report_pending();
            end
            wait_cycles(3);
        endtask

        // Drop records that never appeared can go once the router is idle
        function automatic void forget_drops();
            int tags [$];
            foreach (packets[tag]) begin
                if (packets[tag].drop) begin
                    tags.push_back(tag);
                end
            end
            foreach (tags[i]) begin
                packets.delete(tags[i]);
            end
        endfunction

        // Every flit of the given inputs sent and its credit back
        task automatic wait_input_empty(logic [7:0] ports, int limit);
            int stop;
            bit empty;
            stop = cycle + limit;
            do begin
                @(tick);
                empty = 1;
                for (int p = 0; p < 8; p++) begin
                    for (int v = 0; v < 3; v++) begin
                        if (ports[p] && (send_queue[p][v].size() != 0 || sender_credit[p][v] != DEPTH)) begin
                            empty = 0;
                        end
                    end
                end
            end while (!empty && cycle < stop);
            if (!empty) begin
                fail($sformatf("inputs %02h did not empty within %0d cycles", ports, limit));
            end
        endtask

        function automatic void check_route_rule(banff_packet packet, int out, int vc, bit allowed,
                                                 string what);
            if (route_allowed(packet, out, vc) != allowed) begin
                fail($sformatf("route check %s tx%0d VC %0d for %s", allowed ? "refuses" : "accepts",
                               out, vc, what));
            end
        endfunction

        task automatic expect_waiting(banff_packet packet, string what);
            if (packet.received != 0) begin
                fail($sformatf("%s: packet %0d left on tx%0d VC %0d but must wait",
                               what, packet.id, packet.out_port, packet.out_vc));
            end
        endtask

        task automatic expect_delivered(banff_packet packet, string what);
            if (packet.received != packet.length) begin
                fail($sformatf("%s: packet %0d has %0d of %0d flits out", what, packet.id,
                               packet.received, packet.length));
            end
        endtask

        // Single packet through an idle router with an exact output and VC
        task automatic route_probe(int port, int vc, logic [6:0] dest, int out, int out_vc, string what);
            banff_packet packet;
            packet = make_packet(port, vc, dest, 1);
            packet.expect_port = out;
            packet.expect_vc   = out_vc;
            queue_packet(packet);
            wait_idle(300);
            expect_delivered(packet, what);
        endtask

        task automatic wait_delivered(banff_packet packet, int limit);
            int stop;
            stop = cycle + limit;
            while (packet.received != packet.length && cycle < stop) begin
                @(tick);
            end
        endtask

        // Credits of an output VC whose partner holds none of them
        task automatic wait_credits_back(int out, int vc, int limit);
            int stop;
            stop = cycle + limit;
            while (credit_due[out][vc].size() != 0 && cycle < stop) begin
                @(tick);
            end
            wait_cycles(3);
        endtask

        function automatic bit all_delivered(banff_packet list [$]);
            foreach (list[i]) begin
                if (list[i].received != list[i].length) begin
                    return 0;
                end
            end
            return 1;
        endfunction

        // Every input VC that may ask for the output VC sends single-flit
        // packets to it while the other two VCs of that output take no new
        // packet. VC 0 is closed by an open packet of input 2 and an adaptive
        // VC by a credit held downstream. A few requesters send a stream and
        // keep asking, and no head may wait for more than 25 grants of the
        // output VC from the cycle in which it could first ask.
        task automatic allocation_case(int out, int out_vc, int stream, string what);
            banff_packet blocker;
            banff_packet packet;
            banff_packet queued [$];
            logic [6:0]  dest;
            int          first_probe;
            int          count;
            int          start;
            int          waited;
            int          worst;
            int          stop;

            dest    = dest_for_output(out);
            blocker = null;

            // other VCs of the output closed
            if (out_vc != 0) begin
                blocker = make_packet(2, 0, dest, 2);
                blocker.expect_port = out;
                blocker.expect_vc   = 0;
                queue_flits(blocker, 0, 0);
                stop = cycle + 40;
                while (blocker.received == 0 && cycle < stop) begin
                    @(tick);
                end
                if (blocker.received == 0) begin
                    fail($sformatf("%s: open packet did not take tx%0d VC 0", what, out));
                end
            end
            first_probe = (out == 7 && out_vc == 0) ? 0 : 1;
            credit_hold[out] = (first_probe == 0) ? 3'b111 : 3'b110;
            for (int w = first_probe; w < 3; w++) begin
                packet = make_packet(5, (w == 2) ? 2 : 1, dest, 1);
                packet.expect_port = out;
                packet.expect_vc   = w;
                queue_packet(packet);
                wait_delivered(packet, 40);
                expect_delivered(packet, $sformatf("%s: flit that holds tx%0d VC %0d", what, out, w));
            end
            credit_hold[out][out_vc] = 1'b0;
            wait_credits_back(out, out_vc, 40);
            head_cycles[out][out_vc].delete();

            // every requester at once
            for (int r = 0; r < 24; r++) begin
                if (r == 21 || (out < 7 && out_vc != 0 && r % 3 == 0) || (blocker != null && r == 6)) begin
                    continue;
                end
                count = (stream > 1 && (r <= 1 || r == 8 || r == 13 || r == 17 || r == 23)) ? stream : 1;
                for (int k = 0; k < count; k++) begin
                    packet = make_packet(r / 3, r % 3, dest, 1);
                    packet.expect_port = out;
                    packet.expect_vc   = out_vc;
                    queue_packet(packet);
                    queued.push_back(packet);
                end
            end
            stop = cycle + 60 + 12 * queued.size();
            while (!all_delivered(queued) && cycle < stop) begin
                @(tick);
            end

            // grants of the output VC while each head was asking
            worst = 0;
            foreach (queued[i]) begin
                expect_delivered(queued[i], $sformatf("%s: input %0d VC %0d to tx%0d VC %0d", what,
                                                      queued[i].in_port, queued[i].in_vc, out, out_vc));
                if (queued[i].received != queued[i].length) begin
                    continue;
                end
                start = queued[i].send_cycle;
                if (i > 0 && queued[i-1].in_port == queued[i].in_port && queued[i-1].in_vc == queued[i].in_vc
                    && queued[i-1].out_cycle > start) begin
                    start = queued[i-1].out_cycle;
                end
                waited = 0;
                foreach (head_cycles[out][out_vc][k]) begin
                    if (head_cycles[out][out_vc][k] > start && head_cycles[out][out_vc][k] < queued[i].out_cycle) begin
                        waited++;
                    end
                end
                if (waited > worst) begin
                    worst = waited;
                end
                if (waited > 25) begin
                    fail($sformatf("%s: head of input %0d VC %0d waited %0d grants of tx%0d VC %0d",
                                   what, queued[i].in_port, queued[i].in_vc, waited, out, out_vc));
                end
            end
            if (stream > 1) begin
                $display("%s: tx%0d VC %0d, %0d packets, at most %0d grants waited", what, out, out_vc,
                         queued.size(), worst);
            end

            // output open again
            if (blocker != null) begin
                queue_flits(blocker, 1, 1);
            end
            credit_hold[out] = 3'b000;
            wait_idle(400);
        endtask

        // A packet longer than DEPTH stops after the output's CREDIT_LIMIT
        // flits on each VC while the partner holds the credits
        task automatic credit_depth_case(int out, string what, int limit = DEPTH);
            banff_packet after [3];

            credit_hold[out] = 3'b111;
            for (int v = 0; v < 3; v++) begin
                after[v] = make_packet(v, v, dest_for_output(out), DEPTH + 2);
                after[v].expect_port = out;
                after[v].expect_vc   = v;
            end
            queue_packet(after[0]);
            queue_packet(after[1]);
            wait_cycles(15);
            queue_packet(after[2]);
            wait_cycles(40);
            for (int v = 0; v < 3; v++) begin
                if (after[v].received != limit) begin
                    fail($sformatf("tx%0d VC %0d sent %0d flits %s, expected %0d",
                                   out, v, after[v].received, what, limit));
                end
            end
            credit_hold[out] = 3'b000;
            wait_idle(300);
            for (int v = 0; v < 3; v++) begin
                expect_delivered(after[v], {"packet ", what});
            end
        endtask

        // rst_n low for the given number of cycles, with the partners on it.
        // Flits driven in R and R+1 must be ignored, and a data flit and a
        // configuration read driven in R+2 must be taken. With a stale port
        // the credits that its partner held are driven on tx_credit anyway,
        // the last of each VC in R+1, and none may count after the reset.
        task automatic reset_router(int low, bit probe_edges, int stale_port = -1);
            int          assert_cycle;
            int          release_cycle;
            int          read_id;
            int          held [3];
            logic [7:0]  value;
            banff_packet early [2];
            banff_packet first;

            for (int v = 0; v < 3; v++) begin
                held[v] = (stale_port >= 0) ? credit_due[stale_port][v].size() : 0;
            end
            rst_drive = 1'b0;
            @(tick);
            assert_cycle = reset_assert_cycle;
            traffic_stop();

            // window A+1 to R+1, filled from its end
            for (int c = assert_cycle + 1; c <= assert_cycle + low + 1; c++) begin
                for (int v = 0; v < 3; v++) begin
                    if (c > assert_cycle + low + 1 - held[v]) begin
                        stale_credits.push_back('{at_cycle: c, port: stale_port, vc: v});
                    end
                end
            end
            if (probe_edges && low >= 3) begin
                queue_raw(4, {12'h000, 7'h10, 2'b11, 2'd0, 1'b1}, -1, assert_cycle + 2);
            end
            wait_cycles(low - 1);
            rst_drive     = 1'b1;
            release_cycle = cycle + 1;

            if (probe_edges) begin
                early[0] = make_packet(0, 0, 7'h01, 1, 1);
                early[1] = make_packet(3, 1, 7'h00, 1, 1);
                queue_raw(0, {early[0].endpoint, early[0].dest, 2'b11, 2'd0, 1'b1}, early[0].tag, release_cycle);
                queue_raw(3, {early[1].endpoint, early[1].dest, 2'b11, 2'd1, 1'b1}, early[1].tag, release_cycle + 1);
                queue_raw(7, {CONFIG_ENDPOINT, 7'h00, 2'b11, 2'd0, 1'b1}, -1, release_cycle + 1);
                queue_raw(5, {12'h000, 7'h00, 2'b10, 2'd2, 1'b1}, -1, release_cycle);
                first = make_packet(2, 1, 7'h04, 1);
                queue_packet(first);
                read_id = config_post(ADDR_NODE_ID, 0, 8'h00);
            end

            while (cycle < release_cycle + 2) begin
                @(tick);
            end
            if (reset_release_cycle != release_cycle) begin
                fail($sformatf("bench drove rst_n high in %0d, planned %0d", reset_release_cycle, release_cycle));
            end
            if (stale_credits.size() != 0) begin
                fail($sformatf("%0d stale credits not driven by cycle R+1", stale_credits.size()));
                stale_credits.delete();
            end
            if (probe_edges) begin
                if (first.send_cycle != release_cycle + 2 || config_accesses[read_id].send_cycle != release_cycle + 2) begin
                    fail($sformatf("bench did not drive the R+2 flits in cycle %0d", release_cycle + 2));
                end
                config_wait(read_id, value);
                wait_idle(300);
                expect_delivered(first, "flit in R+2");
                forget_drops();
            end
            $display("reset: rst_n low in cycle %0d, high in cycle %0d", assert_cycle, release_cycle);
        endtask

        function automatic bit load_cases(string name);
            string path;
            int handle;
            foreach (case_words[i]) begin
                case_words[i] = '1;
            end
            path   = {"tests/cases/", name, "_cases.hex"};
            handle = $fopen(path, "r");
            if (handle == 0) begin
                $display("NOTE %s cases absent", name);
                if (cases_required) begin
                    fail($sformatf("%s is missing and +cases=1 asks for it", path));
                end
                return 0;
            end
            $fclose(handle);
            $readmemh(path, case_words);
            return 1;
        endfunction

        task automatic finish_checks();
            wait_idle(3000);
            forget_drops();
            for (int p = 0; p < 8; p++) begin
                for (int v = 0; v < 3; v++) begin
                    if (open_tag[p][v] >= 0) begin
                        fail($sformatf("tx%0d VC %0d still holds an open packet", p, v));
                    end
                end
            end
        endtask

        function automatic void finish_run();
            if (errors > ERRORS_PRINTED) begin
                $display("%0d more errors not shown", errors - ERRORS_PRINTED);
            end
            $display("banff_tb: %0d packets (%0d flits) and %0d configuration responses checked",
                     delivered_packets, delivered_flits, responses);
            $display("banff_tb: %s finished in cycle %0d with %0d errors", test_name, cycle, errors);
            if (errors == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL");
            end
            $finish;
        endfunction

        // =====================================================================
        // Tests
        // =====================================================================

        // ---------------------------------------------------------------------
        // smoke
        // ---------------------------------------------------------------------

        task automatic test_smoke();
            banff_packet packet;
            int          out;
            int          vc;

            for (int p = 0; p < 8; p++) begin
                for (int k = 0; k < 3; k++) begin
                    out = (p + 1 + 3 * k) % 8;
                    vc  = (p == 7) ? 1 + k % 2 : k;
                    packet = make_packet(p, vc, dest_for_output(out), 1 + 2 * k);
                    queue_packet(packet);
                end
                packet = make_packet(p, (p == 7) ? 2 : 1, model_regs.node ^ 7'h55, 2);
                queue_packet(packet);
            end
            config_check(ADDR_NODE_ID, 8'h00);
            wait_idle(1000);

            // mixed traffic
            credit_delays(0, 1, 2, 0, 3, 0, 1, 2);
            traffic_random(8'hFF, 35);
            wait_cycles(300);
            traffic_stop();
            wait_idle(2000);
            credit_delays(0, 0, 0, 0, 0, 0, 0, 0);
            idle_check(8'hFF);
        endtask

        // ---------------------------------------------------------------------
        // latency
        // ---------------------------------------------------------------------

        task automatic test_latency();
            banff_packet packet;
            banff_packet first;
            banff_packet second;
            int          vc;
            int          expected;

            for (int p = 0; p < 8; p++) begin
                for (int out = 0; out < 8; out++) begin
                    vc = (p == 7) ? 1 + out % 2 : out % 3;
                    packet = make_packet(p, vc, dest_for_output(out), (out % 2 == 1) ? 3 : 1);
                    packet.probe = 1;
                    queue_packet(packet);
                    wait_idle(200);
                    if (packet.out_cycle - packet.send_cycle != 6) begin
                        fail($sformatf("head from rx%0d VC %0d to tx%0d took %0d cycles, expected 6",
                                       p, vc, out, packet.out_cycle - packet.send_cycle));
                    end
                end
            end

            // Heads right behind a tail on the same VC
            for (int p = 0; p < 8; p++) begin
                for (int v = (p == 7) ? 1 : 0; v < 3; v++) begin
                    for (int length = 1; length <= 2; length++) begin
                        for (int gap = 1; gap <= 2; gap++) begin
                            first  = make_packet(p, v, dest_for_output((p + 1) % 8), length);
                            second = make_packet(p, v, dest_for_output((p + 2) % 8), 1);
                            queue_packet(first);
                            wait_cycles(length - 1 + gap);
                            queue_packet(second);
                            wait_idle(200);
                            if (second.send_cycle != first.send_cycle + length - 1 + gap) begin
                                fail($sformatf("bench drove the head behind the tail on rx%0d VC %0d in cycle %0d, planned %0d",
                                               p, v, second.send_cycle, first.send_cycle + length - 1 + gap));
                            end
                            expected = first.tail_cycle + 2;
                            if (second.send_cycle + 6 > expected) begin
                                expected = second.send_cycle + 6;
                            end
                            if (first.out_cycle - first.send_cycle != 6 || second.out_cycle != expected) begin
                                fail($sformatf("rx%0d VC %0d: head in cycle %0d behind a tail in cycle %0d left in cycle %0d, expected %0d",
                                               p, v, second.send_cycle, first.send_cycle + length - 1,
                                               second.out_cycle, expected));
                            end
                        end
                    end
                end
            end

            if (latency_probes != 64) begin
                fail($sformatf("only %0d of 64 latency probes arrived", latency_probes));
            end
            $display("FIGURE head_latency_cycles %0d", latency_worst);
            if (latency_worst > 7) begin
                fail($sformatf("head latency %0d cycles exceeds 7", latency_worst));
            end
        endtask

        // ---------------------------------------------------------------------
        // uniform
        // ---------------------------------------------------------------------

        task automatic test_uniform();
            int percent;
            for (int p = 0; p < 8; p++) begin
                traffic_mode[p] = TRAFFIC_UNIFORM;
            end
            wait_cycles(400);
            window_open = 1;
            wait_cycles(2000);
            window_open = 0;
            traffic_stop();
            wait_idle(3000);
            percent = (100 * window_flits) / (8 * window_cycles);
            $display("uniform: %0d flits in %0d cycles", window_flits, window_cycles);
            $display("FIGURE uniform_throughput_pct %0d", percent);
            if (percent < 60) begin
                fail($sformatf("uniform throughput %0d%% is below 60%%", percent));
            end
        endtask

        // ---------------------------------------------------------------------
        // power_virus
        // ---------------------------------------------------------------------

        // Every input streams 16-flit packets on VC 1 and VC 2, the two data
        // VCs that input 7 has. With VC 0 in the mix as well, an adaptive head
        // whose own VC still waits for its credits can win VC 0 from the
        // stream there, and the output then idles for a cycle now and then.
        task automatic test_power_virus();
            int   percent;
            real  start_ns;
            real  end_ns;
            for (int p = 0; p < 8; p++) begin
                traffic_mode[p] = TRAFFIC_VIRUS;
                traffic_vcs[p]  = 3'b110;
                virus_output[p] = (p + 1) % 8;
                virus_base[p]   = random_flit();
            end
            wait_cycles(300);
            start_ns    = $realtime;
            window_open = 1;
            wait_cycles(2000);
            window_open = 0;
            end_ns      = $realtime;
            traffic_stop();
            wait_idle(3000);
            percent = (100 * window_full) / window_cycles;
            $display("power_virus: every output busy in %0d of %0d cycles", window_full, window_cycles);
            $display("FIGURE virus_window_start_ns %0d", int'(start_ns));
            $display("FIGURE virus_window_end_ns %0d", int'(end_ns));
            $display("FIGURE peak_throughput_pct %0d", percent);
            if (window_full != window_cycles) begin
                fail($sformatf("outputs idle in %0d cycles of the power-virus window", window_cycles - window_full));
            end
        endtask

        // ---------------------------------------------------------------------
        // config
        // ---------------------------------------------------------------------

        task automatic test_config();
            logic [7:0]  unknown_addresses [] = '{8'h01, 8'h07, 8'h0F, 8'h17, 8'h18, 8'h1F, 8'h28,
                                                   8'h2F, 8'h32, 8'h3F, 8'h40, 8'h80, 8'hFF};
            int          id;
            int          sent_cycle;
            banff_packet same;
            banff_packet next;
            banff_packet old;
            banff_packet swapped;
            banff_packet ahead;
            banff_packet along;
            int          old_port;
            int          new_port;
            int          rotation;
            int          idle_gaps [] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 20, 40};
            logic [7:0]  value;

            // reset values
            check_reset_values();

            // unknown addresses, reads and writes
            foreach (unknown_addresses[i]) begin
                id = config_post(unknown_addresses[i], 0, 8'h00);
                id = config_post(unknown_addresses[i], 1, 8'h5A);
            end
            config_wait_all();
            check_reset_values();

            // width of each register and the read-only PORT_IDLE
            // The response to the access ahead may still hold a credit of
            // output 7, so bit 7 of PORT_IDLE is free when accesses follow
            // each other closely.
            id = config_post(ADDR_NODE_ID, 1, 8'hD5);
            id = config_post(ADDR_DIM_MAP + 8'd4, 1, 8'hFC);
            id = config_post(ADDR_PORT_ENABLE, 1, 8'hF7);
            id = config_post(ADDR_CREDIT + 8'd3, 1, 8'hF4);
            id = config_post(ADDR_PORT_ENABLE, 1, 8'hFF);
            id = config_post(ADDR_PORT_IDLE, 1, 8'h00);
            config_expect(id, 8'hFF, 8'h7F);
            config_wait_all();
            config_check(ADDR_NODE_ID, 8'h55);
            config_check(ADDR_DIM_MAP + 8'd4, 8'h04);
            config_check(ADDR_CREDIT + 8'd3, 8'h04);
            config_check(ADDR_PORT_IDLE, 8'hFF);

            // each DIM_MAP register holds port 7 in turn, the others keep theirs
            for (int d = 0; d < 7; d++) begin
                config_write(ADDR_DIM_MAP + 8'(d), 8'h07);
                for (int e = 0; e < 7; e++) begin
                    config_check(ADDR_DIM_MAP + 8'(e), (e == d) ? 8'h07 : 8'(e));
                end
                config_write(ADDR_DIM_MAP + 8'(d), 8'(d));
            end

            // read after write, back to back, CREDIT_LIMIT with its port closed
            id = config_post(ADDR_DIM_MAP + 8'd6, 1, 8'h03);
            id = config_post(ADDR_DIM_MAP + 8'd6, 0, 8'h00);
            id = config_post(ADDR_DIM_MAP + 8'd6, 1, 8'h06);
            id = config_post(ADDR_DIM_MAP + 8'd6, 0, 8'h00);
            id = config_post(ADDR_PORT_ENABLE, 1, 8'hF7);
            id = config_post(ADDR_CREDIT + 8'd3, 1, 8'h03);
            id = config_post(ADDR_CREDIT + 8'd3, 0, 8'h00);
            id = config_post(ADDR_CREDIT + 8'd3, 1, 8'(DEPTH));
            id = config_post(ADDR_CREDIT + 8'd3, 0, 8'h00);
            id = config_post(ADDR_PORT_ENABLE, 1, 8'hFF);
            id = config_post(ADDR_NODE_ID, 1, 8'h03);
            id = config_post(ADDR_NODE_ID, 1, 8'h00);
            id = config_post(ADDR_NODE_ID, 0, 8'h00);
            config_wait_all();
            wait_idle(200);

            // map write, dependent head in the next cycle
            id = config_post(ADDR_DIM_MAP + 8'd5, 1, 8'h02);
            id = config_post(ADDR_DIM_MAP + 8'd2, 1, 8'h05);
            config_wait_sent(id, sent_cycle);
            swapped = make_packet(0, 0, model_regs.node ^ 7'b0000100, 1);
            swapped.expect_port = 5;
            swapped.expect_vc   = 0;
            queue_packet(swapped);
            next = make_packet(1, 1, model_regs.node ^ 7'b0100000, 2);
            next.expect_port = 2;
            next.expect_vc   = 1;
            queue_packet(next);
            wait_idle(300);
            if (swapped.send_cycle != sent_cycle + 1 || next.send_cycle != sent_cycle + 1) begin
                fail("bench did not drive the heads in the cycle after the map write");
            end
            expect_delivered(swapped, "head after DIM_MAP write");
            expect_delivered(next, "head after DIM_MAP write");
            id = config_post(ADDR_DIM_MAP + 8'd5, 1, 8'h05);
            id = config_post(ADDR_DIM_MAP + 8'd2, 1, 8'h02);
            config_wait_all();
            wait_idle(200);

            // node write, heads in the same and the next cycle
            id   = config_post(ADDR_NODE_ID, 1, 8'h2A);
            same = make_packet(3, 1, 7'h2A, 1);
            same.expect_port = 7;
            queue_packet(same);
            config_wait_sent(id, sent_cycle);
            next = make_packet(2, 1, 7'h2A, 2);
            next.expect_port = 7;
            queue_packet(next);
            old = make_packet(4, 0, 7'h00, 1);
            old.expect_port = 1;
            old.expect_vc   = 0;
            queue_packet(old);
            wait_idle(300);
            if (same.send_cycle != sent_cycle || next.send_cycle != sent_cycle + 1
                || old.send_cycle != sent_cycle + 1) begin
                fail("bench did not drive the heads around the NODE_ID write");
            end
            expect_delivered(same, "head with the NODE_ID write");
            expect_delivered(next, "head after the NODE_ID write");
            expect_delivered(old, "head to the old node ID");
            config_check(ADDR_NODE_ID, 8'h2A);
            config_write(ADDR_NODE_ID, 8'h00);
            wait_idle(200);

            // heads one cycle ahead of a DIM_MAP write and in its cycle
            // Dimension 2 moves between ports 2 and 5, which dimension 5 holds
            // meanwhile. The early head may take either port and the other
            // only the new one. They use different VCs so that neither waits
            // for the other in VC allocation.
            config_write(ADDR_DIM_MAP + 8'd5, 8'h02);
            wait_idle(200);
            for (int round = 0; round < 2; round++) begin
                old_port = int'(map_of(model_regs, 2));
                new_port = 7 - old_port;
                ahead = make_packet((round == 0) ? 0 : 3, round, model_regs.node ^ 7'b0000100, 2);
                along = make_packet((round == 0) ? 1 : 4, 1 - round, model_regs.node ^ 7'b0000100, 2);
                along.expect_port = new_port;
                along.expect_vc   = 1 - round;
                queue_packet(ahead);
                @(tick);
                id = config_post(ADDR_DIM_MAP + 8'd2, 1, 8'(new_port));
                queue_packet(along);
                config_wait_sent(id, sent_cycle);
                check_route_rule(ahead, old_port, round, 1, "a head driven ahead of the DIM_MAP write");
                check_route_rule(ahead, new_port, round, 1, "a head driven ahead of the DIM_MAP write");
                check_route_rule(along, old_port, 1 - round, 0, "a head driven with the DIM_MAP write");
                check_route_rule(along, new_port, 1 - round, 1, "a head driven with the DIM_MAP write");
                wait_idle(300);
                if (ahead.send_cycle != sent_cycle - 1 || along.send_cycle != sent_cycle) begin
                    fail("bench did not drive the heads around the DIM_MAP write");
                end
                expect_delivered(ahead, "head ahead of the DIM_MAP write");
                expect_delivered(along, "head with the DIM_MAP write");
                $display("config: head ahead of the DIM_MAP write left on tx%0d, old port %0d, new port %0d",
                         ahead.out_port, old_port, new_port);
            end
            config_write(ADDR_DIM_MAP + 8'd5, 8'h05);
            wait_idle(200);

            // Reads whose entry of rx7 VC 0 last held another access. The
            // nine registers of the rotation hold distinct values, so an
            // access made from a stale entry shows in the response.
            config_write(ADDR_NODE_ID, 8'h2C);
            wait_idle(200);
            rotation = 0;
            repeat (12) begin
                id = rotation_read(rotation);
            end
            config_wait_all();
            foreach (idle_gaps[i]) begin
                wait_cycles(idle_gaps[i]);
                id = rotation_read(rotation);
                config_wait(id, value);
            end
            for (int gap = 1; gap <= 16; gap++) begin
                id = rotation_read(rotation);
                config_wait_sent(id, sent_cycle);
                wait_cycles(gap - 1);
            end
            config_wait_all();
            $display("config: %0d reads in the entry rotation", rotation);
            config_write(ADDR_NODE_ID, 8'h00);
            wait_idle(200);

            // accesses while packets stream to output 7 and its credits are held
            length_min = 2;
            length_max = 6;
            traffic_random(8'h7F, 60, TRAFFIC_LOCAL);
            credit_hold[7] = 3'b111;
            wait_cycles(30);
            id = config_post(ADDR_NODE_ID, 0, 8'h00);
            id = config_post(ADDR_NODE_ID, 1, 8'h00);
            id = config_post(ADDR_PORT_ENABLE, 0, 8'h00);
            id = config_post(ADDR_DIM_MAP + 8'd3, 0, 8'h00);
            id = config_post(ADDR_PORT_IDLE, 0, 8'h00);
            id = config_post(ADDR_DIM_MAP + 8'd6, 1, 8'h06);
            id = config_post(ADDR_CREDIT + 8'd7, 0, 8'h00);
            id = config_post(8'h55, 0, 8'h00);
            wait_cycles(150);
            credit_hold[7] = 3'b000;
            credit_delay[7] = 2;
            for (int i = 0; i < 12; i++) begin
                id = config_post(ADDR_CREDIT + 8'(i % 8), 0, 8'h00);
                wait_cycles(random_below(20));
                if (i == 6) begin
                    credit_hold[7] = 3'b101;
                    wait_cycles(60);
                    credit_hold[7] = 3'b000;
                end
            end
            config_wait_all();
            traffic_stop();
            wait_idle(3000);
            credit_delay[7] = 0;
            length_min = 1;
            length_max = 6;

            // cases of the reference model
            if (load_cases("config")) begin
                replay_config_cases();
            end

            // everything back
            reset_router(3, 0);
            wait_idle(100);
            check_reset_values();
        endtask

        task automatic replay_config_cases();
            int          id;
            int          count;
            logic [7:0]  value;
            logic [63:0] word;

            reset_router(3, 0);

            // A while loop without break, because Verilator folded the count
            // after a break to a constant.
            count = 0;
            word  = case_words[0];
            while (count < $size(case_words) - 1 && !(&word) && !$isunknown(word)) begin
                id = config_post(word[7:0], word[8], word[23:16]);
                if (config_accesses[id].unknown != word[32]
                    || (config_accesses[id].value_care != 0 && config_accesses[id].value != word[31:24])) begin
                    fail($sformatf("config case %0d: file expects %02h unknown %0d, bench model %02h unknown %0d",
                                   count, word[31:24], word[32], config_accesses[id].value,
                                   config_accesses[id].unknown));
                end
                config_accesses[id].unknown = word[32];
                config_expect(id, word[31:24]);
                config_wait(id, value);
                wait_cycles(2);
                count++;
                word = case_words[count];
            end
            $display("config cases: %0d replayed", count);
        endtask

        // ---------------------------------------------------------------------
        // remap
        // ---------------------------------------------------------------------

        task automatic test_remap();
            banff_packet waiting [$];
            banff_packet packet;

            // dimensions 0 to 5 in use, port 6 spare
            traffic_dims = 7'h3F;
            config_write(ADDR_PORT_ENABLE, 8'hBF);
            traffic_random(8'hBF, 35);
            credit_delays(1, 0, 0, 0, 2, 0, 0, 1);
            wait_cycles(300);

            // dimension 3 moves from port 3 to the spare port 6
            sender_hold[3]  = 1;
            traffic_mode[3] = TRAFFIC_OFF;
            config_write(ADDR_PORT_ENABLE, 8'hB7);
            wait_port_idle(8'h48);
            link_dimension[3] = -1;
            link_dimension[6] = 3;
            config_write(ADDR_DIM_MAP + 8'd3, 8'h06);
            config_write(ADDR_DIM_MAP + 8'd6, 8'h03);
            config_write(ADDR_PORT_ENABLE, 8'hFF);
            sender_hold[3] = 0;
            traffic_random(8'h40, 35);
            wait_cycles(300);

            // ports 1 and 2 swap, each input holding packets for the other port
            traffic_mode[1] = TRAFFIC_OFF;
            traffic_mode[2] = TRAFFIC_OFF;
            wait_input_empty(8'h06, 400);
            credit_hold[1] = 3'b111;
            credit_hold[2] = 3'b111;
            for (int v = 0; v < 3; v++) begin
                packet = make_packet(1, v, model_regs.node ^ 7'b0000100, 3);
                queue_packet(packet);
                waiting.push_back(packet);
                packet = make_packet(2, v, model_regs.node ^ 7'b0000010, 3);
                queue_packet(packet);
                waiting.push_back(packet);
            end
            wait_cycles(20);
            foreach (waiting[i]) begin
                if (waiting[i].sent != waiting[i].length) begin
                    fail($sformatf("bench could not drive packet %0d before the swap", waiting[i].id));
                end
            end
            sender_hold[1] = 1;
            sender_hold[2] = 1;
            config_write(ADDR_PORT_ENABLE, 8'hF9);
            credit_hold[1] = 3'b000;
            credit_hold[2] = 3'b000;
            wait_port_idle(8'h06);
            foreach (waiting[i]) begin
                expect_delivered(waiting[i], "packet waiting for the other port of a swap");
            end
            link_dimension[1] = 2;
            link_dimension[2] = 1;
            config_write(ADDR_DIM_MAP + 8'd1, 8'h02);
            config_write(ADDR_DIM_MAP + 8'd2, 8'h01);
            config_write(ADDR_PORT_ENABLE, 8'hFF);
            sender_hold[1] = 0;
            sender_hold[2] = 0;
            traffic_random(8'h06, 35);
            wait_cycles(300);

            traffic_stop();
            wait_idle(3000);
            credit_delays(0, 0, 0, 0, 0, 0, 0, 0);
            idle_check(8'hFF);
        endtask

        // ---------------------------------------------------------------------
        // reset
        // ---------------------------------------------------------------------

        task automatic test_reset();
            int id;
            int sent_cycle;

            // registers away from their reset values, port 6 unused and
            // closed ahead of its CREDIT_LIMIT write
            config_write(ADDR_NODE_ID, 8'h11);
            config_write(ADDR_DIM_MAP + 8'd0, 8'h01);
            config_write(ADDR_DIM_MAP + 8'd1, 8'h00);
            config_write(ADDR_PORT_ENABLE, 8'hBF);
            config_write(ADDR_CREDIT + 8'd6, 8'h03);
            traffic_dims = 7'h3F;
            credit_delays(0, 2, 0, 1, 0, 3, 0, 1);
            traffic_random(8'hBF, 50);
            wait_cycles(200);

            // shortest pulse
            reset_router(1, 1);
            check_reset_values(1);
            traffic_random(8'hBF, 50);
            wait_cycles(200);

            // long pulse, traffic on again afterwards
            config_write(ADDR_NODE_ID, 8'h22);
            reset_router(6, 1);
            check_reset_values(1);
            traffic_random(8'hBF, 40);
            wait_cycles(200);
            traffic_stop();
            wait_idle(3000);
            credit_delays(0, 0, 0, 0, 0, 0, 0, 0);

            // credits held downstream over the shortest and a long pulse
            stale_credit_case(6, 1);
            stale_credit_case(3, 5);

            // A CREDIT_LIMIT write, or an enable write that reloads output 2
            // from CREDIT_LIMIT[2] = 3, is driven at a range of offsets ahead
            // of the shortest pulse. Reset values must win wherever the
            // access lands.
            for (int i = 0; i < 16; i++) begin
                config_write(ADDR_PORT_ENABLE, 8'hFA);
                config_write(ADDR_CREDIT + 8'd2, 8'h03);
                if (i < 8) begin
                    id = config_post(ADDR_CREDIT, 1, 8'h03);
                end else begin
                    id = config_post(ADDR_PORT_ENABLE, 1, 8'hFF);
                end
                config_wait_sent(id, sent_cycle);
                while (cycle < sent_cycle + i % 8) begin
                    @(tick);
                end
                reset_router(1, 0);
                config_check(ADDR_CREDIT, 8'(DEPTH));
                config_check(ADDR_CREDIT + 8'd2, 8'(DEPTH));
                config_check(ADDR_PORT_ENABLE, 8'hFF);
                credit_depth_case(2, $sformatf("after an access %0d cycles ahead of reset", i % 8));
            end
        endtask

        // Every VC of the output is left with credits held by its partner,
        // which come back on tx_credit inside the reset window. Afterwards
        // each VC must carry exactly DEPTH flits of a longer packet while the
        // partner holds its credits. A counted stale credit would also leave
        // an adaptive counter above CREDIT_LIMIT, so the adaptive heads must
        // still find their VCs allocatable.
        task automatic stale_credit_case(int out, int low);
            banff_packet prior [3];

            // credits held over the reset
            credit_hold[out] = 3'b111;
            for (int v = 0; v < 3; v++) begin
                prior[v] = make_packet(v, v, dest_for_output(out), (v == 0) ? DEPTH : 4 - v);
                prior[v].expect_port = out;
                prior[v].expect_vc   = v;
            end
            queue_packet(prior[0]);
            queue_packet(prior[1]);
            wait_cycles(15);
            queue_packet(prior[2]);
            wait_cycles(15);
            for (int v = 0; v < 3; v++) begin
                expect_delivered(prior[v], "packet whose credits are held over the reset");
            end
            reset_router(low, 0, out);
            credit_depth_case(out, "after a reset with stale credits");
        endtask

        // ---------------------------------------------------------------------
        // routing
        // ---------------------------------------------------------------------

        task automatic test_routing();
            banff_packet packet;
            banff_packet first;
            banff_packet second;
            banff_packet third;
            int          id;
            logic [6:0]  node;

            node = model_regs.node;

            // idle router, default map
            route_probe(0, 0, node ^ 7'b0010110, 1, 0, "escape head to three dimensions");
            route_probe(3, 1, node ^ 7'b0100100, 2, 1, "adaptive head, tie on credits");
            route_probe(4, 2, node ^ 7'b1000010, 1, 1, "adaptive head from VC 2");
            route_probe(5, 1, node, 7, 0, "head to this node, tie on VCs");
            route_probe(6, 0, node ^ 7'b1000000, 6, 0, "escape head back out of its own port");
            route_probe(7, 2, node ^ 7'b1110000, 4, 1, "local adaptive head");

            // remapped: ties go to the lowest dimension, not the lowest port
            id = config_post(ADDR_DIM_MAP + 8'd1, 1, 8'h06);
            id = config_post(ADDR_DIM_MAP + 8'd6, 1, 8'h01);
            id = config_post(ADDR_DIM_MAP + 8'd2, 1, 8'h00);
            id = config_post(ADDR_DIM_MAP + 8'd0, 1, 8'h02);
            config_wait_all();
            wait_idle(100);
            route_probe(1, 1, node ^ 7'b0000110, 6, 1, "remapped adaptive tie");
            route_probe(1, 0, node ^ 7'b0000101, 2, 0, "remapped escape head");
            route_probe(2, 2, node ^ 7'b1000000, 1, 1, "remapped dimension 6");
            id = config_post(ADDR_DIM_MAP + 8'd1, 1, 8'h01);
            id = config_post(ADDR_DIM_MAP + 8'd6, 1, 8'h06);
            id = config_post(ADDR_DIM_MAP + 8'd2, 1, 8'h02);
            id = config_post(ADDR_DIM_MAP + 8'd0, 1, 8'h00);
            config_wait_all();
            wait_idle(100);

            // a head to this node takes the allocatable VC with the most credits
            credit_hold[7] = 3'b001;
            packet = make_packet(0, 0, node, 2);
            packet.expect_port = 7;
            packet.expect_vc   = 0;
            queue_packet(packet);
            wait_cycles(20);
            expect_delivered(packet, "local packet on VC 0");
            packet = make_packet(3, 2, node, 1);
            packet.expect_port = 7;
            packet.expect_vc   = 1;
            queue_packet(packet);
            wait_cycles(20);
            expect_delivered(packet, "local head away from VC 0 with fewer credits");
            credit_hold[7] = 3'b000;
            wait_idle(200);

            // adaptive choice by the credits summed over the port's VCs
            credit_hold[1] = 3'b001;
            packet = make_packet(0, 0, node ^ 7'b0000010, 2);
            queue_packet(packet);
            wait_cycles(20);
            expect_delivered(packet, "escape packet to port 1");
            wait_cycles(5);
            packet = make_packet(5, 1, node ^ 7'b0000110, 1);
            packet.expect_port = 2;
            packet.expect_vc   = 1;
            queue_packet(packet);
            wait_cycles(20);
            expect_delivered(packet, "adaptive head away from port 1 with fewer credits");
            credit_hold[1] = 3'b000;
            wait_idle(200);
            credit_hold[2] = 3'b001;
            packet = make_packet(0, 0, node ^ 7'b0000100, 2);
            queue_packet(packet);
            wait_cycles(25);
            packet = make_packet(5, 2, node ^ 7'b0000110, 1);
            packet.expect_port = 1;
            packet.expect_vc   = 1;
            queue_packet(packet);
            wait_cycles(20);
            expect_delivered(packet, "adaptive head away from port 2 with fewer credits");
            credit_hold[2] = 3'b000;
            wait_idle(200);

            // adaptive VCs not handed on before their credits are back, then
            // the escape VC of the e-cube port
            credit_hold[4] = 3'b111;
            first = make_packet(0, 1, node ^ 7'b0010000, 1);
            first.expect_port = 4;
            first.expect_vc   = 1;
            queue_packet(first);
            wait_cycles(20);
            second = make_packet(1, 1, node ^ 7'b0010000, 1);
            second.expect_port = 4;
            second.expect_vc   = 2;
            queue_packet(second);
            wait_cycles(20);
            third = make_packet(2, 2, node ^ 7'b0010000, 1);
            third.expect_port = 4;
            third.expect_vc   = 0;
            queue_packet(third);
            wait_cycles(20);
            packet = make_packet(3, 1, node ^ 7'b0010000, 1);
            packet.expect_port = 4;
            packet.expect_vc   = 0;
            queue_packet(packet);
            wait_cycles(20);
            expect_delivered(first, "first adaptive head");
            expect_delivered(second, "second adaptive head");
            expect_delivered(third, "adaptive head falling back to VC 0");
            expect_delivered(packet, "second fallback head");
            credit_hold[4] = 3'b000;
            wait_idle(200);
            route_probe(0, 1, node ^ 7'b0010000, 4, 1, "adaptive VC free again");

            // owned adaptive VCs send a head to the escape VC as well
            first  = make_packet(0, 1, node ^ 7'b0001000, 3);
            second = make_packet(1, 2, node ^ 7'b0001000, 3);
            first.expect_port  = 3;
            first.expect_vc    = 1;
            second.expect_port = 3;
            second.expect_vc   = 2;
            queue_flits(first, 0, 0);
            queue_flits(second, 0, 0);
            wait_cycles(20);
            third = make_packet(2, 1, node ^ 7'b0001000, 2);
            third.expect_port = 3;
            third.expect_vc   = 0;
            queue_packet(third);
            wait_cycles(20);
            expect_delivered(third, "adaptive head with both adaptive VCs owned");
            queue_flits(first, 1, 2);
            queue_flits(second, 1, 2);
            wait_idle(200);

            // an escape packet stays on VC 0 of the e-cube port
            credit_hold[5] = 3'b001;
            packet = make_packet(0, 0, node ^ 7'b0100000, DEPTH);
            queue_packet(packet);
            wait_cycles(20);
            first = make_packet(2, 0, node ^ 7'b1100000, 1);
            first.expect_port = 5;
            first.expect_vc   = 0;
            queue_packet(first);
            wait_cycles(30);
            expect_waiting(first, "escape head with no credit on its VC");
            credit_hold[5] = 3'b000;
            wait_idle(200);

            // every output VC granted to each input VC that may ask for it
            for (int out = 0; out < 8; out++) begin
                for (int w = 0; w < 3; w++) begin
                    allocation_case(out, w, 1, "allocation matrix");
                end
            end

            // random multi-dimension traffic
            credit_delays(0, 1, 3, 0, 2, 0, 1, 0);
            traffic_random(8'hFF, 40);
            wait_cycles(600);
            traffic_stop();
            wait_idle(3000);
            credit_delays(0, 0, 0, 0, 0, 0, 0, 0);

            // cases of the reference model
            if (load_cases("route")) begin
                replay_route_cases();
            end
        endtask

        task automatic replay_route_cases();
            int          id;
            int          count;
            logic [63:0] word;
            banff_packet packet;

            count = 0;
            word  = case_words[0];
            while (count < $size(case_words) - 1 && !(&word) && !$isunknown(word)) begin
                if (model_regs.node != word[6:0]) begin
                    id = config_post(ADDR_NODE_ID, 1, 8'(word[6:0]));
                end
                for (int d = 0; d < 7; d++) begin
                    if (map_of(model_regs, d) != word[7 + 3*d +: 3]) begin
                        id = config_post(ADDR_DIM_MAP + 8'(d), 1, 8'(word[7 + 3*d +: 3]));
                    end
                end
                config_wait_all();
                wait_idle(100);
                packet = make_packet(int'(word[30:28]), int'(word[32:31]), word[39:33], 1);
                packet.expect_port = int'(word[42:40]);
                packet.expect_vc   = int'(word[44:43]);
                queue_packet(packet);
                wait_idle(200);
                expect_delivered(packet, $sformatf("route case %0d", count));
                count++;
                word = case_words[count];
            end
            $display("route cases: %0d replayed", count);
            reset_router(3, 0);
        endtask

        // ---------------------------------------------------------------------
        // starvation
        // ---------------------------------------------------------------------

        task automatic test_starvation();
            banff_packet open;
            banff_packet packet;
            logic [6:0]  node;

            // outputs starved of credits, then released
            traffic_random(8'hFF, 60);
            wait_cycles(100);
            credit_hold[2] = 3'b111;
            credit_hold[5] = 3'b111;
            credit_hold[7] = 3'b111;
            wait_cycles(200);
            credit_hold[2] = 3'b000;
            credit_hold[5] = 3'b000;
            credit_hold[7] = 3'b000;
            credit_hold[0] = 3'b010;
            credit_hold[4] = 3'b001;
            wait_cycles(100);
            credit_hold[0] = 3'b000;
            credit_hold[4] = 3'b000;
            wait_cycles(100);
            traffic_stop();
            wait_idle(3000);
            node = model_regs.node;

            // body and tail with no open packet
            packet = make_packet(1, 2, node ^ 7'h01, 1, 1);
            queue_flit(packet, 0, 0, 0);
            packet = make_packet(4, 0, node ^ 7'h02, 1, 1);
            queue_flit(packet, 0, 0, 1);
            wait_idle(200);

            // heads on an open VC, the open packet goes on
            open = make_packet(2, 1, node ^ 7'h08, 3);
            queue_flit(open, 0, 1, 0);
            packet = make_packet(2, 1, node ^ 7'h10, 1, 1);
            queue_flit(packet, 0, 1, 1);
            queue_flit(open, 1, 0, 0);
            packet = make_packet(2, 1, node ^ 7'h20, 1, 1);
            queue_flit(packet, 0, 1, 0);
            queue_flit(open, 2, 0, 1);
            wait_idle(200);
            expect_delivered(open, "packet with heads dropped inside it");

            // VC field 3 takes no credit
            packet = make_packet(5, 0, node ^ 7'h01, 1, 1);
            queue_raw(5, {packet.endpoint, packet.dest, 2'b11, 2'd3, 1'b1}, packet.tag, cycle + 1);
            packet = make_packet(7, 0, node, 1, 1);
            queue_raw(7, {packet.endpoint, packet.dest, 2'b11, 2'd3, 1'b1}, packet.tag, cycle + 2);
            queue_raw(7, {CONFIG_ENDPOINT, node, 2'b11, 2'd3, 1'b1}, -1, cycle + 3);
            wait_idle(200);

            // data packets on the configuration VC
            packet = make_packet(7, 0, node ^ 7'h01, 1, 1);
            queue_packet(packet);
            packet = make_packet(7, 0, node, 3, 1);
            queue_packet(packet);
            packet = make_packet(7, 0, node ^ 7'h04, 1, 1);
            packet.endpoint = CONFIG_ENDPOINT;
            queue_packet(packet);
            config_check(ADDR_NODE_ID, 8'(node));
            wait_idle(200);

            // body or tail with no open packet right behind a tail, then a packet
            for (int r = 0; r < 24; r++) begin
                if (r == 21) begin
                    continue;
                end
                packet = make_packet(r / 3, r % 3, dest_for_output((r / 3 + 1 + r % 3) % 8), 2);
                queue_packet(packet);
                packet = make_packet(r / 3, r % 3, node ^ 7'h01, 1, 1);
                queue_flit(packet, 0, 0, r % 2);
                packet = make_packet(r / 3, r % 3, dest_for_output((r / 3 + 4) % 8), 2);
                queue_packet(packet);
            end
            wait_idle(400);

            // round-robin bound on every adaptive output VC
            for (int out = 0; out < 7; out++) begin
                for (int w = 1; w < 3; w++) begin
                    allocation_case(out, w, 10, "fairness");
                end
            end

            // traffic again over the same VCs
            traffic_random(8'hFF, 40);
            wait_cycles(200);
            traffic_stop();
            wait_idle(3000);
            idle_check(8'hFF);
        endtask

        // ---------------------------------------------------------------------
        // enable
        // ---------------------------------------------------------------------

        task automatic test_enable();
            banff_packet first;
            banff_packet second;
            banff_packet third;
            banff_packet packet;
            logic [6:0]  node;
            int          id;
            int          sent_cycle;
            int          left;
            int          early;
            int          late;
            logic [7:0]  value;

            node = model_regs.node;

            // output 7 closed, configuration still answered
            config_write(ADDR_PORT_ENABLE, 8'h7F);
            first  = make_packet(0, 0, node, 2);
            second = make_packet(7, 1, node, 3);
            queue_packet(first);
            queue_packet(second);
            wait_cycles(10);
            config_check(ADDR_PORT_ENABLE, 8'h7F);
            config_check(ADDR_NODE_ID, 8'(node));
            wait_cycles(30);
            expect_waiting(first, "head to closed output 7");
            expect_waiting(second, "local head to closed output 7");
            config_write(ADDR_PORT_ENABLE, 8'h77);
            third = make_packet(3, 0, node, 1);
            queue_packet(third);
            wait_cycles(40);
            expect_waiting(third, "head to closed output 7 from a closed dimension port");
            config_write(ADDR_PORT_ENABLE, 8'hFF);
            wait_idle(300);

            // heads on a closed port take the new map
            config_write(ADDR_PORT_ENABLE, 8'hF7);
            first  = make_packet(0, 0, node ^ 7'b0001000, 2);
            second = make_packet(1, 1, node ^ 7'b0001000, 2);
            first.expect_port  = 5;
            first.expect_vc    = 0;
            second.expect_port = 5;
            second.expect_vc   = 1;
            queue_packet(first);
            queue_packet(second);
            wait_cycles(40);
            expect_waiting(first, "escape head to a closed port");
            expect_waiting(second, "adaptive head to a closed port");
            id = config_post(ADDR_DIM_MAP + 8'd5, 1, 8'h03);
            id = config_post(ADDR_DIM_MAP + 8'd3, 1, 8'h05);
            config_wait_all();
            wait_idle(300);
            id = config_post(ADDR_DIM_MAP + 8'd3, 1, 8'h03);
            id = config_post(ADDR_DIM_MAP + 8'd5, 1, 8'h05);
            config_wait_all();

            // closed dimension ports drain into each other
            config_write(ADDR_PORT_ENABLE, 8'hE7);
            first  = make_packet(3, 0, node ^ 7'b0010000, 2);
            second = make_packet(4, 1, node ^ 7'b0001000, 2);
            third  = make_packet(0, 0, node ^ 7'b0010000, 1);
            first.expect_port  = 4;
            second.expect_port = 3;
            queue_packet(first);
            queue_packet(second);
            queue_packet(third);
            wait_cycles(40);
            expect_delivered(first, "closed input 3 to closed port 4");
            expect_delivered(second, "closed input 4 to closed port 3");
            expect_waiting(third, "open input 0 to closed port 4");
            config_write(ADDR_PORT_ENABLE, 8'hFF);
            wait_idle(300);

            // every open dimension input holds an escape head for a closed
            // port until the port opens again
            for (int out = 0; out < 7; out++) begin
                banff_packet held [$];
                config_write(ADDR_PORT_ENABLE, 8'hFF & ~(8'h01 << out));
                for (int in = 0; in < 7; in++) begin
                    if (in == out) begin
                        continue;
                    end
                    packet = make_packet(in, 0, dest_for_output(out), 1);
                    packet.expect_port = out;
                    packet.expect_vc   = 0;
                    queue_packet(packet);
                    held.push_back(packet);
                end
                wait_cycles(40);
                foreach (held[i]) begin
                    expect_waiting(held[i], $sformatf("escape head from open input %0d to closed port %0d",
                                                      held[i].in_port, out));
                end
                config_write(ADDR_PORT_ENABLE, 8'hFF);
                wait_idle(300);
            end

            // an adaptive head of input 7 leaves through the open one of
            // its two profitable ports, the closed one ranking first
            for (int out = 0; out < 6; out++) begin
                config_write(ADDR_PORT_ENABLE, 8'hFF & ~(8'h01 << out));
                packet = make_packet(7, 1, dest_for_output(out) ^ dest_for_output(out + 1) ^ node, 1);
                packet.expect_port = out + 1;
                queue_packet(packet);
                wait_idle(300);
                expect_delivered(packet, $sformatf("adaptive head from input 7 beside closed port %0d", out));
                config_write(ADDR_PORT_ENABLE, 8'hFF);
                wait_idle(300);
            end

            // stuck local heads on VC 1 and VC 2 leave VC 0 free
            config_write(ADDR_PORT_ENABLE, 8'hEF);
            first  = make_packet(7, 1, node ^ 7'b0010000, 3);
            second = make_packet(7, 2, node ^ 7'b0010000, 3);
            queue_packet(first);
            queue_packet(second);
            wait_cycles(20);
            for (int i = 0; i < 5; i++) begin
                config_check(ADDR_DIM_MAP + 8'(i), 8'(i));
            end
            expect_waiting(first, "local head to a closed port");
            expect_waiting(second, "local head to a closed port");
            config_write(ADDR_PORT_ENABLE, 8'hFF);
            wait_idle(300);

            // CREDIT_LIMIT written on a closed port changes no counter, and
            // PORT_IDLE and the adaptive VCs keep to the loaded limit until
            // the enable. Input 5 is closed as well, so it may still use
            // output 6.
            config_write(ADDR_PORT_ENABLE, 8'h9F);
            config_write(ADDR_CREDIT + 8'd6, 8'h02);
            idle_check(8'hFF);
            route_probe(5, 1, node ^ 7'b1000000, 6, 1, "adaptive head while the written limit waits for the enable");
            credit_hold[6] = 3'b111;
            packet = make_packet(5, 0, node ^ 7'b1000000, DEPTH + 2);
            queue_packet(packet);
            wait_cycles(40);
            if (packet.received != DEPTH) begin
                fail($sformatf("%0d flits left on a VC with %0d credits", packet.received, DEPTH));
            end
            credit_hold[6] = 3'b000;
            wait_idle(300);

            // enable 0 to 1 reloads the counters from CREDIT_LIMIT
            config_write(ADDR_PORT_ENABLE, 8'hDF);
            idle_check(8'hFF);
            config_write(ADDR_PORT_ENABLE, 8'hFF);
            credit_hold[6] = 3'b111;
            packet = make_packet(0, 0, node ^ 7'b1000000, DEPTH + 2);
            queue_packet(packet);
            wait_cycles(40);
            if (packet.received != 2) begin
                fail($sformatf("%0d flits left on a VC reloaded with 2 credits", packet.received));
            end
            credit_hold[6] = 3'b000;
            wait_idle(300);
            route_probe(2, 1, node ^ 7'b1000000, 6, 1, "adaptive head with counter at the new limit");

            // back to DEPTH
            config_write(ADDR_PORT_ENABLE, 8'hBF);
            config_write(ADDR_CREDIT + 8'd6, 8'(DEPTH));
            config_write(ADDR_PORT_ENABLE, 8'hFF);
            credit_hold[6] = 3'b111;
            packet = make_packet(1, 0, node ^ 7'b1000000, DEPTH + 2);
            queue_packet(packet);
            wait_cycles(40);
            if (packet.received != DEPTH) begin
                fail($sformatf("%0d flits left on a VC reloaded with %0d credits", packet.received, DEPTH));
            end
            credit_hold[6] = 3'b000;
            wait_idle(300);
            idle_check(8'hFF);
            config_check(ADDR_PORT_ENABLE, 8'hFF);

            // credits of VC 0 of each dimension port, used by its own input
            for (int out = 0; out < 7; out++) begin
                credit_hold[out] = 3'b111;
                packet = make_packet(out, 0, dest_for_output(out), DEPTH + 2);
                packet.expect_port = out;
                packet.expect_vc   = 0;
                queue_packet(packet);
                wait_cycles(25);
                if (packet.received != DEPTH) begin
                    fail($sformatf("%0d flits left rx%0d for tx%0d VC 0 with %0d credits",
                                   packet.received, out, out, DEPTH));
                end
                credit_hold[out] = 3'b000;
                wait_idle(200);
            end

            // VCs 1 and 2 of output 7 from every input VC. The VCs below the
            // one under test keep a credit downstream, so heads choose it.
            for (int w = 1; w < 3; w++) begin
                credit_hold[7] = 3'b111;
                for (int u = 0; u < w; u++) begin
                    packet = make_packet(0, 1, node, 1);
                    packet.expect_port = 7;
                    packet.expect_vc   = u;
                    queue_packet(packet);
                    wait_delivered(packet, 30);
                end
                for (int r = 0; r < 24; r++) begin
                    if (r == 21) begin
                        continue;
                    end
                    packet = make_packet(r / 3, r % 3, node, DEPTH + 2);
                    packet.expect_port = 7;
                    packet.expect_vc   = w;
                    queue_packet(packet);
                    wait_cycles(25);
                    if (packet.received != DEPTH) begin
                        fail($sformatf("%0d flits left rx%0d VC %0d for tx7 VC %0d with %0d credits",
                                       packet.received, r / 3, r % 3, w, DEPTH));
                    end
                    credit_hold[7][w] = 1'b0;
                    wait_delivered(packet, 30);
                    wait_credits_back(7, w, 30);
                    credit_hold[7][w] = 1'b1;
                end
                credit_hold[7] = 3'b000;
                wait_idle(200);
            end

            // A reload of output 3 to CREDIT_LIMIT 0 while input 0 owns its
            // VC 0. The first body flit is driven at an offset that steps
            // across the reload, so in one pass it first asks for the switch
            // in the cycle right after it. Its partner holds every credit, so
            // no flit may leave after the reload.
            early = 0;
            late  = 0;
            for (int offset = 0; offset < 10; offset++) begin
                packet = make_packet(0, 0, node ^ 7'b0001000, 5);
                packet.expect_port = 3;
                packet.expect_vc   = 0;
                queue_flits(packet, 0, 0);
                wait_delivered(packet, 30);
                wait_credits_back(3, 0, 30);
                credit_hold[3] = 3'b001;
                config_write(ADDR_PORT_ENABLE, 8'hF7);
                config_write(ADDR_CREDIT + 8'd3, 8'h00);

                // body flit around the reload
                id = config_post(ADDR_PORT_ENABLE, 1, 8'hFF);
                config_wait_sent(id, sent_cycle);
                while (cycle < sent_cycle + offset) begin
                    @(tick);
                end
                queue_flits(packet, 1, 1);
                config_wait(id, value);
                wait_cycles(20);
                left = packet.received;
                if (left == 2) begin
                    early++;
                end else begin
                    late++;
                end

                // the rest of the packet waits on a zero counter
                queue_flits(packet, 2, 4);
                wait_cycles(30);
                if (packet.received != left) begin
                    fail($sformatf("tx3 VC 0 sent %0d flits after a reload to CREDIT_LIMIT 0 (body flit %0d cycles after the write)",
                                   packet.received - left, offset));
                end

                // Limit back to DEPTH and reload twice. A body flit sent ahead
                // of the first reload returns its credit on top of the new
                // count, and the second reload removes it.
                config_write(ADDR_PORT_ENABLE, 8'hF7);
                config_write(ADDR_CREDIT + 8'd3, 8'(DEPTH));
                config_write(ADDR_PORT_ENABLE, 8'hFF);
                wait_delivered(packet, 30);
                expect_delivered(packet, "packet released by a reload to DEPTH");
                credit_hold[3] = 3'b000;
                wait_idle(300);
                config_write(ADDR_PORT_ENABLE, 8'hF7);
                config_write(ADDR_PORT_ENABLE, 8'hFF);
            end
            $display("reload to CREDIT_LIMIT 0: body flit ahead of the reload in %0d passes, behind it in %0d",
                     early, late);
            if (early == 0 || late == 0) begin
                fail("body flit offsets do not step across the reload");
            end
            idle_check(8'hFF);
        endtask

        // ---------------------------------------------------------------------
        // limit
        // ---------------------------------------------------------------------

        // The response check compares the refused bit and the value with the
        // register model, which must agree with the test's intent.
        task automatic limit_write(int port, logic [7:0] data, bit refused, int response_vc = -1);
            int         id;
            logic [7:0] value;
            id = config_post(ADDR_CREDIT + 8'(port), 1, data);
            if (config_accesses[id].refused != refused) begin
                fail($sformatf("bench model %s the CREDIT_LIMIT[%0d] write", refused ? "takes" : "refuses",
                               port));
            end
            config_accesses[id].expect_vc = response_vc;
            config_wait(id, value);
        endtask

        function automatic int adaptive_heads(int out);
            return head_cycles[out][1].size() + head_cycles[out][2].size();
        endfunction

        // rst_n low for the given number of cycles, with a CREDIT_LIMIT write
        // driven in R+2, the first cycle in which the router takes a flit
        task automatic reset_with_limit_write(int low, int port, logic [7:0] data);
            int         release_cycle;
            int         id;
            logic [7:0] value;

            rst_drive = 1'b0;
            @(tick);
            traffic_stop();
            wait_cycles(low - 1);
            rst_drive     = 1'b1;
            release_cycle = cycle + 1;
            id = config_post(ADDR_CREDIT + 8'(port), 1, data);
            if (!config_accesses[id].refused) begin
                fail("bench model takes a CREDIT_LIMIT write in R+2");
            end
            while (cycle < release_cycle + 2) begin
                @(tick);
            end
            if (config_accesses[id].send_cycle != release_cycle + 2) begin
                fail($sformatf("bench drove the CREDIT_LIMIT write in cycle %0d, planned %0d",
                               config_accesses[id].send_cycle, release_cycle + 2));
            end
            config_wait(id, value);
            wait_idle(100);
            $display("limit: CREDIT_LIMIT[%0d] write in R+2, rst_n low for %0d cycles", port, low);
        endtask

        task automatic test_limit();
            test_limit_reset();
            test_limit_refused();
            test_limit_drain();
            test_limit_local();
            test_limit_remap();
        endtask

        // PORT_ENABLE resets to 0xFF, so a CREDIT_LIMIT write is refused from
        // the first flit that the router takes after a reset, also for a port
        // that was closed before it
        task automatic test_limit_reset();
            logic [6:0] node;

            // first access after the power-on reset
            limit_write(0, 8'h02, 1);

            // port 2 closed with a new limit, then a short and a long pulse
            for (int low = 1; low <= 4; low += 3) begin
                config_write(ADDR_PORT_ENABLE, 8'hF0);
                limit_write(2, 8'h03, 0);
                limit_write(7, 8'h03, 1);
                reset_with_limit_write(low, 2, 8'h03);
                config_check(ADDR_CREDIT + 8'd2, 8'(DEPTH));
                config_check(ADDR_PORT_ENABLE, 8'hFF);
                config_check(ADDR_PORT_IDLE, 8'hFF);
                credit_depth_case(2, "after a CREDIT_LIMIT write in R+2");
                node = model_regs.node;
                route_probe(0, 1, node ^ 7'b0000100, 2, 1, "adaptive head after a CREDIT_LIMIT write in R+2");
            end
        endtask

        // Output 4 has VC 1 at 2 of 5 credits when the write arrives. An
        // adaptive head meanwhile takes VC 2, which a changed limit would
        // close, and VC 1 is handed out again once its credits are back.
        task automatic test_limit_refused();
            banff_packet draining;
            banff_packet packet;
            logic [6:0]  node;
            int          heads_before [8];

            node = model_regs.node;

            // output 4 draining
            credit_hold[4] = 3'b010;
            draining = make_packet(0, 1, node ^ 7'b0010000, DEPTH - 2);
            draining.expect_port = 4;
            draining.expect_vc   = 1;
            queue_packet(draining);
            wait_delivered(draining, 40);
            expect_delivered(draining, "packet that holds tx4 VC 1");

            // refused, value unchanged, adaptive VCs still handed out
            limit_write(4, 8'h03, 1);
            config_check(ADDR_CREDIT + 8'd4, 8'(DEPTH));
            packet = make_packet(1, 2, node ^ 7'b0010000, 1);
            packet.expect_port = 4;
            packet.expect_vc   = 2;
            queue_packet(packet);
            wait_delivered(packet, 40);
            expect_delivered(packet, "adaptive head beside a refused CREDIT_LIMIT write");
            credit_hold[4] = 3'b000;
            wait_idle(300);
            idle_check(8'hFF);
            route_probe(2, 1, node ^ 7'b0010000, 4, 1, "adaptive head after a refused CREDIT_LIMIT write");

            // every output in mid-traffic, one write with the value it holds
            credit_delays(0, 1, 2, 0, 3, 0, 1, 2);
            traffic_random(8'hFF, 40);
            wait_cycles(100);
            for (int p = 0; p < 8; p++) begin
                limit_write(p, (p == 5) ? 8'(DEPTH) : 8'hF0 | 8'(p % 4 + 1), 1);
            end
            for (int p = 0; p < 8; p++) begin
                heads_before[p] = adaptive_heads(p);
            end
            wait_cycles(300);
            traffic_stop();
            wait_idle(3000);
            credit_delays(0, 0, 0, 0, 0, 0, 0, 0);
            for (int p = 0; p < 8; p++) begin
                if (adaptive_heads(p) == heads_before[p]) begin
                    fail($sformatf("no head left on an adaptive VC of tx%0d after the refused writes", p));
                end
                config_check(ADDR_CREDIT + 8'(p), 8'(DEPTH));
            end
            idle_check(8'hFF);
        endtask

        // Output 3 has VC 1 at 2 of 5 credits when the write is refused. The
        // enable bit is cleared and the limit written again before the port
        // has drained, which is taken. The returning credits take the
        // counters back to the loaded limit of 5, so PORT_IDLE[3] reads 1
        // once the port has drained, and the new limit of 4 takes effect at
        // the enable.
        task automatic test_limit_drain();
            banff_packet draining;
            logic [6:0]  node;

            node = model_regs.node;

            // output 3 draining
            credit_hold[3] = 3'b010;
            draining = make_packet(0, 1, node ^ 7'b0001000, DEPTH - 2);
            draining.expect_port = 3;
            draining.expect_vc   = 1;
            queue_packet(draining);
            wait_delivered(draining, 40);
            expect_delivered(draining, "packet that holds tx3 VC 1");

            // refused, then taken with the port closed but not drained
            limit_write(3, 8'h04, 1);
            config_write(ADDR_PORT_ENABLE, 8'hF7);
            limit_write(3, 8'h04, 0);
            credit_hold[3] = 3'b000;
            wait_idle(300);
            idle_check(8'hFF);
            repeat (2) begin
                wait_cycles(20);
                config_check(ADDR_PORT_IDLE, 8'hFF);
            end
            config_write(ADDR_PORT_ENABLE, 8'hFF);
            config_check(ADDR_PORT_IDLE, 8'hFF);

            // traffic at the new limit
            credit_depth_case(3, "at CREDIT_LIMIT 4", 4);
            route_probe(2, 1, node ^ 7'b0001000, 3, 1, "adaptive head at CREDIT_LIMIT 4");
            traffic_random(8'hFF, 35);
            wait_cycles(200);
            traffic_stop();
            wait_idle(3000);

            // back to DEPTH
            config_write(ADDR_PORT_ENABLE, 8'hF7);
            limit_write(3, 8'(DEPTH), 0);
            config_write(ADDR_PORT_ENABLE, 8'hFF);
            idle_check(8'hFF);
        endtask

        // CREDIT_LIMIT[7] follows the same rule. The responses use output 7
        // while it is closed, and its adaptive VCs keep to the loaded limit
        // until the enable, so a response takes VC 1 while VC 0 has a credit
        // held.
        task automatic test_limit_local();
            banff_packet packet;
            logic [6:0]  node;
            int          id;
            logic [7:0]  value;

            node = model_regs.node;

            // Refused with output 7 open. Two flits hold credits of VC 0, so
            // the response, which picks its VC in the cycles right after the
            // write, and the head after it must both take VC 1.
            limit_write(7, 8'h03, 1);
            config_check(ADDR_CREDIT + 8'd7, 8'(DEPTH));
            wait_idle(100);
            credit_hold[7] = 3'b001;
            packet = make_packet(0, 0, node, 2);
            packet.expect_port = 7;
            packet.expect_vc   = 0;
            queue_packet(packet);
            wait_delivered(packet, 30);
            limit_write(7, 8'h03, 1, 1);
            wait_credits_back(7, 1, 30);
            packet = make_packet(3, 2, node, 1);
            packet.expect_port = 7;
            packet.expect_vc   = 1;
            queue_packet(packet);
            wait_delivered(packet, 30);
            expect_delivered(packet, "local head after a refused CREDIT_LIMIT[7] write");
            credit_hold[7] = 3'b000;
            wait_idle(200);

            // taken with output 7 closed, responses on VC 1
            config_write(ADDR_PORT_ENABLE, 8'h7F);
            limit_write(7, 8'h03, 0);
            credit_hold[7] = 3'b001;
            for (int i = 0; i < 2; i++) begin
                id = config_post(ADDR_CREDIT + 8'd7, 0, 8'h00);
                config_accesses[id].expect_vc = 1;
                config_wait(id, value);
            end
            credit_hold[7] = 3'b000;
            wait_idle(200);
            idle_check(8'hFF);
            config_write(ADDR_PORT_ENABLE, 8'hFF);
            config_check(ADDR_PORT_IDLE, 8'hFF);
            wait_idle(100);

            // traffic at the new limit
            credit_depth_case(7, "at CREDIT_LIMIT[7] 3", 3);

            // back to DEPTH
            config_write(ADDR_PORT_ENABLE, 8'h7F);
            limit_write(7, 8'(DEPTH), 0);
            config_write(ADDR_PORT_ENABLE, 8'hFF);
            idle_check(8'hFF);
        endtask

        // Ports 1 and 2 swap in mid-traffic, and after the swap the far ends
        // hold 3 and 4 flits a VC. A first try at the new limits comes while
        // both ports are open and is refused, so adaptive traffic goes on
        // and the ports still drain. The limits are then written after the
        // wait for PORT_IDLE, beside DIM_MAP.
        task automatic test_limit_remap();
            int heads_before [3];

            // dimensions 0 to 5 in use, port 6 spare
            traffic_dims = 7'h3F;
            config_write(ADDR_PORT_ENABLE, 8'hBF);
            traffic_random(8'hBF, 35);
            credit_delays(1, 0, 2, 0, 1, 0, 0, 1);
            wait_cycles(200);

            // too early
            limit_write(1, 8'h03, 1);
            limit_write(2, 8'h04, 1);
            heads_before[1] = adaptive_heads(1);
            heads_before[2] = adaptive_heads(2);
            wait_cycles(150);
            for (int p = 1; p <= 2; p++) begin
                if (adaptive_heads(p) == heads_before[p]) begin
                    fail($sformatf("no head left on an adaptive VC of tx%0d after the refused write", p));
                end
            end

            // swap
            traffic_mode[1] = TRAFFIC_OFF;
            traffic_mode[2] = TRAFFIC_OFF;
            sender_hold[1]  = 1;
            sender_hold[2]  = 1;
            config_write(ADDR_PORT_ENABLE, 8'hB9);
            wait_port_idle(8'h06);
            link_dimension[1] = 2;
            link_dimension[2] = 1;
            config_write(ADDR_DIM_MAP + 8'd1, 8'h02);
            config_write(ADDR_DIM_MAP + 8'd2, 8'h01);
            limit_write(1, 8'h03, 0);
            limit_write(2, 8'h04, 0);
            config_write(ADDR_PORT_ENABLE, 8'hBF);
            sender_hold[1] = 0;
            sender_hold[2] = 0;
            traffic_random(8'h06, 35);
            wait_cycles(300);
            traffic_stop();
            wait_idle(3000);
            credit_delays(0, 0, 0, 0, 0, 0, 0, 0);
            credit_depth_case(1, "at CREDIT_LIMIT 3 after the swap", 3);
            credit_depth_case(2, "at CREDIT_LIMIT 4 after the swap", 4);

            // swapped back with the limits at DEPTH
            config_write(ADDR_PORT_ENABLE, 8'hB9);
            wait_port_idle(8'h06);
            link_dimension[1] = 1;
            link_dimension[2] = 2;
            config_write(ADDR_DIM_MAP + 8'd1, 8'h01);
            config_write(ADDR_DIM_MAP + 8'd2, 8'h02);
            limit_write(1, 8'(DEPTH), 0);
            limit_write(2, 8'(DEPTH), 0);
            config_write(ADDR_PORT_ENABLE, 8'hFF);
            traffic_dims = 7'h7F;
            config_check(ADDR_PORT_IDLE, 8'hFF);
        endtask

        // ---------------------------------------------------------------------
        // reload_outstanding
        // ---------------------------------------------------------------------

        // The fabric returns each credit of output 7 exactly 30 cycles after
        // its flit. With output 7 closed, PORT_IDLE is read 40 cycles after
        // each response until bit 7 reads 1, and the enable write follows in
        // the cycle after that response, so the reload lands while the
        // response still holds a credit. The same runs with CREDIT_LIMIT[7]
        // raised to 15 between the read and the enable. Afterwards the
        // fabric holds every credit, and a 15-flit packet must put exactly
        // CREDIT_LIMIT[7] flits on VC 0, which the partner checks against
        // its buffer as well. A reset between the two cases keeps a fault in
        // the first from hiding the second.
        task automatic test_reload_outstanding();
            reload_case(DEPTH);
            reset_router(3, 0);
            reload_case(15);
        endtask

        task automatic reload_case(int limit);
            banff_packet packet;
            banff_packet blockers [3];
            int          id;
            int          stop;
            int          read_id;
            int          reads;
            logic [7:0]  value;

            // steps 1 and 2 against the slow fabric
            credit_lag[7] = 30;
            config_write(ADDR_PORT_ENABLE, 8'h7F);
            reads = 0;
            do begin
                idle_read(40, 1, value, read_id);
                reads++;
            end while (value[7] !== 1'b1 && reads < 10);
            if (value[7] !== 1'b1) begin
                fail($sformatf("PORT_IDLE bit 7 still 0 after %0d reads 40 cycles apart (last %02h)", reads, value));
            end

            // steps 5 and 6 right behind the read that showed bit 7
            if (limit != DEPTH) begin
                config_post_after(1, 1, ADDR_CREDIT + 8'd7, 1, 8'(limit), id);
                config_wait(id, value);
            end
            config_post_after(1, 1, ADDR_PORT_ENABLE, 1, 8'hFF, id);
            config_wait(id, value);
            if (config_accesses[id].response_cycle >= config_accesses[read_id].response_cycle + 30) begin
                fail("bench: the PORT_ENABLE write was answered after the fabric returned the read's credit");
            end
            $display("reload_outstanding: read %0d answered in cycle %0d, its credit due in cycle %0d, enable write driven in cycle %0d",
                     reads, config_accesses[read_id].response_cycle, config_accesses[read_id].response_cycle + 30,
                     config_accesses[id].send_cycle);
            wait_idle(400);

            // Fabric holding every credit. VC 1 and VC 2 go to one-flit
            // packets behind the head, so the body must use VC 0 whatever
            // its counter holds.
            credit_hold[7] = 3'b111;
            packet = make_packet(0, 0, model_regs.node, 15);
            packet.expect_port = 7;
            packet.expect_vc   = 0;
            queue_flits(packet, 0, 0);
            stop = cycle + 40;
            while (packet.received == 0 && cycle < stop) begin
                @(tick);
            end
            for (int w = 1; w < 3; w++) begin
                blockers[w] = make_packet(3, 1, model_regs.node, 1);
                blockers[w].expect_port = 7;
                blockers[w].expect_vc   = w;
                queue_packet(blockers[w]);
                wait_delivered(blockers[w], 40);
            end
            queue_flits(packet, 1, 14);
            wait_cycles(80);
            $display("reload_outstanding: CREDIT_LIMIT[7] %0d, tx7 VC 0 took %0d flits with every credit held, the 15-flit packet %0d on VC %0d",
                     limit, occupancy[7][0], packet.received, packet.out_vc);
            if (occupancy[7][0] != limit) begin
                fail($sformatf("tx7 VC 0 took %0d flits with every credit held, expected CREDIT_LIMIT[7] = %0d",
                               occupancy[7][0], limit));
            end
            if (packet.received != limit) begin
                fail($sformatf("the 15-flit packet had %0d flits out with every credit held, expected %0d",
                               packet.received, limit));
            end
            credit_hold[7] = 3'b000;
            credit_lag[7]  = 0;
            wait_idle(400);
            expect_delivered(packet, "packet after a reload with a credit outstanding");
            for (int w = 1; w < 3; w++) begin
                expect_delivered(blockers[w], $sformatf("local packet for tx7 VC %0d after the reload", w));
            end

            // limit back to DEPTH
            if (limit != DEPTH) begin
                config_write(ADDR_PORT_ENABLE, 8'h7F);
                wait_port_idle(8'h80);
                limit_write(7, 8'(DEPTH), 0);
                config_write(ADDR_PORT_ENABLE, 8'hFF);
                wait_idle(200);
            end
        endtask

        // ---------------------------------------------------------------------
        // remap_late
        // ---------------------------------------------------------------------

        // Ports 1 and 2 swap in an idle router. In the cycle after a read of
        // PORT_IDLE that shows both ports idle, the far end of link 1 drives
        // one more packet, which leaves through the disabled output 2. The
        // next read must show both ports busy, although the packet has gone
        // and its credits are back by then. In a second swap a late packet
        // crosses input 1 to the enabled port 0, and the next read must show
        // ports 0 and 1 busy. Each swap ends with the confirming round.
        task automatic test_remap_late();
            banff_packet late;
            int          id;
            int          reads;
            logic [7:0]  value;

            // first swap, late packet for the other port of the pair
            config_write(ADDR_PORT_ENABLE, 8'hF9);
            idle_read(1, 0, value, id);
            if (value !== 8'hFF) begin
                fail($sformatf("PORT_IDLE reads %02h in an idle router after step 1, expected FF", value));
            end
            late = make_packet(1, 0, dest_for_output(2), 1);
            late.expect_port = 2;
            late.expect_vc   = 0;
            late_packet_read(late, value);
            if (value !== 8'hF9) begin
                fail($sformatf("PORT_IDLE read after a late packet from rx1 to tx2 reads %02h, expected F9 (bits 1 and 2 at 0)",
                               value));
            end
            swap_finish(1, 2);
            traffic_random(8'hFF, 30);
            wait_cycles(200);
            traffic_stop();
            wait_idle(3000);

            // second swap, late packet to an enabled port
            config_write(ADDR_PORT_ENABLE, 8'hF9);
            reads = 0;
            do begin
                idle_read(4, 0, value, id);
                reads++;
            end while (value !== 8'hFF && reads < 10);
            if (value !== 8'hFF) begin
                fail($sformatf("PORT_IDLE reads %02h in a drained router after step 1, expected FF", value));
            end
            late = make_packet(1, 0, dest_for_output(0), 1);
            late.expect_port = 0;
            late.expect_vc   = 0;
            late_packet_read(late, value);
            if (value !== 8'hFC) begin
                fail($sformatf("PORT_IDLE read after a late packet from rx1 to tx0 reads %02h, expected FC (bits 0 and 1 at 0)",
                               value));
            end
            swap_finish(1, 2);
            traffic_random(8'hFF, 30);
            wait_cycles(200);
            traffic_stop();
            wait_idle(3000);
        endtask

        // A late packet driven in the cycle after the response to the last
        // access, which must be a PORT_IDLE read. Once the packet has left and
        // its credits are back on both sides, the next read follows.
        task automatic late_packet_read(banff_packet packet, output logic [7:0] value);
            int read_response;
            int id;
            read_response = config_accesses[access_count - 1].response_cycle;
            queue_packet(packet);
            wait_delivered(packet, 60);
            expect_delivered(packet, "late packet");
            if (packet.send_cycle != read_response + 1) begin
                fail($sformatf("bench drove the late packet in cycle %0d, planned %0d", packet.send_cycle,
                               read_response + 1));
            end
            wait_input_empty(8'(1 << packet.in_port), 60);
            if (packet.out_port >= 0) begin
                wait_credits_back(packet.out_port, packet.out_vc, 60);
            end
            idle_read(1, 0, value, id);
            $display("remap_late: packet driven on rx%0d in cycle %0d, on tx%0d in cycle %0d, next PORT_IDLE read driven in cycle %0d reads %02h",
                     packet.in_port, packet.send_cycle, packet.out_port, packet.out_cycle,
                     config_accesses[id].send_cycle, value);
        endtask

        // Steps 2 to 6 of a swap of two ports whose enable bits are clear.
        // From the response to the confirming read until the enable write is
        // driven, neither link may carry a flit or a credit from the router.
        task automatic swap_finish(int port_a, int port_b);
            int         confirm;
            int         id;
            int         sent_cycle;
            int         dimension_a;
            int         dimension_b;
            logic [7:0] mask;
            logic [7:0] value;

            mask = 8'(1 << port_a) | 8'(1 << port_b);
            remap_wait_idle(mask, confirm);
            quiet_links = mask;

            dimension_a = dimension_of_port(model_regs, port_a);
            dimension_b = dimension_of_port(model_regs, port_b);
            link_dimension[port_a] = dimension_b;
            link_dimension[port_b] = dimension_a;
            config_write(ADDR_DIM_MAP + 8'(dimension_a), 8'(port_b));
            config_write(ADDR_DIM_MAP + 8'(dimension_b), 8'(port_a));

            id = config_post(ADDR_PORT_ENABLE, 1, 8'hFF);
            config_wait_sent(id, sent_cycle);
            quiet_links = '0;
            config_wait(id, value);
            $display("remap: links %0d and %0d quiet from cycle %0d to the enable write in cycle %0d",
                     port_a, port_b, config_accesses[confirm].response_cycle, sent_cycle);
        endtask

        // ---------------------------------------------------------------------
        // idle_local
        // ---------------------------------------------------------------------

        // The fabric returns each credit of output 7 exactly 30 cycles after
        // its flit. In an idle router with output 7 closed, 40 reads of
        // PORT_IDLE follow each other, each driven in the cycle after the
        // response to the one before. The responses' own credits are not
        // waited for, so every read shows every port idle. With output 7
        // open again, a packet to this node must keep bit 7 at 0 while its
        // credits are out and no longer once they are back.
        task automatic test_idle_local();
            banff_packet packet;
            int          id;
            int          first;
            int          ones;
            int          wrong;
            int          busy;
            int          credited;
            logic [7:0]  value;
            logic [7:0]  wrong_value;

            // idle router
            credit_lag[7] = 30;
            config_write(ADDR_PORT_ENABLE, 8'h7F);
            first = -1;
            ones  = 0;
            wrong = 0;
            for (int read = 1; read <= 40; read++) begin
                idle_read(1, 1, value, id);
                if (value[7] === 1'b1) begin
                    ones++;
                    if (first < 0) begin
                        first = read;
                    end
                end
                if (value !== 8'hFF) begin
                    wrong++;
                    wrong_value = value;
                end
            end
            $display("idle_local: bit 7 read 1 in %0d of 40 reads, first at read %0d", ones, first);
            if (wrong != 0) begin
                fail($sformatf("%0d of 40 PORT_IDLE reads in an idle router with output 7 closed differ from FF, the last reads %02h",
                               wrong, wrong_value));
            end
            wait_idle(400);
            config_write(ADDR_PORT_ENABLE, 8'hFF);

            // a packet to this node, reads right behind each other
            packet = make_packet(0, 1, model_regs.node, 3);
            packet.expect_port = 7;
            queue_packet(packet);
            wait_delivered(packet, 40);
            busy     = 0;
            credited = -1;
            for (int read = 1; read <= 40 && credited < 0; read++) begin
                idle_read(1, read > 1, value, id);
                if (config_accesses[id].response_cycle <= packet.tail_cycle + 30) begin
                    if (value[7] === 1'b0) begin
                        busy++;
                    end
                end else if (config_accesses[id].send_cycle > packet.tail_cycle + 30) begin
                    credited = read;
                    if (value[7] !== 1'b1) begin
                        fail($sformatf("PORT_IDLE read driven in cycle %0d, after the packet's last credit in cycle %0d, reads %02h with bit 7 at 0",
                                       config_accesses[id].send_cycle, packet.tail_cycle + 30, value));
                    end
                end
            end
            $display("idle_local: packet to this node, bit 7 read 0 in %0d reads answered before its last credit, read %0d after it reads %02h",
                     busy, credited, value);
            if (busy == 0) begin
                fail("PORT_IDLE bit 7 read 1 in every read answered while the packet's credits were out");
            end
            if (credited < 0) begin
                fail("no PORT_IDLE read was driven after the packet's last credit");
            end
            credit_lag[7] = 0;
            wait_idle(400);
        endtask

        // ---------------------------------------------------------------------
        // head_behind_tail
        // ---------------------------------------------------------------------

        // A head right behind a tail on VC 0 of input 0 asks for the output
        // VC that the tail leaves: VC 0 of output 2, and VC 0 of output 7
        // while VC 1 and VC 2 of output 7 each have a credit held by the
        // fabric and are not allocatable. Without other contention the head
        // is on tx six cycles after it was driven or two cycles after the
        // tail, whichever is later. Behind a four-flit packet the output VC
        // has a credit left for the head only at DEPTH 4 or more, so at a
        // lower DEPTH only the one-flit packets run.
        task automatic test_head_behind_tail();
            int lengths [$];
            int worst;

            lengths.push_back(1);
            if (DEPTH >= 4) begin
                lengths.push_back(4);
            end
            worst = 0;
            foreach (lengths[i]) begin
                head_behind_tail_case(2, lengths[i], worst);
                head_behind_tail_case(7, lengths[i], worst);
            end
            $display("head_behind_tail: worst head latency %0d cycles", worst);
            if (worst > 7) begin
                fail($sformatf("head latency %0d cycles exceeds 7", worst));
            end
        endtask

        task automatic head_behind_tail_case(int out, int length, inout int worst);
            banff_packet first;
            banff_packet second;
            banff_packet blocker;
            int          expected;
            logic [6:0]  dest;

            dest = dest_for_output(out);

            // VC 1 and VC 2 of output 7 each with a credit held downstream
            if (out == 7) begin
                credit_hold[7] = 3'b111;
                for (int w = 0; w < 3; w++) begin
                    blocker = make_packet(3, 1, dest, 1);
                    blocker.expect_port = 7;
                    blocker.expect_vc   = w;
                    queue_packet(blocker);
                    wait_delivered(blocker, 40);
                    expect_delivered(blocker, $sformatf("flit that holds tx7 VC %0d", w));
                end
                credit_hold[7] = 3'b110;
                wait_credits_back(7, 0, 40);
            end

            // two packets back to back on rx0 VC 0
            first  = make_packet(0, 0, dest, length);
            second = make_packet(0, 0, dest, 1);
            first.expect_port  = out;
            first.expect_vc    = 0;
            second.expect_port = out;
            second.expect_vc   = 0;
            queue_packet(first);
            queue_packet(second);
            wait_delivered(second, 80);
            expect_delivered(first, "packet ahead of the head");
            expect_delivered(second, "head behind the tail");
            if (length == 1 && second.send_cycle != first.send_cycle + 1) begin
                fail($sformatf("bench drove the second packet in cycle %0d, planned %0d", second.send_cycle,
                               first.send_cycle + 1));
            end

            expected = first.tail_cycle + 2;
            if (second.send_cycle + 6 > expected) begin
                expected = second.send_cycle + 6;
            end
            $display("head_behind_tail: tx%0d VC 0, %0d-flit packet driven in cycle %0d with its tail on tx in cycle %0d, head driven in cycle %0d on tx in cycle %0d (latency %0d, %0d after the tail)",
                     out, length, first.send_cycle, first.tail_cycle, second.send_cycle, second.out_cycle,
                     second.out_cycle - second.send_cycle, second.out_cycle - first.tail_cycle);
            if (first.out_cycle - first.send_cycle != 6) begin
                fail($sformatf("head into an idle tx%0d VC 0 took %0d cycles, expected 6", out,
                               first.out_cycle - first.send_cycle));
            end
            if (second.out_cycle != expected) begin
                fail($sformatf("head behind a tail that leaves tx%0d VC 0 on tx in cycle %0d, %0d after the tail and %0d after it was driven, expected cycle %0d",
                               out, second.out_cycle, second.out_cycle - first.tail_cycle,
                               second.out_cycle - second.send_cycle, expected));
            end
            if (first.out_cycle - first.send_cycle > worst) begin
                worst = first.out_cycle - first.send_cycle;
            end
            if (second.out_cycle - second.send_cycle > worst) begin
                worst = second.out_cycle - second.send_cycle;
            end

            credit_hold[7] = 3'b000;
            wait_idle(300);
        endtask

        // ---------------------------------------------------------------------
        // head_behind_two_tails
        // ---------------------------------------------------------------------

        // A one-flit packet to tx3 and a one-flit head to tx2 go back to back
        // on one VC of an input, and input 4 sends a one-flit packet on VC 0
        // to tx2 in the same cycle as the first, so both tails are switch
        // allocated in one cycle. The adaptive VCs of tx2 each have a credit
        // held downstream, which leaves the head tx2 VC 0. It asks for that
        // VC in the cycle after the tails, in which VC allocation finds it
        // released, so it is on tx two cycles after the two tails, as a head
        // behind a tail alone.
        task automatic test_head_behind_two_tails();
            int inputs [2];

            inputs = '{1, 6};
            foreach (inputs[i]) begin
                for (int v = 0; v < 3; v++) begin
                    two_tails_case(inputs[i], v);
                end
            end
        endtask

        task automatic two_tails_case(int port, int vc);
            banff_packet blocker;
            banff_packet first;
            banff_packet head;
            banff_packet owner;
            int          expected;

            // VC 1 and VC 2 of tx2 each with a credit held downstream
            credit_hold[2] = 3'b110;
            for (int w = 1; w < 3; w++) begin
                blocker = make_packet(5, 1, dest_for_output(2), 1);
                blocker.expect_port = 2;
                blocker.expect_vc   = w;
                queue_packet(blocker);
                wait_delivered(blocker, 40);
                expect_delivered(blocker, $sformatf("flit that holds tx2 VC %0d", w));
            end
            wait_credits_back(2, 0, 40);

            first = make_packet(port, vc, dest_for_output(3), 1);
            head  = make_packet(port, vc, dest_for_output(2), 1);
            owner = make_packet(4, 0, dest_for_output(2), 1);
            first.expect_port = 3;
            head.expect_port  = 2;
            head.expect_vc    = 0;
            owner.expect_port = 2;
            owner.expect_vc   = 0;
            queue_packet(first);
            queue_packet(head);
            queue_packet(owner);
            wait_delivered(head, 80);
            expect_delivered(first, "packet ahead of the head");
            expect_delivered(owner, "packet that owns tx2 VC 0");
            expect_delivered(head, "head behind the two tails");
            if (owner.send_cycle != first.send_cycle || head.send_cycle != first.send_cycle + 1) begin
                fail($sformatf("bench drove rx%0d in cycles %0d and %0d and rx4 in cycle %0d, planned %0d, %0d and %0d",
                               port, first.send_cycle, head.send_cycle, owner.send_cycle, first.send_cycle,
                               first.send_cycle + 1, first.send_cycle));
            end
            if (first.tail_cycle != owner.tail_cycle) begin
                fail($sformatf("tails on tx3 in cycle %0d and tx2 in cycle %0d, planned in one cycle",
                               first.tail_cycle, owner.tail_cycle));
            end

            expected = first.tail_cycle + 2;
            $display("head_behind_two_tails: rx%0d VC %0d, tails on tx3 and tx2 in cycle %0d, head driven in cycle %0d on tx2 in cycle %0d (%0d after the tails)",
                     port, vc, first.tail_cycle, head.send_cycle, head.out_cycle,
                     head.out_cycle - first.tail_cycle);
            if (head.out_cycle != expected) begin
                fail($sformatf("head on rx%0d VC %0d behind a tail, waiting for tx2 VC 0 of another tail in the same cycle, on tx2 in cycle %0d, expected cycle %0d",
                               port, vc, head.out_cycle, expected));
            end

            credit_hold[2] = 3'b000;
            wait_idle(300);
        endtask

        // ---------------------------------------------------------------------
        // vc0_fairness
        // ---------------------------------------------------------------------

        // Input 4 streams packets on VC 0 back to back into VC 0 of one
        // output, and 40 cycles later input 6 drives a one-flit head on VC 0
        // for the same output VC. Each head of input 4 stands right behind
        // the tail that leaves that VC. At output 7 the adaptive VCs each
        // keep a credit held downstream, so VC 0 is the only VC there. The
        // head of input 6 must be granted within 25 grants of the output VC
        // (interface, section 4.3). Then every input VC asks for VC 0 of
        // each output at once, a few of them with streams.
        task automatic test_vc0_fairness();
            int lengths [2];

            lengths = '{4, 1};
            foreach (lengths[i]) begin
                vc0_stream_case(3, lengths[i]);
                vc0_stream_case(7, lengths[i]);
            end
            for (int out = 0; out < 8; out++) begin
                allocation_case(out, 0, 10, "escape fairness");
            end
        endtask

        task automatic vc0_stream_case(int out, int length);
            banff_packet blocker;
            banff_packet stream [$];
            banff_packet late;
            logic [6:0]  dest;
            int          start;
            int          ahead;
            int          stop;

            dest = dest_for_output(out);

            // VC 1 and VC 2 of output 7 each with a credit held downstream
            if (out == 7) begin
                credit_hold[7] = 3'b111;
                for (int w = 0; w < 3; w++) begin
                    blocker = make_packet(3, 1, dest, 1);
                    blocker.expect_port = 7;
                    blocker.expect_vc   = w;
                    queue_packet(blocker);
                    wait_delivered(blocker, 40);
                    expect_delivered(blocker, $sformatf("vc0_fairness: flit that holds tx7 VC %0d", w));
                end
                credit_hold[7] = 3'b110;
                wait_credits_back(7, 0, 40);
            end

            start = cycle;
            for (int k = 0; k < 80; k++) begin
                stream.push_back(make_packet(4, 0, dest, length));
                stream[k].expect_port = out;
                stream[k].expect_vc   = 0;
                queue_packet(stream[k]);
            end
            while (cycle < start + 40) begin
                @(tick);
            end
            late = make_packet(6, 0, dest, 1);
            late.expect_port = out;
            late.expect_vc   = 0;
            queue_packet(late);

            stop = cycle + 80 * length * 12 + 200;
            while (!(all_delivered(stream) && late.received == late.length) && cycle < stop) begin
                @(tick);
            end
            foreach (stream[k]) begin
                expect_delivered(stream[k], $sformatf("vc0_fairness: packet %0d of the stream to tx%0d", k, out));
            end
            expect_delivered(late, $sformatf("vc0_fairness: head of input 6 to tx%0d", out));

            ahead = 0;
            foreach (stream[k]) begin
                if (stream[k].out_cycle > late.send_cycle && late.out_cycle >= 0
                    && stream[k].out_cycle < late.out_cycle) begin
                    ahead++;
                end
            end
            $display("vc0_fairness: tx%0d VC 0, %0d-flit stream from cycle %0d, head of input 6 driven in cycle %0d on tx in cycle %0d, %0d grants of the stream while it waited",
                     out, length, start, late.send_cycle, late.out_cycle, ahead);
            if (ahead > 25) begin
                fail($sformatf("vc0_fairness: head of input 6 waited %0d grants of tx%0d VC 0 behind a %0d-flit stream of input 4",
                               ahead, out, length));
            end

            credit_hold[7] = 3'b000;
            wait_idle(400);
        endtask

        // ---------------------------------------------------------------------
        // repairs
        // ---------------------------------------------------------------------

        // reload_outstanding, remap_late, idle_local, head_behind_tail,
        // head_behind_two_tails and vc0_fairness in one simulation. Each after the first
        // starts behind a reset as long as the power-on one, with the
        // partners' settings, the random state and the packet and access
        // numbers of a run of its own, so it drives the same flits in the
        // same cycles after the release.
        task automatic test_repairs();
            // A queue, because with a fixed array of five names the release
            // of Verilator in use aborts on a double free after the first
            // part
            string names [$];
            int    errors_before;

            names = '{"reload_outstanding", "remap_late", "idle_local", "head_behind_tail",
                      "head_behind_two_tails", "vc0_fairness"};
            foreach (names[i]) begin
                if (i > 0) begin
                    reset_settings();
                    reset_router(RESET_RELEASE_CYCLE, 0);
                end
                seed_run(names[i]);
                errors_before = errors;
                $display("repairs: %s starts in cycle %0d", names[i], cycle);
                run_test(names[i]);
                $display("repairs: %s finished in cycle %0d with %0d errors", names[i], cycle,
                         errors - errors_before);
            end
        endtask

        // =====================================================================
        // Run
        // =====================================================================

        // Partner settings and traffic as at time zero
        function automatic void reset_settings();
            for (int p = 0; p < 8; p++) begin
                pins.rx_flit[p]   = '0;
                pins.rx_sb[p]     = '0;
                pins.tx_credit[p] = '0;
                traffic_mode[p]   = TRAFFIC_OFF;
                traffic_rate[p]   = 0;
                traffic_vcs[p]    = (p == 7) ? 3'b110 : 3'b111;
                link_dimension[p] = (p == 7) ? -1 : p;
                credit_hold[p]    = '0;
                credit_delay[p]   = 0;
                credit_lag[p]     = 0;
                sender_hold[p]    = 0;
                virus_output[p]   = 0;
                virus_base[p]     = '0;
                virus_phase[p]    = 0;
                for (int v = 0; v < 4; v++) begin
                    head_cycles[p][v].delete();
                end
            end
            length_min     = 1;
            length_max     = 6;
            traffic_dims   = 7'h7F;
            quiet_links    = '0;
            idle_responses = 0;
        endfunction

        // Random state, packet and access numbers of a run with this name
        function automatic void seed_run(string name);
            random_state = 32'h2545_F491 ^ 32'(seed * 32'h9E37_79B9);
            for (int i = 0; i < name.len(); i++) begin
                random_state = random_state * 33 + 32'(name[i]);
            end
            if (random_state == 0) begin
                random_state = 32'h1;
            end
            packet_count = 0;
            tag_next     = 0;
            access_count = 0;
        endfunction

        task automatic run_test(string name);
            case (name)
                "smoke":                 test_smoke();
                "latency":               test_latency();
                "uniform":               test_uniform();
                "power_virus":           test_power_virus();
                "config":                test_config();
                "remap":                 test_remap();
                "reset":                 test_reset();
                "routing":               test_routing();
                "starvation":            test_starvation();
                "enable":                test_enable();
                "limit":                 test_limit();
                "limit_reset":           test_limit_reset();
                "limit_refused":         test_limit_refused();
                "limit_drain":           test_limit_drain();
                "limit_local":           test_limit_local();
                "limit_remap":           test_limit_remap();
                "reload_outstanding":    test_reload_outstanding();
                "remap_late":            test_remap_late();
                "idle_local":            test_idle_local();
                "head_behind_tail":      test_head_behind_tail();
                "head_behind_two_tails": test_head_behind_two_tails();
                "vc0_fairness":          test_vc0_fairness();
                default:                 fail($sformatf("unknown test %s", name));
            endcase
            finish_checks();
        endtask

        task automatic run();
            real period_ns;

            if (!$value$plusargs("period_ns=%f", period_ns)) begin
                period_ns = 0.8;
            end
            reset_settings();
            void'($value$plusargs("test=%s", test_name));
            void'($value$plusargs("seed=%d", seed));
            cases_required = $test$plusargs("cases=1");
            trace          = $test$plusargs("trace");
            seed_run(test_name);
            reset_partners();
            $display("banff_tb: test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);

            // power-on reset
            while (cycle < RESET_RELEASE_CYCLE - 1) begin
                @(tick);
            end
            rst_drive = 1'b1;
            while (cycle < RESET_RELEASE_CYCLE + 2) begin
                @(tick);
            end

            if (test_name == "repairs") begin
                test_repairs();
            end else begin
                run_test(test_name);
            end
            finish_run();
        endtask
    endclass

endpackage

// =============================================================================
// Testbench top
// =============================================================================

module banff_tb;

    import banff_tb_pkg::*;

    real          period_ns = 0.8;
    logic         clk       = 1'b0;
    logic         scan_clk  = 1'b0;
    logic         test_mode = 1'b0;
    logic         scan_en   = 1'b0;
    logic [33:0]  scan_in   = '0;
    logic [33:0]  scan_out;
    banff_bench   bench;

    banff_tb_pins pins ();

    // The router takes its rx flits from this copy, not from the interface.
    // Logic fed only by members written through the virtual interface is
    // never re-evaluated in the Verilator build, and the tile as Yosys reads
    // it keeps such logic ahead of its rx registers.
    logic [511:0] rx_flit [8] = '{default: '0};

    // =========================================================================
    // Clocks
    // =========================================================================

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.8;
        end
        forever begin
            #(period_ns / 2.0) clk = ~clk;
        end
    end

    initial begin
        forever begin
            #2.5 scan_clk = ~scan_clk;
        end
    end

    // =========================================================================
    // Router
    // =========================================================================

    banff_rtr dut (
        .clk        (clk),
        .scan_clk   (scan_clk),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .rst_n      (pins.rst_n),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .rx0_flit   (rx_flit[0]),
        .rx0_sb     (pins.rx_sb[0]),
        .rx0_credit (pins.rx_credit[0]),
        .tx0_flit   (pins.tx_flit[0]),
        .tx0_sb     (pins.tx_sb[0]),
        .tx0_credit (pins.tx_credit[0]),
        .rx1_flit   (rx_flit[1]),
        .rx1_sb     (pins.rx_sb[1]),
        .rx1_credit (pins.rx_credit[1]),
        .tx1_flit   (pins.tx_flit[1]),
        .tx1_sb     (pins.tx_sb[1]),
        .tx1_credit (pins.tx_credit[1]),
        .rx2_flit   (rx_flit[2]),
        .rx2_sb     (pins.rx_sb[2]),
        .rx2_credit (pins.rx_credit[2]),
        .tx2_flit   (pins.tx_flit[2]),
        .tx2_sb     (pins.tx_sb[2]),
        .tx2_credit (pins.tx_credit[2]),
        .rx3_flit   (rx_flit[3]),
        .rx3_sb     (pins.rx_sb[3]),
        .rx3_credit (pins.rx_credit[3]),
        .tx3_flit   (pins.tx_flit[3]),
        .tx3_sb     (pins.tx_sb[3]),
        .tx3_credit (pins.tx_credit[3]),
        .rx4_flit   (rx_flit[4]),
        .rx4_sb     (pins.rx_sb[4]),
        .rx4_credit (pins.rx_credit[4]),
        .tx4_flit   (pins.tx_flit[4]),
        .tx4_sb     (pins.tx_sb[4]),
        .tx4_credit (pins.tx_credit[4]),
        .rx5_flit   (rx_flit[5]),
        .rx5_sb     (pins.rx_sb[5]),
        .rx5_credit (pins.rx_credit[5]),
        .tx5_flit   (pins.tx_flit[5]),
        .tx5_sb     (pins.tx_sb[5]),
        .tx5_credit (pins.tx_credit[5]),
        .rx6_flit   (rx_flit[6]),
        .rx6_sb     (pins.rx_sb[6]),
        .rx6_credit (pins.rx_credit[6]),
        .tx6_flit   (pins.tx_flit[6]),
        .tx6_sb     (pins.tx_sb[6]),
        .tx6_credit (pins.tx_credit[6]),
        .rx7_flit   (rx_flit[7]),
        .rx7_sb     (pins.rx_sb[7]),
        .rx7_credit (pins.rx_credit[7]),
        .tx7_flit   (pins.tx_flit[7]),
        .tx7_sb     (pins.tx_sb[7]),
        .tx7_credit (pins.tx_credit[7])
    );

    // =========================================================================
    // Partners and tests
    // =========================================================================

    // Every action of the partners happens at the falling edge, in the
    // middle of the cycle that the interface numbers, so the bench never
    // races the router's own edge.
    always @(negedge clk) begin
        if (bench != null) begin
            bench.step();
            rx_flit = pins.rx_flit;
            -> bench.tick;
        end
    end

    initial begin
        pins.rst_n = 1'b0;
        bench = new(pins);
        bench.run();
    end

endmodule
