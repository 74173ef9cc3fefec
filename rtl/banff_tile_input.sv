// ----------------------------------------------------------------------------
// banff_tile_input.sv
// Input stages, VC buffer entries and read multiplexer
// ----------------------------------------------------------------------------

module banff_tile_input #(
    parameter int DEPTH = 5
) (
    input  logic        clk,
    input  logic        scan_en,
    input  logic [63:0] rx_flit,
    input  logic        write_valid,
    input  logic [3:0]  write_entry,
    input  logic [3:0]  read_entry,
    output logic [63:0] read_data
);

    localparam int ENTRIES = 3 * DEPTH;
    localparam int INDEX_BITS = $clog2(ENTRIES);

    logic [63:0] stage1;
    logic [63:0] stage2;
    logic [63:0] stage3;
    logic [63:0] entry_data [ENTRIES];

    // Input stages
    always_ff @(posedge clk) begin
        stage1 <= rx_flit;
        stage2 <= stage1;
        stage3 <= stage2;
    end

    // Buffer entries
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
        logic        write_enable;
        logic        entry_clk;
        logic [63:0] data;

        assign write_enable = write_valid && (write_entry == 4'(entry));

        banff_clock_gate u_clock_gate (
            .clk       (clk),
            .enable    (write_enable),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data <= stage3;
        end

        assign entry_data[entry] = data;
    end

    // Read multiplexer
    assign read_data = (read_entry < 4'(ENTRIES)) ? entry_data[read_entry[INDEX_BITS-1:0]] : '0;

endmodule
