// =============================================================================
// banff_tile_tb.sv
// Self-checking testbench of the slice tile
// =============================================================================

`timescale 1ns/1ps

module banff_tile_tb;

    localparam int DEPTH           = 5;
    localparam int ENTRIES         = 3 * DEPTH;
    localparam int ERRORS_PRINTED  = 20;
    localparam int WATCHDOG_CYCLES = 4000;
    localparam int RANDOM_CYCLES   = 400;

    // Chains of the stitched tile, each non-inverting from scan_in to scan_out
    localparam int CHAINS      = 4;
    localparam int CHAIN_FLOPS = 2464;
    localparam int SHIFT_BITS  = 64;

    // The router's power-virus window, in which every input of every tile is
    // written and every output loaded in each cycle
    localparam int    VIRUS_WINDOW_CYCLES = 2000;
    localparam int    TRACE_WORDS         = 4096;
    localparam string VIRUS_TRACE         = "tests/tile_virus/banff_tile_virus.hex";

    real          period_ns = 0.8;
    logic         clk       = 1'b0;
    logic         scan_en   = 1'b0;
    logic [3:0]   scan_in   = '0;
    logic [3:0]   scan_out;
    logic [511:0] rx_flit   = '0;
    logic [511:0] tx_flit;
    logic [39:0]  wr_ctrl   = '0;
    logic [31:0]  rd_ctrl   = '0;
    logic [39:0]  xbar_ctrl = '0;
    logic [7:0]   cfg_req;
    logic [7:0]   cfg_rsp   = '0;

    int cycle          = 0;
    int errors         = 0;
    int checked_slices = 0;
    int checked_bytes  = 0;
    int zero_reads     = 0;
    int high_sources   = 0;
    bit pins_judged    = 1;

    // =========================================================================
    // Clock and tile
    // =========================================================================

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.8;
        end
        forever begin
            #(period_ns / 2.0) clk = ~clk;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    banff_tile dut (
        .clk       (clk),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .rx_flit   (rx_flit),
        .tx_flit   (tx_flit),
        .wr_ctrl   (wr_ctrl),
        .rd_ctrl   (rd_ctrl),
        .xbar_ctrl (xbar_ctrl),
        .cfg_req   (cfg_req),
        .cfg_rsp   (cfg_rsp)
    );

    // =========================================================================
    // Plan of the next cycle
    // =========================================================================

    bit         write_valid  [8];
    logic [3:0] write_entry  [8];
    logic [3:0] read_entry   [8];
    bit         output_valid [8];
    logic [3:0] output_source[8];
    logic [7:0] response;
    bit         scan_open;
    logic [3:0] scan_bits;
    bit         repeat_rx;

    // Replayed rx slices
    bit          planned_rx;
    logic [63:0] rx_plan [8];

    int unsigned random_state = 32'h2545_F491;

    function automatic int unsigned random32();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(random32() % limit);
    endfunction

    function automatic logic [63:0] random_slice();
        return {random32(), random32()};
    endfunction

    // Index bits are random while valid is 0, which must write and send nothing
    function automatic void clear_plan();
        for (int p = 0; p < 8; p++) begin
            write_valid[p]   = 0;
            write_entry[p]   = 4'(random_below(16));
            read_entry[p]    = 4'(random_below(ENTRIES));
            output_valid[p]  = 0;
            output_source[p] = 4'(random_below(16));
        end
        response   = 8'(random32());
        scan_open  = 0;
        scan_bits  = '0;
        repeat_rx  = 0;
        planned_rx = 0;
    endfunction

    // =========================================================================
    // Scoreboard
    // =========================================================================

    // Slots are taken by cycle number modulo 4, which covers the two cycles
    // from rx to a write and from a read to tx.
    logic [63:0] rx_sent      [4][8];
    logic [63:0] entry_data   [8][ENTRIES];
    bit          entry_known  [8][ENTRIES];
    bit          pending_valid[8];
    int          pending_entry[8];
    logic [63:0] pending_data [8];
    logic [63:0] expect_tx    [4][8];
    bit          expect_known [4][8];
    logic [7:0]  expect_cfg   [4];
    bit          expect_cfg_known[4];
    logic [63:0] selected_data [8];
    bit          selected_known[8];
    logic [3:0]  scan_seen;

    function automatic void fail(string text);
        errors++;
        if (errors <= ERRORS_PRINTED) begin
            $display("ERROR cycle %0d: %s", cycle, text);
        end
    endfunction

    function automatic void reset_scoreboard();
        for (int p = 0; p < 8; p++) begin
            pending_valid[p] = 0;
            for (int e = 0; e < ENTRIES; e++) begin
                entry_known[p][e] = 0;
            end
            for (int slot = 0; slot < 4; slot++) begin
                rx_sent[slot][p]      = '0;
                expect_known[slot][p] = 0;
            end
        end
        for (int slot = 0; slot < 4; slot++) begin
            expect_cfg_known[slot] = 0;
        end
    endfunction

    // What input p drives to the crossbar one cycle after its read is driven
    function automatic bit read_known(int p, logic [3:0] index, output logic [63:0] data);
        if (index >= 4'(ENTRIES)) begin
            data = '0;
            return 1;
        end
        data = entry_data[p][index];
        return entry_known[p][index];
    endfunction

    function automatic void check_pins(int now);
        int slot = now % 4;

        if (!pins_judged) begin
            return;
        end

        for (int q = 0; q < 8; q++) begin
            if (expect_known[slot][q]) begin
                checked_slices++;
                if (tx_flit[64*q +: 64] !== expect_tx[slot][q]) begin
                    fail($sformatf("tx slice %0d is %h, expected %h", q, tx_flit[64*q +: 64],
                                   expect_tx[slot][q]));
                end
            end
        end

        if (expect_cfg_known[slot]) begin
            checked_bytes++;
            if (cfg_req !== expect_cfg[slot]) begin
                fail($sformatf("cfg_req is %h, expected %h", cfg_req, expect_cfg[slot]));
            end
        end
    endfunction

    // =========================================================================
    // One cycle
    // =========================================================================

    // Everything is driven at the falling edge, in the middle of the cycle
    // that the interface numbers. A write driven in cycle n stores the flit
    // driven in cycle n-2 and is seen by reads driven from cycle n+1, whose
    // data leaves on tx and cfg_req in cycle n+2.
    task automatic step();
        int          now;
        int          target;
        int          prior;
        logic [63:0] read_data [8];
        bit          read_valid[8];
        logic [63:0] slice;

        @(negedge clk);
        now       = cycle;
        target    = (now + 2) % 4;
        prior     = (now + 1) % 4;
        scan_seen = scan_out;
        check_pins(now);

        for (int p = 0; p < 8; p++) begin
            if (pending_valid[p]) begin
                entry_data[p][pending_entry[p]]  = pending_data[p];
                entry_known[p][pending_entry[p]] = 1;
            end
        end

        // A high scan_en opens every clock gate, so every entry takes the
        // flit in input stage 3 at the edge that ends this cycle, as the
        // writes driven in the last cycle do.
        if (scan_open) begin
            for (int p = 0; p < 8; p++) begin
                for (int e = 0; e < ENTRIES; e++) begin
                    entry_data[p][e]  = rx_sent[(now + 1) % 4][p];
                    entry_known[p][e] = 1;
                end
            end
        end

        for (int p = 0; p < 8; p++) begin
            read_valid[p] = read_known(p, read_entry[p], read_data[p]);
            if (read_entry[p] >= 4'(ENTRIES)) begin
                zero_reads++;
            end
        end

        // The output gates see scan_en at once but xbar_ctrl a cycle late,
        // so a high scan_en loads every output with the source selected in
        // the cycle before, as if that cycle's valid bit had been 1.
        if (scan_open) begin
            for (int q = 0; q < 8; q++) begin
                expect_tx[prior][q]    = selected_data[q];
                expect_known[prior][q] = selected_known[q];
            end
        end

        // Crossbar and output registers
        for (int q = 0; q < 8; q++) begin
            if (output_source[q] < 4'd8) begin
                selected_data[q]  = read_data[output_source[q]];
                selected_known[q] = read_valid[output_source[q]];
            end else begin
                selected_data[q]  = (output_source[q] == 4'd8) ? {56'd0, response} : '0;
                selected_known[q] = 1;
            end
            if (!output_valid[q]) begin
                expect_tx[target][q]    = expect_tx[prior][q];
                expect_known[target][q] = expect_known[prior][q];
            end else if (output_source[q] < 4'd8) begin
                expect_tx[target][q]    = read_data[output_source[q]];
                expect_known[target][q] = read_valid[output_source[q]];
            end else if (output_source[q] == 4'd8) begin
                expect_tx[target][q]    = {56'd0, response};
                expect_known[target][q] = 1;
            end else begin
                expect_tx[target][q]    = '0;
                expect_known[target][q] = 1;
                high_sources++;
            end
        end

        expect_cfg[target]       = read_data[7][7:0];
        expect_cfg_known[target] = read_valid[7];

        // Writes of this cycle
        for (int p = 0; p < 8; p++) begin
            pending_valid[p] = write_valid[p];
            pending_entry[p] = int'(write_entry[p]);
            pending_data[p]  = rx_sent[(now + 2) % 4][p];
        end

        // Pins
        for (int p = 0; p < 8; p++) begin
            if (planned_rx) begin
                slice = rx_plan[p];
            end else if (repeat_rx) begin
                slice = rx_sent[(now + 3) % 4][p];
            end else begin
                slice = random_slice();
            end

            rx_sent[now % 4][p]   = slice;
            rx_flit[64*p +: 64]   = slice;
            wr_ctrl[5*p +: 5]     = {write_valid[p], write_entry[p]};
            rd_ctrl[4*p +: 4]     = read_entry[p];
            xbar_ctrl[5*p +: 5]   = {output_valid[p], output_source[p]};
        end
        cfg_rsp = response;
        scan_en = scan_open;
        scan_in = scan_bits;
    endtask

    // =========================================================================
    // Phases
    // =========================================================================

    task automatic idle(int cycles);
        for (int i = 0; i < cycles; i++) begin
            clear_plan();
            step();
        end
    endtask

    task automatic fill_entries();
        for (int i = 0; i < ENTRIES; i++) begin
            clear_plan();
            for (int p = 0; p < 8; p++) begin
                write_valid[p] = 1;
                write_entry[p] = 4'((i + p) % ENTRIES);
            end
            step();
        end
    endtask

    // Every entry of every input, each input turning through the outputs
    task automatic read_back();
        for (int i = 0; i < ENTRIES; i++) begin
            clear_plan();
            for (int p = 0; p < 8; p++) begin
                read_entry[p]    = 4'((i + 2 * p) % ENTRIES);
                output_valid[p]  = 1;
                output_source[p] = 4'((p + i) % 8);
            end
            step();
        end
    endtask

    // Each output first takes data from an entry, then zero from index 15
    task automatic read_index_15();
        for (int i = 0; i < 8; i++) begin
            clear_plan();
            for (int p = 0; p < 8; p++) begin
                read_entry[p]    = 4'(random_below(ENTRIES));
                output_valid[p]  = 1;
                output_source[p] = 4'((p + i) % 8);
            end
            step();

            clear_plan();
            for (int p = 0; p < 8; p++) begin
                read_entry[p]    = ((p + i) % 2 == 0) ? 4'd15 : 4'(random_below(ENTRIES));
                output_valid[p]  = 1;
                output_source[p] = 4'((p + i) % 8);
            end
            step();
        end
    endtask

    // Sources 9 to 15 on every output, each after a cycle of real data
    task automatic high_source_sweep();
        for (int i = 0; i < 7; i++) begin
            clear_plan();
            for (int p = 0; p < 8; p++) begin
                read_entry[p]    = 4'(random_below(ENTRIES));
                output_valid[p]  = 1;
                output_source[p] = 4'((p + i) % 8);
            end
            step();

            clear_plan();
            for (int p = 0; p < 8; p++) begin
                read_entry[p]    = 4'(random_below(ENTRIES));
                output_valid[p]  = 1;
                output_source[p] = 4'(9 + (p + i) % 7);
            end
            step();
        end
    endtask

    // Responses through source 8, and input 7's low byte on cfg_req
    task automatic config_path();
        for (int i = 0; i < 2 * ENTRIES; i++) begin
            clear_plan();
            read_entry[7] = (i % 5 == 4) ? 4'd15 : 4'(i % ENTRIES);
            for (int p = 0; p < 8; p++) begin
                output_valid[p]  = (p == 7) || (i % 3 == 0);
                output_source[p] = (p == 7 || i % 2 == 0) ? 4'd8 : 4'(p);
            end
            step();
        end
    endtask

    // Outputs whose valid is 0 must hold the last flit they took
    task automatic hold_outputs();
        for (int i = 0; i < 6; i++) begin
            clear_plan();
            for (int p = 0; p < 8; p++) begin
                write_valid[p]   = 1;
                write_entry[p]   = 4'(random_below(ENTRIES));
                output_valid[p]  = (i == 0);
                output_source[p] = 4'(7 - p);
            end
            step();
        end
    endtask

    // One cycle of scan_en with no write and no valid output, after the
    // same flits have filled the input stages, then every entry read back.
    // The outputs are cleared first and then select an entry of their own
    // input, so that each output gate must open for its slice to change.
    task automatic open_gates();
        clear_plan();
        for (int p = 0; p < 8; p++) begin
            output_valid[p]  = 1;
            output_source[p] = 4'd15;
        end
        step();
        for (int i = 0; i < 4; i++) begin
            clear_plan();
            repeat_rx = 1;
            for (int p = 0; p < 8; p++) begin
                output_source[p] = 4'(p);
            end
            step();
        end
        clear_plan();
        repeat_rx = 1;
        scan_open = 1;
        for (int p = 0; p < 8; p++) begin
            output_source[p] = 4'(p);
        end
        step();
        idle(1);
        read_back();
    endtask

    // A read and a write of one entry driven in the same cycle: the read
    // returns the entry's old slice and a read in the next cycle the new one.
    // Every entry of every input, each input to its own output.
    task automatic same_cycle_access();
        fill_entries();
        for (int i = 0; i < ENTRIES; i++) begin
            clear_plan();
            for (int p = 0; p < 8; p++) begin
                write_valid[p]   = 1;
                write_entry[p]   = 4'((i + p) % ENTRIES);
                read_entry[p]    = write_entry[p];
                output_valid[p]  = 1;
                output_source[p] = 4'(p);
            end
            step();

            clear_plan();
            for (int p = 0; p < 8; p++) begin
                read_entry[p]    = 4'((i + p) % ENTRIES);
                output_valid[p]  = 1;
                output_source[p] = 4'(p);
            end
            step();
        end
    endtask

    task automatic random_traffic(int cycles);
        for (int i = 0; i < cycles; i++) begin
            clear_plan();
            for (int p = 0; p < 8; p++) begin
                write_valid[p]   = random_below(2) == 1;
                write_entry[p]   = 4'(random_below(ENTRIES));
                read_entry[p]    = (random_below(8) == 0) ? 4'd15 : 4'(random_below(ENTRIES));
                output_valid[p]  = random_below(4) != 0;
                output_source[p] = 4'(random_below(16));
            end
            step();
        end
    endtask

    // =========================================================================
    // Scan shift
    // =========================================================================

    bit chains_stitched;

    // Each chain takes a pattern of its own with scan_en held high. A
    // stitched tile returns every pattern on scan_out after CHAIN_FLOPS
    // cycles, and the RTL, whose chains are stitched only after placement,
    // holds scan_out at 0 throughout. No other pin is judged meanwhile.
    task automatic shift_chains();
        logic [SHIFT_BITS-1:0] pattern [CHAINS];
        bit                    returned[CHAINS];
        bit                    quiet = 1;
        int                    index;

        for (int c = 0; c < CHAINS; c++) begin
            pattern[c]    = random_slice();
            pattern[c][0] = 1'b1;
            returned[c]   = 1;
        end

        pins_judged = 0;
        for (int i = 0; i < CHAIN_FLOPS + SHIFT_BITS; i++) begin
            clear_plan();
            scan_open = 1;
            for (int c = 0; c < CHAINS; c++) begin
                scan_bits[c] = (i < SHIFT_BITS) ? pattern[c][i] : 1'b0;
            end
            step();

            quiet = quiet && (scan_seen == '0);
            index = i - CHAIN_FLOPS;
            for (int c = 0; c < CHAINS; c++) begin
                if (index >= 0 && scan_seen[c] !== pattern[c][index]) begin
                    returned[c] = 0;
                end
            end
        end
        pins_judged = 1;

        chains_stitched = 1;
        for (int c = 0; c < CHAINS; c++) begin
            chains_stitched = chains_stitched && returned[c];
        end

        if (chains_stitched) begin
            $display("scan_enable: %0d bits returned on every chain after %0d flops",
                     SHIFT_BITS, CHAIN_FLOPS);
        end else if (quiet) begin
            $display("scan_enable: scan_out held at 0, so every clock gate must open instead");
        end else begin
            for (int c = 0; c < CHAINS; c++) begin
                if (!returned[c]) begin
                    fail($sformatf("chain %0d returned neither its pattern after %0d flops nor 0",
                                   c, CHAIN_FLOPS));
                end
            end
        end
    endtask

    // =========================================================================
    // Power virus
    // =========================================================================

    // u_tile0's pins in the router's power-virus run, one word a cycle from
    // its first cycle on: rx slice codes (0 zero, 1 base, 2 complement),
    // cfg_rsp, xbar_ctrl, rd_ctrl and wr_ctrl. A word of all ones ends the
    // list. Each port complements its own random base slice, as the router's
    // partners complement their flits.
    logic [135:0] virus_trace [TRACE_WORDS];

    task automatic power_virus();
        logic [63:0]  base [8];
        logic [135:0] word;
        logic [1:0]   code;
        int           cycles     = 0;
        int           full       = 0;
        bit           every_port;

        for (int i = 0; i < TRACE_WORDS; i++) begin
            virus_trace[i] = '1;
        end
        $readmemh(VIRUS_TRACE, virus_trace);
        for (int p = 0; p < 8; p++) begin
            base[p] = random_slice();
        end

        while (cycles < TRACE_WORDS && virus_trace[cycles] !== '1) begin
            word = virus_trace[cycles];
            clear_plan();
            planned_rx = 1;
            response   = word[119:112];
            every_port = 1;
            for (int p = 0; p < 8; p++) begin
                write_valid[p]   = word[5*p+4];
                write_entry[p]   = word[5*p +: 4];
                read_entry[p]    = word[40 + 4*p +: 4];
                output_valid[p]  = word[72 + 5*p + 4];
                output_source[p] = word[72 + 5*p +: 4];
                code             = word[120 + 2*p +: 2];
                case (code)
                    2'd0:    rx_plan[p] = '0;
                    2'd1:    rx_plan[p] = base[p];
                    2'd2:    rx_plan[p] = ~base[p];
                    default: fail($sformatf("trace word %0d holds rx code %0d", cycles, code));
                endcase
                every_port = every_port && write_valid[p] && output_valid[p];
            end
            full += every_port;
            step();
            cycles++;
        end

        // The last word is held for the two cycles that its reads take to tx
        step();
        step();

        $display("power_virus: every input written and every output loaded in %0d of %0d cycles",
                 full, cycles);
        if (full < VIRUS_WINDOW_CYCLES) begin
            fail($sformatf("%0d full cycles in the trace, fewer than the window's %0d",
                           full, VIRUS_WINDOW_CYCLES));
        end
    endtask

    // =========================================================================
    // Run
    // =========================================================================

    task automatic finish_run();
        if (errors > ERRORS_PRINTED) begin
            $display("%0d more errors not shown", errors - ERRORS_PRINTED);
        end
        $display("banff_tile_tb: %0d tx slices and %0d cfg_req bytes checked",
                 checked_slices, checked_bytes);
        $display("banff_tile_tb: %0d reads of index 15 and %0d sources above 8 driven",
                 zero_reads, high_sources);
        $display("banff_tile_tb: finished in cycle %0d with %0d errors", cycle, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // The tile has no reset, so nothing is judged until the control
    // registers and input stages hold driven values.
    task automatic directed();
        idle(4);
        fill_entries();
        read_back();
        read_index_15();
        high_source_sweep();
        config_path();
        hold_outputs();
        same_cycle_access();
        random_traffic(RANDOM_CYCLES);
        idle(3);

        if (checked_slices == 0 || zero_reads == 0 || high_sources == 0) begin
            fail("the run checked no slice, no read of index 15 or no source above 8");
        end
    endtask

    // A stitched tile shifts while scan_en is high, so its entries are read
    // back after the shift. Before stitching every clock gate opens instead,
    // and every entry and output is checked for the flit that it took.
    task automatic scan_enable();
        idle(4);
        shift_chains();
        reset_scoreboard();
        idle(4);
        fill_entries();
        if (chains_stitched) begin
            read_back();
        end else begin
            open_gates();
        end
        idle(3);
    endtask

    initial begin
        int    seed;
        string test_name;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "directed";
        end
        random_state = random_state ^ 32'(seed * 32'h9E37_79B9);
        if (random_state == 0) begin
            random_state = 32'h1;
        end
        reset_scoreboard();
        $display("banff_tile_tb: test %s, seed %0d", test_name, seed);

        case (test_name)
            "directed":    directed();
            "scan_enable": scan_enable();
            "power_virus": power_virus();
            default:       fail($sformatf("unknown test %s", test_name));
        endcase
        if (checked_slices == 0) begin
            fail("the run checked no slice");
        end
        finish_run();
    end

    initial begin
        wait (cycle > WATCHDOG_CYCLES);
        fail("watchdog: the run did not finish");
        finish_run();
    end

endmodule
