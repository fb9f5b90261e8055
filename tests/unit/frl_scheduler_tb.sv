`timescale 1ns / 1ps
module frl_scheduler_tb;

    parameter PACK_WIDTH = 256;

    localparam CHARS_PER_WORD = PACK_WIDTH / 16;
    localparam RING_CHARS     = 8192;
    localparam RING_WORDS     = RING_CHARS / CHARS_PER_WORD;

    localparam [2:0] KIND_IDLE   = 3'd0;
    localparam [2:0] KIND_SR     = 3'd1;
    localparam [2:0] KIND_SRL    = 3'd2;
    localparam [2:0] KIND_SSB    = 3'd3;
    localparam [2:0] KIND_VIDEO  = 3'd4;
    localparam [2:0] KIND_ISLAND = 3'd5;
    localparam [2:0] KIND_GAP    = 3'd6;
    localparam [2:0] KIND_PARITY = 3'd7;

    // CLOCK AND CONTROLS
    reg clk = 1'b0;

    always #0.75 clk = ~clk;

    reg       rst_n = 1'b0;
    reg       flush_n = 1'b0;
    reg       run = 1'b0;
    reg       lanes4 = 1'b1;
    reg [7:0] sr_period = 8'd4;

    // DEVICE UNDER TEST
    wire [10:0]   wr_words;
    wire [15:0]   rd_en;
    wire [111:0]  rd_addr;
    reg  [1023:0] rd_slice;
    wire [10:0]   rd_words;
    reg           pkt_valid = 1'b0;
    reg  [287:0]  pkt_data;
    wire          pkt_take;
    wire          stopped;
    wire [63:0]   lane_char;
    wire [11:0]   lane_kind;

    frl_scheduler #(
        .PACK_WIDTH(PACK_WIDTH)
    ) dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .flush_n  (flush_n),
        .run      (run),
        .lanes4   (lanes4),
        .sr_period(sr_period),
        .wr_words (wr_words),
        .rd_en    (rd_en),
        .rd_addr  (rd_addr),
        .rd_slice (rd_slice),
        .rd_words (rd_words),
        .pkt_valid(pkt_valid),
        .pkt_data (pkt_data),
        .pkt_take (pkt_take),
        .stopped  (stopped),
        .lane_char(lane_char),
        .lane_kind(lane_kind)
    );

    // RESULTS
    integer passed = 0;
    integer failed = 0;
    integer shown = 0;
    integer cycle = 0;

    task fail(input [8*64-1:0] name);
        begin
            failed = failed + 1;
            if (shown < 20)
                $display("FAIL %0s at cycle %0d", name, cycle);
            shown = shown + 1;
        end
    endtask

    task check(input condition, input [8*64-1:0] name);
        begin
            if (condition)
                passed = passed + 1;
            else
                fail(name);
        end
    endtask

    // INJECTED FAULTS
    // +inject=video corrupts one stored character, +inject=level shows one word more than was
    // written, +inject=island corrupts one island character. Each must make the run fail.
    reg [8*16:1] inject;

    initial begin
        if (!$value$plusargs("inject=%s", inject))
            inject = "none";
    end

    // VIDEO FIFO MODEL
    integer    seed = 7;
    integer    write_percent = 50;
    integer    written = 0;
    integer    read_words = 0;
    reg [10:0] rd_words_seen = 11'd0;
    integer    wr_stage_1 = 0;
    integer    wr_stage_2 = 0;
    integer    wr_shown = 0;
    reg [15:0] ring [0:RING_CHARS-1];
    reg [63:0] macro_out [0:15];
    reg [15:0] macro_read = 16'd0;
    integer    j;

    function [15:0] video_value(input integer position);
        video_value = position[15:0] ^ 16'h3C5A;
    endfunction

    function integer random_percent(input integer dummy);
        random_percent = ($random(seed) % 100 + 100) % 100;
    endfunction

    assign wr_words = (wr_shown + ((inject == "level" && cycle > 3000 && cycle < 3400) ? 1 : 0)) % 2048;

    always @(negedge clk) begin
        if (!flush_n || !rst_n) begin
            written       = 0;
            read_words    = 0;
            rd_words_seen = 11'd0;
        end else begin
            read_words    = read_words + ((rd_words - rd_words_seen) & 11'h7FF);
            rd_words_seen = rd_words;

            if ((random_percent(0) < write_percent) && (written - read_words < RING_WORDS)) begin
                for (j = 0; j < CHARS_PER_WORD; j = j + 1)
                    ring[(written * CHARS_PER_WORD + j) % RING_CHARS] = video_value(written * CHARS_PER_WORD + j);
                if (inject == "video" && written == 300)
                    ring[(written * CHARS_PER_WORD + 5) % RING_CHARS] = 16'h0000;
                written = written + 1;
            end
        end
    end

    integer m;

    always @(posedge clk) begin
        if (!flush_n || !rst_n) begin
            wr_stage_1 <= 0;
            wr_stage_2 <= 0;
            wr_shown   <= 0;
        end else begin
            wr_stage_1 <= written;
            wr_stage_2 <= wr_stage_1;
            wr_shown   <= wr_stage_2;
        end

        macro_read <= rd_en;
        for (m = 0; m < 16; m = m + 1) begin
            if (rd_en[m])
                macro_out[m] <= {ring[((rd_addr[7*m +: 7] * 16 + m) * 4 + 3) % RING_CHARS],
                                 ring[((rd_addr[7*m +: 7] * 16 + m) * 4 + 2) % RING_CHARS],
                                 ring[((rd_addr[7*m +: 7] * 16 + m) * 4 + 1) % RING_CHARS],
                                 ring[((rd_addr[7*m +: 7] * 16 + m) * 4 + 0) % RING_CHARS]};
            if (macro_read[m])
                rd_slice[64*m +: 64] <= macro_out[m];
        end
    end

    // ISLAND SOURCE MODEL
    integer packets_offered = 0;
    integer packet_next = 0;
    integer packet_wait = 0;
    integer island_back_to_back = 50;

    function [15:0] island_value(input integer packet, input integer index);
        island_value = (packet * 18 + index) ^ 16'hA5A5;
    endfunction

    integer i;

    always @(*) begin
        for (i = 0; i < 18; i = i + 1)
            pkt_data[16*i +: 16] = island_value(packet_next, i);
        if (inject == "island" && packet_next == 5)
            pkt_data[16*7 +: 16] = 16'h0000;
    end

    always @(posedge clk) begin
        if (!flush_n || !rst_n) begin
            pkt_valid       <= 1'b0;
            packets_offered <= packet_next;
            packet_wait     <= 0;
        end else if (pkt_valid && pkt_take) begin
            packet_next <= packet_next + 1;
            if ((random_percent(0) < island_back_to_back) && (packet_next + 1 < packets_offered)) begin
                pkt_valid <= 1'b1;
            end else begin
                pkt_valid   <= 1'b0;
                packet_wait <= $unsigned($random(seed)) % 3;
            end
        end else if (packet_wait != 0) begin
            packet_wait <= packet_wait - 1;
        end else if (!pkt_valid && (packet_next < packets_offered)) begin
            pkt_valid <= 1'b1;
        end
    end

    // HISTORY
    localparam DEPTH = 64;

    integer     h_written [0:DEPTH-1];
    reg         h_pkt_valid [0:DEPTH-1];
    integer     h_packet [0:DEPTH-1];
    reg         h_pkt_take [0:DEPTH-1];
    reg         h_run [0:DEPTH-1];
    reg         h_lanes4 [0:DEPTH-1];
    reg         h_flush_n [0:DEPTH-1];
    reg         h_rst_n [0:DEPTH-1];
    reg [15:0]  h_rd_en [0:DEPTH-1];
    reg [111:0] h_rd_addr [0:DEPTH-1];
    reg [7:0]   h_sr_period [0:DEPTH-1];
    reg         h_stopped [0:DEPTH-1];

    // REFERENCE STATE
    integer ref_position = 0;
    integer ref_island_left = 0;
    integer ref_packet = 0;
    integer ref_packet_index = 0;
    reg     ref_pending = 1'b1;
    reg     ref_framing = 1'b0;
    integer ref_block = 0;
    integer ref_slot = 0;
    reg     ref_resume = 1'b1;
    integer ref_sr_count = 0;
    integer ref_last_busy = -100;

    // COVERAGE
    integer slots_video_full = 0;
    integer slots_video_part = 0;
    integer slots_island_new = 0;
    integer slots_island_last_part = 0;
    integer slots_gap_stop = 0;
    integer slots_two_macros = 0;
    integer count_srl = 0;
    integer count_sr = 0;
    integer count_ssb = 0;
    integer stops_seen = 0;
    integer video_chars = 0;
    integer island_chars = 0;

    // Checks the slot decided in cycle t, whose characters are on lane_kind and lane_char now.
    task check_slot(input integer t);
        integer now;
        integer previous;
        integer lanes;
        integer level;
        integer count;
        integer lane;
        integer first_slice;
        integer second_slice;
        reg [2:0] kind_expected [0:3];
        reg [15:0] char_expected [0:3];
        reg wiped;
        reg island_new;
        reg busy;
        reg [15:0] enable_expected;
        reg [2:0] start_kind;
        reg due;
        integer reload;
        begin
            now    = t % DEPTH;
            previous = (t + DEPTH - 1) % DEPTH;
            lanes  = h_lanes4[now] ? 4 : 3;
            wiped  = !h_rst_n[now] || !h_rst_n[(t + 1) % DEPTH] || !h_rst_n[(t + 2) % DEPTH];

            if (!h_rst_n[previous] || !h_flush_n[previous]) begin
                ref_position    = 0;
                ref_island_left = 0;
                ref_pending     = 1'b1;
            end

            if (!h_rst_n[previous]) begin
                ref_framing   = 1'b0;
                ref_block     = 0;
                ref_slot      = 0;
                ref_resume    = 1'b1;
                ref_sr_count  = 0;
                ref_last_busy = -100;
            end

            level = (!h_rst_n[previous] || !h_flush_n[previous]) ? 0 : h_written[previous] * CHARS_PER_WORD - ref_position;
            island_new = 1'b0;
            busy = 1'b1;
            count = 0;
            enable_expected = 16'd0;

            for (lane = 0; lane < 4; lane = lane + 1) begin
                kind_expected[lane] = KIND_GAP;
                char_expected[lane] = 16'd0;
            end

            if (!ref_framing && !h_run[now]) begin
                busy = 1'b0;
                for (lane = 0; lane < 4; lane = lane + 1)
                    kind_expected[lane] = KIND_IDLE;
                ref_resume = 1'b1;
            end else if (!ref_framing) begin
                due = ref_pending || ref_resume || (ref_sr_count == 0);
                start_kind = ref_pending ? KIND_SRL : (due ? KIND_SR : KIND_SSB);
                reload = (h_sr_period[now] == 0) ? 0 : h_sr_period[now] - 1;
                for (lane = 0; lane < 4; lane = lane + 1)
                    kind_expected[lane] = start_kind;
                ref_sr_count = due ? reload : ref_sr_count - 1;
                ref_resume   = 1'b0;
                ref_pending  = 1'b0;
                ref_framing  = 1'b1;
                ref_block    = 0;
                ref_slot     = -1;
                if (!wiped) begin
                    if (start_kind == KIND_SRL) count_srl = count_srl + 1;
                    if (start_kind == KIND_SR) count_sr = count_sr + 1;
                    if (start_kind == KIND_SSB) count_ssb = count_ssb + 1;
                end
            end else if (ref_slot >= 251) begin
                for (lane = 0; lane < 4; lane = lane + 1)
                    kind_expected[lane] = KIND_PARITY;
            end else if (ref_island_left > 0) begin
                count = (ref_island_left < lanes) ? ref_island_left : lanes;
                for (lane = 0; lane < count; lane = lane + 1) begin
                    kind_expected[lane] = KIND_ISLAND;
                    char_expected[lane] = island_value(ref_packet, ref_packet_index + lane);
                end
                if (count < lanes)
                    slots_island_last_part = slots_island_last_part + 1;
                ref_island_left  = ref_island_left - count;
                ref_packet_index = ref_packet_index + count;
            end else if (!h_run[now] || ref_pending) begin
                slots_gap_stop = slots_gap_stop + 1;
            end else if ((level >= lanes) || (!h_pkt_valid[now] && level > 0)) begin
                count = (level >= lanes) ? lanes : level;
                if (count == lanes)
                    slots_video_full = slots_video_full + 1;
                else
                    slots_video_part = slots_video_part + 1;
                for (lane = 0; lane < count; lane = lane + 1) begin
                    kind_expected[lane] = KIND_VIDEO;
                    char_expected[lane] = video_value(ref_position + lane);
                end
                first_slice  = (ref_position % RING_CHARS) / 4;
                second_slice = (first_slice + 1) % (RING_CHARS / 4);
                enable_expected[first_slice % 16] = 1'b1;
                if ((ref_position % 4) + count > 4) begin
                    enable_expected[second_slice % 16] = 1'b1;
                    slots_two_macros = slots_two_macros + 1;
                    if (h_rd_addr[now][7*(second_slice % 16) +: 7] == second_slice / 16)
                        passed = passed + 1;
                    else
                        fail("second read address");
                end
                if (h_rd_addr[now][7*(first_slice % 16) +: 7] == first_slice / 16)
                    passed = passed + 1;
                else
                    fail("first read address");
                ref_position = ref_position + count;
                video_chars = video_chars + count;
            end else if (h_pkt_valid[now]) begin
                island_new       = 1'b1;
                ref_packet       = h_packet[now];
                ref_packet_index = lanes;
                ref_island_left  = 18 - lanes;
                slots_island_new = slots_island_new + 1;
                for (lane = 0; lane < lanes; lane = lane + 1) begin
                    kind_expected[lane] = KIND_ISLAND;
                    char_expected[lane] = island_value(ref_packet, lane);
                end
            end

            if (ref_framing && busy) begin
                if (ref_slot == 254) begin
                    ref_framing = h_run[now] && (ref_block != 3);
                    ref_block   = ref_block + 1;
                    ref_slot    = 0;
                    if (!h_run[now])
                        stops_seen = stops_seen + 1;
                end else begin
                    ref_slot = ref_slot + 1;
                end
            end

            if (!h_lanes4[now])
                kind_expected[3] = KIND_IDLE;

            // Read enables and the take are seen in the decision cycle.
            if (h_rd_en[now] == enable_expected)
                passed = passed + 1;
            else
                fail("macro read enables match the characters of the slot");
            if (h_pkt_take[now] == island_new)
                passed = passed + 1;
            else
                fail("pkt_take only for a new island packet");

            // Characters
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (wiped) begin
                    if (lane_kind[3*lane +: 3] == KIND_IDLE)
                        passed = passed + 1;
                    else
                        fail("lanes idle through reset");
                end else begin
                    if (lane_kind[3*lane +: 3] != kind_expected[lane] && shown < 20)
                        $display("lane %0d kind %0d expected %0d (decided in cycle %0d)", lane, lane_kind[3*lane +: 3], kind_expected[lane], t);
                    if (lane_kind[3*lane +: 3] == kind_expected[lane])
                        passed = passed + 1;
                    else
                        fail("lane kind");
                    if (kind_expected[lane] == KIND_VIDEO || kind_expected[lane] == KIND_ISLAND) begin
                        if (lane_char[16*lane +: 16] != char_expected[lane] && shown < 20)
                            $display("lane %0d char %h expected %h", lane, lane_char[16*lane +: 16], char_expected[lane]);
                        if (lane_char[16*lane +: 16] == char_expected[lane])
                            passed = passed + 1;
                        else
                            fail("lane character");
                        if (kind_expected[lane] == KIND_ISLAND)
                            island_chars = island_chars + 1;
                    end
                end
            end

            // Stopped: only once the last parity has reached the PHY register, and soon after it.
            if (busy)
                ref_last_busy = t;
            if (h_rst_n[now] && h_rst_n[previous]) begin
                if (h_stopped[(t + 1) % DEPTH])
                    if (!busy && (t - ref_last_busy >= 8))
                        passed = passed + 1;
                    else
                        fail("stopped only after the lanes drained");
                else
                    if (busy || (t - ref_last_busy < 12))
                        passed = passed + 1;
                    else
                        fail("stopped reported within 12 cycles");
            end
        end
    endtask

    always @(posedge clk) begin
        h_written[cycle % DEPTH]   = wr_shown;
        h_pkt_valid[cycle % DEPTH] = pkt_valid;
        h_packet[cycle % DEPTH]    = packet_next;
        h_pkt_take[cycle % DEPTH]  = pkt_take;
        h_run[cycle % DEPTH]       = run;
        h_lanes4[cycle % DEPTH]    = lanes4;
        h_flush_n[cycle % DEPTH]   = flush_n;
        h_rst_n[cycle % DEPTH]     = rst_n;
        h_rd_en[cycle % DEPTH]     = rd_en;
        h_rd_addr[cycle % DEPTH]   = rd_addr;
        h_sr_period[cycle % DEPTH] = sr_period;
        h_stopped[cycle % DEPTH]   = stopped;

        if (cycle >= 8)
            check_slot(cycle - 3);

        cycle = cycle + 1;
    end

    // SCENARIO
    task wait_cycles(input integer count);
        repeat (count) @(negedge clk);
    endtask

    task wait_slot(input integer block, input integer slot);
        begin
            @(negedge clk);
            while (!(dut.framing && dut.block == block && dut.block_slot == slot))
                @(negedge clk);
        end
    endtask

    task stop_and_wait;
        begin
            run = 1'b0;
            @(negedge clk);
            while (!stopped)
                @(negedge clk);
            wait_cycles(5);
        end
    endtask

    task offer_packets(input integer count);
        packets_offered = packets_offered + count;
    endtask

    task phase(input string name);
        $display("phase: %0s at cycle %0d", name, cycle);
    endtask

    integer n;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);

        phase("Reset");
        wait_cycles(10);
        rst_n = 1'b1;
        flush_n = 1'b1;
        wait_cycles(10);
        check(stopped, "stopped after reset");

        phase("Four lanes, video at a mean rate below the link rate, lone packets");
        write_percent = 18;
        run = 1'b1;
        for (n = 0; n < 12; n = n + 1) begin
            wait_cycles(300);
            offer_packets(1);
        end

        phase("Stop in the middle of a block, restart on three lanes");
        wait_slot(1, 125);
        stop_and_wait;
        lanes4 = 1'b0;
        run = 1'b1;
        for (n = 0; n < 12; n = n + 1) begin
            wait_cycles(300);
            offer_packets(n % 4);
        end

        phase("Stops at the start and the end of a block, in parity, at the last parity before a start and when a start is due");
        wait_slot(2, 0);
        stop_and_wait;
        run = 1'b1;
        wait_slot(0, 250);
        stop_and_wait;
        run = 1'b1;
        wait_slot(1, 252);
        stop_and_wait;
        lanes4 = 1'b1;
        run = 1'b1;
        wait_slot(3, 254);
        stop_and_wait;
        run = 1'b1;
        wait_slot(3, 254);
        @(negedge clk);
        run = 1'b0;
        @(negedge clk);
        while (!stopped)
            @(negedge clk);
        run = 1'b1;

        phase("Video starved: partial slots at four lanes from an unaligned position");
        write_percent = 3;
        wait_cycles(2000);

        phase("Island bursts while video is heavy, both lane counts");
        write_percent = 22;
        offer_packets(30);
        wait_cycles(2000);
        stop_and_wait;
        lanes4 = 1'b0;
        write_percent = 16;
        run = 1'b1;
        offer_packets(30);
        wait_cycles(2000);

        phase("A stop while a packet is on its way");
        offer_packets(4);
        @(negedge clk);
        while (!pkt_take)
            @(negedge clk);
        stop_and_wait;
        run = 1'b1;
        wait_cycles(500);

        phase("Start character period 1 and 0");
        sr_period = 8'd1;
        wait_cycles(2200);
        sr_period = 8'd0;
        wait_cycles(2100);
        sr_period = 8'd3;

        phase("Flush while running");
        offer_packets(6);
        wait_cycles(37);
        flush_n = 1'b0;
        wait_cycles(3);
        flush_n = 1'b1;
        offer_packets(6);
        wait_cycles(2000);

        phase("Flush while stopped, then restart");
        stop_and_wait;
        flush_n = 1'b0;
        wait_cycles(2);
        flush_n = 1'b1;
        wait_cycles(20);
        lanes4 = 1'b1;
        run = 1'b1;
        wait_cycles(2000);

        phase("Reset while running");
        wait_slot(2, 77);
        rst_n = 1'b0;
        flush_n = 1'b0;
        wait_cycles(3);
        rst_n = 1'b1;
        flush_n = 1'b1;
        wait_cycles(2000);

        phase("No video, only packets: a lone packet ends with gaps on four lanes");
        write_percent = 0;
        wait_cycles(400);
        offer_packets(3);
        wait_cycles(1500);
        write_percent = 60;
        offer_packets(30);
        wait_cycles(2500);

        run = 1'b0;
        wait_cycles(1100);

        $display("scheduler, PACK_WIDTH %0d: %0d cycles, %0d video and %0d island characters", PACK_WIDTH, cycle, video_chars, island_chars);
        $display("slots: %0d full video, %0d partial video, %0d two-macro reads, %0d new packets, %0d short packet ends, %0d gap while stopping or pending",
                 slots_video_full, slots_video_part, slots_two_macros, slots_island_new, slots_island_last_part, slots_gap_stop);
        $display("starts: %0d SRL, %0d SR, %0d SSB; %0d stops at a block end", count_srl, count_sr, count_ssb, stops_seen);
        check(slots_video_part > 0 && slots_two_macros > 0 && slots_island_last_part > 0 && slots_gap_stop > 0, "scenario reaches every slot type");
        check(count_srl >= 3 && count_ssb > 0 && stops_seen >= 6, "scenario reaches SRL, SSB and stops");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
