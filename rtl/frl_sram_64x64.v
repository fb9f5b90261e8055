// Wrapper for the 64-word by 64-bit two-clock register file macro, each port clocked only when it is used.
module frl_sram_64x64 (
    input         wclk,
    input         wen_in,
    input  [5:0]  waddr_in,
    input  [63:0] wdata_in,
    input  [63:0] wmask_in,
    input         rclk,
    input         ren_in,
    input  [5:0]  raddr_in,
    output [63:0] rdata_out,
    input         test_mode
);

    // PORT CLOCK GATES
    // The macro charges its full clock energy on every edge of either clock,
    // whether the port is enabled or not, so each port's clock runs only in
    // the cycles whose edge samples its enable high. The enables stay on the
    // macro pins, which makes a gated edge and an ungated edge with the
    // enable low the same to the macro.
    wire write_clock;
    wire read_clock;

    frl_clock_gate u_write_gate (
        .clk      (wclk),
        .enable   (wen_in),
        .test_mode(test_mode),
        .gclk     (write_clock)
    );

    frl_clock_gate u_read_gate (
        .clk      (rclk),
        .enable   (ren_in),
        .test_mode(test_mode),
        .gclk     (read_clock)
    );

    fakeregfile_64x64 u_regfile (
        .wclk     (write_clock),
        .wen_in   (wen_in),
        .waddr_in (waddr_in),
        .wdata_in (wdata_in),
        .wmask_in (wmask_in),
        .rclk     (read_clock),
        .ren_in   (ren_in),
        .raddr_in (raddr_in),
        .rdata_out(rdata_out)
    );

endmodule
