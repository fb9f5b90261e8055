// Link control word on lclk, loaded from the training controller through a toggle handshake.
module frl_link_regs (
    input             clk,
    input             rst_n,
    input             on_lo,
    input             ctrl_req,
    output reg        ctrl_ack,
    input             ctrl_run,
    input             ctrl_lanes4,
    input      [3:0]  ctrl_lane_en,
    input      [15:0] ctrl_pattern,
    input      [7:0]  ctrl_ffe,
    input      [2:0]  ctrl_rate,
    input      [7:0]  ctrl_sr_period,
    input             sched_stopped,
    output reg        stopped,
    output reg        run,
    output reg        lanes4,
    output     [3:0]  lane_on,
    output reg [15:0] pattern,
    output reg [7:0]  sr_period,
    output reg [2:0]  phy_rate,
    output reg [7:0]  phy_ffe,
    output reg [3:0]  phy_lane_en
);

    // Pattern code for a lane that is off; the lane then clears its pipeline to zero.
    localparam [3:0] PATTERN_OFF = 4'hF;

    // A lane clock runs this many cycles after its enable falls, so the zeros reach phy_char first.
    localparam [2:0] DRAIN_CYCLES = 3'd7;

    // REQUEST
    wire request;

    frl_sync u_request_sync (
        .clk(clk),
        .d  (ctrl_req),
        .q  (request)
    );

    wire load = request != ctrl_ack;

    // CONTROL WORD
    always @(posedge clk) begin
        if (!rst_n) begin
            ctrl_ack <= 1'b0;
            run <= 1'b0;
            lanes4 <= 1'b1;
            phy_lane_en <= 4'd0;
            phy_ffe <= 8'd0;
            sr_period <= 8'd16;
        end else if (load) begin
            ctrl_ack <= request;
            run <= ctrl_run;
            lanes4 <= ctrl_lanes4;
            phy_lane_en <= ctrl_lane_en;
            phy_ffe <= ctrl_ffe;
            sr_period <= ctrl_sr_period;
        end
    end

    // PHY RATE
    // phy_rate is loaded with 4x12 only once lclk runs from lclk_lo, and otherwise holds through reset.
    always @(posedge clk) begin
        if (!rst_n) begin
            if (on_lo) begin
                phy_rate <= 3'd0;
            end
        end else if (load) begin
            phy_rate <= ctrl_rate;
        end
    end

    // LANE PATTERNS AND CLOCK ENABLES
    // The drain count starts full in reset, so the lane clocks run while their synchronous reset acts.
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            reg [2:0] drain;

            always @(posedge clk) begin
                if (!rst_n) begin
                    pattern[4*lane +: 4] <= PATTERN_OFF;
                end else if (load) begin
                    pattern[4*lane +: 4] <= ctrl_lane_en[lane] ? ctrl_pattern[4*lane +: 4] : PATTERN_OFF;
                end
            end

            always @(posedge clk) begin
                if (!rst_n || phy_lane_en[lane]) begin
                    drain <= DRAIN_CYCLES;
                end else if (drain != 3'd0) begin
                    drain <= drain - 3'd1;
                end
            end

            assign lane_on[lane] = phy_lane_en[lane] || drain != 3'd0;
        end
    endgenerate

    // SCHEDULER STATUS
    // Stopped is reported only after the last parity character has passed the five lane registers,
    // so the controller never parks lclk while the block's end is still in the lanes.
    reg [2:0] stop_wait;

    always @(posedge clk) begin
        if (!rst_n) begin
            stop_wait <= DRAIN_CYCLES;
        end else if (!sched_stopped) begin
            stop_wait <= 3'd0;
        end else if (stop_wait != DRAIN_CYCLES) begin
            stop_wait <= stop_wait + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            stopped <= 1'b1;
        end else begin
            stopped <= sched_stopped && stop_wait == DRAIN_CYCLES;
        end
    end

endmodule
