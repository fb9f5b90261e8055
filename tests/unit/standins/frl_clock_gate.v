// Clock gate stand-in for unit simulation only.
module frl_clock_gate (
    input  clk,
    input  enable,
    input  test_mode,
    output gclk
);

    ICGx1_ASAP7_75t_R u_gate (
        .CLK (clk),
        .ENA (enable),
        .SE  (test_mode),
        .GCLK(gclk)
    );

endmodule
