`timescale 1ns / 1ps

module sram_clock_gate_tb;

    sram_gate_bench #(
        .ADDRESS_BITS(7)
    ) bench_128 ();

    sram_gate_bench #(
        .ADDRESS_BITS(6)
    ) bench_64 ();

    initial begin
        wait (bench_128.done && bench_64.done);
        if (bench_128.errors == 0 && bench_64.errors == 0) begin
            $display("PASS sram_clock_gate_tb %0d checks, %0d write and %0d read macro clock edges counted",
                bench_128.checks + bench_64.checks, bench_128.macro_writes + bench_64.macro_writes,
                bench_128.macro_reads + bench_64.macro_reads);
        end else begin
            $display("FAIL sram_clock_gate_tb %0d of %0d checks",
                bench_128.errors + bench_64.errors, bench_128.checks + bench_64.checks);
        end
        $finish;
    end

endmodule

module sram_gate_bench #(
    parameter ADDRESS_BITS = 7
);

    localparam WORDS = 1 << ADDRESS_BITS;
    localparam READ_BASE = WORDS / 2 + 8;
    localparam real WRITE_HALF = 0.421;
    localparam real READ_HALF = 0.75;
    localparam [63:0] MASK = 64'hffff_0000_0f0f_00ff;
    localparam [63:0] FULL = {64{1'b1}};

    integer errors = 0;
    integer checks = 0;
    reg     done = 1'b0;
    string  current = "start";

    task report(input ok, input string message);
        begin
            checks = checks + 1;
            if (!ok) begin
                errors = errors + 1;
                $display("FAIL %0t %0dx64, %0s: %0s", $time, WORDS, current, message);
            end
        end
    endtask

    // CLOCKS
    reg  wclk = 1'b0;
    reg  rclk = 1'b0;
    real wclk_rise = 0.0;
    real wclk_fall = 0.0;
    real rclk_rise = 0.0;
    real rclk_fall = 0.0;

    always begin
        #(WRITE_HALF);
        wclk_rise = $realtime;
        wclk = 1'b1;
        #(WRITE_HALF);
        wclk_fall = $realtime;
        wclk = 1'b0;
    end

    initial begin
        #0.3;
        forever begin
            #(READ_HALF);
            rclk_rise = $realtime;
            rclk = 1'b1;
            #(READ_HALF);
            rclk_fall = $realtime;
            rclk = 1'b0;
        end
    end

    // WRAPPER AND UNGATED MACRO
    reg                     test_mode = 1'b0;
    reg                     wen_register = 1'b0;
    reg                     wen_direct = 1'b0;
    reg                     write_direct = 1'b0;
    wire                    wen = write_direct ? wen_direct : wen_register;
    reg  [ADDRESS_BITS-1:0] waddr = 0;
    reg  [63:0]             wdata = 64'd0;
    reg  [63:0]             wmask = FULL;
    reg                     ren_register = 1'b0;
    reg                     ren_direct = 1'b0;
    reg                     read_direct = 1'b0;
    wire                    ren = read_direct ? ren_direct : ren_register;
    reg  [ADDRESS_BITS-1:0] raddr = 0;
    wire [63:0]             rdata;
    wire [63:0]             ungated_rdata;
    wire                    macro_wclk;
    wire                    macro_rclk;

    generate
        if (ADDRESS_BITS == 7) begin : size_128
            frl_sram_128x64 u_sram (
                .wclk     (wclk),
                .wen_in   (wen),
                .waddr_in (waddr),
                .wdata_in (wdata),
                .wmask_in (wmask),
                .rclk     (rclk),
                .ren_in   (ren),
                .raddr_in (raddr),
                .rdata_out(rdata),
                .test_mode(test_mode)
            );

            fakeregfile_128x64 u_ungated (
                .wclk     (wclk),
                .wen_in   (wen),
                .waddr_in (waddr),
                .wdata_in (wdata),
                .wmask_in (wmask),
                .rclk     (rclk),
                .ren_in   (ren),
                .raddr_in (raddr),
                .rdata_out(ungated_rdata)
            );

            assign macro_wclk = u_sram.u_regfile.wclk;
            assign macro_rclk = u_sram.u_regfile.rclk;
        end else begin : size_64
            frl_sram_64x64 u_sram (
                .wclk     (wclk),
                .wen_in   (wen),
                .waddr_in (waddr),
                .wdata_in (wdata),
                .wmask_in (wmask),
                .rclk     (rclk),
                .ren_in   (ren),
                .raddr_in (raddr),
                .rdata_out(rdata),
                .test_mode(test_mode)
            );

            fakeregfile_64x64 u_ungated (
                .wclk     (wclk),
                .wen_in   (wen),
                .waddr_in (waddr),
                .wdata_in (wdata),
                .wmask_in (wmask),
                .rclk     (rclk),
                .ren_in   (ren),
                .raddr_in (raddr),
                .rdata_out(ungated_rdata)
            );

            assign macro_wclk = u_sram.u_regfile.wclk;
            assign macro_rclk = u_sram.u_regfile.rclk;
        end
    endgenerate

    // EXPECTED CONTENTS
    reg  [63:0]             shadow [0:WORDS-1];
    reg  [63:0]             expected_read;
    reg  [ADDRESS_BITS-1:0] read_address;
    reg                     read_taken = 1'b0;
    reg                     read_seen = 1'b0;
    reg                     hold_checked = 1'b1;
    reg  [63:0]             held;
    integer                 wclk_edges = 0;
    integer                 enabled_writes = 0;
    integer                 rclk_edges = 0;
    integer                 enabled_reads = 0;
    integer                 word;

    always @(posedge wclk) begin
        wclk_edges = wclk_edges + 1;
        if (wen !== 1'b0) begin
            enabled_writes = enabled_writes + 1;
        end
        if (wen === 1'b1) begin
            shadow[waddr] = (shadow[waddr] & ~wmask) | (wdata & wmask);
        end else if (wen !== 1'b0) begin
            for (word = 0; word < WORDS; word = word + 1) begin
                shadow[word] = {64{1'bx}};
            end
        end
    end

    always @(posedge rclk) begin
        rclk_edges = rclk_edges + 1;
        read_taken = ren !== 1'b0;
        read_address = raddr;
        if (ren !== 1'b0) begin
            enabled_reads = enabled_reads + 1;
        end
        if (ren === 1'b1) begin
            expected_read = shadow[raddr];
        end else if (ren !== 1'b0) begin
            expected_read = {64{1'bx}};
        end
    end

    // READ DATA
    // Unwritten words differ between the two models under two-state
    // simulation, so the comparisons start with the first read.
    always @(negedge rclk) begin
        if (read_taken) begin
            report(rdata === expected_read,
                $sformatf("word %0d read %h, expected %h", read_address, rdata, expected_read));
            read_seen = 1'b1;
        end else if (read_seen && hold_checked) begin
            report(rdata === held, $sformatf("read data moved from %h to %h with ren low", held, rdata));
        end
        if (read_seen) begin
            report(rdata === ungated_rdata,
                $sformatf("read data %h, the ungated macro gives %h", rdata, ungated_rdata));
        end
        held = rdata;
    end

    // MACRO CLOCK PINS
    // Every gated pulse must be a whole pulse of the port clock.
    integer macro_writes = 0;
    integer macro_reads = 0;
    integer unknown_writes = 0;
    integer unknown_reads = 0;

    always @(posedge macro_wclk) begin
        macro_writes = macro_writes + 1;
        if (macro_wclk !== 1'b1) begin
            unknown_writes = unknown_writes + 1;
        end
        report($realtime == wclk_rise,
            $sformatf("macro write clock rose %.3f ns after the last wclk rising edge", $realtime - wclk_rise));
    end

    always @(negedge macro_wclk) begin
        report($realtime == wclk_fall,
            $sformatf("macro write clock fell %.3f ns after the last wclk falling edge", $realtime - wclk_fall));
    end

    always @(posedge macro_rclk) begin
        macro_reads = macro_reads + 1;
        if (macro_rclk !== 1'b1) begin
            unknown_reads = unknown_reads + 1;
        end
        report($realtime == rclk_rise,
            $sformatf("macro read clock rose %.3f ns after the last rclk rising edge", $realtime - rclk_rise));
    end

    always @(negedge macro_rclk) begin
        report($realtime == rclk_fall,
            $sformatf("macro read clock fell %.3f ns after the last rclk falling edge", $realtime - rclk_fall));
    end

    // EDGE COUNTS
    integer mark_wclk;
    integer mark_enabled_writes;
    integer mark_macro_writes;
    integer mark_unknown_writes;
    integer mark_rclk;
    integer mark_enabled_reads;
    integer mark_macro_reads;
    integer mark_unknown_reads;

    // Counts are taken at falling edges, away from the rising edges that move them.
    task mark;
        begin
            @(negedge wclk);
            mark_wclk = wclk_edges;
            mark_enabled_writes = enabled_writes;
            mark_macro_writes = macro_writes;
            mark_unknown_writes = unknown_writes;
            @(negedge rclk);
            mark_rclk = rclk_edges;
            mark_enabled_reads = enabled_reads;
            mark_macro_reads = macro_reads;
            mark_unknown_reads = unknown_reads;
        end
    endtask

    task check_edges(input integer writes, input integer reads, input integer unknown_write, input integer unknown_read);
        integer port_edges;
        integer enabled;
        integer macro;
        begin
            @(negedge wclk);
            port_edges = wclk_edges - mark_wclk;
            enabled = enabled_writes - mark_enabled_writes;
            macro = macro_writes - mark_macro_writes;
            report(enabled == writes, $sformatf("bench issued %0d write enables, %0d were sampled", writes, enabled));
            if (test_mode) begin
                report(macro == port_edges,
                    $sformatf("%0d macro write clock edges in %0d wclk edges with test_mode high", macro, port_edges));
            end else begin
                report(macro == enabled,
                    $sformatf("%0d macro write clock edges for %0d enabled wclk edges", macro, enabled));
            end
            report(unknown_writes - mark_unknown_writes == unknown_write,
                $sformatf("%0d unknown macro write clock edges, expected %0d", unknown_writes - mark_unknown_writes,
                    unknown_write));

            @(negedge rclk);
            port_edges = rclk_edges - mark_rclk;
            enabled = enabled_reads - mark_enabled_reads;
            macro = macro_reads - mark_macro_reads;
            report(enabled == reads, $sformatf("bench issued %0d read enables, %0d were sampled", reads, enabled));
            if (test_mode) begin
                report(macro == port_edges,
                    $sformatf("%0d macro read clock edges in %0d rclk edges with test_mode high", macro, port_edges));
            end else begin
                report(macro == enabled,
                    $sformatf("%0d macro read clock edges for %0d enabled rclk edges", macro, enabled));
            end
            report(unknown_reads - mark_unknown_reads == unknown_read,
                $sformatf("%0d unknown macro read clock edges, expected %0d", unknown_reads - mark_unknown_reads,
                    unknown_read));
        end
    endtask

    // PORT DRIVERS
    // The port inputs come from registers on the port clock, loaded from
    // values that the tasks set at the falling edge. Verilator applies a
    // nonblocking assignment made by a bench process after @(posedge) before
    // the other processes of that edge run, so the bench never drives a port
    // at a rising edge itself. The direct enables move a pin inside a clock
    // phase.
    reg                     next_wen = 1'b0;
    reg  [ADDRESS_BITS-1:0] next_waddr = 0;
    reg  [63:0]             next_wdata = 64'd0;
    reg  [63:0]             next_wmask = FULL;
    reg                     next_ren = 1'b0;
    reg  [ADDRESS_BITS-1:0] next_raddr = 0;

    always @(posedge wclk) begin
        wen_register <= next_wen;
        waddr <= next_waddr;
        wdata <= next_wdata;
        wmask <= next_wmask;
    end

    always @(posedge rclk) begin
        ren_register <= next_ren;
        raddr <= next_raddr;
    end

    task write_cycle(input enable, input [ADDRESS_BITS-1:0] address, input [63:0] data, input [63:0] mask);
        begin
            @(negedge wclk);
            next_wen = enable;
            next_waddr = address;
            next_wdata = data;
            next_wmask = mask;
        end
    endtask

    task write_idle(input integer cycles);
        begin
            repeat (cycles) begin
                @(negedge wclk);
                next_wen = 1'b0;
            end
        end
    endtask

    task read_cycle(input enable, input [ADDRESS_BITS-1:0] address);
        begin
            @(negedge rclk);
            next_ren = enable;
            next_raddr = address;
        end
    endtask

    task read_idle(input integer cycles);
        begin
            repeat (cycles) begin
                @(negedge rclk);
                next_ren = 1'b0;
            end
        end
    endtask

    function [63:0] word_data(input [7:0] seed, input integer address);
        reg [31:0] scrambled;
        begin
            scrambled = (address + 1) * 32'h9e37_79b9 ^ {4{seed}};
            word_data = {seed, address[7:0], 16'hc3a5, scrambled};
        end
    endfunction

    // SEQUENCES
    localparam [23:0] WRITE_PATTERN = 24'b1011_0010_0111_0001_1000_1101;
    localparam [23:0] READ_PATTERN  = 24'b0110_1001_1100_0101_0011_1011;

    integer i;
    integer write_count;
    integer read_count;

    task fill(input [7:0] seed);
        begin
            for (i = 0; i < WORDS; i = i + 1) begin
                write_cycle(1'b1, i, word_data(seed, i), FULL);
            end
            write_idle(2);
        end
    endtask

    // Reads every word in a row, from the top down so that each read moves the data.
    task read_all;
        integer address;
        begin
            for (address = WORDS - 1; address >= 0; address = address - 1) begin
                read_cycle(1'b1, address);
            end
            read_idle(2);
        end
    endtask

    // Writes the low words and reads the upper words by the two patterns, both ports at once.
    task patterned(input [7:0] seed);
        integer step;
        begin
            write_count = 0;
            read_count = 0;
            for (step = 0; step < 24; step = step + 1) begin
                write_count = write_count + WRITE_PATTERN[step];
                read_count = read_count + READ_PATTERN[step];
            end
            fork
                begin : writes
                    integer cycle;
                    for (cycle = 0; cycle < 24; cycle = cycle + 1) begin
                        write_cycle(WRITE_PATTERN[cycle], cycle, word_data(seed, cycle), cycle[0] ? MASK : FULL);
                    end
                    write_idle(2);
                end
                begin : reads
                    integer cycle;
                    for (cycle = 0; cycle < 24; cycle = cycle + 1) begin
                        read_cycle(READ_PATTERN[cycle], READ_BASE + cycle);
                    end
                    read_idle(2);
                end
            join
        end
    endtask

    initial begin
        repeat (3) @(posedge wclk);

        // BACK-TO-BACK WRITES AND READS
        current = "back-to-back writes";
        mark;
        fill(8'h11);
        check_edges(WORDS, 0, 0, 0);
        current = "back-to-back reads";
        mark;
        read_all;
        check_edges(0, WORDS, 0, 0);

        // GATED ACCESS
        current = "gated access";
        mark;
        patterned(8'h22);
        check_edges(write_count, read_count, 0, 0);
        current = "gated readback";
        mark;
        read_all;
        check_edges(0, WORDS, 0, 0);

        // UNGATED ACCESS
        // test_mode changes while wclk is high, which must not cut or add a pulse.
        @(posedge wclk);
        #0.2;
        test_mode = 1'b1;
        current = "ungated access";
        mark;
        patterned(8'h33);
        check_edges(write_count, read_count, 0, 0);
        current = "ungated readback with idle cycles";
        mark;
        for (i = 0; i < 24; i = i + 1) begin
            read_cycle(1'b1, i);
            read_idle(2);
        end
        check_edges(0, 24, 0, 0);
        @(posedge rclk);
        #0.3;
        test_mode = 1'b0;

        // FIRST CYCLE AFTER THE ENABLE RISES
        current = "first enabled cycle";
        write_idle(6);
        read_idle(6);
        mark;
        write_cycle(1'b1, 5, word_data(8'h44, 5), FULL);
        write_idle(3);
        read_idle(1);
        read_cycle(1'b1, 5);
        read_idle(3);
        check_edges(1, 1, 0, 0);
        current = "first cycle of a burst";
        mark;
        fork
            begin
                for (i = 0; i < 4; i = i + 1) begin
                    write_cycle(1'b1, 8 + i, word_data(8'h55, 8 + i), FULL);
                end
                write_idle(3);
            end
            begin
                read_idle(2);
                read_cycle(1'b1, 8);
                read_cycle(1'b1, 9);
                read_cycle(1'b1, 10);
                read_cycle(1'b1, 11);
                read_idle(3);
            end
        join
        check_edges(4, 4, 0, 0);

        // ENABLE CHANGES WHILE THE CLOCK IS HIGH
        current = "enable changes while the clock is high";
        mark;
        fork
            begin
                // a pulse inside a high phase of a closed gate, then a rise that stays
                write_cycle(1'b0, 9, ~word_data(8'h55, 9), FULL);
                @(posedge wclk);
                #0.1;
                wen_direct = 1'b1;
                write_direct = 1'b1;
                #0.15;
                wen_direct = 1'b0;
                write_cycle(1'b0, 10, word_data(8'h66, 10), FULL);
                @(posedge wclk);
                #0.2;
                wen_direct = 1'b1;

                // a dip inside the pulse of an open gate, then a fall that stays
                @(posedge wclk);
                #0.1;
                wen_direct = 1'b0;
                #0.15;
                wen_direct = 1'b1;
                @(posedge wclk);
                #0.2;
                wen_direct = 1'b0;
                @(negedge wclk);
                write_direct = 1'b0;
                write_idle(3);
            end
            begin
                read_cycle(1'b0, 20);
                @(posedge rclk);
                #0.1;
                ren_direct = 1'b1;
                read_direct = 1'b1;
                #0.3;
                ren_direct = 1'b0;
                read_cycle(1'b0, 30);
                @(posedge rclk);
                #0.3;
                ren_direct = 1'b1;
                @(posedge rclk);
                #0.1;
                ren_direct = 1'b0;
                #0.3;
                ren_direct = 1'b1;
                @(posedge rclk);
                #0.3;
                ren_direct = 1'b0;
                @(negedge rclk);
                read_direct = 1'b0;
                read_idle(3);
            end
        join
        check_edges(2, 2, 0, 0);
        current = "readback after enable changes";
        mark;
        read_cycle(1'b1, 9);
        read_cycle(1'b1, 10);
        read_cycle(1'b1, 20);
        read_cycle(1'b1, 30);
        read_idle(2);
        check_edges(0, 4, 0, 0);

`ifndef VERILATOR
        // UNKNOWN ENABLE
        // The macro spoils every word on a write edge with an unknown enable
        // and its read data on such a read edge, as it does with an ungated clock.
        current = "unknown write enable";
        hold_checked = 1'b0;
        mark;
        write_cycle(1'bx, 3, word_data(8'h77, 3), FULL);
        write_idle(3);
        read_idle(1);
        read_cycle(1'b1, 3);
        read_cycle(1'b1, 40);
        read_idle(2);
        check_edges(1, 2, 1, 0);
        report(^rdata === 1'bx, $sformatf("word 40 reads %h after the unknown write enable", rdata));
        hold_checked = 1'b1;

        current = "refill after the unknown write enable";
        mark;
        fill(8'h88);
        read_all;
        check_edges(WORDS, WORDS, 0, 0);

        current = "unknown read enable";
        mark;
        read_cycle(1'b1, 12);
        read_cycle(1'bx, 13);
        read_idle(2);
        report(^rdata === 1'bx, $sformatf("read data %h after the unknown read enable", rdata));
        read_cycle(1'b1, 14);
        read_idle(2);
        check_edges(0, 3, 0, 1);
`endif

        repeat (4) @(posedge rclk);
        done = 1'b1;
    end

endmodule
