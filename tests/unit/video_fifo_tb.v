`timescale 1ns / 1ps

module video_fifo_tb;

    parameter PACK_WIDTH = 256;

    localparam SLICES   = PACK_WIDTH / 64;
    localparam CAPACITY = 2048 / SLICES;
    localparam real WRITE_HALF = 0.421;

    // CLOCKS
    reg  wclk = 1'b0;
    reg  rclk = 1'b0;
    real read_half = 0.75;
    reg  read_running = 1'b1;

    always #(WRITE_HALF) wclk = ~wclk;

    initial begin
        #0.3;
        forever begin
            #(read_half);
            if (read_running) begin
                rclk = ~rclk;
            end
        end
    end

    // RESETS, BUILT AS IN THE TOP
    reg  fifo_arst_n = 1'b0;
    reg  read_hold = 1'b0;
    wire wrst_n;
    wire rrst_n;

    frl_reset_sync u_write_reset (
        .clk      (wclk),
        .arst_n   (fifo_arst_n),
        .hold     (1'b0),
        .test_mode(1'b0),
        .rst_n    (wrst_n)
    );

    frl_reset_sync u_read_reset (
        .clk      (rclk),
        .arst_n   (fifo_arst_n),
        .hold     (read_hold),
        .test_mode(1'b0),
        .rst_n    (rrst_n)
    );

    // DESIGN
    reg                   wr_valid = 1'b0;
    reg  [PACK_WIDTH-1:0] wr_data = {PACK_WIDTH{1'b0}};
    wire                  wr_space;
    reg  [15:0]           rd_en = 16'd0;
    reg  [111:0]          rd_addr = 112'd0;
    wire [1023:0]         rd_slice;
    reg  [10:0]           rd_words = 11'd0;
    wire [10:0]           wr_words;

    frl_video_fifo #(
        .PACK_WIDTH(PACK_WIDTH)
    ) dut (
        .wclk     (wclk),
        .wrst_n   (wrst_n),
        .wr_valid (wr_valid),
        .wr_data  (wr_data),
        .wr_space (wr_space),
        .rclk     (rclk),
        .rrst_n   (rrst_n),
        .rd_en    (rd_en),
        .rd_addr  (rd_addr),
        .rd_slice (rd_slice),
        .rd_words (rd_words),
        .wr_words (wr_words),
        .test_mode(1'b0)
    );

    integer errors = 0;
    integer seed = 1;
    integer epoch = 0;

    // Each slice carries the reset epoch, its word and its place in the word.
    function [63:0] pattern(input integer word_epoch, input integer word, input integer slice);
        begin
            pattern = {word_epoch[7:0], word[19:0], slice[3:0], ~word[19:0], 4'h5, word_epoch[7:0]};
        end
    endfunction

    // WRITER
    // Like the packer, it decides on wr_space and offers the word one cycle later.
    reg     write_wanted = 1'b0;
    integer write_percent = 100;
    integer written = 0;
    integer highest_level = 0;
    integer since_release = 0;
    integer k;

    always @(posedge wclk) begin
        if (!wrst_n) begin
            wr_valid <= 1'b0;
            written = 0;
        end else begin
            if (wr_valid) begin
                written = written + 1;
            end
            if (write_wanted && wr_space && ({$random(seed)} % 100) < write_percent) begin
                wr_valid <= 1'b1;
                for (k = 0; k < SLICES; k = k + 1) begin
                    wr_data[64*k +: 64] <= pattern(epoch, written, k);
                end
            end else begin
                wr_valid <= 1'b0;
            end
        end
    end

    // READER
    // Like the scheduler, it reads one or two slices per cycle from words it
    // has seen in wr_words. A read made at one edge is sampled by the macro
    // at the next and reaches the slice register at the one after, so it is
    // checked at the third edge.
    integer words_visible = 0;
    integer rd_words_total = 0;
    integer read_percent = 100;
    integer two_slices = 0;
    integer next_slice = 0;
    integer check_slice [0:1];
    integer check_count = 0;
    integer check_slice_late [0:1];
    integer check_count_late = 0;
    integer check_slice_last [0:1];
    integer check_count_last = 0;
    integer words_done = 0;
    integer slices_checked = 0;
    integer reads_total = 0;
    integer r;
    integer slice;
    integer macro;

    always @(posedge rclk) begin
        if (!rrst_n) begin
            rd_en <= 16'd0;
            rd_words <= 11'd0;
            next_slice = 0;
            check_count = 0;
            check_count_late = 0;
            check_count_last = 0;
            words_done = 0;
        end else begin
            // CHECK SLICES READ THREE EDGES AGO
            for (r = 0; r < check_count_last; r = r + 1) begin
                slice = check_slice_last[r];
                macro = slice % 16;
                if (rd_slice[64*macro +: 64] !== pattern(epoch, slice / SLICES, slice % SLICES)) begin
                    errors = errors + 1;
                    if (errors < 10) begin
                        $display("FAIL %0t: slice %0d read %h, expected %h", $time, slice,
                                 rd_slice[64*macro +: 64], pattern(epoch, slice / SLICES, slice % SLICES));
                    end
                end
                slices_checked = slices_checked + 1;
                if (slice % SLICES == SLICES - 1) begin
                    words_done = words_done + 1;
                end
            end
            check_count_last = check_count_late;
            check_slice_last[0] = check_slice_late[0];
            check_slice_last[1] = check_slice_late[1];
            check_count_late = check_count;
            check_slice_late[0] = check_slice[0];
            check_slice_late[1] = check_slice[1];

            // WORDS FULLY SENT, ONE PER CYCLE
            if (words_done > rd_words_total) begin
                rd_words <= rd_words + 11'd1;
                rd_words_total = rd_words_total + 1;
            end

            // NEW READS
            rd_en <= 16'd0;
            check_count = 0;
            if (({$random(seed)} % 100) < read_percent) begin
                for (r = 0; r < 1 + two_slices; r = r + 1) begin
                    if (next_slice / SLICES < words_visible) begin
                        macro = next_slice % 16;
                        rd_en[macro] <= 1'b1;
                        rd_addr[7*macro +: 7] <= (next_slice % 2048) / 16;
                        check_slice[check_count] = next_slice;
                        check_count = check_count + 1;
                        next_slice = next_slice + 1;
                        reads_total = reads_total + 1;
                    end
                end
            end
        end
    end

    // wr_words is a wrapping count; the reader keeps its own unwrapped copy
    reg [10:0] wr_words_before = 11'd0;

    always @(posedge rclk) begin
        if (!rrst_n) begin
            words_visible = 0;
            rd_words_total = 0;
            wr_words_before = 11'd0;
        end else begin
            words_visible = words_visible + ((wr_words - wr_words_before) & 11'h7ff);
            wr_words_before = wr_words;
        end
    end

    // LEVEL AND GRAY CHECKS
    reg [10:0] write_gray_before = 11'd0;
    reg [10:0] read_gray_before = 11'd0;
    reg        write_running = 1'b0;
    reg        read_active = 1'b0;

    function integer ones(input [10:0] value);
        integer b;
        begin
            ones = 0;
            for (b = 0; b < 11; b = b + 1) begin
                ones = ones + value[b];
            end
        end
    endfunction

    always @(posedge wclk) begin
        if (wrst_n && rrst_n && written - rd_words_total > highest_level) begin
            highest_level = written - rd_words_total;
        end
        if (wrst_n && rrst_n && written - rd_words_total > CAPACITY) begin
            errors = errors + 1;
            $display("FAIL %0t: %0d words stored, capacity %0d", $time, written - rd_words_total, CAPACITY);
        end
        // no back-pressure far from full, allowing for the pointer crossing
        if (wrst_n && since_release < 0 && !wr_space && written - rd_words_total < CAPACITY - 16) begin
            errors = errors + 1;
            if (errors < 10) begin
                $display("FAIL %0t: no space with %0d words stored", $time, written - rd_words_total);
            end
        end
        if (write_running && ones(dut.write_gray ^ write_gray_before) > 1) begin
            errors = errors + 1;
            $display("FAIL %0t: write Gray pointer moved more than one bit", $time);
        end
        write_gray_before = dut.write_gray;
        write_running = wrst_n;
    end

    always @(posedge rclk) begin
        if (read_active && ones(dut.read_gray ^ read_gray_before) > 1) begin
            errors = errors + 1;
            $display("FAIL %0t: read Gray pointer moved more than one bit", $time);
        end
        read_gray_before = dut.read_gray;
        read_active = rrst_n;
    end

    // SPACE AFTER RESET
    // An empty FIFO must offer space within a few cycles of its write side release.

    always @(posedge wclk) begin
        if (!wrst_n) begin
            since_release = 0;
        end else if (since_release >= 0) begin
            since_release = since_release + 1;
            if (wr_space) begin
                since_release = -1;
            end else if (since_release > 4) begin
                errors = errors + 1;
                $display("FAIL %0t: no space four cycles after the write side reset", $time);
                since_release = -1;
            end
        end
    end

    // SEQUENCE
    task wait_write(input integer cycles);
        begin
            repeat (cycles) @(posedge wclk);
            #0.1;
        end
    endtask

    task reset_pulse(input real length_ns, input real hold_ns);
        begin
            fifo_arst_n = 1'b0;
            epoch = epoch + 1;
            read_hold = (hold_ns > 0.0);
            #(length_ns);
            fifo_arst_n = 1'b1;
            #(hold_ns);
            read_hold = 1'b0;
        end
    endtask

    task report_stage(input [8*24-1:0] name);
        begin
            $display("stage %0s: %0d words written, %0d slices checked, highest level %0d",
                     name, written, slices_checked, highest_level);
        end
    endtask

    integer pulse;
    reg     pulse_placed;
    real    read_edge_delay;
    real    last_read_edge = 0.0;

    always @(posedge rclk) begin
        last_read_edge = $realtime;
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        #5;
        fifo_arst_n = 1'b1;
        wait_write(10);

        // STREAMING
        write_wanted = 1'b1;
        write_percent = 60;
        read_percent = 100;
        two_slices = 0;
        wait_write(3000);
        report_stage("streaming at 4x12");

        // FULL FIFO
        read_percent = 0;
        write_percent = 100;
        wait_write(1500);
        if (highest_level < CAPACITY - 1) begin
            errors = errors + 1;
            $display("FAIL writer stopped at level %0d, capacity %0d", highest_level, CAPACITY);
        end
        read_half = 1.5;
        read_percent = 70;
        two_slices = 1;
        wait_write(6000);
        report_stage("full then slow reads");

        // RESET WITH A SLOW READ CLOCK AND A HELD READ RELEASE
        read_half = 3.0;
        reset_pulse(1.0, 120.0);
        wait_write(3000);
        report_stage("short reset at 3x3");

        // RESET WHILE THE READ CLOCK PAUSES
        read_half = 0.75;
        read_running = 1'b0;
        reset_pulse(2.0, 0.0);
        wait_write(80);
        read_running = 1'b1;
        wait_write(3000);
        report_stage("reset with paused lclk");

        // RESET PULSES SHORTER THAN A VCLK CYCLE
        // Each pulse ends just before a read clock edge that comes before the
        // next write clock edge, so the read side samples the write pointer
        // before the write side has reset it.
        for (pulse = 0; pulse < 6; pulse = pulse + 1) begin
            wait_write(300);
            pulse_placed = 1'b0;
            while (!pulse_placed) begin
                @(posedge wclk);
                read_edge_delay = last_read_edge + 2.0 * read_half - $realtime;
                if (read_edge_delay > 0.35 && read_edge_delay < 0.8) begin
                    #(read_edge_delay - 0.3);
                    write_wanted = 1'b0;
                    reset_pulse(0.2, 0.0);
                    pulse_placed = 1'b1;
                end
            end
            wait_write(100);
            write_wanted = 1'b1;
        end
        wait_write(1000);
        report_stage("short pulses");

        // RESET WITH A LONG PULSE, READER RELEASED FIRST
        reset_pulse(40.0, 0.0);
        wait_write(2000);
        write_wanted = 1'b0;
        read_percent = 100;
        wait_write(4000);
        report_stage("long reset");

        if (words_visible != written || rd_words_total != written) begin
            errors = errors + 1;
            $display("FAIL at the end %0d written, %0d visible, %0d read", written, words_visible, rd_words_total);
        end
        if (errors == 0) begin
            $display("PASS video_fifo_tb width %0d, %0d slices checked", PACK_WIDTH, slices_checked);
        end else begin
            $display("FAIL video_fifo_tb width %0d, %0d errors", PACK_WIDTH, errors);
        end
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL video_fifo_tb watchdog");
        $finish;
    end

endmodule
