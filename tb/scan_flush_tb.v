// Scan flush bench: shifts a pattern through every chain of one level's netlist
`timescale 1ns/1ps

module scan_flush_tb;

    parameter CHAINS = 4;
    parameter MAX_LENGTH = 600;

    localparam PERIOD = 10.0;
    localparam RUN_LENGTH = MAX_LENGTH + 16;
    localparam CYCLES = 3 * RUN_LENGTH;

    reg clk = 1'b0;
    reg clk_fill = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    reg [31:0] chain_length [0:CHAINS-1];
    reg [31:0] chain_inversions [0:CHAINS-1];
    reg [31:0] mismatches [0:CHAINS-1];
    reg [31:0] checked [0:CHAINS-1];

    // Both clocks shift at 10 ns, in phase
    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 2) clk_fill = ~clk_fill;

`ifdef FLUSH_TOP
    `FLUSH_LEVEL dut (
        .clk        (clk),
        .rst_n      (1'b1),
        .clk_fill   (clk_fill),
        .rst_fill_n (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`else
    `FLUSH_LEVEL dut (
        .clk      (clk),
        .rst_n    (1'b1),
        .scan_en  (1'b1),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`endif

    // Pattern: 0011 repeated, then a single one in zeros
    function pattern;
        input integer cycle;
        begin
            if (cycle < RUN_LENGTH)
                pattern = (cycle / 2) % 2;
            else
                pattern = (cycle == RUN_LENGTH + 3);
        end
    endfunction

    integer chain;
    integer cycle;
    integer failed;
    reg expected;
    reg [8*256-1:0] chain_file;

    initial begin
        if (!$value$plusargs("chains=%s", chain_file)) begin
            $display("SCAN FLUSH FAIL: no +chains file");
            $finish;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            chain_length[chain] = 32'hffffffff;
            mismatches[chain] = 0;
            checked[chain] = 0;
        end
        $readmemh({chain_file, ".length"}, chain_length);
        $readmemh({chain_file, ".inversions"}, chain_inversions);
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (chain_length[chain] === 32'hffffffff || chain_length[chain] > MAX_LENGTH || chain_length[chain] == 0) begin
                $display("SCAN FLUSH FAIL: chain %0d has no usable length", chain);
                failed = failed + 1;
            end
        end
        if (failed != 0)
            $finish;

        // Drive at the falling edge, compare just before it with the edges counted so far
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= chain_length[chain]) begin
                    expected = pattern(cycle - chain_length[chain]) ^ chain_inversions[chain][0];
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] < 3)
                            $display("SCAN FLUSH MISMATCH: chain %0d cycle %0d scan_out %b expected %b",
                                     chain, cycle, scan_out[chain], expected);
                        mismatches[chain] = mismatches[chain] + 1;
                    end
                end
                scan_in[chain] = pattern(cycle);
            end
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("SCAN FLUSH CHAIN %0d length %0d inversions %0d checked %0d mismatches %0d",
                     chain, chain_length[chain], chain_inversions[chain], checked[chain], mismatches[chain]);
            if (mismatches[chain] != 0 || checked[chain] == 0)
                failed = failed + 1;
        end
        if (failed == 0)
            $display("SCAN FLUSH PASS: %0d chains", CHAINS);
        else
            $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
        $finish;
    end

endmodule
