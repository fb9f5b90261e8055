// Video FIFO of sixteen two-clock macros, written on vclk and read on lclk.
module frl_video_fifo #(
    parameter PACK_WIDTH = 256
) (
    input                   wclk,
    input                   wrst_n,
    input                   wr_valid,
    input  [PACK_WIDTH-1:0] wr_data,
    output reg              wr_space,
    input                   rclk,
    input                   rrst_n,
    input  [15:0]           rd_en,
    input  [111:0]          rd_addr,
    output reg [1023:0]     rd_slice,
    input  [10:0]           rd_words,
    output reg [10:0]       wr_words,
    input                   test_mode
);

    localparam SLICES   = PACK_WIDTH / 64;
    localparam ALIGNED  = (16 % SLICES) == 0;
    localparam CAPACITY = 2048 / SLICES;

    // wr_space is two registers behind write_count and the packer registers
    // its word once more, so up to three words are offered that the level
    // does not show yet, plus the one being decided.
    localparam [10:0] SPACE_LEVEL = CAPACITY[10:0] - 11'd4;
    localparam [10:0] SLICE_STEP  = SLICES[10:0];
    localparam [3:0]  SLICE_COUNT = SLICES[3:0];

    // WRITE POINTERS
    reg [10:0] write_count;
    reg [10:0] slice_pointer;     // first slice of the next word, write_count * SLICES
    reg [10:0] write_gray;

    always @(posedge wclk) begin
        if (!wrst_n) begin
            write_count <= 11'd0;
            slice_pointer <= 11'd0;
            write_gray <= 11'd0;
        end else begin
            if (wr_valid) begin
                write_count <= write_count + 11'd1;
                slice_pointer <= slice_pointer + SLICE_STEP;
            end
            write_gray <= write_count ^ (write_count >> 1);
        end
    end

    // READ POINTER IN VCLK
    // After a write side reset the synchronized read pointer can still hold
    // its value from before the reset until the read side's own reset reaches
    // it, which can take a slow or paused lclk many vclk cycles. It is taken as
    // zero until it has been seen at zero, which always happens because the
    // read side cannot move before this side writes again.
    reg  [10:0] read_gray;        // lclk register, loaded under READ POINTER
    wire [10:0] read_gray_synced;
    wire [10:0] read_binary;
    reg         read_zero_seen;
    reg  [10:0] read_count;
    reg  [10:0] used;

    frl_sync #(
        .WIDTH(11)
    ) u_read_gray_sync (
        .clk(wclk),
        .d  (read_gray),
        .q  (read_gray_synced)
    );

    genvar i;
    generate
        for (i = 0; i < 11; i = i + 1) begin : g_read_binary
            assign read_binary[i] = ^read_gray_synced[10:i];
        end
    endgenerate

    always @(posedge wclk) begin
        if (!wrst_n) begin
            read_zero_seen <= 1'b0;
            read_count <= 11'd0;
            used <= 11'd0;
            wr_space <= 1'b0;
        end else begin
            if (read_gray_synced == 11'd0) begin
                read_zero_seen <= 1'b1;
            end
            read_count <= read_zero_seen ? read_binary : 11'd0;
            used <= write_count - read_count;
            wr_space <= (used <= SPACE_LEVEL);
        end
    end

    // WRITE REGISTERS AND MACROS
    // Data, address and enable come straight from registers, with nothing
    // between them and the macro pins, so each data register can sit above
    // its group. Only whole slices are written, so the mask pins are tied
    // high: a registered mask would repeat wen_in on 64 loads per macro.
    wire [1023:0] macro_data;
    wire [111:0]  macro_address;
    wire [1023:0] macro_read;

    genvar m;
    generate
        if (ALIGNED) begin : g_grouped
            // Every word starts on a group boundary, so slice i of a word
            // always goes to macros i, i + SLICES and so on, and one register
            // per slice serves its whole group. The data registers load every
            // cycle because wr_data holds between words.
            reg [PACK_WIDTH-1:0] write_data;
            reg [6:0]            write_address;

            always @(posedge wclk) begin
                write_data <= wr_data;
                write_address <= slice_pointer[10:4];
            end

            for (m = 0; m < 16; m = m + 1) begin : g_macro
                assign macro_data[64*m +: 64] = write_data[64*(m % SLICES) +: 64];
                assign macro_address[7*m +: 7] = write_address;
            end
        end else begin : g_wrapped
            // Words straddle group boundaries, so each macro picks its slice
            // and a word that runs past macro 15 continues one address higher.
            for (m = 0; m < 16; m = m + 1) begin : g_macro
                localparam [3:0] INDEX = m;

                wire [3:0] offset = INDEX - slice_pointer[3:0];
                wire       wrapped;
                reg [63:0] slice_data;
                reg [63:0] own_data;
                reg [6:0]  own_address;
                integer    s;

                if (m == 15) begin : g_last
                    assign wrapped = 1'b0;
                end else begin : g_lower
                    assign wrapped = (slice_pointer[3:0] > INDEX);
                end

                always @(*) begin
                    slice_data = 64'd0;
                    for (s = 0; s < SLICES; s = s + 1) begin
                        if (offset == s[3:0]) begin
                            slice_data = wr_data[64*s +: 64];
                        end
                    end
                end

                always @(posedge wclk) begin
                    own_data <= slice_data;
                    own_address <= slice_pointer[10:4] + {6'd0, wrapped};
                end

                assign macro_data[64*m +: 64] = own_data;
                assign macro_address[7*m +: 7] = own_address;
            end
        end

        for (m = 0; m < 16; m = m + 1) begin : g_macro
            localparam [3:0] INDEX = m;

            wire [3:0] offset = INDEX - slice_pointer[3:0];
            reg        write_enable;

            always @(posedge wclk) begin
                if (!wrst_n) begin
                    write_enable <= 1'b0;
                end else begin
                    write_enable <= wr_valid & (offset < SLICE_COUNT);
                end
            end

            frl_sram_128x64 u_sram (
                .wclk     (wclk),
                .wen_in   (write_enable),
                .waddr_in (macro_address[7*m +: 7]),
                .wdata_in (macro_data[64*m +: 64]),
                .wmask_in ({64{1'b1}}),
                .rclk     (rclk),
                .ren_in   (rd_en[m]),
                .raddr_in (rd_addr[7*m +: 7]),
                .rdata_out(macro_read[64*m +: 64]),
                .test_mode(test_mode)
            );
        end
    endgenerate

    // READ SLICES
    // rdata_out holds while ren_in is low, so loading every cycle keeps the
    // last read without an enable.
    always @(posedge rclk) begin
        rd_slice <= macro_read;
    end

    // READ POINTER
    always @(posedge rclk) begin
        if (!rrst_n) begin
            read_gray <= 11'd0;
        end else begin
            read_gray <= rd_words ^ (rd_words >> 1);
        end
    end

    // WRITE POINTER IN LCLK
    // The first value after a read side reset was sampled at the first lclk
    // edge after the reset pin rose, which can come before the write side's
    // reset has reached write_gray, so wr_words stays at zero for it. The
    // second was sampled a full lclk period later, when it always has.
    wire [10:0] write_gray_synced;
    wire [10:0] write_binary;
    reg         write_settled;

    frl_sync #(
        .WIDTH(11)
    ) u_write_gray_sync (
        .clk(rclk),
        .d  (write_gray),
        .q  (write_gray_synced)
    );

    generate
        for (i = 0; i < 11; i = i + 1) begin : g_write_binary
            assign write_binary[i] = ^write_gray_synced[10:i];
        end
    endgenerate

    always @(posedge rclk) begin
        if (!rrst_n) begin
            write_settled <= 1'b0;
            wr_words <= 11'd0;
        end else begin
            write_settled <= 1'b1;
            wr_words <= write_settled ? write_binary : 11'd0;
        end
    end

endmodule
