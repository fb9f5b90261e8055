// Glitch-free switch of lclk between lclk_hi and lclk_lo, built from library cells.
module frl_clock_switch (
    input  clk_hi,
    input  clk_lo,
    input  scan_clk,
    input  test_mode,
    input  sel_hi,
    output clk,
    output on_hi,
    output on_lo
);

    // TEST MUXES
    wire test_mode_n;
    wire source_hi;
    wire source_lo;

    INVx1_ASAP7_75t_R u_test_inv (
        .A(test_mode),
        .Y(test_mode_n)
    );

    AO22x1_ASAP7_75t_R u_hi_test_mux (
        .A1(clk_hi),
        .A2(test_mode_n),
        .B1(scan_clk),
        .B2(test_mode),
        .Y (source_hi)
    );

    AO22x1_ASAP7_75t_R u_lo_test_mux (
        .A1(clk_lo),
        .A2(test_mode_n),
        .B1(scan_clk),
        .B2(test_mode),
        .Y (source_lo)
    );

    // CROSS GATING
    // Each side may start only while both flops of the other side are low. The flops store the
    // inverted request because the library flops have only a QN output.
    wire sel_lo;
    wire sync_hi;
    wire sync_lo;
    wire hold_hi;
    wire hold_lo;

    INVx1_ASAP7_75t_R u_sel_inv (
        .A(sel_hi),
        .Y(sel_lo)
    );

    OR3x1_ASAP7_75t_R u_hi_hold (
        .A(sel_lo),
        .B(sync_lo),
        .C(on_lo),
        .Y(hold_hi)
    );

    OR3x1_ASAP7_75t_R u_lo_hold (
        .A(sel_hi),
        .B(sync_hi),
        .C(on_hi),
        .Y(hold_lo)
    );

    // HI SIDE
    // The enable flop takes the falling edge, so the enable and the gated clock fall together.
    wire sync_hi_n;
    wire gated_hi;

    DFFHQNx1_ASAP7_75t_R u_hi_sync (
        .CLK(source_hi),
        .D  (hold_hi),
        .QN (sync_hi)
    );

    INVx1_ASAP7_75t_R u_hi_sync_inv (
        .A(sync_hi),
        .Y(sync_hi_n)
    );

    DFFLQNx1_ASAP7_75t_R u_hi_enable (
        .CLK(source_hi),
        .D  (sync_hi_n),
        .QN (on_hi)
    );

    ICGx1_ASAP7_75t_R u_hi_gate (
        .CLK (source_hi),
        .ENA (on_hi),
        .SE  (test_mode),
        .GCLK(gated_hi)
    );

    // LO SIDE
    wire sync_lo_n;
    wire gated_lo;

    DFFHQNx1_ASAP7_75t_R u_lo_sync (
        .CLK(source_lo),
        .D  (hold_lo),
        .QN (sync_lo)
    );

    INVx1_ASAP7_75t_R u_lo_sync_inv (
        .A(sync_lo),
        .Y(sync_lo_n)
    );

    DFFLQNx1_ASAP7_75t_R u_lo_enable (
        .CLK(source_lo),
        .D  (sync_lo_n),
        .QN (on_lo)
    );

    ICGx1_ASAP7_75t_R u_lo_gate (
        .CLK (source_lo),
        .ENA (on_lo),
        .SE  (test_mode),
        .GCLK(gated_lo)
    );

    // OUTPUT
    OR2x2_ASAP7_75t_R u_output (
        .A(gated_hi),
        .B(gated_lo),
        .Y(clk)
    );

endmodule
