// Link training, rate fallback and clock switch sequencing on aclk.
module frl_training (
    input             clk,
    input             rst_n,
    input             link_rst_n,
    input             link_en,
    input      [7:0]  sr_period,
    input      [15:0] train_timeout,
    input      [15:0] scdc_status,
    input             scdc_valid,
    input             phy_ready,
    input             on_hi,
    input             on_lo,
    output reg        sel_hi,
    output reg        ctrl_req,
    input             ctrl_ack,
    output reg        ctrl_run,
    output reg        ctrl_lanes4,
    output reg [3:0]  ctrl_lane_en,
    output reg [15:0] ctrl_pattern,
    output reg [7:0]  ctrl_ffe,
    output reg [2:0]  ctrl_rate,
    output reg [7:0]  ctrl_sr_period,
    input             stopped,
    output     [31:0] link_status,
    output     [31:0] lane_status,
    output reg        event_link_down,
    output reg        event_rate_step,
    output reg        event_link_up
);

    // CONTROLLER STATES
    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] PARK    = 3'd1;
    localparam [2:0] RATE    = 3'd2;
    localparam [2:0] SELECT  = 3'd3;
    localparam [2:0] TRAIN   = 3'd4;
    localparam [2:0] RUN     = 3'd5;
    localparam [2:0] DOWN    = 3'd6;
    localparam [2:0] RESTART = 3'd7;

    localparam [2:0] RATE_LAST = 3'd5;

    // SYNCHRONIZERS
    wire ready;
    wire switch_hi;
    wire switch_lo;
    wire ack;
    wire scheduler_idle;

    frl_sync u_ready_sync (
        .clk(clk),
        .d  (phy_ready),
        .q  (ready)
    );

    frl_sync u_on_hi_sync (
        .clk(clk),
        .d  (on_hi),
        .q  (switch_hi)
    );

    frl_sync u_on_lo_sync (
        .clk(clk),
        .d  (on_lo),
        .q  (switch_lo)
    );

    frl_sync u_ack_sync (
        .clk(clk),
        .d  (ctrl_ack),
        .q  (ack)
    );

    frl_sync u_stopped_sync (
        .clk(clk),
        .d  (stopped),
        .q  (scheduler_idle)
    );

    // SCDC INTAKE
    reg [15:0] scdc_word;
    reg        scdc_new;

    always @(posedge clk) begin
        if (!rst_n || !link_rst_n) begin
            scdc_new <= 1'b0;
        end else begin
            scdc_new <= scdc_valid;
        end
    end

    always @(posedge clk) begin
        scdc_word <= scdc_status;
    end

    // LINK STATE
    reg  [2:0]  state;
    reg  [2:0]  next_state;
    reg  [2:0]  rate;
    reg         link_down;
    reg         lanes_used;
    reg         restarting;
    reg  [15:0] pattern;
    reg  [7:0]  ffe;

    wire lanes4 = !rate[2];
    wire [3:0] lane_active = {lanes4, 3'b111};

    // Rates 0 to 2 run from lclk_hi, rates 3 to 5 from lclk_lo.
    wire [2:0] next_rate = link_down ? 3'd0 : rate + 3'd1;
    wire park_hi = next_rate >= 3'd3;
    wire rate_hi = rate < 3'd3;

    // LANE REQUESTS
    wire [3:0] want_pattern;
    wire [3:0] want_ffe;
    wire [3:0] want_lower;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_request
            wire [3:0] nibble = scdc_word[4*lane +: 4];
            wire       ffe_top = ffe[2*lane +: 2] == 2'd3;

            assign want_pattern[lane] = lane_active[lane] && nibble != 4'd0 && nibble <= 4'd8;
            assign want_ffe[lane] = lane_active[lane] && nibble == 4'hE && !ffe_top;
            assign want_lower[lane] = lane_active[lane] && (nibble == 4'hF || (nibble == 4'hE && ffe_top));
        end
    endgenerate

    wire lower_any = |want_lower;
    wire request_any = |{want_pattern, want_ffe, want_lower};

    // CONTROL WORD HANDSHAKE
    wire        pending = ctrl_req ^ ack;
    wire        desired_run = state == RUN;
    wire [3:0]  desired_lane_en = lanes_used ? lane_active : 4'd0;
    wire [40:0] desired = {desired_run, lanes4, desired_lane_en, pattern, ffe, rate, sr_period};
    wire [40:0] held = {ctrl_run, ctrl_lanes4, ctrl_lane_en, ctrl_pattern, ctrl_ffe, ctrl_rate, ctrl_sr_period};
    wire        differs = desired != held;
    wire        send = !pending && differs;
    wire        synced = !pending && !differs;

    always @(posedge clk) begin
        if (!link_rst_n) begin
            ctrl_req <= 1'b0;
            ctrl_run <= 1'b0;
            ctrl_lanes4 <= 1'b1;
            ctrl_lane_en <= 4'd0;
            ctrl_pattern <= 16'd0;
            ctrl_ffe <= 8'd0;
            ctrl_rate <= 3'd0;
            ctrl_sr_period <= 8'd16;
        end else if (send) begin
            ctrl_req <= !ctrl_req;
            {ctrl_run, ctrl_lanes4, ctrl_lane_en, ctrl_pattern, ctrl_ffe, ctrl_rate, ctrl_sr_period} <= desired;
        end
    end

    // The scheduler's stopped can still show the state from before a short run, for a few lclk cycles
    // after run falls. It is trusted 32 aclk cycles (53.9 ns) after the word is through, which covers
    // a lag of seven lclk cycles at 3x3.
    reg [4:0] settle;

    always @(posedge clk) begin
        if (!link_rst_n || !synced) begin
            settle <= 5'd0;
        end else if (settle != 5'd31) begin
            settle <= settle + 5'd1;
        end
    end

    wire halted = synced && settle == 5'd31 && !ctrl_run && scheduler_idle;

    // PHY RELOCK
    // After a new phy_rate is acknowledged, phy_ready must be seen low and then high. A ready still
    // high from the old lock does not count.
    reg relock;
    reg relock_low;

    always @(posedge clk) begin
        if (!link_rst_n) begin
            relock <= 1'b0;
            relock_low <= 1'b0;
        end else if (send && rate != ctrl_rate) begin
            relock <= 1'b1;
            relock_low <= 1'b0;
        end else if (relock && !pending && !ready) begin
            relock_low <= 1'b1;
        end else if (relock_low && ready) begin
            relock <= 1'b0;
            relock_low <= 1'b0;
        end
    end

    wire phy_stable = ctrl_rate == rate && !pending && !relock && ready;

    // switch status for the current select
    wire switch_done = sel_hi ? (switch_hi && !switch_lo) : (switch_lo && !switch_hi);

    // TIMER
    reg  [3:0]  prescale;
    reg  [15:0] units;
    reg  [15:0] timeout_last;
    reg  [2:0]  state_last;

    wire timing = state == RATE || state == SELECT || state == TRAIN || state == RESTART;
    wire fresh = state != state_last;

    always @(posedge clk) begin
        timeout_last <= train_timeout - 16'd1;
    end

    always @(posedge clk) begin
        if (!rst_n || !link_rst_n) begin
            state_last <= IDLE;
        end else begin
            state_last <= state;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || !link_rst_n || !timing || fresh) begin
            prescale <= 4'd0;
            units <= 16'd0;
        end else begin
            prescale <= prescale + 4'd1;
            if (prescale == 4'd15) begin
                units <= units + 16'd1;
            end
        end
    end

    // TRAIN_TIMEOUT of 0 wraps timeout_last to 0xFFFF, which gives the 65536 units of the register table.
    wire timeout = timing && !fresh && prescale == 4'd15 && units == timeout_last;

    // RESTART waits 64 aclk cycles, four timer units
    wire restart_waited = units >= 16'd4;

    // NEXT STATE
    reg select_change;
    reg take_rate;
    reg enter_down;
    reg start_link;
    reg finish_restart;
    reg apply_request;
    reg clear_training;
    reg pass;
    reg step;
    reg pass_seen;
    reg pass_waiting;

    always @(*) begin
        next_state = state;
        select_change = 1'b0;
        take_rate = 1'b0;
        enter_down = 1'b0;
        start_link = 1'b0;
        finish_restart = 1'b0;
        apply_request = 1'b0;
        clear_training = 1'b0;
        pass = 1'b0;
        step = 1'b0;
        pass_seen = 1'b0;

        if (rst_n && link_rst_n) begin
            case (state)
                RESTART: begin
                    if (timeout) begin
                        enter_down = 1'b1;
                        next_state = DOWN;
                    end else if (!sel_hi) begin
                        select_change = restart_waited && switch_done && ready;
                    end else if (switch_done) begin
                        finish_restart = 1'b1;
                        next_state = IDLE;
                    end
                end

                IDLE: begin
                    if (link_en) begin
                        start_link = 1'b1;
                        clear_training = 1'b1;
                        next_state = link_down ? PARK : SELECT;
                    end
                end

                PARK: begin
                    if (!link_en) begin
                        next_state = IDLE;
                    end else if (halted && switch_done) begin
                        if (sel_hi != park_hi) begin
                            select_change = 1'b1;
                        end else begin
                            take_rate = 1'b1;
                            clear_training = 1'b1;
                            next_state = RATE;
                        end
                    end
                end

                RATE: begin
                    if (!link_en) begin
                        next_state = IDLE;
                    end else if (timeout) begin
                        enter_down = 1'b1;
                        next_state = DOWN;
                    end else if (phy_stable) begin
                        next_state = SELECT;
                    end
                end

                SELECT: begin
                    if (!link_en) begin
                        next_state = IDLE;
                    end else if (timeout) begin
                        enter_down = 1'b1;
                        next_state = DOWN;
                    end else if (phy_stable && switch_done) begin
                        if (sel_hi != rate_hi) begin
                            select_change = 1'b1;
                        end else begin
                            next_state = TRAIN;
                        end
                    end
                end

                TRAIN: begin
                    if (!link_en) begin
                        next_state = IDLE;
                    end else if (timeout) begin
                        step = 1'b1;
                    end else if (scdc_new && lower_any) begin
                        step = 1'b1;
                    end else if (scdc_new && request_any) begin
                        apply_request = 1'b1;
                    end else if ((scdc_new || pass_waiting) && halted) begin
                        pass = 1'b1;
                        next_state = RUN;
                    end else if (scdc_new) begin
                        pass_seen = 1'b1;
                    end
                end

                RUN: begin
                    if (!link_en) begin
                        next_state = IDLE;
                    end else if (scdc_new && request_any) begin
                        if (lower_any) begin
                            step = 1'b1;
                        end else begin
                            apply_request = 1'b1;
                            next_state = TRAIN;
                        end
                    end
                end

                DOWN: begin
                    if (!link_en) begin
                        next_state = IDLE;
                    end
                end

                default: begin
                    next_state = IDLE;
                end
            endcase

            if (step) begin
                if (rate == RATE_LAST) begin
                    enter_down = 1'b1;
                    next_state = DOWN;
                end else begin
                    next_state = PARK;
                end
            end
        end
    end

    // CONTROLLER STATE
    always @(posedge clk) begin
        if (!link_rst_n) begin
            state <= RESTART;
        end else if (!rst_n) begin
            state <= restarting ? RESTART : IDLE;
        end else begin
            state <= next_state;
        end
    end

    // A pass word that comes while the scheduler is still stopping takes effect once it has stopped.
    always @(posedge clk) begin
        if (!rst_n || !link_rst_n || next_state != TRAIN || apply_request) begin
            pass_waiting <= 1'b0;
        end else if (pass_seen) begin
            pass_waiting <= 1'b1;
        end
    end

    // PATTERNS AND FFE LEVELS
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_training
            always @(posedge clk) begin
                if (!rst_n || !link_rst_n || clear_training) begin
                    pattern[4*lane +: 4] <= 4'd0;
                    ffe[2*lane +: 2] <= 2'd0;
                end else if (apply_request) begin
                    if (want_pattern[lane]) begin
                        pattern[4*lane +: 4] <= scdc_word[4*lane +: 4];
                    end
                    if (want_ffe[lane]) begin
                        ffe[2*lane +: 2] <= ffe[2*lane +: 2] + 2'd1;
                    end
                end
            end
        end
    endgenerate

    // LINK SEQUENCER
    // An aclk reset keeps these. Only lclk_rst_n returns the link to 4x12 on lclk_lo.
    always @(posedge clk) begin
        if (!link_rst_n) begin
            rate <= 3'd0;
            sel_hi <= 1'b0;
            link_down <= 1'b0;
            lanes_used <= 1'b0;
            restarting <= 1'b1;
        end else begin
            if (select_change) begin
                sel_hi <= !sel_hi;
            end
            if (take_rate) begin
                rate <= next_rate;
                link_down <= 1'b0;
            end
            if (start_link) begin
                lanes_used <= 1'b1;
            end
            if (enter_down) begin
                link_down <= 1'b1;
            end
            // Lanes stay on until the scheduler has closed its open block, so its parity is sent.
            if ((state == IDLE || state == DOWN) && halted && !start_link) begin
                lanes_used <= 1'b0;
            end
            if (finish_restart) begin
                restarting <= 1'b0;
            end
        end
    end

    // EVENTS
    always @(posedge clk) begin
        if (!rst_n || !link_rst_n) begin
            event_link_down <= 1'b0;
            event_rate_step <= 1'b0;
            event_link_up <= 1'b0;
        end else begin
            event_link_down <= enter_down;
            event_rate_step <= take_rate && !link_down;
            event_link_up <= pass;
        end
    end

    // STATUS
    wire training = state == PARK || state == RATE || state == SELECT || state == TRAIN;

    assign link_status = {20'd0, state, ready, switch_lo, switch_hi, link_down, training, state == RUN, rate};
    assign lane_status = {4'd0, desired_lane_en, ffe, pattern};

endmodule
