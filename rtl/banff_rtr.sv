// ----------------------------------------------------------------------------
// banff_rtr.sv
// Router top: eight slice tiles, control strip, root clock
// ----------------------------------------------------------------------------

module banff_rtr #(
    parameter int DEPTH = 5
) (
    input  logic         clk,
    input  logic         scan_clk,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic         rst_n,
    input  logic [33:0]  scan_in,
    output logic [33:0]  scan_out,
    input  logic [511:0] rx0_flit,
    input  logic [23:0]  rx0_sb,
    output logic [2:0]   rx0_credit,
    output logic [511:0] tx0_flit,
    output logic [23:0]  tx0_sb,
    input  logic [2:0]   tx0_credit,
    input  logic [511:0] rx1_flit,
    input  logic [23:0]  rx1_sb,
    output logic [2:0]   rx1_credit,
    output logic [511:0] tx1_flit,
    output logic [23:0]  tx1_sb,
    input  logic [2:0]   tx1_credit,
    input  logic [511:0] rx2_flit,
    input  logic [23:0]  rx2_sb,
    output logic [2:0]   rx2_credit,
    output logic [511:0] tx2_flit,
    output logic [23:0]  tx2_sb,
    input  logic [2:0]   tx2_credit,
    input  logic [511:0] rx3_flit,
    input  logic [23:0]  rx3_sb,
    output logic [2:0]   rx3_credit,
    output logic [511:0] tx3_flit,
    output logic [23:0]  tx3_sb,
    input  logic [2:0]   tx3_credit,
    input  logic [511:0] rx4_flit,
    input  logic [23:0]  rx4_sb,
    output logic [2:0]   rx4_credit,
    output logic [511:0] tx4_flit,
    output logic [23:0]  tx4_sb,
    input  logic [2:0]   tx4_credit,
    input  logic [511:0] rx5_flit,
    input  logic [23:0]  rx5_sb,
    output logic [2:0]   rx5_credit,
    output logic [511:0] tx5_flit,
    output logic [23:0]  tx5_sb,
    input  logic [2:0]   tx5_credit,
    input  logic [511:0] rx6_flit,
    input  logic [23:0]  rx6_sb,
    output logic [2:0]   rx6_credit,
    output logic [511:0] tx6_flit,
    output logic [23:0]  tx6_sb,
    input  logic [2:0]   tx6_credit,
    input  logic [511:0] rx7_flit,
    input  logic [23:0]  rx7_sb,
    output logic [2:0]   rx7_credit,
    output logic [511:0] tx7_flit,
    output logic [23:0]  tx7_sb,
    input  logic [2:0]   tx7_credit
);

    logic         core_clk;
    logic [511:0] rx_flit [8];
    logic [511:0] tx_flit [8];
    logic [511:0] tile_rx_flit [8];
    logic [511:0] tile_tx_flit [8];
    logic [191:0] rx_sb;
    logic [23:0]  rx_credit;
    logic [191:0] tx_sb;
    logic [23:0]  tx_credit;
    logic [319:0] tile_wr_ctrl;
    logic [255:0] tile_rd_ctrl;
    logic [319:0] tile_xbar_ctrl;
    logic [63:0]  tile_cfg_req;
    logic [63:0]  tile_cfg_rsp;

    // Root clock
    banff_clock_mux u_clock_mux (
        .clk       (clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (core_clk)
    );

    // Port buses
    assign rx_flit[0] = rx0_flit;
    assign rx_flit[1] = rx1_flit;
    assign rx_flit[2] = rx2_flit;
    assign rx_flit[3] = rx3_flit;
    assign rx_flit[4] = rx4_flit;
    assign rx_flit[5] = rx5_flit;
    assign rx_flit[6] = rx6_flit;
    assign rx_flit[7] = rx7_flit;
    assign tx0_flit = tx_flit[0];
    assign tx1_flit = tx_flit[1];
    assign tx2_flit = tx_flit[2];
    assign tx3_flit = tx_flit[3];
    assign tx4_flit = tx_flit[4];
    assign tx5_flit = tx_flit[5];
    assign tx6_flit = tx_flit[6];
    assign tx7_flit = tx_flit[7];

    // Sidebands and credits, port-major
    assign rx_sb[24*0 +: 24] = rx0_sb;
    assign rx_sb[24*1 +: 24] = rx1_sb;
    assign rx_sb[24*2 +: 24] = rx2_sb;
    assign rx_sb[24*3 +: 24] = rx3_sb;
    assign rx_sb[24*4 +: 24] = rx4_sb;
    assign rx_sb[24*5 +: 24] = rx5_sb;
    assign rx_sb[24*6 +: 24] = rx6_sb;
    assign rx_sb[24*7 +: 24] = rx7_sb;
    assign rx0_credit = rx_credit[3*0 +: 3];
    assign rx1_credit = rx_credit[3*1 +: 3];
    assign rx2_credit = rx_credit[3*2 +: 3];
    assign rx3_credit = rx_credit[3*3 +: 3];
    assign rx4_credit = rx_credit[3*4 +: 3];
    assign rx5_credit = rx_credit[3*5 +: 3];
    assign rx6_credit = rx_credit[3*6 +: 3];
    assign rx7_credit = rx_credit[3*7 +: 3];
    assign tx0_sb = tx_sb[24*0 +: 24];
    assign tx1_sb = tx_sb[24*1 +: 24];
    assign tx2_sb = tx_sb[24*2 +: 24];
    assign tx3_sb = tx_sb[24*3 +: 24];
    assign tx4_sb = tx_sb[24*4 +: 24];
    assign tx5_sb = tx_sb[24*5 +: 24];
    assign tx6_sb = tx_sb[24*6 +: 24];
    assign tx7_sb = tx_sb[24*7 +: 24];
    assign tx_credit[3*0 +: 3] = tx0_credit;
    assign tx_credit[3*1 +: 3] = tx1_credit;
    assign tx_credit[3*2 +: 3] = tx2_credit;
    assign tx_credit[3*3 +: 3] = tx3_credit;
    assign tx_credit[3*4 +: 3] = tx4_credit;
    assign tx_credit[3*5 +: 3] = tx5_credit;
    assign tx_credit[3*6 +: 3] = tx6_credit;
    assign tx_credit[3*7 +: 3] = tx7_credit;

    // Slice k of every port goes to tile k, port-major
    for (genvar tile = 0; tile < 8; tile++) begin : gen_slice
        for (genvar port = 0; port < 8; port++) begin : gen_port
            assign tile_rx_flit[tile][64*port +: 64] = rx_flit[port][64*tile +: 64];
            assign tx_flit[port][64*tile +: 64] = tile_tx_flit[tile][64*port +: 64];
        end
    end

    // Control strip
    banff_ctrl #(
        .DEPTH (DEPTH)
    ) u_ctrl (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in[33:32]),
        .scan_out       (scan_out[33:32]),
        .rx_sb          (rx_sb),
        .rx_credit      (rx_credit),
        .tx_sb          (tx_sb),
        .tx_credit      (tx_credit),
        .tile_wr_ctrl   (tile_wr_ctrl),
        .tile_rd_ctrl   (tile_rd_ctrl),
        .tile_xbar_ctrl (tile_xbar_ctrl),
        .tile_cfg_req   (tile_cfg_req),
        .tile_cfg_rsp   (tile_cfg_rsp)
    );

    // Tile 0
    banff_tile u_tile0 (
        .clk       (core_clk),
        .scan_en   (scan_en),
        .scan_in   (scan_in[4*0 +: 4]),
        .scan_out  (scan_out[4*0 +: 4]),
        .rx_flit   (tile_rx_flit[0]),
        .tx_flit   (tile_tx_flit[0]),
        .wr_ctrl   (tile_wr_ctrl[40*0 +: 40]),
        .rd_ctrl   (tile_rd_ctrl[32*0 +: 32]),
        .xbar_ctrl (tile_xbar_ctrl[40*0 +: 40]),
        .cfg_req   (tile_cfg_req[8*0 +: 8]),
        .cfg_rsp   (tile_cfg_rsp[8*0 +: 8])
    );

    // Tile 1
    banff_tile u_tile1 (
        .clk       (core_clk),
        .scan_en   (scan_en),
        .scan_in   (scan_in[4*1 +: 4]),
        .scan_out  (scan_out[4*1 +: 4]),
        .rx_flit   (tile_rx_flit[1]),
        .tx_flit   (tile_tx_flit[1]),
        .wr_ctrl   (tile_wr_ctrl[40*1 +: 40]),
        .rd_ctrl   (tile_rd_ctrl[32*1 +: 32]),
        .xbar_ctrl (tile_xbar_ctrl[40*1 +: 40]),
        .cfg_req   (tile_cfg_req[8*1 +: 8]),
        .cfg_rsp   (tile_cfg_rsp[8*1 +: 8])
    );

    // Tile 2
    banff_tile u_tile2 (
        .clk       (core_clk),
        .scan_en   (scan_en),
        .scan_in   (scan_in[4*2 +: 4]),
        .scan_out  (scan_out[4*2 +: 4]),
        .rx_flit   (tile_rx_flit[2]),
        .tx_flit   (tile_tx_flit[2]),
        .wr_ctrl   (tile_wr_ctrl[40*2 +: 40]),
        .rd_ctrl   (tile_rd_ctrl[32*2 +: 32]),
        .xbar_ctrl (tile_xbar_ctrl[40*2 +: 40]),
        .cfg_req   (tile_cfg_req[8*2 +: 8]),
        .cfg_rsp   (tile_cfg_rsp[8*2 +: 8])
    );

    // Tile 3
    banff_tile u_tile3 (
        .clk       (core_clk),
        .scan_en   (scan_en),
        .scan_in   (scan_in[4*3 +: 4]),
        .scan_out  (scan_out[4*3 +: 4]),
        .rx_flit   (tile_rx_flit[3]),
        .tx_flit   (tile_tx_flit[3]),
        .wr_ctrl   (tile_wr_ctrl[40*3 +: 40]),
        .rd_ctrl   (tile_rd_ctrl[32*3 +: 32]),
        .xbar_ctrl (tile_xbar_ctrl[40*3 +: 40]),
        .cfg_req   (tile_cfg_req[8*3 +: 8]),
        .cfg_rsp   (tile_cfg_rsp[8*3 +: 8])
    );

    // Tile 4
    banff_tile u_tile4 (
        .clk       (core_clk),
        .scan_en   (scan_en),
        .scan_in   (scan_in[4*4 +: 4]),
        .scan_out  (scan_out[4*4 +: 4]),
        .rx_flit   (tile_rx_flit[4]),
        .tx_flit   (tile_tx_flit[4]),
        .wr_ctrl   (tile_wr_ctrl[40*4 +: 40]),
        .rd_ctrl   (tile_rd_ctrl[32*4 +: 32]),
        .xbar_ctrl (tile_xbar_ctrl[40*4 +: 40]),
        .cfg_req   (tile_cfg_req[8*4 +: 8]),
        .cfg_rsp   (tile_cfg_rsp[8*4 +: 8])
    );

    // Tile 5
    banff_tile u_tile5 (
        .clk       (core_clk),
        .scan_en   (scan_en),
        .scan_in   (scan_in[4*5 +: 4]),
        .scan_out  (scan_out[4*5 +: 4]),
        .rx_flit   (tile_rx_flit[5]),
        .tx_flit   (tile_tx_flit[5]),
        .wr_ctrl   (tile_wr_ctrl[40*5 +: 40]),
        .rd_ctrl   (tile_rd_ctrl[32*5 +: 32]),
        .xbar_ctrl (tile_xbar_ctrl[40*5 +: 40]),
        .cfg_req   (tile_cfg_req[8*5 +: 8]),
        .cfg_rsp   (tile_cfg_rsp[8*5 +: 8])
    );

    // Tile 6
    banff_tile u_tile6 (
        .clk       (core_clk),
        .scan_en   (scan_en),
        .scan_in   (scan_in[4*6 +: 4]),
        .scan_out  (scan_out[4*6 +: 4]),
        .rx_flit   (tile_rx_flit[6]),
        .tx_flit   (tile_tx_flit[6]),
        .wr_ctrl   (tile_wr_ctrl[40*6 +: 40]),
        .rd_ctrl   (tile_rd_ctrl[32*6 +: 32]),
        .xbar_ctrl (tile_xbar_ctrl[40*6 +: 40]),
        .cfg_req   (tile_cfg_req[8*6 +: 8]),
        .cfg_rsp   (tile_cfg_rsp[8*6 +: 8])
    );

    // Tile 7
    banff_tile u_tile7 (
        .clk       (core_clk),
        .scan_en   (scan_en),
        .scan_in   (scan_in[4*7 +: 4]),
        .scan_out  (scan_out[4*7 +: 4]),
        .rx_flit   (tile_rx_flit[7]),
        .tx_flit   (tile_tx_flit[7]),
        .wr_ctrl   (tile_wr_ctrl[40*7 +: 40]),
        .rd_ctrl   (tile_rd_ctrl[32*7 +: 32]),
        .xbar_ctrl (tile_xbar_ctrl[40*7 +: 40]),
        .cfg_req   (tile_cfg_req[8*7 +: 8]),
        .cfg_rsp   (tile_cfg_rsp[8*7 +: 8])
    );

endmodule
