// ----------------------------------------------------------------------------
// banff_tile_xbar.sv
// Nine-to-eight crossbar slice and output registers
// ----------------------------------------------------------------------------

module banff_tile_xbar (
    input  logic         clk,
    input  logic         scan_en,
    input  logic [511:0] read_data,
    input  logic [7:0]   cfg_rsp,
    input  logic [39:0]  xbar_ctrl,
    output logic [511:0] tx_flit
);

    localparam int SOURCES = 9;

    logic [63:0] source_data [SOURCES];

    // Crossbar sources
    for (genvar port = 0; port < 8; port++) begin : gen_source
        assign source_data[port] = read_data[64*port +: 64];
    end

    assign source_data[8] = {56'd0, cfg_rsp};

    // Output registers
    for (genvar port = 0; port < 8; port++) begin : gen_output
        logic        output_valid;
        logic [3:0]  output_source;
        logic        output_clk;
        logic [63:0] output_data;

        assign output_valid = xbar_ctrl[5*port+4];
        assign output_source = xbar_ctrl[5*port +: 4];

        banff_clock_gate u_clock_gate (
            .clk       (clk),
            .enable    (output_valid),
            .scan_en   (scan_en),
            .gated_clk (output_clk)
        );

        always_ff @(posedge output_clk) begin
            output_data <= (output_source < 4'(SOURCES)) ? source_data[output_source] : '0;
        end

        assign tx_flit[64*port +: 64] = output_data;
    end

endmodule
