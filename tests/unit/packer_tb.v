`timescale 1ns / 1ps

module packer_tb;

    parameter PACK_WIDTH = 256;

    localparam MAX_WORDS = 65536;
    localparam MAX_LINES = 4096;
    localparam real HALF_PERIOD = 0.421;

    // CLOCK AND DESIGN
    reg clk = 1'b0;

    always #(HALF_PERIOD) clk = ~clk;

    reg         rst_n = 1'b0;
    reg         line_rst_n = 1'b0;
    reg  [35:0] vid_data = 36'd0;
    reg         vid_valid = 1'b0;
    reg         vid_de = 1'b0;
    reg         vid_hsync = 1'b0;
    reg         vid_vsync = 1'b0;
    reg  [12:0] cfg_h_active = 13'd100;
    reg  [1:0]  cfg_fmt = 2'd1;
    reg         count_clear = 1'b0;
    reg         wr_space = 1'b1;

    wire                  wr_valid;
    wire [PACK_WIDTH-1:0] wr_data;
    wire [15:0]           pixels_dropped;
    wire [15:0]           lines_adjusted;
    wire                  drop_event;

    frl_packer #(
        .PACK_WIDTH(PACK_WIDTH)
    ) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .line_rst_n    (line_rst_n),
        .test_mode     (1'b0),
        .vid_data      (vid_data),
        .vid_valid     (vid_valid),
        .vid_de        (vid_de),
        .vid_hsync     (vid_hsync),
        .vid_vsync     (vid_vsync),
        .cfg_h_active  (cfg_h_active),
        .cfg_fmt       (cfg_fmt),
        .count_clear   (count_clear),
        .wr_space      (wr_space),
        .wr_valid      (wr_valid),
        .wr_data       (wr_data),
        .pixels_dropped(pixels_dropped),
        .lines_adjusted(lines_adjusted),
        .drop_event    (drop_event)
    );

    integer errors = 0;
    integer seed = 1;
    integer words_seen = 0;
    integer lines_seen = 0;

    // REFERENCE INPUTS
    // The reference sees the ports one cycle late, like the capture register,
    // and the configuration three cycles late, like the configuration samples.
    reg [35:0] view_data;
    reg        view_valid = 1'b0;
    reg        view_de;
    reg        view_hsync;
    reg        view_vsync;
    reg [12:0] view_h [1:3];
    reg [1:0]  view_format [1:3];

    always @(posedge clk) begin
        view_data <= vid_data;
        view_de <= vid_de;
        view_hsync <= vid_hsync;
        view_vsync <= vid_vsync;
        view_valid <= rst_n ? vid_valid : 1'b0;
        view_h[1] <= cfg_h_active;
        view_h[2] <= view_h[1];
        view_h[3] <= view_h[2];
        view_format[1] <= cfg_fmt;
        view_format[2] <= view_format[1];
        view_format[3] <= view_format[2];
    end

    // EXPECTED LINES
    reg [63:0]         line_header [0:MAX_LINES-1];
    integer            line_first [0:MAX_LINES-1];
    integer            line_words [0:MAX_LINES-1];
    integer            line_pixels [0:MAX_LINES-1];
    reg                line_adjusted [0:MAX_LINES-1];
    reg                line_stored [0:MAX_LINES-1];
    reg                line_abandoned [0:MAX_LINES-1];
    integer            line_drop_from [0:MAX_LINES-1];
    reg [PACK_WIDTH-1:0] expected_word [0:MAX_WORDS-1];
    integer            end_pixels [0:MAX_WORDS-1];

    integer line_count = 0;
    integer word_count = 0;
    integer outside_drops = 0;
    integer phase_first_line = 0;

    reg                   ref_blank_seen = 1'b0;
    reg                   ref_in_line = 1'b0;
    reg                   ref_cutting = 1'b0;
    reg                   ref_armed = 1'b0;
    reg [15:0]            ref_blank_count = 16'hffff;
    reg [15:0]            ref_line_number = 16'd0;
    reg                   ref_vsync_previous = 1'b0;
    reg                   ref_vsync_rose = 1'b0;
    integer               ref_line;
    integer               ref_h;
    integer               ref_bpp;
    reg [1:0]             ref_format;
    integer               ref_pixels;
    integer               ref_fill;
    integer               ref_word;
    reg [PACK_WIDTH+35:0] ref_accumulator;

    function [35:0] cut_pixel(input [35:0] data, input [1:0] format);
        begin
            case (format)
                2'd0: cut_pixel = {12'd0, data[35:28], data[23:16], data[11:4]};
                2'd1: cut_pixel = {6'd0, data[35:26], data[23:14], data[11:2]};
                default: cut_pixel = data;
            endcase
        end
    endfunction

    task emit_word(input [PACK_WIDTH-1:0] word);
        begin
            expected_word[line_first[ref_line] + ref_word] = word;
            ref_word = ref_word + 1;
        end
    endtask

    task push_pixel;
        integer last_bit;
        begin
            last_bit = ref_pixels * ref_bpp + ref_bpp - 1;
            end_pixels[line_first[ref_line] + last_bit / PACK_WIDTH] = end_pixels[line_first[ref_line] + last_bit / PACK_WIDTH] + 1;
            ref_accumulator = ref_accumulator | ({{PACK_WIDTH{1'b0}}, cut_pixel(view_data, ref_format)} << ref_fill);
            ref_fill = ref_fill + ref_bpp;
            ref_pixels = ref_pixels + 1;
            if (ref_fill >= PACK_WIDTH) begin
                emit_word(ref_accumulator[PACK_WIDTH-1:0]);
                ref_accumulator = ref_accumulator >> PACK_WIDTH;
                ref_fill = ref_fill - PACK_WIDTH;
            end
        end
    endtask

    task end_line;
        begin
            if (ref_fill > 0) begin
                emit_word(ref_accumulator[PACK_WIDTH-1:0]);
            end
            while (ref_word < line_words[ref_line]) begin
                emit_word({PACK_WIDTH{1'b0}});
            end
            line_pixels[ref_line] = ref_pixels;
            ref_in_line = 1'b0;
        end
    endtask

    task start_line;
        integer i;
        reg frame;
        reg [15:0] number;
        begin
            ref_line = line_count;
            line_count = line_count + 1;
            ref_h = (view_h[3] == 13'd0) ? 1 : view_h[3];
            ref_format = (view_format[3] == 2'd3) ? 2'd2 : view_format[3];
            ref_bpp = (ref_format == 2'd0) ? 24 : (ref_format == 2'd1) ? 30 : 36;
            frame = ref_vsync_rose;
            number = frame ? 16'd0 : ref_line_number;
            line_header[ref_line] = {number, 10'd0, ref_format, 1'b0, frame, view_vsync, view_hsync, ref_blank_count, 3'd0, ref_h[12:0]};
            line_first[ref_line] = word_count;
            line_words[ref_line] = (ref_h * ref_bpp + PACK_WIDTH - 1) / PACK_WIDTH;
            line_pixels[ref_line] = 0;
            line_adjusted[ref_line] = 1'b0;
            line_stored[ref_line] = 1'b0;
            line_abandoned[ref_line] = 1'b0;
            line_drop_from[ref_line] = line_words[ref_line];
            for (i = 0; i < line_words[ref_line]; i = i + 1) begin
                expected_word[word_count + i] = {PACK_WIDTH{1'b0}};
                end_pixels[word_count + i] = 0;
            end
            word_count = word_count + line_words[ref_line];
            ref_line_number = number + 16'd1;
            ref_blank_count = 16'd0;
            ref_vsync_rose = 1'b0;
            ref_pixels = 0;
            ref_fill = 0;
            ref_word = 0;
            ref_accumulator = {(PACK_WIDTH+36){1'b0}};
            ref_in_line = 1'b1;
            ref_cutting = 1'b0;
            ref_armed = 1'b0;
        end
    endtask

    task clear_line_state;
        begin
            if (ref_in_line) begin
                line_abandoned[ref_line] = 1'b1;
            end
            ref_in_line = 1'b0;
            ref_cutting = 1'b0;
            ref_armed = 1'b0;
            ref_blank_count = 16'hffff;
            ref_line_number = 16'd0;
            ref_vsync_previous = 1'b0;
            ref_vsync_rose = 1'b0;
        end
    endtask

    always @(posedge clk) begin : reference
        reg active;
        reg blank;
        active = view_valid & view_de;
        blank = view_valid & ~view_de;
        if (!rst_n) begin
            clear_line_state;
            ref_blank_seen = 1'b0;
            outside_drops = 0;
        end else if (!line_rst_n) begin
            clear_line_state;
            if (active) begin
                outside_drops = outside_drops + 1;
            end
            if (view_valid) begin
                ref_blank_seen = ~view_de;
            end
        end else begin
            if (active && ref_blank_seen) begin
                start_line;
                push_pixel;
                if (ref_pixels == ref_h) begin
                    end_line;
                    ref_cutting = 1'b1;
                    ref_armed = 1'b1;
                end
            end else if (active && ref_in_line) begin
                push_pixel;
                if (ref_pixels == ref_h) begin
                    end_line;
                    ref_cutting = 1'b1;
                    ref_armed = 1'b1;
                end
            end else if (blank && ref_in_line) begin
                line_adjusted[ref_line] = 1'b1;
                end_line;
            end else if (active && ref_cutting) begin
                if (ref_armed) begin
                    line_adjusted[ref_line] = 1'b1;
                end
                ref_armed = 1'b0;
            end else if (active) begin
                outside_drops = outside_drops + 1;
            end
            if (blank) begin
                ref_cutting = 1'b0;
                ref_armed = 1'b0;
                if (ref_vsync_previous == 1'b0 && view_vsync) begin
                    ref_vsync_rose = 1'b1;
                end
                if (ref_blank_count != 16'hffff) begin
                    ref_blank_count = ref_blank_count + 16'd1;
                end
            end
            if (view_valid) begin
                ref_vsync_previous = view_vsync;
                ref_blank_seen = ~view_de;
            end
        end
    end

    // OUTPUT CHECK
    reg     space_before = 1'b0;
    reg     checking_line = 1'b0;
    integer check_line;
    integer check_index;
    integer next_line = 0;

    task abandon_pending;
        integer i;
        begin
            if (checking_line) begin
                line_abandoned[check_line] = 1'b1;
            end
            checking_line = 1'b0;
            for (i = next_line; i < line_count; i = i + 1) begin
                line_abandoned[i] = 1'b1;
            end
            next_line = line_count;
        end
    endtask

    task take_word;
        integer i;
        integer found;
        begin
            words_seen = words_seen + 1;
            if (!checking_line) begin
                found = -1;
                for (i = next_line; i < line_count && found < 0; i = i + 1) begin
                    if (wr_data == {{(PACK_WIDTH-64){1'b0}}, line_header[i]}) begin
                        found = i;
                    end
                end
                if (found < 0) begin
                    errors = errors + 1;
                    $display("FAIL %0t: word %h matches no line header", $time, wr_data);
                end else begin
                    lines_seen = lines_seen + 1;
                    line_stored[found] = 1'b1;
                    check_line = found;
                    check_index = 0;
                    checking_line = 1'b1;
                    next_line = found + 1;
                end
            end else begin
                if (line_drop_from[check_line] == line_words[check_line] &&
                    wr_data !== expected_word[line_first[check_line] + check_index]) begin
                    line_drop_from[check_line] = check_index;
                end
                if (line_drop_from[check_line] <= check_index && wr_data !== {PACK_WIDTH{1'b0}}) begin
                    errors = errors + 1;
                    $display("FAIL %0t: line %0d word %0d is %h, expected %h", $time, check_line, check_index,
                             wr_data, expected_word[line_first[check_line] + check_index]);
                end
                check_index = check_index + 1;
                if (check_index == line_words[check_line]) begin
                    checking_line = 1'b0;
                end
            end
        end
    endtask

    always @(posedge clk) begin
        space_before <= wr_space;
        if (!line_rst_n) begin
            abandon_pending;
        end else if (wr_valid) begin
            if (!space_before) begin
                errors = errors + 1;
                $display("FAIL %0t: word written without space", $time);
            end
            take_word;
        end
    end

    // DROP EVENT CHECK
    reg [15:0] dropped_before = 16'd0;
    reg        drop_needed = 1'b0;
    reg        clear_before = 1'b0;
    integer    event_length = 0;

    always @(posedge clk) begin
        if (drop_needed && !drop_event) begin
            errors = errors + 1;
            $display("FAIL %0t: drop_event shorter than two cycles after a count", $time);
        end
        drop_needed = 1'b0;
        if (rst_n && !count_clear && !clear_before && pixels_dropped != dropped_before) begin
            if (!drop_event) begin
                errors = errors + 1;
                $display("FAIL %0t: pixels_dropped moved without drop_event", $time);
            end
            drop_needed = 1'b1;
        end
        if (drop_event) begin
            event_length = event_length + 1;
        end else begin
            if (event_length == 1) begin
                errors = errors + 1;
                $display("FAIL %0t: drop_event held one cycle", $time);
            end
            event_length = 0;
        end
        dropped_before = pixels_dropped;
        clear_before = count_clear | ~rst_n;
    end

    // STIMULUS
    task tick;
        begin
            @(posedge clk);
            #0.1;
        end
    endtask

    task blank_cycles(input integer count);
        integer i;
        begin
            for (i = 0; i < count; i = i + 1) begin
                vid_valid = 1'b1;
                vid_de = 1'b0;
                tick;
            end
        end
    endtask

    task idle_cycles(input integer count);
        integer i;
        begin
            for (i = 0; i < count; i = i + 1) begin
                vid_valid = 1'b0;
                vid_de = 1'b0;
                tick;
            end
        end
    endtask

    task frame_start;
        begin
            vid_vsync = 1'b1;
            blank_cycles(3);
            vid_vsync = 1'b0;
            blank_cycles(2);
        end
    endtask

    // one DE run of count pixels; with gaps, about a quarter of the cycles have vid_valid low
    task run(input integer count, input integer gaps);
        integer i;
        begin
            vid_hsync = $random(seed);
            for (i = 0; i < count; i = i + 1) begin
                while (gaps != 0 && ($random(seed) & 3) == 0) begin
                    vid_valid = 1'b0;
                    vid_de = $random(seed);
                    vid_data = {$random(seed), $random(seed)};
                    tick;
                end
                vid_valid = 1'b1;
                vid_de = 1'b1;
                vid_data = {$random(seed), $random(seed)};
                tick;
            end
        end
    endtask

    task configure(input integer width, input integer format);
        begin
            cfg_h_active = width;
            cfg_fmt = format;
            blank_cycles(4);
        end
    endtask

    task pressure(input integer start_delay, input integer length);
        begin
            fork
                begin
                    repeat (start_delay) @(posedge clk);
                    #0.2;
                    wr_space = 1'b0;
                    repeat (length) @(posedge clk);
                    #0.2;
                    wr_space = 1'b1;
                end
            join_none
        end
    endtask

    // PHASE CHECK
    task check_phase(input [8*24-1:0] name, input clean);
        integer i;
        integer k;
        integer expected_drops;
        integer expected_adjusted;
        integer lines_stored;
        integer lines_skipped;
        begin
            idle_cycles(2400);
            expected_drops = outside_drops;
            expected_adjusted = 0;
            lines_stored = 0;
            lines_skipped = 0;
            for (i = phase_first_line; i < line_count; i = i + 1) begin
                if (!line_abandoned[i]) begin
                    if (line_stored[i]) begin
                        lines_stored = lines_stored + 1;
                        for (k = line_drop_from[i]; k < line_words[i]; k = k + 1) begin
                            expected_drops = expected_drops + end_pixels[line_first[i] + k];
                        end
                        if (line_adjusted[i]) begin
                            expected_adjusted = expected_adjusted + 1;
                        end
                        if (clean && line_drop_from[i] != line_words[i]) begin
                            errors = errors + 1;
                            $display("FAIL %0s: line %0d lost words from %0d", name, i, line_drop_from[i]);
                        end
                    end else begin
                        lines_skipped = lines_skipped + 1;
                        expected_drops = expected_drops + line_pixels[i];
                        if (clean) begin
                            errors = errors + 1;
                            $display("FAIL %0s: line %0d was dropped whole", name, i);
                        end
                    end
                end
            end
            if (checking_line) begin
                errors = errors + 1;
                $display("FAIL %0s: line %0d still open", name, check_line);
            end
            next_line = line_count;
            if (expected_drops > 65535) begin
                expected_drops = 65535;
            end
            if (pixels_dropped != expected_drops || lines_adjusted != expected_adjusted) begin
                errors = errors + 1;
                $display("FAIL %0s: counted %0d dropped and %0d adjusted, expected %0d and %0d",
                         name, pixels_dropped, lines_adjusted, expected_drops, expected_adjusted);
            end
            $display("phase %0s: %0d lines stored, %0d dropped whole, %0d pixels dropped, %0d lines adjusted",
                     name, lines_stored, lines_skipped, pixels_dropped, lines_adjusted);
            count_clear = 1'b1;
            tick;
            count_clear = 1'b0;
            tick;
            if (pixels_dropped != 0 || lines_adjusted != 0) begin
                errors = errors + 1;
                $display("FAIL %0s: counters not cleared", name);
            end
            phase_first_line = line_count;
            outside_drops = 0;
        end
    endtask

    integer n;
    integer format;
    integer width;
    reg     random_space = 1'b0;

    always @(posedge clk) begin
        if (random_space) begin
            #0.2;
            wr_space = (($random(seed) & 15) != 0);
        end
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end

        // RESET
        idle_cycles(4);
        rst_n = 1'b1;
        line_rst_n = 1'b1;
        configure(100, 1);

        // PLAIN LINES
        frame_start;
        for (n = 0; n < 4; n = n + 1) begin
            run(100, 0);
            blank_cycles(20);
        end
        frame_start;
        run(100, 0);
        blank_cycles(20);
        check_phase("plain 30 bpp", 1'b1);

        for (format = 0; format < 4; format = format + 1) begin
            configure(37, format);
            for (n = 0; n < 3; n = n + 1) begin
                run(37, 1);
                blank_cycles(1 + ($random(seed) & 7));
            end
        end
        check_phase("formats with gaps", 1'b1);

        // SMALL WIDTHS, ONE BLANK CYCLE BETWEEN LINES
        for (width = 0; width < 10; width = width + 1) begin
            configure(width, 2);
            for (n = 0; n < 3; n = n + 1) begin
                run((width == 0) ? 1 : width, 0);
                blank_cycles(1);
            end
        end
        check_phase("small widths", 1'b1);

        // SHORT AND LONG RUNS
        configure(50, 1);
        run(45, 0);
        blank_cycles(30);
        run(3, 1);
        blank_cycles(30);
        run(57, 1);
        blank_cycles(30);
        run(50, 0);
        run(4, 0);
        blank_cycles(30);
        check_phase("short and long runs", 1'b1);

        // PAD STILL PENDING AT THE NEXT LINE
        configure(200, 2);
        run(10, 0);
        blank_cycles(2);
        run(200, 0);
        blank_cycles(40);
        run(200, 0);
        blank_cycles(40);
        check_phase("pad pending", 1'b0);

        // FULL FIFO IN MID-LINE AND AT A LINE START
        configure(300, 1);
        pressure(60, 40);
        run(300, 0);
        blank_cycles(10);
        run(300, 0);
        blank_cycles(60);
        run(300, 0);
        blank_cycles(3);
        pressure(0, 10);
        run(300, 0);
        blank_cycles(60);
        check_phase("full fifo", 1'b0);

        // RANDOM BACK-PRESSURE
        random_space = 1'b1;
        for (n = 0; n < 40; n = n + 1) begin
            configure(1 + ($random(seed) & 127), $random(seed) & 3);
            width = cfg_h_active;
            case ($random(seed) & 3)
                0: run(width - ({$random(seed)} % width), 1);
                1: run(width + ($random(seed) & 15), 1);
                default: run(width, 1);
            endcase
            blank_cycles(1 + ($random(seed) & 31));
        end
        random_space = 1'b0;
        wr_space = 1'b1;
        check_phase("random space", 1'b0);

        // FLUSH IN MID-LINE
        configure(120, 0);
        run(120, 0);
        blank_cycles(10);
        run(60, 0);
        line_rst_n = 1'b0;
        run(5, 0);
        line_rst_n = 1'b1;
        run(20, 0);
        blank_cycles(5);
        run(120, 0);
        blank_cycles(10);
        check_phase("flush", 1'b1);

        // VCLK RESET IN MID-LINE
        run(60, 0);
        rst_n = 1'b0;
        line_rst_n = 1'b0;
        run(5, 0);
        rst_n = 1'b1;
        line_rst_n = 1'b1;
        run(20, 0);
        blank_cycles(40);
        run(120, 0);
        blank_cycles(10);
        check_phase("vclk reset", 1'b1);

        // ONE 4K LINE
        configure(3840, 1);
        frame_start;
        run(3840, 0);
        blank_cycles(10);
        check_phase("3840 pixels", 1'b1);
        if (PACK_WIDTH == 256 && line_words[line_count - 1] != 450) begin
            errors = errors + 1;
            $display("FAIL a 3840-pixel line at 30 bpp took %0d words", line_words[line_count - 1]);
        end

        if ($test$plusargs("saturate")) begin
            configure(8191, 2);
            wr_space = 1'b0;
            for (n = 0; n < 9; n = n + 1) begin
                run(8191, 0);
                blank_cycles(2);
            end
            wr_space = 1'b1;
            check_phase("saturation", 1'b0);
        end

        if (errors == 0) begin
            $display("PASS packer_tb width %0d, %0d lines and %0d words checked", PACK_WIDTH, lines_seen, words_seen);
        end else begin
            $display("FAIL packer_tb width %0d, %0d errors", PACK_WIDTH, errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL packer_tb watchdog");
        $finish;
    end

endmodule
