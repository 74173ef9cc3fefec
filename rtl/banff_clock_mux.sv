// ----------------------------------------------------------------------------
// banff_clock_mux.sv
// Root multiplexer of the core and shift clocks
// ----------------------------------------------------------------------------

module banff_clock_mux (
    input  logic clk,
    input  logic scan_clk,
    input  logic test_mode,
    output logic clk_out
);

    logic test_mode_n;

    // test_mode is static in each mode, so the AND-OR gives no glitch
    INVx1_ASAP7_75t_R u_select_inv (
        .A (test_mode),
        .Y (test_mode_n)
    );

    // The low-threshold cell takes 9 ps less than the regular one at SS,
    // which the root stage's budget of 60 ps needs.
    AO22x2_ASAP7_75t_L u_mux (
        .A1 (clk),
        .A2 (test_mode_n),
        .B1 (scan_clk),
        .B2 (test_mode),
        .Y  (clk_out)
    );

endmodule
