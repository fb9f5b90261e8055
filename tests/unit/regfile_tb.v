`timescale 1ns / 1ps

module regfile_tb;

    reg         wclk = 1'b0;
    reg         wen = 1'b0;
    reg  [6:0]  waddr = 7'd0;
    reg  [63:0] wdata = 64'd0;
    reg  [63:0] wmask = 64'd0;
    reg         rclk = 1'b0;
    reg         ren = 1'b0;
    reg  [6:0]  raddr = 7'd0;
    wire [63:0] rdata;

    reg         small_wen = 1'b0;
    reg         small_ren = 1'b0;
    wire [63:0] small_rdata;

    integer errors = 0;
    integer checks = 0;

    frl_sram_128x64 u_large (
        .wclk     (wclk),
        .wen_in   (wen),
        .waddr_in (waddr),
        .wdata_in (wdata),
        .wmask_in (wmask),
        .rclk     (rclk),
        .ren_in   (ren),
        .raddr_in (raddr),
        .rdata_out(rdata),
        .test_mode(1'b0)
    );

    frl_sram_64x64 u_small (
        .wclk     (wclk),
        .wen_in   (small_wen),
        .waddr_in (waddr[5:0]),
        .wdata_in (wdata),
        .wmask_in (wmask),
        .rclk     (rclk),
        .ren_in   (small_ren),
        .raddr_in (raddr[5:0]),
        .rdata_out(small_rdata),
        .test_mode(1'b0)
    );

    // CLOCK PULSES
    task write_pulse;
        begin
            wclk = 1'b1;
            #0.1;
            wclk = 1'b0;
        end
    endtask

    task read_pulse;
        begin
            rclk = 1'b1;
            #0.1;
            rclk = 1'b0;
        end
    endtask

    task write_word(input [6:0] address, input [63:0] data, input [63:0] mask);
        begin
            waddr = address;
            wdata = data;
            wmask = mask;
            wen = 1'b1;
            #0.4;
            write_pulse;
            #0.4;
            wen = 1'b0;
            #1.0;
        end
    endtask

    task read_word(input [6:0] address);
        begin
            raddr = address;
            ren = 1'b1;
            #0.4;
            read_pulse;
            #0.4;
            ren = 1'b0;
            #1.0;
        end
    endtask

    // One write and one read of the same word, the read delay_ns after the write (negative: before).
    task write_and_read(input [6:0] address, input [63:0] data, input real delay_ns);
        begin
            waddr = address;
            wdata = data;
            wmask = {64{1'b1}};
            wen = 1'b1;
            raddr = address;
            ren = 1'b1;
            #0.5;
            // A zero delay is left out, because Verilator misses the edge of a
            // gated clock whose port clock rises after a #0 in a bench process.
            if (delay_ns > 0.0) begin
                wclk = 1'b1;
                #(delay_ns);
                rclk = 1'b1;
            end else if (delay_ns < 0.0) begin
                rclk = 1'b1;
                #(-delay_ns);
                wclk = 1'b1;
            end else begin
                wclk = 1'b1;
                rclk = 1'b1;
            end
            #0.1;
            wclk = 1'b0;
            rclk = 1'b0;
            #0.5;
            wen = 1'b0;
            ren = 1'b0;
            #1.0;
        end
    endtask

    task expect_data(input [63:0] value, input [8*40-1:0] what);
        begin
            checks = checks + 1;
            if (rdata !== value) begin
                errors = errors + 1;
                $display("FAIL %0s: read %h, expected %h", what, rdata, value);
            end
        end
    endtask

    // A two-state simulator has no X, so a spoiled read only has to differ from both candidates.
    task expect_spoiled(input [63:0] old_value, input [63:0] new_value, input [8*40-1:0] what);
        begin
            checks = checks + 1;
            if (rdata === old_value || rdata === new_value) begin
                errors = errors + 1;
                $display("FAIL %0s: read %h, expected unknown data", what, rdata);
            end
        end
    endtask

    localparam [63:0] FIRST  = 64'h0123_4567_89ab_cdef;
    localparam [63:0] SECOND = 64'hfedc_ba98_7654_3210;
    localparam [63:0] MASK   = 64'hffff_0000_0f0f_00ff;
    localparam [63:0] MERGED = (FIRST & ~MASK) | (SECOND & MASK);

    initial begin
        #2.0;

        // WRITE AND READ
        write_word(7'd5, FIRST, {64{1'b1}});
        read_word(7'd5);
        expect_data(FIRST, "plain read");

        // MASKED WRITE
        write_word(7'd5, SECOND, MASK);
        read_word(7'd5);
        expect_data(MERGED, "masked write");

        // HELD OUTPUT
        raddr = 7'd9;
        read_pulse;
        #1.0;
        expect_data(MERGED, "held with ren low");
        write_word(7'd5, FIRST, {64{1'b1}});
        expect_data(MERGED, "held across a later write");

        // TOP WORD
        write_word(7'd127, SECOND, {64{1'b1}});
        read_word(7'd127);
        expect_data(SECOND, "top word");

        // WRITE THEN READ
        write_and_read(7'd5, SECOND, 0.2);
        expect_spoiled(FIRST, SECOND, "read 200 ps after write");
        read_word(7'd5);
        expect_data(SECOND, "reread after collision");
        write_and_read(7'd5, FIRST, 0.26);
        expect_data(FIRST, "read 260 ps after write");

        // READ THEN WRITE
        write_and_read(7'd5, SECOND, -0.2);
        expect_spoiled(FIRST, SECOND, "write 200 ps after read");
        read_word(7'd5);
        expect_data(SECOND, "reread after late write");
        write_and_read(7'd5, FIRST, -0.26);
        expect_data(SECOND, "write 260 ps after read");

        // SAME EDGE
        write_and_read(7'd5, SECOND, 0.0);
        expect_spoiled(FIRST, SECOND, "read and write on one edge");

        // OTHER WORD
        write_word(7'd6, FIRST, {64{1'b1}});
        waddr = 7'd7;
        wdata = SECOND;
        wmask = {64{1'b1}};
        wen = 1'b1;
        raddr = 7'd6;
        ren = 1'b1;
        #0.5;
        wclk = 1'b1;
        rclk = 1'b1;
        #0.1;
        wclk = 1'b0;
        rclk = 1'b0;
        #0.5;
        wen = 1'b0;
        ren = 1'b0;
        #1.0;
        expect_data(FIRST, "other word on one edge");

`ifndef VERILATOR
        // UNWRITTEN WORD
        read_word(7'd100);
        checks = checks + 1;
        if (^rdata !== 1'bx) begin
            errors = errors + 1;
            $display("FAIL unwritten word reads %h, expected unknown", rdata);
        end
`endif

        // SMALL MACRO
        waddr = 7'd63;
        wdata = FIRST;
        wmask = {64{1'b1}};
        small_wen = 1'b1;
        #0.4;
        write_pulse;
        #0.4;
        small_wen = 1'b0;
        raddr = 7'd63;
        small_ren = 1'b1;
        #0.4;
        read_pulse;
        #0.4;
        small_ren = 1'b0;
        checks = checks + 1;
        if (small_rdata !== FIRST) begin
            errors = errors + 1;
            $display("FAIL small macro read %h", small_rdata);
        end
        wdata = SECOND;
        small_wen = 1'b1;
        small_ren = 1'b1;
        #0.4;
        wclk = 1'b1;
        #0.1;
        rclk = 1'b1;
        #0.1;
        wclk = 1'b0;
        rclk = 1'b0;
        #0.4;
        small_wen = 1'b0;
        small_ren = 1'b0;
        checks = checks + 1;
        if (small_rdata === FIRST || small_rdata === SECOND) begin
            errors = errors + 1;
            $display("FAIL small macro collision read %h", small_rdata);
        end

        #2.0;
        if (errors == 0) begin
            $display("PASS regfile_tb %0d checks", checks);
        end else begin
            $display("FAIL regfile_tb %0d of %0d checks", errors, checks);
        end
        $finish;
    end

endmodule
