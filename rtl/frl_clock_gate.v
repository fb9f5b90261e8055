// Integrated clock gate from the library, opened by test_mode for scan.
module frl_clock_gate (
    input  clk,
    input  enable,
    input  test_mode,
    output gclk
);

    ICGx1_ASAP7_75t_R u_icg (
        .CLK (clk),
        .ENA (enable),
        .SE  (test_mode),
        .GCLK(gclk)
    );

endmodule
