// ----------------------------------------------------------------------------
// banff_scan_checker.sv
// Pattern source and checker of parallel scan chains
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module banff_scan_checker #(
    parameter int CHAINS = 4
) (
    input  logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    localparam int REPORT_MAX = 8;

    // A 16-bit maximal LFSR, seeded apart for each chain, so that a chain of
    // the wrong length, or two chains crossed, shows as a mismatch.
    function automatic logic [15:0] lfsr_next(logic [15:0] state);
        return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    endfunction

    int          length [CHAINS];
    int          longest;
    int          checked [CHAINS];
    int          mismatches [CHAINS];
    logic [15:0] state [CHAINS];
    logic        sent [CHAINS][$];

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
                    || length[chain] <= 0) begin
                $fatal(1, "SCAN FAIL: no +length%0d=N for chain %0d", chain, chain);
            end
            longest = (length[chain] > longest) ? length[chain] : longest;
            state[chain] = 16'hACE1 + 16'(chain * 16'h1F3B);
            checked[chain] = 0;
            mismatches[chain] = 0;
        end
        scan_in = '0;

        // ====================================================================
        // Shift
        // ====================================================================

        // Cycle c drives bit c of each pattern. A chain of n flops shows bit
        // c at scan_out in cycle c + n, inverted when n is odd, because every
        // link passes QN on.
        for (int cycle = 0; cycle < 2 * longest + 16; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain]) begin
                    logic expected;
                    expected = sent[chain].pop_front() ^ logic'(length[chain] % 2);
                    checked[chain]++;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain]++;
                        if (mismatches[chain] <= REPORT_MAX) begin
                            $display("chain %0d cycle %0d: scan_out %b, expected %b",
                                     chain, cycle, scan_out[chain], expected);
                        end
                    end
                end
                scan_in[chain] = state[chain][0];
                sent[chain].push_back(state[chain][0]);
                state[chain] = lfsr_next(state[chain]);
            end
        end

        // ====================================================================
        // Result
        // ====================================================================

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d bits checked, %0d mismatches",
                     chain, length[chain], checked[chain], mismatches[chain]);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] > 0) begin
                $error("SCAN FAIL: chain %0d", chain);
            end
        end
        if (mismatches.sum() == 0) begin
            $display("SCAN PASS");
        end
        $finish;
    end

endmodule
