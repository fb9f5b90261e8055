// Test clock mux built from library cells, selecting scan_clk in test mode.
module frl_clock_mux (
    input  clk,
    input  scan_clk,
    input  test_mode,
    output clk_out
);

    wire functional_mode;

    // test_mode is static, so the mux needs no glitch protection
    INVx2_ASAP7_75t_R u_select_inv (
        .A(test_mode),
        .Y(functional_mode)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1(clk),
        .A2(functional_mode),
        .B1(scan_clk),
        .B2(test_mode),
        .Y (clk_out)
    );

endmodule
