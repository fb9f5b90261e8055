// Zero-delay stand-in for the library clock gate, for unit simulation only.
module ICGx1_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    // latch open while the clock is low
    reg enable;

    /* verilator lint_off LATCH */
    always @(*) begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable;

endmodule
