`timescale 1ps/1ps

module switch_check_tb;

    // LIMITS
    // A phase of lclk must be at least half an lclk_hi period at 12 Gbps, and a switch must end within
    // 8 cycles of the nominal lclk_lo period.
    localparam PHASE_LIMIT = 750;
    localparam DONE_CYCLES = 8;

    // SETTINGS
    integer period_hi;
    integer period_lo;
    integer stretch_lo;
    integer seed;
    integer switches_wanted;
    integer done_limit;
    integer offset_hi;
    integer offset_lo;

    initial begin
        if (!$value$plusargs("period_hi=%d", period_hi)) period_hi = 1500;
        if (!$value$plusargs("period_lo=%d", period_lo)) period_lo = 3000;
        if (!$value$plusargs("stretch_lo=%d", stretch_lo)) stretch_lo = 1;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("switches=%d", switches_wanted)) switches_wanted = 1000;
        done_limit = DONE_CYCLES * period_lo;
        offset_hi = 1 + {$random(seed)} % period_hi;
        offset_lo = 1 + {$random(seed)} % period_lo;
    end

    // SOURCES
    // Both sources keep a 50% duty cycle. Each lclk_lo phase is stretched by stretch_lo so that the
    // phase between the two sources sweeps through every value during the run. The time of each rising
    // edge is noted before the edge so that an lclk edge can be traced to its source.
    reg  clk_hi = 1'b0;
    reg  clk_lo = 1'b0;
    reg  sel_hi = 1'b1;
    time rise_hi = 0;
    time rise_lo = 0;

    initial begin
        #(offset_hi);
        forever begin
            rise_hi = $time;
            clk_hi = 1'b1;
            #(period_hi / 2);
            clk_hi = 1'b0;
            #(period_hi / 2);
        end
    end

    initial begin
        #(offset_lo);
        forever begin
            rise_lo = $time;
            clk_lo = 1'b1;
            #(period_lo / 2 + stretch_lo);
            clk_lo = 1'b0;
            #(period_lo / 2 + stretch_lo);
        end
    end

    // NETLIST
    wire clk;
    wire on_hi;
    wire on_lo;

    frl_clock_switch u_switch (
        .clk_hi   (clk_hi),
        .clk_lo   (clk_lo),
        .scan_clk (1'b0),
        .test_mode(1'b0),
        .sel_hi   (sel_hi),
        .clk      (clk),
        .on_hi    (on_hi),
        .on_lo    (on_lo)
    );

    // PHASES
    // Every change of lclk is seen here, so a zero-width glitch shows as a phase of 0 ps.
    reg     measuring = 1'b0;
    time    last_change = 0;
    time    phase;
    time    min_high = 64'd1000000000;
    time    min_low = 64'd1000000000;
    integer errors = 0;

    always @(clk) begin
        phase = $time - last_change;
        if (measuring) begin
            if (clk !== 1'b0 && clk !== 1'b1) begin
                errors = errors + 1;
                if (errors < 10) $display("ERROR %0d ps: lclk is %b", $time, clk);
            end else if (clk === 1'b0) begin
                if (phase < min_high) min_high = phase;
                if (phase < PHASE_LIMIT) begin
                    errors = errors + 1;
                    if (errors < 10) $display("ERROR %0d ps: high phase of %0d ps", $time, phase);
                end
            end else begin
                if (phase < min_low) min_low = phase;
                if (phase < PHASE_LIMIT) begin
                    errors = errors + 1;
                    if (errors < 10) $display("ERROR %0d ps: low phase of %0d ps", $time, phase);
                end
            end
        end
        last_change = $time;
    end

    // SWITCH STATE
    // A switch is done at the later of two events: the status shows the selected side on and the other
    // off, and lclk has had a rising edge from the selected source alone after its last edge from the
    // other source. Once done, neither may go back until the select changes. Edges of the two sources
    // that coincide are taken as neither new nor old.
    reg signed [63:0] change_time = 0;
    reg signed [63:0] status_time;
    reg signed [63:0] edge_time;
    reg signed [63:0] done_time;
    reg               done = 1'b0;
    reg               status_ok;
    reg               from_hi;
    reg               from_lo;
    reg               from_selected;
    reg               from_other;

    initial begin
        status_time = -1;
        edge_time = -1;
    end

    always @(*) begin
        status_ok = sel_hi ? (on_hi === 1'b1 && on_lo === 1'b0) : (on_lo === 1'b1 && on_hi === 1'b0);
    end

    task check_done;
        begin
            if (!done && status_time >= 0 && edge_time >= 0) begin
                done = 1'b1;
                done_time = status_time > edge_time ? status_time : edge_time;
            end
        end
    endtask

    always @(status_ok or sel_hi) begin
        if (status_ok && status_time < 0) status_time = $time;
        if (!status_ok) begin
            status_time = -1;
            if (done) begin
                errors = errors + 1;
                if (errors < 10) $display("ERROR %0d ps: status lost after the switch was done", $time);
            end
        end
        check_done;
    end

    always @(posedge clk) begin
        #0;
        from_hi = rise_hi == $time;
        from_lo = rise_lo == $time;
        from_selected = sel_hi ? from_hi : from_lo;
        from_other = sel_hi ? from_lo : from_hi;
        if (!from_hi && !from_lo) begin
            if (measuring) begin
                errors = errors + 1;
                if (errors < 10) $display("ERROR %0d ps: lclk rises with neither source", $time);
            end
        end else if (!from_other) begin
            if (edge_time < 0) edge_time = $time;
        end else if (!from_selected) begin
            edge_time = -1;
            if (done) begin
                errors = errors + 1;
                if (errors < 10) $display("ERROR %0d ps: lclk edge from the unselected source", $time);
            end
        end
        check_done;
    end

    // SELECT CHANGES
    // One change in four comes within three lclk_lo cycles of the last one, which is often during a
    // switch. The others leave 10 to 30 cycles.
    integer gap;
    integer done_hi = 0;
    integer done_lo = 0;
    integer mid_switch = 0;
    integer late = 0;
    reg signed [63:0] duration;
    reg signed [63:0] max_to_hi = 0;
    reg signed [63:0] max_to_lo = 0;
    reg signed [63:0] start_time;

    initial begin
        #1;
        while (!done && $time < 40 * period_lo) #(period_lo);
        start_time = done_time;
        if (!done) begin
            errors = errors + 1;
            $display("ERROR lclk does not start from unknown switch flops within 40 lclk_lo cycles");
        end
        measuring = 1'b1;

        while (done_hi < switches_wanted || done_lo < switches_wanted) begin
            if ({$random(seed)} % 4 == 0) begin
                gap = 1 + {$random(seed)} % (3 * period_lo);
            end else begin
                gap = 10 * period_lo + {$random(seed)} % (20 * period_lo);
            end

            if (gap >= done_limit) begin
                #(done_limit);
                if (!done) begin
                    late = late + 1;
                    errors = errors + 1;
                    if (errors < 10) $display("ERROR %0d ps: switch to %s not done within %0d ps", $time,
                        sel_hi ? "lclk_hi" : "lclk_lo", done_limit);
                end
                #(gap - done_limit);
            end else begin
                #(gap);
            end

            if (done) begin
                duration = done_time - change_time;
                if (sel_hi) begin
                    done_hi = done_hi + 1;
                    if (duration > max_to_hi) max_to_hi = duration;
                end else begin
                    done_lo = done_lo + 1;
                    if (duration > max_to_lo) max_to_lo = duration;
                end
            end else if (gap < done_limit) begin
                mid_switch = mid_switch + 1;
            end

            sel_hi = !sel_hi;
            change_time = $time;
            done = 1'b0;
            edge_time = -1;
        end

        // the last select must still win
        #(done_limit);
        if (!done) begin
            late = late + 1;
            errors = errors + 1;
            $display("ERROR last switch not done within %0d ps", done_limit);
        end

        $display("FIGURE period_hi_ps %0d", period_hi);
        $display("FIGURE period_lo_ps %0d", period_lo + 2 * stretch_lo);
        $display("FIGURE start_from_unknown_ns %0.3f", start_time / 1000.0);
        $display("FIGURE switches_to_hi %0d", done_hi);
        $display("FIGURE switches_to_lo %0d", done_lo);
        $display("FIGURE changes_mid_switch %0d", mid_switch);
        $display("FIGURE switches_late %0d", late);
        $display("FIGURE min_high_ps %0d", min_high);
        $display("FIGURE min_low_ps %0d", min_low);
        $display("FIGURE max_time_to_hi_ns %0.3f", max_to_hi / 1000.0);
        $display("FIGURE max_time_to_lo_ns %0.3f", max_to_lo / 1000.0);
        $display("FIGURE max_time_lo_cycles %0.2f", (max_to_hi > max_to_lo ? max_to_hi : max_to_lo) * 1.0 / period_lo);
        if (errors == 0) $display("RESULT PASS");
        else $display("RESULT FAIL %0d errors", errors);
        $finish;
    end

endmodule
