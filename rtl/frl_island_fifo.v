// Island packet FIFO: four-beat intake on vclk, two 64x64 macros, BCH parity on the lclk read side.
module frl_island_fifo (
    input              wclk,
    input              wrst_n,
    input              vrst_n,
    input      [63:0]  isl_data,
    input              isl_valid,
    input              isl_last,
    output             isl_ready,
    input              count_clear,
    output reg [15:0]  packets,
    output reg [15:0]  malformed,
    output reg         error_event,
    input              rclk,
    input              rrst_n,
    output reg         pkt_valid,
    output reg [287:0] pkt_data,
    input              pkt_take,
    input              test_mode
);

    localparam [1:0] MODE_IDLE    = 2'd0;
    localparam [1:0] MODE_RECEIVE = 2'd1;
    localparam [1:0] MODE_DISCARD = 2'd2;
    localparam [1:0] MODE_PAD     = 2'd3;

    localparam [6:0] CAPACITY = 7'd32;

    // INTAKE REGISTER
    reg        ready;
    reg        beat_valid;
    reg        beat_last;
    reg [63:0] beat_data;
    reg        mid_packet;      // a packet has started at the port and not ended
    reg        flush_discard;   // rest of a packet cut by a flush

    reg [1:0]  mode;
    reg [1:0]  beat_index;
    reg [5:0]  write_packets;   // whole packets written, binary

    // isl_ready is gated by the synchronized reset so that it falls as soon as the reset is asserted.
    assign isl_ready = ready && wrst_n;

    wire accept    = isl_valid && isl_ready;
    wire pad_word  = (mode == MODE_PAD);
    wire beat_used = beat_valid && !pad_word;
    wire beat_hold = beat_valid && pad_word;

    always @(posedge wclk) begin
        if (!wrst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= accept || beat_hold;
    end

    // The flag follows the port, not the write side, so that a flush between two beats of a
    // packet still leaves the rest of that packet to be discarded.
    always @(posedge wclk) begin
        if (!vrst_n)
            mid_packet <= 1'b0;
        else if (accept)
            mid_packet <= !isl_last;
    end

    // PACKET ASSEMBLY
    wire discard_beat = beat_used && (flush_discard || (mode == MODE_DISCARD));
    wire store_beat   = beat_used && !flush_discard && (mode != MODE_DISCARD);
    wire store_word   = store_beat || pad_word;
    wire last_word    = store_word && (beat_index == 2'd3);
    wire cut_packet   = store_beat && (beat_index == 2'd3) && !beat_last;
    wire short_packet = store_beat && (beat_index != 2'd3) && beat_last;

    reg [1:0] mode_next;

    always @(*) begin
        mode_next = mode;

        if (pad_word) begin
            if (beat_index == 2'd3)
                mode_next = MODE_IDLE;
        end else if (discard_beat) begin
            if (beat_last)
                mode_next = MODE_IDLE;
        end else if (store_beat) begin
            if (beat_index == 2'd3)
                mode_next = beat_last ? MODE_IDLE : MODE_DISCARD;
            else if (beat_last)
                mode_next = MODE_PAD;
            else
                mode_next = MODE_RECEIVE;
        end
    end

    wire flush_discard_next = flush_discard && !(beat_used && beat_last);
    wire pad_next           = (pad_word || short_packet) && (beat_index != 2'd3);

    always @(posedge wclk) begin
        if (!wrst_n) begin
            mode          <= MODE_IDLE;
            beat_index    <= 2'd0;
            write_packets <= 6'd0;
            flush_discard <= mid_packet;
        end else begin
            mode          <= mode_next;
            flush_discard <= flush_discard_next;

            if (store_word)
                beat_index <= beat_index + 2'd1;

            if (last_word)
                write_packets <= write_packets + 6'd1;
        end
    end

    // INTAKE DATA
    // A copy of the hold state enables the 65 intake flops, to keep that fanout off the
    // beat_valid and mode flops.
    reg intake_hold;

    always @(posedge wclk) begin
        if (!wrst_n)
            intake_hold <= 1'b0;
        else
            intake_hold <= (accept || beat_hold) && pad_next;
    end

    always @(posedge wclk) begin
        if (!intake_hold) begin
            beat_data <= isl_data;
            beat_last <= isl_last;
        end
    end

    // MACRO WRITE REGISTER
    reg [1:0]  write_enable;
    reg [5:0]  write_address;
    reg [63:0] write_data;
    reg        write_zero;      // padding state, kept apart from the mode register for fanout

    always @(posedge wclk) begin
        if (!wrst_n)
            write_enable <= 2'b00;
        else
            write_enable <= {store_word && write_packets[4], store_word && !write_packets[4]};
    end

    always @(posedge wclk) begin
        write_address <= {write_packets[3:0], beat_index};
        write_data    <= write_zero ? 64'd0 : beat_data;
        write_zero    <= pad_next;
    end

    // READY
    // Ready is decided without this cycle's port beat, to keep the port off the path. While it is
    // high, a beat may be arriving that ends its packet, so it stays high only if one more packet
    // would fit. Near full this costs at most one idle cycle.
    // Occupancy grows by at most one per cycle, so its limits are compared a cycle ahead. The
    // read count is then one cycle older, which only makes the FIFO look fuller.
    wire [5:0] read_gray_wclk;
    reg  [5:0] read_packets_wclk;
    reg        below_32;
    reg        below_31;
    reg        below_30;
    wire       slot_open      = (mode == MODE_RECEIVE) || (mode == MODE_PAD);
    wire       slot_opens     = store_beat && (mode == MODE_IDLE);
    wire [6:0] occupied_next  = {1'b0, write_packets - read_packets_wclk} + {6'd0, slot_open} + {6'd0, slot_opens};
    wire       room_one       = slot_opens ? below_31 : below_32;
    wire       room_two       = slot_opens ? below_30 : below_31;
    wire       beat_ends      = beat_used && beat_last;
    wire       inside_next    = (flush_discard && !beat_ends) || (store_beat && !beat_last) ||
                                ((mode == MODE_RECEIVE) && !beat_used) || ((mode == MODE_DISCARD) && !beat_ends);
    wire       ready_quiet    = inside_next || room_one;
    wire       ready_ending   = inside_next ? room_one : room_two;

    always @(posedge wclk) begin
        below_32 <= (occupied_next < CAPACITY);
        below_31 <= (occupied_next < CAPACITY - 7'd1);
        below_30 <= (occupied_next < CAPACITY - 7'd2);
    end

    always @(posedge wclk) begin
        if (!wrst_n)
            ready <= 1'b1;
        else if (pad_next)
            ready <= 1'b0;
        else if (beat_hold)
            ready <= beat_last ? ready_ending : 1'b1;
        else if (isl_ready)
            ready <= ready_ending;
        else
            ready <= ready_quiet;
    end

    // COUNTERS
    // The counters take the registered events, one cycle late, to keep the increments off the
    // intake decision path.
    reg stored_event;
    reg malformed_event;

    always @(posedge wclk) begin
        if (!vrst_n) begin
            stored_event    <= 1'b0;
            malformed_event <= 1'b0;
            error_event     <= 1'b0;
        end else begin
            stored_event    <= last_word;
            malformed_event <= cut_packet || short_packet;
            error_event     <= cut_packet || short_packet || malformed_event;
        end
    end

    always @(posedge wclk) begin
        if (!vrst_n) begin
            packets   <= 16'd0;
            malformed <= 16'd0;
        end else begin
            if (stored_event)
                packets <= packets + 16'd1;

            if (count_clear)
                malformed <= 16'd0;
            else if (malformed_event && (malformed != 16'hFFFF))
                malformed <= malformed + 16'd1;
        end
    end

    // PACKET COUNT CROSSINGS
    reg  [5:0] write_gray;
    reg  [5:0] read_gray;
    wire [5:0] write_gray_rclk;

    always @(posedge wclk) begin
        if (!wrst_n)
            write_gray <= 6'd0;
        else
            write_gray <= write_packets ^ {1'b0, write_packets[5:1]};
    end

    frl_sync #(
        .WIDTH(6)
    ) u_write_sync (
        .clk(rclk),
        .d  (write_gray),
        .q  (write_gray_rclk)
    );

    frl_sync #(
        .WIDTH(6)
    ) u_read_sync (
        .clk(wclk),
        .d  (read_gray),
        .q  (read_gray_wclk)
    );

    // After a flush the synchronized read count can hold its old value until the read side's
    // reset reaches it, which a slow or paused lclk can delay. An old count only makes the FIFO
    // look fuller, but it can stall the intake, so it is taken as zero until it has been seen at
    // zero, which it must pass because both sides are flushed together.
    reg read_zero_seen;

    always @(posedge wclk) begin
        if (!wrst_n) begin
            read_zero_seen    <= 1'b0;
            read_packets_wclk <= 6'd0;
        end else begin
            if (read_gray_wclk == 6'd0)
                read_zero_seen <= 1'b1;

            read_packets_wclk <= read_zero_seen ? gray_to_binary(read_gray_wclk) : 6'd0;
        end
    end

    // READ SIDE
    reg         read_fill;       // words 1 to 3 of a packet still to be read
    reg  [1:0]  read_word;
    reg  [5:0]  read_packets;    // packets whose last word has been read, binary
    reg  [5:0]  write_packets_rclk;
    reg         capture_valid;
    reg  [1:0]  capture_word;
    reg         capture_macro;
    reg         assembled;
    wire [63:0] read_data_low;
    wire [63:0] read_data_high;

    // The buffer is refilled in the cycle after a take, so pkt_take drives only pkt_valid.
    wire move       = assembled && !pkt_valid;
    wire available  = (write_packets_rclk != read_packets);
    wire read_start = !read_fill && available && (move || (!assembled && !capture_valid));
    wire reading    = read_start || read_fill;
    wire [1:0] word = read_start ? 2'd0 : read_word;
    wire [5:0] read_address = {read_packets[3:0], word};

    frl_sram_64x64 u_macro_low (
        .wclk     (wclk),
        .wen_in   (write_enable[0]),
        .waddr_in (write_address),
        .wdata_in (write_data),
        .wmask_in ({64{1'b1}}),
        .rclk     (rclk),
        .ren_in   (reading && !read_packets[4]),
        .raddr_in (read_address),
        .rdata_out(read_data_low),
        .test_mode(test_mode)
    );

    frl_sram_64x64 u_macro_high (
        .wclk     (wclk),
        .wen_in   (write_enable[1]),
        .waddr_in (write_address),
        .wdata_in (write_data),
        .wmask_in ({64{1'b1}}),
        .rclk     (rclk),
        .ren_in   (reading && read_packets[4]),
        .raddr_in (read_address),
        .rdata_out(read_data_high),
        .test_mode(test_mode)
    );

    // READ SEQUENCE
    // The count returned to vclk moves when the last word is read, one edge before its data is
    // captured. The write side sees it only after two vclk flops, well after the read edge.
    // The first write count after a flush may have been sampled before the write side's reset
    // reached it, so it is not used.
    reg write_settled;

    always @(posedge rclk) begin
        if (!rrst_n) begin
            write_settled      <= 1'b0;
            read_fill          <= 1'b0;
            read_word          <= 2'd0;
            read_packets       <= 6'd0;
            write_packets_rclk <= 6'd0;
            capture_valid      <= 1'b0;
            assembled          <= 1'b0;
            read_gray          <= 6'd0;
        end else begin
            write_settled      <= 1'b1;
            write_packets_rclk <= write_settled ? gray_to_binary(write_gray_rclk) : 6'd0;
            capture_valid      <= reading;
            read_gray          <= read_packets ^ {1'b0, read_packets[5:1]};

            if (reading) begin
                read_fill <= (word != 2'd3);
                read_word <= word + 2'd1;
            end

            if (reading && (word == 2'd3))
                read_packets <= read_packets + 6'd1;

            if (capture_valid && (capture_word == 2'd3))
                assembled <= 1'b1;
            else if (move)
                assembled <= 1'b0;
        end
    end

    // Byte 31 of a packet is stored but never sent.
    /* verilator lint_off UNUSEDSIGNAL */
    reg [255:0] assembly;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [63:0] capture_data = capture_macro ? read_data_high : read_data_low;

    // One register per beat: Yosys read the indexed part-select here as a signed shift.
    always @(posedge rclk) begin
        capture_word  <= word;
        capture_macro <= read_packets[4];

        if (capture_valid && capture_word == 2'd0)
            assembly[63:0] <= capture_data;
        if (capture_valid && capture_word == 2'd1)
            assembly[127:64] <= capture_data;
        if (capture_valid && capture_word == 2'd2)
            assembly[191:128] <= capture_data;
        if (capture_valid && capture_word == 2'd3)
            assembly[255:192] <= capture_data;
    end

    // OUTPUT BUFFER
    wire [287:0] packet_out;

    assign packet_out[23:0]  = assembly[23:0];
    assign packet_out[31:24] = bch_parity(assembly[55:0], 24);

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_subpacket
            wire [55:0] subpacket = assembly[24 + 56*k +: 56];

            assign packet_out[32 + 64*k +: 56] = subpacket;
            assign packet_out[88 + 64*k +: 8]  = bch_parity(subpacket, 56);
        end
    endgenerate

    always @(posedge rclk) begin
        if (!rrst_n)
            pkt_valid <= 1'b0;
        else if (move)
            pkt_valid <= 1'b1;
        else if (pkt_take)
            pkt_valid <= 1'b0;
    end

    always @(posedge rclk) begin
        if (move)
            pkt_data <= packet_out;
    end

    // FUNCTIONS
    function [5:0] gray_to_binary;
        input [5:0] gray;
        integer i;
        begin
            gray_to_binary[5] = gray[5];
            for (i = 4; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i+1] ^ gray[i];
        end
    endfunction

    // Bit-serial BCH parity, each byte from bit 0, unrolled over the first bits of data
    function [7:0] bch_parity;
        input [55:0] data;
        input integer bits;
        integer i;
        reg [7:0] r;
        reg f;
        begin
            r = 8'd0;
            for (i = 0; i < 56; i = i + 1) begin
                if (i < bits) begin
                    f = data[i] ^ r[0];
                    r = {1'b0, r[7:1]};
                    if (f)
                        r = r ^ 8'h83;
                end
            end
            bch_parity = r;
        end
    endfunction

    // ASSERTIONS
    // Design review R2: each crossing count moves at most one bit per cycle of its own clock.
    // Design review R5: a slot is written only while it holds no unread packet, and the first
    // beat of every packet at the port starts a slot, so no word holds parts of two packets.
    wire [5:0] write_gray_step = write_gray ^ (write_packets ^ {1'b0, write_packets[5:1]});
    wire [5:0] read_gray_step  = read_gray ^ (read_packets ^ {1'b0, read_packets[5:1]});
    wire [5:0] unread_packets  = write_packets - read_packets_wclk;
    reg        beat_first;

    always @(posedge wclk) begin
        if (accept)
            beat_first <= !mid_packet;
    end

    always @(posedge wclk) begin
        if (wrst_n) begin
            assert ((write_gray_step & (write_gray_step - 6'd1)) == 6'd0);

            if (store_word)
                assert (unread_packets < 6'd32);

            if (store_beat)
                assert (beat_first == (beat_index == 2'd0));

            if (pad_word)
                assert (beat_index != 2'd0);

            assert (intake_hold == beat_hold);
            assert (write_zero == pad_word);
        end
    end

    always @(posedge rclk) begin
        if (rrst_n) begin
            assert ((read_gray_step & (read_gray_step - 6'd1)) == 6'd0);

            if (reading)
                assert (available || (word != 2'd0));
        end
    end

endmodule
