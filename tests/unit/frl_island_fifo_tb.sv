`timescale 1ns / 1ps
module frl_island_fifo_tb;

    // CLOCKS AND RESETS
    real lclk_period;
    real vclk_period = 0.84175;

    reg wclk = 1'b0;
    reg rclk = 1'b0;
    reg vclk_rst_n = 1'b0;
    reg lclk_rst_n = 1'b0;

    reg rclk_paused = 1'b0;

    initial begin
        if (!$value$plusargs("lclk_period=%f", lclk_period))
            lclk_period = 1.5;
        #0.3;
        forever begin
            #(lclk_period / 2.0);
            if (!rclk_paused || rclk)
                rclk = ~rclk;
        end
    end

    always #(vclk_period / 2.0) wclk = ~wclk;

    wire fifo_arst_n = vclk_rst_n && lclk_rst_n;

    reg [1:0] v_sync = 2'b00;
    reg [1:0] vf_sync = 2'b00;
    reg [1:0] lf_sync = 2'b00;

    always @(posedge wclk or negedge vclk_rst_n)
        if (!vclk_rst_n) v_sync <= 2'b00; else v_sync <= {v_sync[0], 1'b1};

    always @(posedge wclk or negedge fifo_arst_n)
        if (!fifo_arst_n) vf_sync <= 2'b00; else vf_sync <= {vf_sync[0], 1'b1};

    always @(posedge rclk or negedge fifo_arst_n)
        if (!fifo_arst_n) lf_sync <= 2'b00; else lf_sync <= {lf_sync[0], 1'b1};

    wire vrst_n = v_sync[1];
    wire wrst_n = vf_sync[1];
    wire rrst_n = lf_sync[1];

    // DEVICE UNDER TEST
    reg  [63:0]  isl_data = 64'd0;
    reg          isl_valid = 1'b0;
    reg          isl_last = 1'b0;
    wire         isl_ready;
    reg          count_clear = 1'b0;
    wire [15:0]  packets;
    wire [15:0]  malformed;
    wire         error_event;
    wire         pkt_valid;
    wire [287:0] pkt_data;
    reg          pkt_take = 1'b0;

    frl_island_fifo dut (
        .wclk       (wclk),
        .wrst_n     (wrst_n),
        .vrst_n     (vrst_n),
        .isl_data   (isl_data),
        .isl_valid  (isl_valid),
        .isl_last   (isl_last),
        .isl_ready  (isl_ready),
        .count_clear(count_clear),
        .packets    (packets),
        .malformed  (malformed),
        .error_event(error_event),
        .rclk       (rclk),
        .rrst_n     (rrst_n),
        .pkt_valid  (pkt_valid),
        .pkt_data   (pkt_data),
        .pkt_take   (pkt_take),
        .test_mode  (1'b0)
    );

    // RESULTS
    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*64-1:0] name);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", name, $time);
            end
        end
    endtask

    // CASES
    integer       case_count;
    reg [3:0]     case_beats [0:63];
    reg [63:0]    case_beat [0:63][0:5];
    reg [287:0]   case_out [0:63];
    reg [8*256:1] case_path;

    task read_cases;
        integer file;
        integer status;
        integer beats;
        reg [63:0] b0, b1, b2, b3, b4, b5;
        reg [287:0] out;
        reg [8*128:1] comment;
        begin
            if (!$value$plusargs("cases=%s", case_path))
                case_path = "tests/cases/island_packets.txt";
            file = $fopen(case_path, "r");
            if (file == 0) begin
                $display("FAIL cannot open %0s", case_path);
                $finish;
            end
            status = $fgets(comment, file);
            case_count = 0;
            while (!$feof(file)) begin
                status = $fscanf(file, "%h %h %h %h %h %h %h %h\n", beats, b0, b1, b2, b3, b4, b5, out);
                if (status == 8) begin
                    case_beats[case_count]   = beats;
                    case_beat[case_count][0] = b0;
                    case_beat[case_count][1] = b1;
                    case_beat[case_count][2] = b2;
                    case_beat[case_count][3] = b3;
                    case_beat[case_count][4] = b4;
                    case_beat[case_count][5] = b5;
                    case_out[case_count]     = out;
                    case_count = case_count + 1;
                end else if (status != -1) begin
                    $display("FAIL unparsed line %0d in %0s", case_count + 2, case_path);
                    failed = failed + 1;
                end
            end
            $fclose(file);
            if (case_count != 48) begin
                $display("FAIL expected 48 cases, read %0d", case_count);
                failed = failed + 1;
            end
        end
    endtask

    // PORT MONITOR
    integer beats_taken = 0;

    always @(posedge wclk) begin
        if (isl_valid && isl_ready)
            beats_taken = beats_taken + 1;
    end

    // No beat is accepted while the write side is in reset.
    always @(posedge wclk) begin
        if (!wrst_n && isl_ready)
            check(1'b0, "isl_ready high in reset");
    end

    // ERROR EVENT
    integer error_pulses = 0;
    integer error_length = 0;

    always @(posedge wclk) begin
        if (error_event) begin
            error_length = error_length + 1;
        end else if (error_length != 0) begin
            error_pulses = error_pulses + 1;
            check(error_length == 2, "error_event lasts two vclk cycles");
            error_length = 0;
        end
    end

    // SOURCE
    integer seed = 1;
    integer gap_percent = 30;

    // Called at a falling edge; returns at the falling edge after the beat was taken.
    task send_beat(input [63:0] data, input last);
        integer taken_at_start;
        begin
            while (($random(seed) % 100 + 100) % 100 < gap_percent) begin
                isl_valid = 1'b0;
                @(negedge wclk);
            end
            isl_valid = 1'b1;
            isl_data  = data;
            isl_last  = last;
            taken_at_start = beats_taken;
            @(negedge wclk);
            while (beats_taken == taken_at_start)
                @(negedge wclk);
            isl_valid = 1'b0;
            isl_data  = 64'hDEAD_DEAD_DEAD_DEAD;
        end
    endtask

    task send_case(input integer n);
        integer b;
        begin
            @(negedge wclk);
            for (b = 0; b < case_beats[n]; b = b + 1)
                send_beat(case_beat[n][b], b == case_beats[n] - 1);
        end
    endtask

    // SINK
    integer     take_percent = 50;
    reg         sink_on = 1'b1;
    reg [287:0] expected [0:255];
    integer     expected_head = 0;
    integer     expected_tail = 0;
    integer     received = 0;

    always @(negedge rclk)
        pkt_take = sink_on && pkt_valid && ((($random(seed) % 100 + 100) % 100) < take_percent);

    always @(posedge rclk) begin
        if (pkt_valid && pkt_take) begin
            received = received + 1;
            if (expected_head == expected_tail) begin
                check(1'b0, "packet out with none expected");
            end else begin
                if (pkt_data !== expected[expected_head % 256])
                    $display("FAIL packet %0d: got %h expected %h", expected_head, pkt_data, expected[expected_head % 256]);
                check(pkt_data === expected[expected_head % 256], "packet data with BCH parity");
                expected_head = expected_head + 1;
            end
        end
    end

    // Longest wait between two takes while the sink takes at once
    integer take_slowest = 0;
    integer take_wait = 0;

    always @(posedge rclk) begin
        if (sink_on && (take_percent == 100) && (expected_head != expected_tail)) begin
            if (pkt_valid && pkt_take)
                take_wait = 0;
            else
                take_wait = take_wait + 1;
            if (received > 0 && take_wait + 1 > take_slowest && !(pkt_valid && pkt_take))
                take_slowest = take_wait + 1;
        end
    end

    task expect_case(input integer n);
        begin
            expected[expected_tail % 256] = case_out[n];
            expected_tail = expected_tail + 1;
        end
    endtask

    task wait_drained(input integer limit);
        integer i;
        begin
            i = 0;
            while ((expected_head != expected_tail) && (i < limit)) begin
                @(posedge rclk);
                i = i + 1;
            end
            check(expected_head == expected_tail, "every expected packet out");
        end
    endtask

    task wait_vclk(input integer count);
        repeat (count) @(posedge wclk);
    endtask

    // REFERENCE MODEL CASES
    // island_normal, island_short and island_long, as written by the reference model's generator
    reg [64:0]  fixed_beat [0:15];
    reg [15:0]  fixed_char [0:53];
    reg [15:0]  fixed_count [0:3];
    reg [287:0] fixed_packet;

    task run_fixed_case(input string name, input integer beats);
        integer b;
        integer p;
        integer c;
        integer packets_at_start;
        integer malformed_at_start;
        begin
            $readmemh({"tests/cases/", name, ".isl.hex"}, fixed_beat, 0, beats - 1);
            $readmemh({"tests/cases/", name, ".islchars.hex"}, fixed_char);
            $readmemh({"tests/cases/", name, ".count"}, fixed_count);
            if (^fixed_beat[beats - 1] === 1'bx || ^fixed_char[53] === 1'bx || ^fixed_count[3] === 1'bx)
                check(1'b0, "reference case files read");
            packets_at_start = packets;
            malformed_at_start = malformed;
            for (p = 0; p < 3; p = p + 1) begin
                for (c = 0; c < 18; c = c + 1)
                    fixed_packet[16*c +: 16] = fixed_char[18*p + c];
                expected[expected_tail % 256] = fixed_packet;
                expected_tail = expected_tail + 1;
            end
            @(negedge wclk);
            for (b = 0; b < beats; b = b + 1)
                send_beat(fixed_beat[b][63:0], fixed_beat[b][64]);
            wait_drained(2000);
            wait_vclk(6);
            check(packets - packets_at_start == fixed_count[2], "reference case PACKETS");
            check(malformed - malformed_at_start == fixed_count[3], "reference case PACKETS_MALFORMED");
        end
    endtask

    // INJECTED FAULT
    // With +inject the expected data of one packet is changed, and the run must fail.
    reg inject;

    function integer full_case(input integer i);
        full_case = 8 * (i % 6) + 2 + (i % 3);
    endfunction

    // SEQUENCE
    integer n;
    integer full_taken;
    integer malformed_sent;
    integer malformed_before;
    integer packets_before;
    integer taken_before;
    integer i;

    initial begin
        inject = $test$plusargs("inject");
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        read_cases;

        // Power-up reset
        vclk_rst_n = 1'b0;
        lclk_rst_n = 1'b0;
        #40;
        vclk_rst_n = 1'b1;
        lclk_rst_n = 1'b1;
        wait_vclk(8);

        // Reference model cases
        run_fixed_case("island_normal", 12);
        run_fixed_case("island_short", 10);
        run_fixed_case("island_long", 14);

        // Stream of well-formed and malformed packets
        packets_before = packets;
        malformed_before = malformed;
        error_pulses = 0;
        malformed_sent = 0;
        for (n = 0; n < case_count; n = n + 1) begin
            expect_case(n);
            if (case_beats[n] != 4)
                malformed_sent = malformed_sent + 1;
        end
        if (inject)
            expected[(expected_head + 3) % 256] = expected[(expected_head + 3) % 256] ^ 288'd1;
        for (n = 0; n < case_count; n = n + 1)
            send_case(n);
        wait_drained(2000);
        wait_vclk(8);
        check(packets - packets_before == case_count, "PACKETS counts every packet stored");
        check(malformed - malformed_before == malformed_sent, "PACKETS_MALFORMED counts short and long packets");
        check(error_pulses == malformed_sent, "one error_event pulse per malformed packet");

        // Counter clear wins over the count
        @(negedge wclk);
        count_clear = 1'b1;
        @(negedge wclk);
        @(negedge wclk);
        count_clear = 1'b0;
        wait_vclk(2);
        check(malformed == 0, "count_clear clears PACKETS_MALFORMED");
        check(packets - packets_before == case_count, "count_clear keeps PACKETS");

        // Full FIFO: 32 packets in the macros, one in the read assembly register and one in the
        // output buffer. The next one waits.
        sink_on = 1'b0;
        gap_percent = 0;
        taken_before = beats_taken;
        fork
            begin
                for (i = 0; i < 35; i = i + 1) begin
                    expect_case(full_case(i));
                    send_case(full_case(i));
                end
            end
            begin
                wait_vclk(1000);
            end
        join_any
        full_taken = beats_taken - taken_before;
        if (full_taken != 34 * 4)
            $display("beats taken while full: %0d", full_taken);
        check(full_taken == 34 * 4, "exactly 34 packets fit");
        check(!isl_ready, "isl_ready low while full");
        sink_on = 1'b1;
        wait fork;
        gap_percent = 30;
        wait_drained(4000);

        // lclk reset while a packet is half received
        packets_before = packets;
        malformed_before = malformed;
        sink_on = 1'b0;
        send_case(8);
        send_case(9);
        @(negedge wclk);
        send_beat(case_beat[10][0], 1'b0);
        send_beat(case_beat[10][1], 1'b0);
        wait_vclk(20);
        @(negedge wclk);
        lclk_rst_n = 1'b0;
        #20;
        @(negedge wclk);
        isl_valid = 1'b1;
        isl_data  = case_beat[10][2];
        isl_last  = 1'b0;
        lclk_rst_n = 1'b1;
        @(posedge wrst_n);
        @(posedge wclk);
        check(isl_valid && isl_ready, "beat accepted in the first cycle after release");
        @(negedge wclk);
        isl_valid = 1'b0;
        send_beat(case_beat[10][3], 1'b1);
        sink_on = 1'b1;
        wait_vclk(40);
        check(!pkt_valid, "flush empties the FIFO and the discarded rest makes no packet");
        check(malformed == malformed_before, "discarded rest is not counted as malformed");
        check(packets == packets_before + 2, "flushed packets were counted when stored");
        expect_case(11);
        send_case(11);
        wait_drained(2000);

        // vclk reset while a packet is half received clears the flag
        @(negedge wclk);
        send_beat(case_beat[12][0], 1'b0);
        send_beat(case_beat[12][1], 1'b0);
        wait_vclk(4);
        @(negedge wclk);
        vclk_rst_n = 1'b0;
        #20;
        vclk_rst_n = 1'b1;
        wait_vclk(6);
        check(packets == 0 && malformed == 0, "vclk reset clears the counters");
        expect_case(5);
        send_case(5);
        wait_drained(2000);
        wait_vclk(4);
        check(packets == 1 && malformed == 1, "after a vclk reset the rest of a packet is a new packet");

        // Back-to-back packets with no idle beats, short and long ones included
        gap_percent = 0;
        for (n = 0; n < case_count; n = n + 1) begin
            expect_case(n);
            send_case(n);
        end
        wait_drained(4000);

        // A full FIFO delivers a packet every five lclk cycles to a sink that takes at once
        sink_on = 1'b0;
        for (n = 0; n < 24; n = n + 1) begin
            expect_case(full_case(n));
            send_case(full_case(n));
        end
        wait_vclk(40);
        take_percent = 100;
        sink_on = 1'b1;
        wait_drained(400);
        check(take_slowest <= 5, "packets follow each other within five lclk cycles");
        take_percent = 50;

        // Long run with the sink often idle, across several wraps of the count
        gap_percent = 30;
        take_percent = 20;
        for (n = 0; n < 160; n = n + 1) begin
            expect_case(n % 48);
            send_case(n % 48);
        end
        wait_drained(8000);

        // lclk paused through an lclk reset: the read count from before the flush must not stall
        // the intake, and the FIFO takes exactly 32 packets while its read side is held
        take_percent = 50;
        while (dut.read_packets < 6'd33) begin
            expect_case(2);
            send_case(2);
        end
        wait_drained(2000);
        wait_vclk(10);
        rclk_paused = 1'b1;
        #5;
        @(negedge wclk);
        lclk_rst_n = 1'b0;
        #10;
        lclk_rst_n = 1'b1;
        wait_vclk(10);
        gap_percent = 0;
        taken_before = beats_taken;
        fork
            begin
                for (i = 0; i < 36; i = i + 1) begin
                    expect_case(full_case(i));
                    send_case(full_case(i));
                end
            end
            begin
                wait_vclk(1000);
            end
        join_any
        full_taken = beats_taken - taken_before;
        if (full_taken != 32 * 4)
            $display("beats taken while lclk was paused: %0d", full_taken);
        check(full_taken == 32 * 4, "32 packets taken while the read side is held in reset");
        rclk_paused = 1'b0;
        wait fork;
        wait_drained(4000);

        $display("island fifo, lclk %0.3f ns: %0d packets received, longest take interval %0d cycles", lclk_period, received, take_slowest);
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
