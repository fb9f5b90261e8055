// Wrapper for the 64-word by 64-bit two-clock register file macro.
module frl_sram_64x64 (
    input         wclk,
    input         wen_in,
    input  [5:0]  waddr_in,
    input  [63:0] wdata_in,
    input  [63:0] wmask_in,
    input         rclk,
    input         ren_in,
    input  [5:0]  raddr_in,
    output [63:0] rdata_out
);

    fakeregfile_64x64 u_regfile (
        .wclk     (wclk),
        .wen_in   (wen_in),
        .waddr_in (waddr_in),
        .wdata_in (wdata_in),
        .wmask_in (wmask_in),
        .rclk     (rclk),
        .ren_in   (ren_in),
        .raddr_in (raddr_in),
        .rdata_out(rdata_out)
    );

endmodule
