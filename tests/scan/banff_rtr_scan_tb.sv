// ----------------------------------------------------------------------------
// banff_rtr_scan_tb.sv
// Shift test of all scan chains of the router
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module banff_rtr_scan_tb;

    localparam realtime HALF_PERIOD = 2.5ns;
    localparam int      PORTS       = 8;

    logic         scan_clk = 1'b0;
    logic [33:0]  scan_in;
    logic [33:0]  scan_out;
    logic [2:0]   rx_credit [PORTS];
    logic [511:0] tx_flit   [PORTS];
    logic [23:0]  tx_sb     [PORTS];

    always #(HALF_PERIOD) scan_clk = ~scan_clk;

    // The root multiplexer selects scan_clk, and clk and every functional
    // input stay at 0 while the chains shift.
    banff_rtr dut (
        .clk        (1'b0),
        .scan_clk   (scan_clk),
        .test_mode  (1'b1),
        .scan_en    (1'b1),
        .rst_n      (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .rx0_flit   ('0), .rx0_sb ('0), .rx0_credit (rx_credit[0]),
        .tx0_flit   (tx_flit[0]), .tx0_sb (tx_sb[0]), .tx0_credit ('0),
        .rx1_flit   ('0), .rx1_sb ('0), .rx1_credit (rx_credit[1]),
        .tx1_flit   (tx_flit[1]), .tx1_sb (tx_sb[1]), .tx1_credit ('0),
        .rx2_flit   ('0), .rx2_sb ('0), .rx2_credit (rx_credit[2]),
        .tx2_flit   (tx_flit[2]), .tx2_sb (tx_sb[2]), .tx2_credit ('0),
        .rx3_flit   ('0), .rx3_sb ('0), .rx3_credit (rx_credit[3]),
        .tx3_flit   (tx_flit[3]), .tx3_sb (tx_sb[3]), .tx3_credit ('0),
        .rx4_flit   ('0), .rx4_sb ('0), .rx4_credit (rx_credit[4]),
        .tx4_flit   (tx_flit[4]), .tx4_sb (tx_sb[4]), .tx4_credit ('0),
        .rx5_flit   ('0), .rx5_sb ('0), .rx5_credit (rx_credit[5]),
        .tx5_flit   (tx_flit[5]), .tx5_sb (tx_sb[5]), .tx5_credit ('0),
        .rx6_flit   ('0), .rx6_sb ('0), .rx6_credit (rx_credit[6]),
        .tx6_flit   (tx_flit[6]), .tx6_sb (tx_sb[6]), .tx6_credit ('0),
        .rx7_flit   ('0), .rx7_sb ('0), .rx7_credit (rx_credit[7]),
        .tx7_flit   (tx_flit[7]), .tx7_sb (tx_sb[7]), .tx7_credit ('0)
    );

    banff_scan_checker #(
        .CHAINS (34)
    ) u_checker (
        .clk      (scan_clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
