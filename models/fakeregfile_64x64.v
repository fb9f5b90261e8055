// Simulation model of the 64-word by 64-bit two-clock register file macro.
`timescale 1ns / 1ps

module fakeregfile_64x64 (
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

    localparam WORDS = 64;

    // A read and a write of the same word closer than this give unknown read data.
    localparam real COLLISION_NS = 0.25;

    reg  [63:0] memory [0:WORDS-1];
    reg  [63:0] read_data;
    real        write_time [0:WORDS-1];
    real        read_time;
    reg  [5:0]  read_address;
    integer     spoil_count;       // bumped by a write that spoils the last read
    integer     read_spoil_count;  // spoil_count when the last read was taken
    integer     clear_word;
    integer     spoil_word;

    // The memory itself is left unknown; only the collision bookkeeping starts clean.
    initial begin
        for (clear_word = 0; clear_word < WORDS; clear_word = clear_word + 1) begin
            write_time[clear_word] = -1.0e9;
        end
        read_time = -1.0e9;
        read_address = 0;
        spoil_count = 0;
        read_spoil_count = 0;
    end

    // The bookkeeping uses blocking assignments so that a read and a write on
    // the same time step see each other in either order.
    /* verilator lint_off BLKSEQ */

    // WRITE PORT
    always @(posedge wclk) begin
        if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
            if (waddr_in == read_address && $realtime - read_time < COLLISION_NS) begin
                spoil_count = spoil_count + 1;
            end
            write_time[waddr_in] = $realtime;
        end else if (wen_in !== 1'b0) begin
            for (spoil_word = 0; spoil_word < WORDS; spoil_word = spoil_word + 1) begin
                memory[spoil_word] <= {64{1'bx}};
            end
            spoil_count = spoil_count + 1;
        end
    end

    // READ PORT
    // Read data changes at the rclk edge; the 218 ps access time is left to timing analysis.
    always @(posedge rclk) begin
        if (ren_in === 1'b1) begin
            read_time = $realtime;
            read_address = raddr_in;
            read_spoil_count = spoil_count;
            if (^raddr_in === 1'bx || $realtime - write_time[raddr_in] < COLLISION_NS) begin
                read_data <= {64{1'bx}};
            end else begin
                read_data <= memory[raddr_in];
            end
        end else if (ren_in !== 1'b0) begin
            read_spoil_count = spoil_count - 1;
        end
    end

    /* verilator lint_on BLKSEQ */

    assign rdata_out = (spoil_count == read_spoil_count) ? read_data : {64{1'bx}};

endmodule
