// ----------------------------------------------------------------------------
// banff_xprop_tb.sv
// Four-state reset test of the router's control outputs
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module banff_xprop_tb #(
    parameter int DEPTH = 4
);

    localparam int      PORTS        = 8;
    localparam realtime HALF_PERIOD  = 0.4ns;
    localparam int      RESET_CYCLES = 8;
    localparam int      RUN_CYCLES   = 80;
    localparam int      REPORT_MAX   = 8;
    localparam int      PACKETS      = 9;

    localparam logic [11:0] CONFIG_ENDPOINT = 12'hFFF;

    logic         clk       = 1'b0;
    logic         scan_clk  = 1'b0;
    logic         test_mode = 1'b0;
    logic         scan_en   = 1'b0;
    logic         rst_n;
    logic [33:0]  scan_in   = '0;
    logic [33:0]  scan_out;

    logic [511:0] rx_flit   [PORTS];
    logic [23:0]  rx_sb     [PORTS];
    logic [2:0]   rx_credit [PORTS];
    logic [511:0] tx_flit   [PORTS];
    logic [23:0]  tx_sb     [PORTS];
    logic [2:0]   tx_credit [PORTS];

    banff_rtr #(
        .DEPTH (DEPTH)
    ) dut (
        .clk        (clk),
        .scan_clk   (scan_clk),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .rst_n      (rst_n),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .rx0_flit   (rx_flit[0]),   .rx0_sb (rx_sb[0]), .rx0_credit (rx_credit[0]),
        .tx0_flit   (tx_flit[0]),   .tx0_sb (tx_sb[0]), .tx0_credit (tx_credit[0]),
        .rx1_flit   (rx_flit[1]),   .rx1_sb (rx_sb[1]), .rx1_credit (rx_credit[1]),
        .tx1_flit   (tx_flit[1]),   .tx1_sb (tx_sb[1]), .tx1_credit (tx_credit[1]),
        .rx2_flit   (rx_flit[2]),   .rx2_sb (rx_sb[2]), .rx2_credit (rx_credit[2]),
        .tx2_flit   (tx_flit[2]),   .tx2_sb (tx_sb[2]), .tx2_credit (tx_credit[2]),
        .rx3_flit   (rx_flit[3]),   .rx3_sb (rx_sb[3]), .rx3_credit (rx_credit[3]),
        .tx3_flit   (tx_flit[3]),   .tx3_sb (tx_sb[3]), .tx3_credit (tx_credit[3]),
        .rx4_flit   (rx_flit[4]),   .rx4_sb (rx_sb[4]), .rx4_credit (rx_credit[4]),
        .tx4_flit   (tx_flit[4]),   .tx4_sb (tx_sb[4]), .tx4_credit (tx_credit[4]),
        .rx5_flit   (rx_flit[5]),   .rx5_sb (rx_sb[5]), .rx5_credit (rx_credit[5]),
        .tx5_flit   (tx_flit[5]),   .tx5_sb (tx_sb[5]), .tx5_credit (tx_credit[5]),
        .rx6_flit   (rx_flit[6]),   .rx6_sb (rx_sb[6]), .rx6_credit (rx_credit[6]),
        .tx6_flit   (tx_flit[6]),   .tx6_sb (tx_sb[6]), .tx6_credit (tx_credit[6]),
        .rx7_flit   (rx_flit[7]),   .rx7_sb (rx_sb[7]), .rx7_credit (rx_credit[7]),
        .tx7_flit   (tx_flit[7]),   .tx7_sb (tx_sb[7]), .tx7_credit (tx_credit[7])
    );

    always #(HALF_PERIOD) clk = ~clk;

    // ========================================================================
    // Packets
    // ========================================================================

    // Single-flit packet on one VC, with every flit bit unknown
    function automatic logic [23:0] single_flit(logic [1:0] vc, logic [6:0] node,
                                                logic [11:0] endpoint);
        return {endpoint, node, 1'b1, 1'b1, vc, 1'b1};
    endfunction

    // Node 0 is this router and DIM_MAP is the identity after reset, so node
    // 1 << q leaves on output q and node 0 on output 7.
    function automatic logic [6:0] node_for_output(int output_port);
        return (output_port < 7) ? 7'(1 << output_port) : 7'h00;
    endfunction

    // Configuration read of NODE_ID. Only bytes 0 to 2 of the word are read,
    // so all other flit bits stay unknown.
    function automatic logic [511:0] read_request(logic [7:0] address);
        logic [511:0] flit;
        flit = 'x;
        flit[7:0] = address;
        flit[64 +: 8] = 8'h00;
        flit[128 +: 8] = 8'h00;
        return flit;
    endfunction

    // ========================================================================
    // Checks
    // ========================================================================

    int cycle;
    int unknowns;
    int active_in_reset;
    int flits_out;
    int credits_in;
    bit skip_reset;

    task automatic check_outputs();
        for (int port = 0; port < PORTS; port++) begin
            if ($isunknown(tx_sb[port]) || $isunknown(rx_credit[port])) begin
                unknowns++;
                if (unknowns <= REPORT_MAX) begin
                    $display("cycle %0d port %0d: tx_sb %h rx_credit %b", cycle, port,
                             tx_sb[port], rx_credit[port]);
                end
            end else if (cycle <= RESET_CYCLES + 1) begin
                if (tx_sb[port] != '0 || rx_credit[port] != '0) begin
                    active_in_reset++;
                    $display("cycle %0d port %0d: active in reset, tx_sb %h rx_credit %b",
                             cycle, port, tx_sb[port], rx_credit[port]);
                end
            end else begin
                flits_out += int'(tx_sb[port][0]);
                credits_in += $countones(rx_credit[port]);
            end
        end
    endtask

    // ========================================================================
    // Stimulus
    // ========================================================================

    // Inputs change at the falling edge. rst_n is low from cycle 0 (A) to
    // cycle RESET_CYCLES - 1 and high from cycle RESET_CYCLES (R) on.
    logic [2:0] credit_due [PORTS];

    initial begin
        skip_reset = $test$plusargs("skip_reset");
        unknowns = 0;
        active_in_reset = 0;
        flits_out = 0;
        credits_in = 0;

        rst_n = skip_reset;
        for (int port = 0; port < PORTS; port++) begin
            rx_flit[port] = 'x;
            rx_sb[port] = '0;
            tx_credit[port] = '0;
            credit_due[port] = '0;
        end

        for (cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
            if (cycle > 0) begin
                @(negedge clk);
            end
            if (cycle >= 2) begin
                check_outputs();
            end

            // Partner credits, one cycle after each flit
            for (int port = 0; port < PORTS; port++) begin
                tx_credit[port] = credit_due[port];
                credit_due[port] = (tx_sb[port][0] === 1'b1) ? 3'(1 << tx_sb[port][2:1]) : '0;
            end

            if (cycle == RESET_CYCLES) begin
                rst_n = 1'b1;
            end

            for (int port = 0; port < PORTS; port++) begin
                rx_flit[port] = 'x;
                rx_sb[port] = '0;
            end
            if (cycle == RESET_CYCLES + 2) begin
                for (int port = 0; port < 7; port++) begin
                    rx_sb[port] = single_flit(2'd0, node_for_output((port + 1) % PORTS), 12'h000);
                end
                rx_sb[7] = single_flit(2'd1, node_for_output(0), 12'h000);
            end
            if (cycle == RESET_CYCLES + 3) begin
                rx_flit[7] = read_request(8'h00);
                rx_sb[7] = single_flit(2'd0, 7'h00, CONFIG_ENDPOINT);
            end
        end

        // ====================================================================
        // Result
        // ====================================================================

        $display("%0d cycles checked from cycle 2, reset %s, %0d flits out, %0d credits back",
                 RESET_CYCLES + RUN_CYCLES - 2, skip_reset ? "skipped" : "applied",
                 flits_out, credits_in);
        if (unknowns > 0) begin
            $error("XPROP FAIL: %0d port samples with unknown tx_sb or rx_credit", unknowns);
        end else if (active_in_reset > 0) begin
            $error("XPROP FAIL: %0d port samples active in reset", active_in_reset);
        end else if (flits_out != PACKETS || credits_in != PACKETS) begin
            $error("XPROP FAIL: expected %0d flits out and %0d credits back", PACKETS, PACKETS);
        end else begin
            $display("XPROP PASS");
        end
        $finish;
    end

endmodule
