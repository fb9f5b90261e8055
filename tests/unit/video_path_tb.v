`timescale 1ns / 1ps

module video_path_tb;

    parameter PACK_WIDTH = 256;

    localparam SLICES    = PACK_WIDTH / 64;
    localparam MAX_WORDS = 65536;

    // CLOCKS AND RESETS
    reg  vclk = 1'b0;
    reg  lclk = 1'b0;
    real lclk_half = 0.75;
    reg  rst_n = 1'b0;

    always #0.421 vclk = ~vclk;

    initial begin
        #0.17;
        forever begin
            #(lclk_half);
            lclk = ~lclk;
        end
    end

    // DESIGN
    reg  [35:0]           vid_data = 36'd0;
    reg                   vid_valid = 1'b0;
    reg                   vid_de = 1'b0;
    reg                   vid_hsync = 1'b0;
    reg                   vid_vsync = 1'b0;
    reg  [12:0]           cfg_h_active = 13'd100;
    reg  [1:0]            cfg_fmt = 2'd1;
    wire                  wr_valid;
    wire [PACK_WIDTH-1:0] wr_data;
    wire                  wr_space;
    wire [15:0]           pixels_dropped;
    wire [15:0]           lines_adjusted;
    wire                  drop_event;
    reg  [15:0]           rd_en = 16'd0;
    reg  [111:0]          rd_addr = 112'd0;
    wire [1023:0]         rd_slice;
    reg  [10:0]           rd_words = 11'd0;
    wire [10:0]           wr_words;

    frl_packer #(
        .PACK_WIDTH(PACK_WIDTH)
    ) u_packer (
        .clk           (vclk),
        .rst_n         (rst_n),
        .line_rst_n    (rst_n),
        .test_mode     (1'b0),
        .vid_data      (vid_data),
        .vid_valid     (vid_valid),
        .vid_de        (vid_de),
        .vid_hsync     (vid_hsync),
        .vid_vsync     (vid_vsync),
        .cfg_h_active  (cfg_h_active),
        .cfg_fmt       (cfg_fmt),
        .count_clear   (1'b0),
        .wr_space      (wr_space),
        .wr_valid      (wr_valid),
        .wr_data       (wr_data),
        .pixels_dropped(pixels_dropped),
        .lines_adjusted(lines_adjusted),
        .drop_event    (drop_event)
    );

    frl_video_fifo #(
        .PACK_WIDTH(PACK_WIDTH)
    ) u_fifo (
        .wclk     (vclk),
        .wrst_n   (rst_n),
        .wr_valid (wr_valid),
        .wr_data  (wr_data),
        .wr_space (wr_space),
        .rclk     (lclk),
        .rrst_n   (rst_n),
        .rd_en    (rd_en),
        .rd_addr  (rd_addr),
        .rd_slice (rd_slice),
        .rd_words (rd_words),
        .wr_words (wr_words),
        .test_mode(1'b0)
    );

    integer errors = 0;
    integer seed = 1;

    // WORDS OFFERED BY THE PACKER
    reg [PACK_WIDTH-1:0] offered [0:MAX_WORDS-1];
    integer              offered_count = 0;

    always @(posedge vclk) begin
        if (rst_n && wr_valid) begin
            offered[offered_count] = wr_data;
            offered_count = offered_count + 1;
        end
    end

    // READER
    // Reads one slice per cycle in order, rebuilds each word and compares it
    // with the word the packer offered, then parses the line structure.
    integer              read_percent = 100;
    integer              next_slice = 0;
    integer              pending_slice [0:2];
    reg                  pending_valid [0:2];
    reg [PACK_WIDTH-1:0] assembled = {PACK_WIDTH{1'b0}};
    integer              words_read = 0;
    integer              words_freed = 0;
    integer              words_visible = 0;
    reg [10:0]           wr_words_before = 11'd0;
    integer              line_words_left = 0;
    integer              lines_read = 0;
    integer              slice;
    integer              macro;
    integer              width;
    integer              bpp;

    task parse_word(input [PACK_WIDTH-1:0] word);
        begin
            if (line_words_left == 0) begin
                width = word[12:0];
                bpp = (word[37:36] == 2'd0) ? 24 : (word[37:36] == 2'd1) ? 30 : 36;
                if (word[15:13] != 3'd0 || word[35] != 1'b0 || word[47:38] != 10'd0 ||
                    word[37:36] == 2'd3 || width == 0 || (PACK_WIDTH > 64 && word[PACK_WIDTH-1:64] != 0)) begin
                    errors = errors + 1;
                    if (errors < 10) begin
                        $display("FAIL %0t: word %0d is not a line header: %h", $time, words_read, word);
                    end
                end
                line_words_left = (width * bpp + PACK_WIDTH - 1) / PACK_WIDTH;
                lines_read = lines_read + 1;
            end else begin
                line_words_left = line_words_left - 1;
            end
        end
    endtask

    always @(posedge lclk) begin
        // slice read three edges ago is in its slice register now
        if (pending_valid[2]) begin
            slice = pending_slice[2];
            macro = slice % 16;
            assembled[64*(slice % SLICES) +: 64] = rd_slice[64*macro +: 64];
            if (slice % SLICES == SLICES - 1) begin
                if (assembled !== offered[slice / SLICES]) begin
                    errors = errors + 1;
                    if (errors < 10) begin
                        $display("FAIL %0t: word %0d read %h, offered %h", $time, slice / SLICES, assembled, offered[slice / SLICES]);
                    end
                end
                parse_word(assembled);
                words_read = words_read + 1;
            end
        end
        pending_valid[2] = pending_valid[1];
        pending_slice[2] = pending_slice[1];
        pending_valid[1] = pending_valid[0];
        pending_slice[1] = pending_slice[0];
        pending_valid[0] = 1'b0;

        if (rst_n) begin
            words_visible = words_visible + ((wr_words - wr_words_before) & 11'h7ff);
            wr_words_before = wr_words;
        end

        if (words_read > words_freed) begin
            rd_words <= rd_words + 11'd1;
            words_freed = words_freed + 1;
        end

        rd_en <= 16'd0;
        if (rst_n && next_slice / SLICES < words_visible && ({$random(seed)} % 100) < read_percent) begin
            macro = next_slice % 16;
            rd_en[macro] <= 1'b1;
            rd_addr[7*macro +: 7] <= (next_slice % 2048) / 16;
            pending_valid[0] = 1'b1;
            pending_slice[0] = next_slice;
            next_slice = next_slice + 1;
        end
    end

    // KNOWN CONTROL OUTPUTS
    // In a four-state run no control output may be unknown once reset has acted.
    integer vclk_since_reset = 0;
    integer lclk_since_reset = 0;

    always @(posedge vclk) begin
        vclk_since_reset = rst_n ? vclk_since_reset + 1 : 0;
        if (vclk_since_reset > 2 && ^{wr_valid, wr_space, pixels_dropped, lines_adjusted, drop_event} === 1'bx) begin
            errors = errors + 1;
            if (errors < 10) begin
                $display("FAIL %0t: unknown vclk control output", $time);
            end
        end
    end

    always @(posedge lclk) begin
        lclk_since_reset = rst_n ? lclk_since_reset + 1 : 0;
        if (lclk_since_reset > 2 && ^wr_words === 1'bx) begin
            errors = errors + 1;
            if (errors < 10) begin
                $display("FAIL %0t: unknown wr_words", $time);
            end
        end
    end

    // VIDEO SOURCE
    task tick;
        begin
            @(posedge vclk);
            #0.1;
        end
    endtask

    task run_line(input integer pixels, input integer blank);
        integer i;
        begin
            vid_hsync = $random(seed);
            for (i = 0; i < pixels; i = i + 1) begin
                vid_valid = (($random(seed) & 7) != 0);
                vid_de = 1'b1;
                vid_data = {$random(seed), $random(seed)};
                if (!vid_valid) begin
                    i = i - 1;
                end
                tick;
            end
            for (i = 0; i < blank; i = i + 1) begin
                vid_valid = 1'b1;
                vid_de = 1'b0;
                tick;
            end
        end
    endtask

    integer n;

    initial begin
        pending_valid[0] = 1'b0;
        pending_valid[1] = 1'b0;
        pending_valid[2] = 1'b0;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        repeat (8) tick;
        rst_n = 1'b1;
        repeat (8) tick;

        // SUSTAINED LINES, READER KEEPING UP
        cfg_h_active = 200;
        cfg_fmt = 2'd1;
        for (n = 0; n < 12; n = n + 1) begin
            run_line(200, 60);
        end

        // READER STALLS, FIFO OVERFLOWS IN MID-LINE
        lclk_half = 1.5;
        read_percent = 3;
        for (n = 0; n < 30; n = n + 1) begin
            cfg_h_active = 120 + ($random(seed) & 255);
            cfg_fmt = $random(seed) & 3;
            run_line(cfg_h_active + (($random(seed) & 3) == 0 ? 9 : 0) - (($random(seed) & 3) == 0 ? 50 : 0), 12 + ($random(seed) & 63));
        end
        read_percent = 100;
        lclk_half = 0.75;
        for (n = 0; n < 8; n = n + 1) begin
            run_line(cfg_h_active, 80);
        end
        repeat (6000) tick;

        if (words_read != offered_count || line_words_left != 0) begin
            errors = errors + 1;
            $display("FAIL %0d words offered, %0d read, %0d left in the last line", offered_count, words_read, line_words_left);
        end
        if (pixels_dropped == 0) begin
            errors = errors + 1;
            $display("FAIL the overflow run dropped no pixel");
        end
        if (errors == 0) begin
            $display("PASS video_path_tb width %0d, %0d lines and %0d words read, %0d pixels dropped",
                     PACK_WIDTH, lines_read, words_read, pixels_dropped);
        end else begin
            $display("FAIL video_path_tb width %0d, %0d errors", PACK_WIDTH, errors);
        end
        $finish;
    end

    initial begin
        #500000;
        $display("FAIL video_path_tb watchdog");
        $finish;
    end

endmodule
