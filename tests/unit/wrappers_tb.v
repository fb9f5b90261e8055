`timescale 1ns / 1ps

module wrappers_tb;

    integer errors = 0;

    task check(input condition, input [8*48-1:0] what);
        begin
            if (!condition) begin
                errors = errors + 1;
                $display("FAIL %0t: %0s", $time, what);
            end
        end
    endtask

    reg clk = 1'b0;
    reg scan_clk = 1'b0;

    always #1.0 clk = ~clk;
    always #5.0 scan_clk = ~scan_clk;

    // RESET SYNCHRONIZER
    reg  arst_n = 1'b1;
    reg  hold = 1'b0;
    reg  test_mode = 1'b0;
    wire rst_n;

    frl_reset_sync u_reset (
        .clk      (clk),
        .arst_n   (arst_n),
        .hold     (hold),
        .test_mode(test_mode),
        .rst_n    (rst_n)
    );

    // SYNCHRONIZER
    reg  [3:0] sync_in = 4'd0;
    wire [3:0] sync_out;

    frl_sync #(
        .WIDTH(4)
    ) u_sync (
        .clk(clk),
        .d  (sync_in),
        .q  (sync_out)
    );

    // CLOCK GATE
    reg     enable = 1'b0;
    wire    gclk;
    integer gated_edges = 0;

    frl_clock_gate u_gate (
        .clk      (clk),
        .enable   (enable),
        .test_mode(test_mode),
        .gclk     (gclk)
    );

    always @(posedge gclk) begin
        gated_edges = gated_edges + 1;
    end

    // CLOCK MUX
    wire    muxed;
    integer muxed_edges = 0;

    frl_clock_mux u_mux (
        .clk      (clk),
        .scan_clk (scan_clk),
        .test_mode(test_mode),
        .clk_out  (muxed)
    );

    always @(posedge muxed) begin
        muxed_edges = muxed_edges + 1;
    end

    integer i;

    initial begin
        // START UP
        repeat (3) @(posedge clk);
        #0.3;
        arst_n = 1'b0;
        #0.1;
        check(rst_n === 1'b0, "reset asserts without a clock edge");
        #2.0;
        arst_n = 1'b1;
        @(posedge clk);
        #0.1;
        check(rst_n === 1'b0, "reset still low one edge after release");
        @(posedge clk);
        #0.1;
        check(rst_n === 1'b1, "reset released at the second edge");

        // HELD RELEASE
        arst_n = 1'b0;
        hold = 1'b1;
        #0.5;
        arst_n = 1'b1;
        repeat (5) @(posedge clk);
        #0.1;
        check(rst_n === 1'b0, "hold keeps the reset");
        hold = 1'b0;
        @(posedge clk);
        #0.1;
        check(rst_n === 1'b0, "release waits one edge after hold falls");
        @(posedge clk);
        #0.1;
        check(rst_n === 1'b1, "release two edges after hold falls");
        hold = 1'b1;
        repeat (3) @(posedge clk);
        #0.1;
        check(rst_n === 1'b1, "hold never re-asserts a released reset");
        hold = 1'b0;

        // TEST MODE
        arst_n = 1'b0;
        test_mode = 1'b1;
        #0.1;
        check(rst_n === 1'b1, "test mode forces the reset output high");
        test_mode = 1'b0;
        arst_n = 1'b1;
        repeat (2) @(posedge clk);

        // SYNCHRONIZER LATENCY
        @(negedge clk);
        sync_in = 4'ha;
        @(posedge clk);
        #0.1;
        check(sync_out !== 4'ha, "synchronizer passes after one edge");
        @(posedge clk);
        #0.1;
        check(sync_out === 4'ha, "synchronizer passes after two edges");

        // CLOCK GATE
        @(negedge clk);
        gated_edges = 0;
        repeat (4) @(posedge clk);
        #0.1;
        check(gated_edges == 0, "closed gate passes no edge");
        @(negedge clk);
        enable = 1'b1;
        repeat (4) @(posedge clk);
        #0.1;
        check(gated_edges == 4, "open gate passes every edge");
        // an enable that falls while the clock is high must not cut the pulse
        enable = 1'b0;
        check(gclk === 1'b1, "gated pulse kept when enable falls mid-pulse");
        gated_edges = 0;
        repeat (3) @(posedge clk);
        #0.1;
        check(gated_edges == 0, "gate closed after enable fell");
        test_mode = 1'b1;
        @(negedge clk);
        gated_edges = 0;
        repeat (3) @(posedge clk);
        #0.1;
        check(gated_edges == 3, "test mode opens the gate");

        // CLOCK MUX
        muxed_edges = 0;
        #100.0;
        check(muxed_edges == 10, "test mode selects scan_clk");
        test_mode = 1'b0;
        #10.0;
        muxed_edges = 0;
        #100.0;
        check(muxed_edges == 50, "functional mode selects clk");

        if (errors == 0) begin
            $display("PASS wrappers_tb");
        end else begin
            $display("FAIL wrappers_tb %0d errors", errors);
        end
        $finish;
    end

endmodule
