// ----------------------------------------------------------------------------
// banff_tile_scan_tb.sv
// Shift test of the tile's stitched scan chains
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module banff_tile_scan_tb;

    localparam realtime HALF_PERIOD = 2.5ns;

    logic         clk = 1'b0;
    logic [3:0]   scan_in;
    logic [3:0]   scan_out;
    logic [511:0] tx_flit;
    logic [7:0]   cfg_req;

    always #(HALF_PERIOD) clk = ~clk;

    // Functional inputs stay at 0 while the chains shift
    banff_tile dut (
        .clk       (clk),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .rx_flit   ('0),
        .tx_flit   (tx_flit),
        .wr_ctrl   ('0),
        .rd_ctrl   ('0),
        .xbar_ctrl ('0),
        .cfg_req   (cfg_req),
        .cfg_rsp   ('0)
    );

    banff_scan_checker #(
        .CHAINS (4)
    ) u_checker (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
