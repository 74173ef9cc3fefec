// ----------------------------------------------------------------------------
// banff_tile.sv
// One 64-bit slice of buffers, crossbar and outputs
// ----------------------------------------------------------------------------

module banff_tile #(
    parameter int DEPTH = 5
) (
    input  logic         clk,
    input  logic         scan_en,
    // Chains are stitched after placement, so scan_in is read only then
    // verilator lint_off UNUSEDSIGNAL
    input  logic [3:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [3:0]   scan_out,
    input  logic [511:0] rx_flit,
    output logic [511:0] tx_flit,
    input  logic [39:0]  wr_ctrl,
    input  logic [31:0]  rd_ctrl,
    input  logic [39:0]  xbar_ctrl,
    output logic [7:0]   cfg_req,
    input  logic [7:0]   cfg_rsp
);

    logic [39:0]  wr_ctrl_q;
    logic [31:0]  rd_ctrl_q;
    logic [39:0]  xbar_ctrl_q;
    logic [7:0]   cfg_rsp_q;
    logic [7:0]   cfg_req_q;
    logic [511:0] read_data;

    // Control registers
    // The strip's broadcast takes a whole cycle of wire, so every strip
    // signal, the configuration response included, is captured here first.
    always_ff @(posedge clk) begin
        wr_ctrl_q <= wr_ctrl;
        rd_ctrl_q <= rd_ctrl;
        xbar_ctrl_q <= xbar_ctrl;
        cfg_rsp_q <= cfg_rsp;
    end

    // Input ports
    for (genvar port = 0; port < 8; port++) begin : gen_input
        banff_tile_input #(
            .DEPTH (DEPTH)
        ) u_input (
            .clk         (clk),
            .scan_en     (scan_en),
            .rx_flit     (rx_flit[64*port +: 64]),
            .write_valid (wr_ctrl_q[5*port+4]),
            .write_entry (wr_ctrl_q[5*port +: 4]),
            .read_entry  (rd_ctrl_q[4*port +: 4]),
            .read_data   (read_data[64*port +: 64])
        );
    end

    // Crossbar and output registers
    banff_tile_xbar u_xbar (
        .clk       (clk),
        .scan_en   (scan_en),
        .read_data (read_data),
        .cfg_rsp   (cfg_rsp_q),
        .xbar_ctrl (xbar_ctrl_q),
        .tx_flit   (tx_flit)
    );

    // Configuration read data
    always_ff @(posedge clk) begin
        cfg_req_q <= read_data[64*7 +: 8];
    end

    assign cfg_req = cfg_req_q;

    // Scan chains
    assign scan_out = 4'd0;

endmodule
