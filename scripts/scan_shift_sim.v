// Shifts a pattern through every scan chain of the stitched netlist and checks it at scan_out.
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam CHAINS = 8;
    localparam PATTERN = 512;
    localparam MAX_CYCLES = 4096;

    reg               scan_clk = 1'b0;
    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    // Functional clocks stop and resets stay released. test_mode puts scan_clk on every tree.
    frl_tx dut (
        .vclk      (1'b0),
        .aclk      (1'b0),
        .lclk_hi   (1'b0),
        .lclk_lo   (1'b0),
        .vclk_rst_n(1'b1),
        .aclk_rst_n(1'b1),
        .lclk_rst_n(1'b1),
        .scan_clk  (scan_clk),
        .scan_en   (1'b1),
        .test_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    always #5 scan_clk = ~scan_clk;

    // CHAIN TABLE
    integer cycles [0:CHAINS-1];
    integer inverted [0:CHAINS-1];
    integer flops [0:CHAINS-1];
    integer table_file;
    integer fields;
    integer index;
    integer chain;
    integer longest;
    reg [1023:0] table_name;

    initial begin
        if (!$value$plusargs("chains=%s", table_name)) begin
            $display("FAIL scan shift: no +chains table");
            $finish;
        end
        table_file = $fopen(table_name, "r");
        if (table_file == 0) begin
            $display("FAIL scan shift: cannot read %0s", table_name);
            $finish;
        end
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            fields = $fscanf(table_file, "%d %d %d %d\n", index, cycles[chain], inverted[chain], flops[chain]);
            if (fields != 4 || index != chain) begin
                $display("FAIL scan shift: chain table ends at line %0d", chain);
                $finish;
            end
            if (cycles[chain] > longest) begin
                longest = cycles[chain];
            end
        end
        $fclose(table_file);
        if (longest + PATTERN > MAX_CYCLES) begin
            $display("FAIL scan shift: a chain of %0d cycles is longer than the bench allows", longest);
            $finish;
        end
    end

    // SHIFT
    // Each chain gets its own LFSR sequence. A bit goes in 2 ns after a rising edge and scan_out is
    // sampled 1 ns before the next one, so a falling-edge head flop takes its bit in the same cycle.
    reg [CHAINS-1:0] stimulus [0:MAX_CYCLES-1];
    reg [CHAINS-1:0] observed [0:MAX_CYCLES-1];
    reg [31:0]       lfsr [0:CHAINS-1];
    integer          cycle;
    integer          wrong;
    integer          failed;
    integer          expected;

    initial begin
        #1;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
        end

        for (cycle = 0; cycle < longest + PATTERN; cycle = cycle + 1) begin
            @(posedge scan_clk);
            #2;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                stimulus[cycle][chain] = lfsr[chain][0];
            end
            scan_in = stimulus[cycle];
            #7;
            observed[cycle] = scan_out;
        end

        // CHECK
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            wrong = 0;
            for (cycle = cycles[chain]; cycle < longest + PATTERN; cycle = cycle + 1) begin
                expected = stimulus[cycle - cycles[chain]][chain] ^ inverted[chain];
                if (observed[cycle][chain] !== expected[0]) begin
                    wrong = wrong + 1;
                end
            end
            $display("chain %0d: %0d flops, %0d shift cycles, inverted %0d, %0d of %0d bits wrong",
                     chain, flops[chain], cycles[chain], inverted[chain], wrong, longest + PATTERN - cycles[chain]);
            if (wrong != 0) begin
                failed = failed + 1;
            end
        end

        if (failed == 0) begin
            $display("PASS scan shift: %0d chains", CHAINS);
        end else begin
            $display("FAIL scan shift: %0d of %0d chains", failed, CHAINS);
        end
        $finish;
    end

endmodule
