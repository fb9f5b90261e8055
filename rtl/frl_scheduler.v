// Frames super blocks and types every character of a data slot as video, island or gap.
module frl_scheduler #(
    parameter PACK_WIDTH = 256
) (
    input               clk,
    input               rst_n,
    input               flush_n,
    input               run,
    input               lanes4,
    input      [7:0]    sr_period,
    input      [10:0]   wr_words,
    output     [15:0]   rd_en,
    output     [111:0]  rd_addr,
    input      [1023:0] rd_slice,
    output     [10:0]   rd_words,
    input               pkt_valid,
    input      [287:0]  pkt_data,
    output              pkt_take,
    output reg          stopped,
    output reg [63:0]   lane_char,
    output reg [11:0]   lane_kind
);

    localparam CHARS_PER_WORD = PACK_WIDTH / 16;
    localparam WORD_SHIFT     = $clog2(CHARS_PER_WORD);
    localparam POSITION_WIDTH = 11 + WORD_SHIFT;

    localparam [2:0] KIND_IDLE   = 3'd0;
    localparam [2:0] KIND_SR     = 3'd1;
    localparam [2:0] KIND_SRL    = 3'd2;
    localparam [2:0] KIND_SSB    = 3'd3;
    localparam [2:0] KIND_VIDEO  = 3'd4;
    localparam [2:0] KIND_ISLAND = 3'd5;
    localparam [2:0] KIND_GAP    = 3'd6;
    localparam [2:0] KIND_PARITY = 3'd7;

    localparam [7:0] DATA_SLOTS   = 8'd251;
    localparam [7:0] LAST_SLOT    = 8'd254;
    localparam [4:0] PACKET_CHARS = 5'd18;

    // FRAMING
    reg       framing;         // a super block is open
    reg [1:0] block;
    reg [7:0] block_slot;
    reg       resume;          // the next start follows a stop
    reg       srl_pending;     // streams restart at the next start
    reg [7:0] sr_count;
    reg [2:0] drain;

    wire start_slot  = !framing && run;
    wire idle_slot   = !framing && !run;
    wire data_slot   = framing && (block_slot < DATA_SLOTS);
    wire parity_slot = framing && (block_slot >= DATA_SLOTS);
    wire block_end   = framing && (block_slot == LAST_SLOT);

    always @(posedge clk) begin
        if (!rst_n) begin
            framing    <= 1'b0;
            block      <= 2'd0;
            block_slot <= 8'd0;
        end else if (start_slot) begin
            framing    <= 1'b1;
            block      <= 2'd0;
            block_slot <= 8'd0;
        end else if (block_end) begin
            framing    <= run && (block != 2'd3);
            block      <= block + 2'd1;
            block_slot <= 8'd0;
        end else if (framing) begin
            block_slot <= block_slot + 8'd1;
        end
    end

    // START CHARACTER
    wire       sr_due     = srl_pending || resume || (sr_count == 8'd0);
    wire [7:0] sr_reload  = (sr_period == 8'd0) ? 8'd0 : sr_period - 8'd1;
    wire [2:0] start_kind = srl_pending ? KIND_SRL : (sr_due ? KIND_SR : KIND_SSB);
    wire       restart    = !rst_n || !flush_n;

    always @(posedge clk) begin
        if (!rst_n) begin
            resume   <= 1'b1;
            sr_count <= 8'd0;
        end else if (idle_slot) begin
            resume <= 1'b1;
        end else if (start_slot) begin
            resume   <= 1'b0;
            sr_count <= sr_due ? sr_reload : sr_count - 8'd1;
        end
    end

    always @(posedge clk) begin
        if (restart)
            srl_pending <= 1'b1;
        else if (start_slot)
            srl_pending <= 1'b0;
    end

    // STOP REPORT
    // Stopped is held back until the last parity character has left the lane pipelines.
    always @(posedge clk) begin
        if (!rst_n) begin
            drain   <= 3'd0;
            stopped <= 1'b1;
        end else begin
            if (!idle_slot)
                drain <= 3'd7;
            else if (drain != 3'd0)
                drain <= drain - 3'd1;

            stopped <= idle_slot && (drain == 3'd0);
        end
    end

    // SLOT DECISION
    reg  [POSITION_WIDTH-1:0] position;   // video characters committed
    reg  [POSITION_WIDTH-1:0] level;      // video characters available, registered
    reg  [4:0]                island_left;

    wire [2:0] lane_count   = lanes4 ? 3'd4 : 3'd3;
    wire       streams_open = run && !srl_pending;
    wire       island_busy  = (island_left != 5'd0);
    wire       video_full   = (level >= {{(POSITION_WIDTH-3){1'b0}}, lane_count});
    wire       video_some   = (level != {POSITION_WIDTH{1'b0}});

    wire choose_island_rest = data_slot && island_busy;
    wire choose_video_full  = data_slot && !island_busy && streams_open && video_full;
    wire choose_island_new  = data_slot && !island_busy && streams_open && !video_full && pkt_valid;
    wire choose_video_part  = data_slot && !island_busy && streams_open && !video_full && !pkt_valid && video_some;

    wire [2:0] island_count = (island_left < {2'b00, lane_count}) ? island_left[2:0] : lane_count;
    wire [2:0] part_count   = {1'b0, level[1:0]};
    wire [2:0] video_count  = choose_video_full ? lane_count : (choose_video_part ? part_count : 3'd0);
    wire       slot_island  = choose_island_rest || choose_island_new;
    wire [2:0] slot_count   = choose_island_rest ? island_count : (choose_island_new ? lane_count : video_count);
    wire [2:0] stream_kind  = slot_island ? KIND_ISLAND : KIND_VIDEO;

    assign pkt_take = choose_island_new;

    wire [11:0] slot_kind;

    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : g_kind
            localparam [2:0] LANE = l;

            assign slot_kind[3*l +: 3] = ((LANE == 3'd3) && !lanes4) ? KIND_IDLE :
                                         idle_slot                   ? KIND_IDLE :
                                         start_slot                  ? start_kind :
                                         parity_slot                 ? KIND_PARITY :
                                         (LANE < slot_count)         ? stream_kind :
                                                                       KIND_GAP;
        end
    endgenerate

    // READ POSITION AND LEVEL
    // The level is the registered count of written characters minus every character committed up to
    // and including this slot, so a slot never takes a character that is not yet in the FIFO.
    wire [POSITION_WIDTH-1:0] written     = {wr_words, {WORD_SHIFT{1'b0}}};
    wire [POSITION_WIDTH-1:0] unread      = written - position;
    wire [POSITION_WIDTH-1:0] video_taken = {{(POSITION_WIDTH-3){1'b0}}, video_count};

    always @(posedge clk) begin
        if (restart) begin
            position <= {POSITION_WIDTH{1'b0}};
            level    <= {POSITION_WIDTH{1'b0}};
        end else begin
            position <= position + video_taken;
            level    <= unread - video_taken;
        end
    end

    assign rd_words = position[POSITION_WIDTH-1:WORD_SHIFT];

    // MACRO READS
    // A slot reads the slice holding its first character and, when the characters run past it, the
    // next slice, which sits in the next macro and at the next address after macro 15.
    wire [10:0] first_slice   = position[12:2];
    wire [1:0]  first_offset  = position[1:0];
    wire [3:0]  first_macro   = first_slice[3:0];
    wire [3:0]  second_macro  = first_macro + 4'd1;
    wire [6:0]  first_address = first_slice[10:4];
    wire [6:0]  next_address  = first_address + 7'd1;
    wire        read_first    = (video_count != 3'd0);
    wire        read_second   = (({1'b0, first_offset} + video_count) > 3'd4);
    wire [15:0] below_first   = ~(16'hFFFF << first_macro);

    genvar m;
    generate
        for (m = 0; m < 16; m = m + 1) begin : g_read
            localparam [3:0] MACRO = m;

            assign rd_en[m] = (read_first && (first_macro == MACRO)) || (read_second && (second_macro == MACRO));
            assign rd_addr[7*m +: 7] = below_first[m] ? next_address : first_address;
        end
    endgenerate

    // ISLAND PACKET
    reg  [239:0] packet_rest;
    wire [63:0]  island_head = choose_island_new ? pkt_data[63:0] : packet_rest[63:0];

    always @(posedge clk) begin
        if (restart)
            island_left <= 5'd0;
        else if (choose_island_new)
            island_left <= PACKET_CHARS - {2'b00, lane_count};
        else if (choose_island_rest)
            island_left <= island_left - {2'b00, island_count};
    end

    always @(posedge clk) begin
        if (choose_island_new)
            packet_rest <= lanes4 ? {16'd0, pkt_data[287:64]} : pkt_data[287:48];
        else if (choose_island_rest)
            packet_rest <= lanes4 ? {64'd0, packet_rest[239:64]} : {48'd0, packet_rest[239:48]};
    end

    // PIPELINE CYCLES 1 AND 2
    reg [11:0] read_kind;
    reg [11:0] select_kind;
    reg [3:0]  read_macro;
    reg [15:0] select_first_macro;    // one-hot
    reg [15:0] select_second_macro;   // one-hot
    reg [1:0]  read_offset;
    reg [1:0]  select_offset;
    reg [63:0] read_island;
    reg [63:0] select_island;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_kind   <= {4{KIND_IDLE}};
            select_kind <= {4{KIND_IDLE}};
        end else begin
            read_kind   <= slot_kind;
            select_kind <= read_kind;
        end
    end

    always @(posedge clk) begin
        read_macro          <= first_macro;
        read_offset         <= first_offset;
        read_island         <= island_head;
        select_first_macro  <= 16'd1 << read_macro;
        select_second_macro <= 16'd1 << (read_macro + 4'd1);
        select_offset       <= read_offset;
        select_island       <= read_island;
    end

    // CHARACTER SELECT
    // The slices are selected by one-hot AND-OR, so that each select flop drives one slice
    // instead of the whole 1024-bit bus. Only the first three characters of the second slice
    // can reach a lane.
    reg     [63:0]  select_first;
    reg     [47:0]  select_second;
    wire    [111:0] select_window = {select_second, select_first};
    integer         slice;

    always @(*) begin
        select_first  = 64'd0;
        select_second = 48'd0;
        for (slice = 0; slice < 16; slice = slice + 1) begin
            select_first  = select_first | ({64{select_first_macro[slice]}} & rd_slice[64*slice +: 64]);
            select_second = select_second | ({48{select_second_macro[slice]}} & rd_slice[64*slice +: 48]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            lane_kind <= {4{KIND_IDLE}};
        else
            lane_kind <= select_kind;
    end

    generate
        for (l = 0; l < 4; l = l + 1) begin : g_select
            wire [2:0]  video_index = {1'b0, select_offset} + l;
            wire [15:0] video_char  = select_window[16*video_index +: 16];

            always @(posedge clk) begin
                case (select_kind[3*l +: 3])
                    KIND_VIDEO:  lane_char[16*l +: 16] <= video_char;
                    KIND_ISLAND: lane_char[16*l +: 16] <= select_island[16*l +: 16];
                    default:     lane_char[16*l +: 16] <= 16'd0;
                endcase
            end
        end
    endgenerate

    // ASSERTIONS
    // Design review R4: a video character reaches lane_char exactly two cycles after its macro read,
    // and video characters leave in order. These registers feed only the assertions.
    reg [15:0]               check_enable_1;
    reg [15:0]               check_enable_2;
    reg [111:0]              check_address_1;
    reg [111:0]              check_address_2;
    reg [POSITION_WIDTH-1:0] read_position;
    reg [POSITION_WIDTH-1:0] select_position;
    reg [POSITION_WIDTH-1:0] expected_position;
    reg                      expected_valid;
    reg [2:0]                select_video;
    integer                  lane;

    always @(posedge clk) begin
        check_enable_1  <= rd_en;
        check_enable_2  <= check_enable_1;
        check_address_1 <= rd_addr;
        check_address_2 <= check_address_1;
        read_position   <= position;
        select_position <= read_position;
    end

    always @(*) begin
        select_video = 3'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (select_kind[3*lane +: 3] == KIND_VIDEO)
                select_video = select_video + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (rst_n)
            assert (video_taken <= level);
    end

    generate
        for (l = 0; l < 4; l = l + 1) begin : g_check
            localparam [2:0] LANE = l;

            wire [POSITION_WIDTH-1:0] character = select_position + l;
            wire [POSITION_WIDTH-1:0] expected  = expected_position + l;
            wire [3:0]                macro     = character[5:2];
            wire                      video     = (select_kind[3*l +: 3] == KIND_VIDEO);

            always @(posedge clk) begin
                if (rst_n && video) begin
                    assert (LANE < select_video);
                    assert (check_enable_2[macro]);
                    assert (check_address_2[7*macro +: 7] == character[12:6]);

                    if (expected_valid)
                        assert (character == expected);
                end
            end
        end
    endgenerate

    // The streams restart at SRL, and no video is read while SRL is pending, so SRL resets the order check.
    always @(posedge clk) begin
        if (!rst_n) begin
            expected_valid <= 1'b0;
        end else if (select_kind[2:0] == KIND_SRL) begin
            expected_valid    <= 1'b1;
            expected_position <= {POSITION_WIDTH{1'b0}};
        end else if (select_video != 3'd0) begin
            expected_position <= select_position + {{(POSITION_WIDTH-3){1'b0}}, select_video};
        end
    end

endmodule
