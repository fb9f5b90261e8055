`timescale 1ns/1ps

module training_tb;

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] PARK    = 3'd1;
    localparam [2:0] RATE    = 3'd2;
    localparam [2:0] SELECT  = 3'd3;
    localparam [2:0] TRAIN   = 3'd4;
    localparam [2:0] RUN     = 3'd5;
    localparam [2:0] DOWN    = 3'd6;
    localparam [2:0] RESTART = 3'd7;

    integer seed;
    integer errors = 0;
    integer checks = 0;

    task check;
        input [31:0] got;
        input [31:0] want;
        input [8*56-1:0] what;
        begin
            checks = checks + 1;
            if (got !== want) begin
                errors = errors + 1;
                $display("ERROR %0.3f ns %0s: got %h want %h", $realtime, what, got, want);
            end
        end
    endtask

    // ACLK AND RESETS
    reg aclk = 1'b0;
    reg aclk_rst_n = 1'b0;
    reg lclk_rst_n = 1'b0;

    always #0.84175 aclk = !aclk;

    // The reset synchronizers are modelled here as in the unit conventions.
    reg a_first;
    reg a_rst_n;
    reg al_first;
    reg al_rst_n;

    always @(posedge aclk or negedge aclk_rst_n) begin
        if (!aclk_rst_n) begin
            a_first <= 1'b0;
            a_rst_n <= 1'b0;
        end else begin
            a_first <= 1'b1;
            a_rst_n <= a_first;
        end
    end

    always @(posedge aclk or negedge lclk_rst_n) begin
        if (!lclk_rst_n) begin
            al_first <= 1'b0;
            al_rst_n <= 1'b0;
        end else begin
            al_first <= 1'b1;
            al_rst_n <= al_first;
        end
    end

    // PHY CLOCKS
    // A source being relocked gives short random pulses, so lclk taking it fails the phase check.
    real    period_hi = 1.5;
    real    period_lo = 3.0;
    reg     disturb_hi = 1'b0;
    reg     disturb_lo = 1'b0;
    reg     clk_hi = 1'b0;
    reg     clk_lo = 1'b0;

    initial begin
        #0.37;
        forever begin
            if (disturb_hi) begin
                clk_hi = 1'b1;
                #(0.05 + ({$random(seed)} % 300) / 1000.0);
                clk_hi = 1'b0;
                #(0.05 + ({$random(seed)} % 500) / 1000.0);
            end else begin
                clk_hi = 1'b1;
                #(period_hi / 2.0);
                clk_hi = 1'b0;
                #(period_hi / 2.0);
            end
        end
    end

    initial begin
        #1.13;
        forever begin
            if (disturb_lo) begin
                clk_lo = 1'b1;
                #(0.05 + ({$random(seed)} % 300) / 1000.0);
                clk_lo = 1'b0;
                #(0.05 + ({$random(seed)} % 500) / 1000.0);
            end else begin
                clk_lo = 1'b1;
                #(period_lo / 2.0);
                clk_lo = 1'b0;
                #(period_lo / 2.0);
            end
        end
    end

    // SWITCH
    wire lclk;
    wire on_hi;
    wire on_lo;
    wire sel_hi;

    frl_clock_switch u_switch (
        .clk_hi   (clk_hi),
        .clk_lo   (clk_lo),
        .scan_clk (1'b0),
        .test_mode(1'b0),
        .sel_hi   (sel_hi),
        .clk      (lclk),
        .on_hi    (on_hi),
        .on_lo    (on_lo)
    );

    wire on_lo_l;

    frl_sync u_on_lo_sync (
        .clk(lclk),
        .d  (on_lo),
        .q  (on_lo_l)
    );

    reg l_first;
    reg l_rst_n;

    always @(posedge lclk or negedge lclk_rst_n) begin
        if (!lclk_rst_n) begin
            l_first <= 1'b0;
            l_rst_n <= 1'b0;
        end else begin
            l_first <= on_lo_l || l_rst_n;
            l_rst_n <= l_first;
        end
    end

    // CONTROLLER
    reg         link_en = 1'b0;
    reg  [7:0]  sr_period = 8'd16;
    reg  [15:0] train_timeout = 16'd64;
    reg  [15:0] scdc_status = 16'd0;
    reg         scdc_valid = 1'b0;
    reg         phy_ready = 1'b0;

    wire        ctrl_req;
    wire        ctrl_ack;
    wire        ctrl_run;
    wire        ctrl_lanes4;
    wire [3:0]  ctrl_lane_en;
    wire [15:0] ctrl_pattern;
    wire [7:0]  ctrl_ffe;
    wire [2:0]  ctrl_rate;
    wire [7:0]  ctrl_sr_period;
    wire        stopped_a;
    wire [31:0] link_status;
    wire [31:0] lane_status;
    wire        event_link_down;
    wire        event_rate_step;
    wire        event_link_up;

    frl_training u_training (
        .clk            (aclk),
        .rst_n          (a_rst_n),
        .link_rst_n     (al_rst_n),
        .link_en        (link_en),
        .sr_period      (sr_period),
        .train_timeout  (train_timeout),
        .scdc_status    (scdc_status),
        .scdc_valid     (scdc_valid),
        .phy_ready      (phy_ready),
        .on_hi          (on_hi),
        .on_lo          (on_lo),
        .sel_hi         (sel_hi),
        .ctrl_req       (ctrl_req),
        .ctrl_ack       (ctrl_ack),
        .ctrl_run       (ctrl_run),
        .ctrl_lanes4    (ctrl_lanes4),
        .ctrl_lane_en   (ctrl_lane_en),
        .ctrl_pattern   (ctrl_pattern),
        .ctrl_ffe       (ctrl_ffe),
        .ctrl_rate      (ctrl_rate),
        .ctrl_sr_period (ctrl_sr_period),
        .stopped        (stopped_a),
        .link_status    (link_status),
        .lane_status    (lane_status),
        .event_link_down(event_link_down),
        .event_rate_step(event_rate_step),
        .event_link_up  (event_link_up)
    );

    // LINK REGISTERS
    wire        run;
    wire        lanes4;
    wire [3:0]  lane_on;
    wire [15:0] lane_pattern;
    wire [7:0]  link_sr_period;
    wire [2:0]  phy_rate;
    wire [7:0]  phy_ffe;
    wire [3:0]  phy_lane_en;
    reg         sched_stopped;

    frl_link_regs u_link_regs (
        .clk           (lclk),
        .rst_n         (l_rst_n),
        .on_lo         (on_lo_l),
        .ctrl_req      (ctrl_req),
        .ctrl_ack      (ctrl_ack),
        .ctrl_run      (ctrl_run),
        .ctrl_lanes4   (ctrl_lanes4),
        .ctrl_lane_en  (ctrl_lane_en),
        .ctrl_pattern  (ctrl_pattern),
        .ctrl_ffe      (ctrl_ffe),
        .ctrl_rate     (ctrl_rate),
        .ctrl_sr_period(ctrl_sr_period),
        .sched_stopped (sched_stopped),
        .stopped       (stopped_a),
        .run           (run),
        .lanes4        (lanes4),
        .lane_on       (lane_on),
        .pattern       (lane_pattern),
        .sr_period     (link_sr_period),
        .phy_rate      (phy_rate),
        .phy_ffe       (phy_ffe),
        .phy_lane_en   (phy_lane_en)
    );

    // SCHEDULER STAND-IN
    // It sees run ten cycles late, longer than a registered scheduler would. While run is high it sends
    // video; after run falls it sends gap characters for a random part of a block, then parity,
    // then reports stopped.
    reg [2:0]  lane_kind;
    reg [63:0] lane_char;
    reg [9:0]  run_delay;
    integer    fill;

    always @(posedge lclk) begin
        lane_char <= {$random(seed), $random(seed)};
        run_delay <= {run_delay[8:0], run};
        if (!l_rst_n) begin
            sched_stopped <= 1'b1;
            lane_kind <= 3'd0;
            fill <= 0;
            run_delay <= 10'd0;
        end else if (run_delay[9]) begin
            sched_stopped <= 1'b0;
            lane_kind <= 3'd4;
            fill <= 4 + {$random(seed)} % 300;
        end else if (!sched_stopped) begin
            if (fill > 4) begin
                lane_kind <= 3'd6;
            end else begin
                lane_kind <= 3'd7;
            end
            if (fill == 0) begin
                sched_stopped <= 1'b1;
                lane_kind <= 3'd0;
            end
            fill <= fill - 1;
        end else begin
            lane_kind <= 3'd0;
        end
    end

    // LANES
    wire [17:0] phy_lane [0:3];
    wire [3:0]  lane_clk;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            frl_clock_gate u_gate (
                .clk      (lclk),
                .enable   (lane_on[lane]),
                .test_mode(1'b0),
                .gclk     (lane_clk[lane])
            );

            frl_lane #(
                .LANE(lane)
            ) u_lane (
                .clk      (lane_clk[lane]),
                .rst_n    (l_rst_n),
                .lane_char(lane_char[16*lane +: 16]),
                .lane_kind(lane_kind),
                .pattern  (lane_pattern[4*lane +: 4]),
                .phy_char (phy_lane[lane])
            );
        end
    endgenerate

    wire phy_lane0_zero = phy_lane[0] === 18'd0 && phy_lane[1] === 18'd0;
    wire phy_lane3_zero = phy_lane[2] === 18'd0 && phy_lane[3] === 18'd0;

    // PHY MODEL
    // After every phy_rate change phy_ready falls within 20 ns and stays low at least 10 ns, and
    // only the new rate's clock is disturbed meanwhile. Mode 1 waits the full 20 ns before it
    // drops phy_ready; mode 2 ignores the change and never drops it.
    integer phy_mode = 0;
    integer relocks = 0;
    reg     phy_live = 1'b0;
    reg     relocking_hi = 1'b0;
    reg     relocking_lo = 1'b0;
    reg [2:0] phy_target;

    function [0:0] uses_hi;
        input [2:0] rate;
        begin
            uses_hi = rate < 3'd3;
        end
    endfunction

    function real rate_period;
        input [2:0] rate;
        begin
            case (rate)
                3'd0: rate_period = 1.5;
                3'd1: rate_period = 1.8;
                3'd2: rate_period = 2.25;
                3'd3: rate_period = 3.0;
                3'd4: rate_period = 3.0;
                default: rate_period = 6.0;
            endcase
        end
    endfunction

    always begin
        @(phy_rate);
        if (phy_live && phy_rate !== 3'bxxx && phy_mode != 2) begin
            phy_target = phy_rate;
            relocks = relocks + 1;
            if (phy_mode == 1) #20.0;
            else #(1.0 + ({$random(seed)} % 18000) / 1000.0);
            phy_ready = 1'b0;
            if (uses_hi(phy_target)) begin
                relocking_hi = 1'b1;
                disturb_hi = 1'b1;
            end else begin
                relocking_lo = 1'b1;
                disturb_lo = 1'b1;
            end
            #(10.0 + ({$random(seed)} % 80000) / 1000.0);
            if (uses_hi(phy_target)) period_hi = rate_period(phy_target);
            else period_lo = rate_period(phy_target);
            disturb_hi = 1'b0;
            disturb_lo = 1'b0;
            #(3.0 * rate_period(phy_target));
            relocking_hi = 1'b0;
            relocking_lo = 1'b0;
            phy_ready = 1'b1;
        end
    end

    // ASSERTIONS
    // lclk never runs from a source being relocked
    always @(posedge u_switch.gated_hi) begin
        if (relocking_hi) begin
            errors = errors + 1;
            $display("ERROR %0.3f ns: lclk runs from lclk_hi while it relocks", $realtime);
        end
    end

    always @(posedge u_switch.gated_lo) begin
        if (relocking_lo) begin
            errors = errors + 1;
            $display("ERROR %0.3f ns: lclk runs from lclk_lo while it relocks", $realtime);
        end
    end

    // phy_rate changes only while lclk runs from the source that the new rate does not use
    integer rate_changes = 0;

    always @(phy_rate) begin
        if ($realtime > 1.0 && phy_rate !== 3'bxxx) begin
            rate_changes = rate_changes + 1;
            if (uses_hi(phy_rate) ? on_hi !== 1'b0 : on_lo !== 1'b0) begin
                errors = errors + 1;
                $display("ERROR %0.3f ns: phy_rate %0d set while lclk runs from its source", $realtime, phy_rate);
            end
        end
    end

    // the scheduler has stopped before lclk is parked or phy_rate changes
    always @(sel_hi or phy_rate) begin
        if (al_rst_n === 1'b1 && l_rst_n === 1'b1 && $realtime > 1.0) begin
            if (!(sched_stopped === 1'b1 && run === 1'b0)) begin
                errors = errors + 1;
                $display("ERROR %0.3f ns: select or phy_rate changed while the scheduler runs", $realtime);
            end
        end
    end

    // the select changes only after the switch reports the previous change done
    integer select_changes = 0;

    always @(sel_hi) begin
        if (al_rst_n === 1'b1 && $realtime > 1.0) begin
            select_changes = select_changes + 1;
            if (sel_hi ? !(on_lo === 1'b1 && on_hi === 1'b0) : !(on_hi === 1'b1 && on_lo === 1'b0)) begin
                errors = errors + 1;
                $display("ERROR %0.3f ns: select changed before the switch was done", $realtime);
            end
        end
    end

    // no lclk phase under 750 ps
    real lclk_edge = 0.0;

    always @(lclk) begin
        if ($realtime > 50.0 && $realtime - lclk_edge < 0.749) begin
            errors = errors + 1;
            $display("ERROR %0.3f ns: lclk phase of %0.3f ns", $realtime, $realtime - lclk_edge);
        end
        lclk_edge = $realtime;
    end

    // park source: when RATE is entered, lclk is parked on the source that the new rate does not use
    integer parks = 0;
    reg [2:0] state_seen;

    always @(posedge aclk) begin
        if (link_status[11:9] == RATE && state_seen != RATE) begin
            parks = parks + 1;
            check(sel_hi, !uses_hi(link_status[2:0]), "park source at RATE entry");
            check(on_hi, !uses_hi(link_status[2:0]), "lclk parked at RATE entry");
        end
        if (link_status[11:9] == TRAIN && state_seen == SELECT) begin
            check(lane_status[23:0], 24'd0, "patterns and FFE zero at training start");
            check(sel_hi, uses_hi(link_status[2:0]), "source of the rate in TRAIN");
        end
        state_seen <= link_status[11:9];
    end

    // EVENT COUNTS
    integer link_ups = 0;
    integer rate_steps = 0;
    integer link_downs = 0;

    always @(posedge aclk) begin
        if (event_link_up === 1'b1) link_ups = link_ups + 1;
        if (event_rate_step === 1'b1) rate_steps = rate_steps + 1;
        if (event_link_down === 1'b1) link_downs = link_downs + 1;
    end

    // TASKS
    task wait_state;
        input [2:0] want;
        input real  limit;
        real        start;
        begin
            start = $realtime;
            while (link_status[11:9] !== want && $realtime - start < limit) begin
                @(posedge aclk);
            end
            checks = checks + 1;
            if (link_status[11:9] !== want) begin
                errors = errors + 1;
                $display("ERROR %0.3f ns: state %0d not reached, state is %0d", $realtime, want, link_status[11:9]);
            end
        end
    endtask

    task status_word;
        input [15:0] word;
        begin
            @(negedge aclk);
            scdc_status = word;
            scdc_valid = 1'b1;
            @(negedge aclk);
            scdc_valid = 1'b0;
            repeat (3) @(negedge aclk);
        end
    endtask

    task settle;
        input real time_ns;
        begin
            #(time_ns);
            @(negedge aclk);
        end
    endtask

    // training passes once the scheduler has stopped, so a pass word is repeated until RUN
    task pass_training;
        integer tries;
        begin
            tries = 0;
            while (link_status[11:9] == TRAIN && tries < 200) begin
                status_word(16'h0000);
                tries = tries + 1;
            end
            wait_state(RUN, 10.0);
        end
    endtask

    // a pass word and a request in the next cycle, so run is high only briefly
    task pass_then_request;
        input [15:0] word;
        begin
            @(negedge aclk);
            scdc_status = 16'h0000;
            scdc_valid = 1'b1;
            @(negedge aclk);
            scdc_status = word;
            @(negedge aclk);
            scdc_valid = 1'b0;
        end
    endtask

    task step_by_request;
        input [2:0]  from;
        input [15:0] word;
        begin
            check(link_status[2:0], from, "rate before the step");
            status_word(word);
            wait_state(TRAIN, 3000.0);
            check(link_status[2:0], from + 3'd1, "rate after the step");
            check(phy_rate, from + 3'd1, "phy_rate after the step");
        end
    endtask

    // SEQUENCE
    integer k;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 5;

        // POWER-UP
        #60.0;
        check({sel_hi, ctrl_req}, 2'b00, "select and request in reset");
        aclk_rst_n = 1'b1;
        lclk_rst_n = 1'b1;
        phy_live = 1'b1;
        #30.0;
        phy_ready = 1'b1;
        check(link_status[11:9], RESTART, "RESTART after power-up");
        check({phy_lane_en, phy_rate, phy_ffe}, 15'd0, "PHY outputs after reset");
        wait_state(IDLE, 1000.0);
        check({sel_hi, on_hi, on_lo}, 3'b110, "lclk_hi after RESTART");
        check(link_status[2:0], 3'd0, "4x12 after RESTART");
        check({phy_lane0_zero, phy_lane3_zero}, 2'b11, "lanes zero while unused");

        // TRAINING AT 4X12
        link_en = 1'b1;
        wait_state(TRAIN, 500.0);
        settle(20.0);
        check(phy_lane_en, 4'b1111, "four lanes in use");
        status_word(16'h5E31);
        settle(40.0);
        check(lane_status[15:0], 16'h5031, "patterns applied");
        check(lane_status[23:16], 8'b00_01_00_00, "FFE of lane 2 raised");
        check(phy_ffe, 8'b00_01_00_00, "phy_ffe of lane 2");
        check(phy_lane[0], 18'h3FFFF, "LTP1 on lane 0");
        check(phy_lane[1], 18'h2AAAA, "LTP3 on lane 1");
        check(phy_lane[2], {2'b00, 16'h728D}, "no pattern on lane 2");
        check(phy_lane[3][17:16], 2'b01, "LTP5 type on lane 3");
        status_word(16'h0240);
        settle(40.0);
        check(lane_status[15:0], 16'h5241, "second patterns applied");
        check(phy_lane[1], 18'h3FE00, "LTP4 on lane 1");
        check(phy_lane[2], 18'h00000, "LTP2 on lane 2");
        pass_training;
        check(link_ups, 1, "LINK_UP event");
        settle(30.0);
        check(run, 1'b1, "scheduler runs in RUN");
        check(phy_lane[0][17:16], 2'b01, "video on lane 0 in RUN");

        // RUN BACK TO TRAIN
        // a single pass word while the scheduler is still stopping is kept until it has stopped
        status_word(16'h0020);
        wait_state(TRAIN, 10.0);
        check(lane_status[15:0], 16'h5221, "request applied on the return to TRAIN");
        check(sched_stopped, 1'b0, "scheduler still stopping at the pass word");
        status_word(16'h0000);
        check(link_status[11:9], TRAIN, "pass waits for the scheduler");
        wait_state(RUN, 2000.0);
        check(link_ups, 2, "pass taken once the scheduler stopped");
        settle(30.0);
        status_word(16'h0020);
        wait_state(TRAIN, 10.0);
        settle(600.0);
        check(run, 1'b0, "scheduler stopped in TRAIN");
        check(sched_stopped, 1'b1, "scheduler reports stopped");

        // RATE STEPS
        // 4x12 to 4x10 by a request one cycle after the pass, while the scheduler is still starting
        check(link_status[11:9], TRAIN, "TRAIN before the pass and step burst");
        pass_then_request(16'h00F0);
        wait_state(PARK, 10.0);
        check(link_ups, 3, "pass before the step");
        wait_state(TRAIN, 3000.0);
        check({link_status[2:0], phy_rate}, {3'd1, 3'd1}, "4x10 after the step");
        check(rate_steps, 1, "RATE_STEP event");
        pass_training;

        // 4x10 to 4x8 by FFE beyond level 3
        status_word(16'h000E);
        status_word(16'h000E);
        status_word(16'h000E);
        check(lane_status[17:16], 2'd3, "FFE level 3 on lane 0");
        step_by_request(3'd1, 16'h000E);

        // 4x8 to 4x6 by a time-out, parked on lclk_hi where it already runs
        check(link_status[11:9], TRAIN, "TRAIN before the time-out");
        train_timeout = 16'd8;
        wait_state(RATE, 1000.0);
        train_timeout = 16'd64;
        wait_state(TRAIN, 3000.0);
        check(link_status[2:0], 3'd3, "4x6 after the time-out");
        check({sel_hi, on_lo}, 2'b01, "lclk_lo at 4x6");

        // 4x6 to 3x6 by a request right after the pass, with a PHY that keeps phy_ready high,
        // so the RATE wait times out and the link goes down rather than park on a relocking clock
        phy_mode = 2;
        settle(100.0);
        pass_then_request(16'hF000);
        wait_state(PARK, 10.0);
        check(link_ups, 5, "pass before the step at 4x6");
        train_timeout = 16'd8;
        wait_state(RATE, 3000.0);
        check(link_status[2:0], 3'd4, "3x6 taken");
        wait (phy_rate == 3'd4);
        #1.0;
        wait_state(DOWN, 3000.0);
        check(link_status[5], 1'b1, "DOWN after the RATE time-out");
        phy_mode = 0;
        train_timeout = 16'd64;

        // restart from DOWN and step down to 3x3 by requests
        link_en = 1'b0;
        wait_state(IDLE, 20.0);
        link_en = 1'b1;
        wait_state(TRAIN, 3000.0);
        check(link_status[2:0], 3'd0, "4x12 after the restart from DOWN");
        for (k = 0; k < 5; k = k + 1) begin
            step_by_request(k[2:0], 16'h000F);
        end
        check(link_status[2:0], 3'd5, "3x3 after the requests");
        check(phy_rate, 3'd5, "phy_rate 3x3");
        check(phy_lane_en, 4'b0111, "three lanes in use");
        settle(60.0);
        check(phy_lane[3], 18'd0, "lane 3 off at three lanes");
        check(lane_on[3], 1'b0, "lane 3 clock stopped");

        // lane 3 nibble ignored at three lanes
        status_word(16'hF000);
        wait_state(RUN, 10.0);

        // aclk reset alone at 3x3 keeps lclk on lclk_lo
        settle(100.0);
        aclk_rst_n = 1'b0;
        link_en = 1'b0;
        settle(10.0);
        aclk_rst_n = 1'b1;
        settle(8.0);
        check(link_status[11:9], IDLE, "IDLE at once after the aclk reset at 3x3");
        settle(700.0);
        check({link_status[11:9], link_status[2:0], phy_rate, sel_hi, on_lo}, {IDLE, 3'd5, 3'd5, 2'b01}, "3x3 on lclk_lo kept over the aclk reset");
        link_en = 1'b1;
        wait_state(TRAIN, 500.0);
        check({link_status[2:0], sel_hi}, {3'd5, 1'b0}, "training at 3x3 again");
        pass_training;

        // past 3x3 the link is down
        status_word(16'h0F00);
        wait_state(DOWN, 100.0);
        check(link_downs, 2, "LINK_DOWN event");
        check(link_status[5], 1'b1, "STATUS LINK_DOWN");
        settle(300.0);
        check(phy_lane_en, 4'd0, "no lanes in DOWN");
        check({phy_lane0_zero, phy_lane3_zero}, 2'b11, "lanes zero in DOWN");
        check(lane_on, 4'd0, "lane clocks stopped in DOWN");

        // restart from 4x12 through the step sequence
        link_en = 1'b0;
        wait_state(IDLE, 20.0);
        link_en = 1'b1;
        wait_state(PARK, 20.0);
        wait_state(TRAIN, 3000.0);
        check(link_status[2:0], 3'd0, "4x12 after restart from DOWN");
        check(link_status[5], 1'b0, "LINK_DOWN cleared");
        check({sel_hi, on_hi}, 2'b11, "lclk_hi at 4x12");
        pass_training;

        // a PHY that drops phy_ready 20 ns after the change
        phy_mode = 1;
        step_by_request(3'd0, 16'hF000);
        phy_mode = 0;
        pass_training;

        // ACLK RESET ALONE AT 4X10
        settle(100.0);
        check(run, 1'b1, "running at 4x10 before the aclk reset");
        aclk_rst_n = 1'b0;
        link_en = 1'b0;
        settle(20.0);
        aclk_rst_n = 1'b1;
        settle(8.0);
        check(link_status[11:9], IDLE, "IDLE at once after the aclk reset");
        settle(700.0);
        check(link_status[11:9], IDLE, "IDLE after the aclk reset");
        check({link_status[2:0], phy_rate, sel_hi, on_hi}, {3'd1, 3'd1, 2'b11}, "rate and clock kept over the aclk reset");
        check({run, sched_stopped}, 2'b01, "scheduler stopped after the aclk reset");
        link_en = 1'b1;
        wait_state(TRAIN, 500.0);
        check(link_status[2:0], 3'd1, "training at 4x10 again");
        pass_training;

        // LINK_EN cleared in TRAIN
        status_word(16'h1000);
        wait_state(TRAIN, 10.0);
        link_en = 1'b0;
        wait_state(IDLE, 10.0);
        settle(700.0);
        check(phy_lane_en, 4'b0000, "lanes off in IDLE once the scheduler has stopped");
        check(phy_lane[0], 18'd0, "lane 0 drives zero in IDLE");
        link_en = 1'b1;
        wait_state(TRAIN, 500.0);
        pass_training;

        // LCLK RESET ALONE AT 4X10
        settle(100.0);
        lclk_rst_n = 1'b0;
        settle(5.0);
        check(sel_hi, 1'b0, "select on lclk_lo at once in the lclk reset");
        check(link_status[11:9], RESTART, "RESTART in the lclk reset");
        settle(60.0);
        check({on_lo, on_hi}, 2'b10, "lclk on lclk_lo in the lclk reset");
        check(phy_rate, 3'd0, "phy_rate loaded with 4x12 once on lclk_lo");
        check({phy_lane0_zero, phy_lane3_zero}, 2'b11, "lanes zero in the lclk reset");
        lclk_rst_n = 1'b1;
        wait_state(IDLE, 2000.0);
        check({sel_hi, on_hi, link_status[2:0]}, 5'b11000, "4x12 on lclk_hi after RESTART");
        wait_state(TRAIN, 500.0);
        pass_training;

        // BOTH RESETS
        lclk_rst_n = 1'b0;
        aclk_rst_n = 1'b0;
        link_en = 1'b0;
        settle(80.0);
        aclk_rst_n = 1'b1;
        lclk_rst_n = 1'b1;
        wait_state(IDLE, 2000.0);
        check({sel_hi, on_hi, phy_rate}, 5'b11000, "4x12 on lclk_hi after both resets");

        settle(50.0);
        $display("FIGURE training_relocks %0d", relocks);
        $display("FIGURE training_rate_changes %0d", rate_changes);
        $display("FIGURE training_select_changes %0d", select_changes);
        $display("FIGURE training_parks_checked %0d", parks);
        $display("FIGURE training_checks %0d", checks);
        check(rate_steps, 10, "RATE_STEP events");
        check(link_ups, 12, "LINK_UP events");
        if (errors == 0) $display("RESULT PASS");
        else $display("RESULT FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #200000.0;
        $display("ERROR time limit");
        $display("RESULT FAIL time limit");
        $finish;
    end

endmodule
