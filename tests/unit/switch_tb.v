`timescale 1ns/1ps

module switch_tb;

    // SETTINGS
    real    period_hi;
    real    period_lo;
    real    offset_hi;
    real    offset_lo;
    integer seed;
    integer switches_wanted;

    // Phases are compared with 1 ps of slack for the timescale rounding of half periods.
    localparam real PHASE_LIMIT = 0.749;
    localparam real SETTLE_TIME = 200.0;

    // SOURCES
    reg clk_hi = 1'b0;
    reg clk_lo = 1'b0;
    reg sel_hi = 1'b1;

    initial begin
        if (!$value$plusargs("period_hi=%f", period_hi)) period_hi = 1.5;
        if (!$value$plusargs("period_lo=%f", period_lo)) period_lo = 3.0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("switches=%d", switches_wanted)) switches_wanted = 1000;
        offset_hi = ({$random(seed)} % 1000) * period_hi / 1000.0;
        offset_lo = ({$random(seed)} % 1000) * period_lo / 1000.0;
    end

    initial begin
        #0.001;
        #(offset_hi);
        forever begin
            clk_hi = 1'b1;
            #(period_hi / 2.0);
            clk_hi = 1'b0;
            #(period_hi / 2.0);
        end
    end

    initial begin
        #0.001;
        #(offset_lo);
        forever begin
            clk_lo = 1'b1;
            #(period_lo / 2.0);
            clk_lo = 1'b0;
            #(period_lo / 2.0);
        end
    end

    // DEVICE
    wire clk;
    wire on_hi;
    wire on_lo;

    frl_clock_switch u_dut (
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
    real    last_edge;
    real    phase;
    real    min_high;
    real    min_low;
    integer errors;

    initial begin
        last_edge = 0.0;
        min_high = 1.0e9;
        min_low = 1.0e9;
        errors = 0;
    end

    always @(clk) begin
        phase = $realtime - last_edge;
        if ($realtime > SETTLE_TIME) begin
            if (clk === 1'b0 && phase < min_high) min_high = phase;
            if (clk === 1'b1 && phase < min_low) min_low = phase;
            if (phase < PHASE_LIMIT) begin
                errors = errors + 1;
                if (errors < 10) $display("ERROR %0.3f ns: %s phase of %0.3f ns", $realtime, clk ? "low" : "high", phase);
            end
            if (clk !== 1'b0 && clk !== 1'b1) begin
                errors = errors + 1;
                if (errors < 10) $display("ERROR %0.3f ns: lclk unknown", $realtime);
            end
        end
        last_edge = $realtime;
    end

    // both gated clocks high together would merge two phases
    always @(posedge u_dut.gated_hi or posedge u_dut.gated_lo) begin
        if ($realtime > SETTLE_TIME && u_dut.gated_hi === 1'b1 && u_dut.gated_lo === 1'b1) begin
            errors = errors + 1;
            if (errors < 10) $display("ERROR %0.3f ns: both sources pass", $realtime);
        end
    end

    // SWITCH TIMES
    // Each select period runs from one select change to the next. Its switch is done at the later
    // of the status showing the new side on and the old side off (for good) and the first lclk
    // edge from the new source after the last edge from the old one.
    real    change_time;
    real    status_since;
    real    first_new_edge;
    real    done_time;
    real    duration;
    real    max_duration;
    reg     status_ok;
    reg     settled;
    integer done_hi;
    integer done_lo;
    integer reversals;

    initial begin
        change_time = 0.0;
        status_since = -1.0;
        first_new_edge = -1.0;
        max_duration = 0.0;
        settled = 1'b0;
        done_hi = 0;
        done_lo = 0;
        reversals = 0;
    end

    always @(*) begin
        status_ok = sel_hi ? (on_hi === 1'b1 && on_lo === 1'b0) : (on_lo === 1'b1 && on_hi === 1'b0);
    end

    always @(status_ok or sel_hi) begin
        if (status_ok && status_since < 0.0) begin
            status_since = $realtime;
        end
        if (!status_ok) begin
            status_since = -1.0;
            if (settled) begin
                errors = errors + 1;
                if (errors < 10) $display("ERROR %0.3f ns: status lost after the switch was done", $realtime);
            end
        end
    end

    always @(posedge clk) begin
        if ((sel_hi && u_dut.gated_hi === 1'b1) || (!sel_hi && u_dut.gated_lo === 1'b1)) begin
            if (first_new_edge < 0.0) first_new_edge = $realtime;
        end else begin
            first_new_edge = -1.0;
            if (settled) begin
                errors = errors + 1;
                if (errors < 10) $display("ERROR %0.3f ns: lclk edge from the unselected source", $realtime);
            end
        end
    end

    always @(posedge clk or status_ok) begin
        #0;
        if (!settled && status_since >= 0.0 && first_new_edge >= 0.0) begin
            settled = 1'b1;
        end
    end

    task close_period;
        begin
            if (status_since >= 0.0 && first_new_edge >= 0.0) begin
                done_time = status_since > first_new_edge ? status_since : first_new_edge;
                duration = done_time - change_time;
                if (duration > max_duration) max_duration = duration;
                if (sel_hi) done_hi = done_hi + 1;
                else done_lo = done_lo + 1;
            end else if ($realtime - change_time > 8.0 * period_lo) begin
                errors = errors + 1;
                $display("ERROR %0.3f ns: switch not done %0.3f ns after the select change", $realtime, $realtime - change_time);
            end else begin
                reversals = reversals + 1;
            end
        end
    endtask

    // STIMULUS
    real gap;

    initial begin
        #(SETTLE_TIME);
        while (done_hi < switches_wanted || done_lo < switches_wanted) begin
            // one change in four comes during a switch
            if ({$random(seed)} % 4 == 0) begin
                gap = ({$random(seed)} % 3000) * period_lo / 1000.0;
            end else begin
                gap = (10000 + {$random(seed)} % 20000) * period_lo / 1000.0;
            end
            #(gap);
            close_period;
            sel_hi = !sel_hi;
            change_time = $realtime;
            settled = 1'b0;
            first_new_edge = -1.0;
        end
        #(20.0 * period_lo);
        if (!settled) begin
            errors = errors + 1;
            $display("ERROR last switch not done");
        end

        $display("FIGURE switch_period_hi_ns %0.3f", period_hi);
        $display("FIGURE switch_period_lo_ns %0.3f", period_lo);
        $display("FIGURE switch_done_to_hi %0d", done_hi);
        $display("FIGURE switch_done_to_lo %0d", done_lo);
        $display("FIGURE switch_changes_mid_switch %0d", reversals);
        $display("FIGURE switch_min_high_ps %0.0f", min_high * 1000.0);
        $display("FIGURE switch_min_low_ps %0.0f", min_low * 1000.0);
        $display("FIGURE switch_max_time_ns %0.3f", max_duration);
        $display("FIGURE switch_max_time_lo_cycles %0.2f", max_duration / period_lo);
        if (max_duration > 8.0 * period_lo) begin
            errors = errors + 1;
            $display("ERROR switch time over 8 lclk_lo cycles");
        end
        if (errors == 0) $display("RESULT PASS");
        else $display("RESULT FAIL %0d errors", errors);
        $finish;
    end

endmodule
