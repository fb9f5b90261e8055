diff -ruN base/rtl/frl_link_regs.v new/rtl/frl_link_regs.v
--- a/rtl/frl_link_regs.v	2026-12-25 05:53:34.528341717 +0000
+++ b/rtl/frl_link_regs.v	2026-12-25 06:05:17.556290517 +0000
@@ -19,7 +19,7 @@
     output     [3:0]  lane_on,
     output reg [15:0] pattern,
     output reg [7:0]  sr_period,
-    output reg [2:0]  phy_rate,
+    output     [2:0]  phy_rate,
     output reg [7:0]  phy_ffe,
     output reg [3:0]  phy_lane_en
 );
@@ -86,31 +86,43 @@
     end
 
     // PHY RATE
-    // phy_rate is loaded with 4x12 only once lclk runs from lclk_lo, and otherwise holds through reset.
-    // It sees the reset through a register, so an assertion between edges cannot split its bits
-    // between the held rate and a new one.
-    reg rate_rst_n;
+    // A word's rate shows from the edge at which the lanes show its first characters. taken is the
+    // one register that sees rst_n at that edge, and every bit of phy_rate follows it: a word that the
+    // reset cuts never shows, and an assertion between edges cannot split the bits between the held
+    // rate and the new one. From the next edge the rate is held in shown. phy_rate is loaded with 4x12
+    // only once lclk runs from lclk_lo and otherwise holds through reset, a choice that sees the reset
+    // through rate_rst_n.
+    reg       rate_rst_n;
+    reg       taken;
+    reg [2:0] rate_word;
+    reg [2:0] shown;
 
     always @(posedge clk) begin
         rate_rst_n <= rst_n;
+        taken <= rst_n & apply[4];
+        if (apply[4]) begin
+            rate_word <= phy_rate_next;
+        end
     end
 
     always @(posedge clk) begin
         if (!rate_rst_n) begin
             if (on_lo) begin
                 phy_rate_next <= 3'd0;
-                phy_rate <= 3'd0;
+                shown <= 3'd0;
             end
         end else begin
             if (load) begin
                 phy_rate_next <= ctrl_rate;
             end
-            if (apply[4]) begin
-                phy_rate <= phy_rate_next;
+            if (taken) begin
+                shown <= rate_word;
             end
         end
     end
 
+    assign phy_rate = taken ? rate_word : shown;
+
     // LANE PATTERNS AND CLOCK ENABLES
     // The drain count starts full in reset, so the lane clocks run while their synchronous reset acts.
     genvar lane;
diff -ruN base/rtl/frl_packer.v new/rtl/frl_packer.v
--- a/rtl/frl_packer.v	2026-12-25 05:53:34.528414734 +0000
+++ b/rtl/frl_packer.v	2026-12-25 09:00:45.729195298 +0000
@@ -18,11 +18,9 @@
     input      [11:0]           wr_room,
     output reg                  wr_valid,
     output reg [PACK_WIDTH-1:0] wr_data,
-    output reg                  wr_gap,
     output reg [4:0]            wr_size,
     output reg                  wr_open,
     output     [11:0]           wr_owed,
-    output                      wr_hole,
     output reg [15:0]           pixels_dropped,
     output reg [15:0]           lines_adjusted,
     output reg                  drop_event
@@ -406,8 +404,6 @@
     reg                  flush_pending;
     reg [OWED_BITS-1:0]  words_left;
     reg                  slot_taken;      // the line has a word to write in this cycle
-    reg [OWED_BITS-1:0]  zeros_left;      // hole words still to write
-    reg                  hole_open;
 
     // At most one write is made per cycle. A header comes with the first
     // pixel of its line, which cannot complete a word, and a line's last word
@@ -417,12 +413,12 @@
     // zero words make up the line as space frees.
     //
     // A line start that finds zero words still owed leaves them behind as a
-    // hole: the FIFO places the header after them and the hole is filled in
-    // the cycles the new line leaves free, so a short blanking loses nothing.
-    // The FIFO is told a cycle ahead, from the cut stage, so that the header
-    // lands behind the hole. A line start is dropped whole only when an
-    // earlier hole is still open or the FIFO has no room for the owed words
-    // and the header.
+    // hole: the FIFO places the header after them, and since the room it
+    // offers is already cleared to zero, the hole needs no writes. Short runs
+    // and short blanking then lose nothing. The FIFO is told a cycle ahead,
+    // from the cut stage, so that the header lands behind the hole. A line
+    // start is dropped whole only when the FIFO has no room for the owed
+    // words and the header.
     wire flush_now = flush_pending | shift_end;
     wire word_open = (word_pixels != 4'd0);
 
@@ -432,36 +428,27 @@
     wire word_fail = storing & shift_complete & ~wr_space;
     wire flush_write = storing & flush_now & word_open & wr_space;
     wire flush_fail = storing & flush_now & word_open & ~wr_space;
-    wire zero_write = hole_open & ~slot_taken;
-    wire pad_write = padding & ~slot_taken & ~hole_open & wr_space;
-    wire load = header_write | word_write | flush_write | zero_write | pad_write;
+    wire pad_write = padding & ~slot_taken & wr_space;
+    wire load = header_write | word_write | flush_write | pad_write;
     wire data_write = word_write | flush_write | pad_write;
 
     // WRITE SIZE
     // A line ends on a unit boundary, so the owed count gives the distance to
     // the end of the current unit. A last data word at 192 bits that crosses a
-    // boundary runs on to the next one. At 192 bits a hole is filled up to
-    // four units a write, because the narrower pixel words leave fewer cycles
-    // free for it.
+    // boundary runs on to the next one.
     wire [2:0] owed_edge = BY_SLICE ? ((words_left[1:0] == 2'd0) ? 3'd4 : {1'b0, words_left[1:0]}) :
                            (LINK_WORDS > 1) ? (words_left[0] ? 3'd1 : 3'd2) : 3'd1;
-    wire [4:0] zeros_size = BY_SLICE ? ((zeros_left <= 16) ? zeros_left[4:0] :
-                                        (zeros_left[1:0] == 2'd0) ? 5'd16 : {3'b011, zeros_left[1:0]}) :
-                            (LINK_WORDS > 1) ? (zeros_left[0] ? 5'd1 : 5'd2) : 5'd1;
     wire [2:0] final_size = !BY_SLICE ? owed_edge :
                             (words_left <= 2) ? words_left[2:0] :
                             (owed_edge >= 3'd3) ? owed_edge : owed_edge + 3'd4;
     wire       final_write = flush_write | (word_write & shift_last & ~shift_wrap);
     wire [2:0] line_size = pad_write ? owed_edge : (final_write ? final_size : WORD_SIZE_OWED);
-    wire [4:0] write_size = header_write ? {2'd0, UNIT_SIZE} : (zero_write ? zeros_size : {2'd0, line_size});
+    wire [4:0] write_size = header_write ? {2'd0, UNIT_SIZE} : {2'd0, line_size};
 
     wire [OWED_BITS-1:0] line_step = {{(OWED_BITS-3){1'b0}}, line_size};
-    wire [OWED_BITS-1:0] zeros_step = {{(OWED_BITS-5){1'b0}}, zeros_size};
 
-    wire zero_last = (zeros_left == zeros_step);
-    wire hole_next = hole_open & ~(zero_write & zero_last);
     wire [OWED_BITS:0] hole_need = {1'b0, words_left} + {{(OWED_BITS-2){1'b0}}, UNIT_SIZE};
-    wire open_now = cut_start & ~hole_next & (hole_need <= {{(OWED_BITS-11){1'b0}}, wr_room});
+    wire open_now = cut_start & (hole_need <= {{(OWED_BITS-11){1'b0}}, wr_room});
 
     wire [PACK_WIDTH-1:0] keep_mask = {PACK_WIDTH{~(shift_complete | shift_start)}};
     wire [PACK_WIDTH-1:0] wrap_part = {{(PACK_WIDTH-48){1'b0}}, rotated_next};
@@ -469,7 +456,8 @@
     wire [PACK_WIDTH-1:0] pixel_word = accumulator | rotated_current;
     wire [63:0]           header_low = {header_line, 10'd0, line_format, 1'b0, header_flags, header_blank, 3'd0, header_h_active};
     wire [PACK_WIDTH-1:0] header_word = {{(PACK_WIDTH-64){1'b0}}, header_low};
-    wire [PACK_WIDTH-1:0] word_next = slot_taken ? (shift_start ? header_word : pixel_word) : {PACK_WIDTH{1'b0}};
+    wire                  word_taken = slot_taken & load;
+    wire [PACK_WIDTH-1:0] word_next = word_taken ? (shift_start ? header_word : pixel_word) : {PACK_WIDTH{1'b0}};
 
     always @(posedge clk) begin
         accumulator <= (accumulator & keep_mask) | new_bits | wrap_part;
@@ -484,8 +472,6 @@
             flush_pending <= 1'b0;
             words_left <= {OWED_BITS{1'b0}};
             slot_taken <= 1'b0;
-            zeros_left <= {OWED_BITS{1'b0}};
-            hole_open <= 1'b0;
         end else begin
             if (shift_kept) begin
                 if (shift_complete) begin
@@ -525,24 +511,18 @@
             end else if (data_write) begin
                 words_left <= words_left - line_step;
             end
-
-            if (header_write) begin
-                zeros_left <= words_left;
-                hole_open <= (words_left != {OWED_BITS{1'b0}});
-            end else if (zero_write) begin
-                zeros_left <= zeros_left - zeros_step;
-                hole_open <= ~zero_last;
-            end
         end
     end
 
     // OUTPUT WORD
-    // The word register is clocked only when a word is written.
+    // The word register is clocked when a word is written, and again in the
+    // cycle after to return to zero, and in reset. wr_data is then zero in
+    // every cycle without a write, which the FIFO's clearing writes take.
     wire word_clk;
 
     frl_clock_gate u_word_gate (
         .clk      (clk),
-        .enable   (load),
+        .enable   (load | wr_valid | ~line_rst_n),
         .test_mode(test_mode),
         .gclk     (word_clk)
     );
@@ -554,12 +534,10 @@
     always @(posedge clk) begin
         if (!line_rst_n) begin
             wr_valid <= 1'b0;
-            wr_gap <= 1'b0;
             wr_size <= 5'd1;
             wr_open <= 1'b0;
         end else begin
             wr_valid <= load;
-            wr_gap <= zero_write;
             wr_size <= write_size;
             wr_open <= open_now;
         end
@@ -567,7 +545,6 @@
 
     // the FIFO takes the owed count with wr_open
     assign wr_owed = words_left[11:0];
-    assign wr_hole = hole_open;
 
     // DROP AND ADJUST EVENTS
     reg [3:0] drop_amount;
diff -ruN base/rtl/frl_tx.v new/rtl/frl_tx.v
--- a/rtl/frl_tx.v	2026-12-25 05:53:34.529122820 +0000
+++ b/rtl/frl_tx.v	2026-12-25 06:05:17.699564620 +0000
@@ -322,11 +322,9 @@
     // VIDEO PATH
     wire                  wr_valid;
     wire [PACK_WIDTH-1:0] wr_data;
-    wire                  wr_gap;
     wire [4:0]            wr_size;
     wire                  wr_open;
     wire [11:0]           wr_owed;
-    wire                  wr_hole;
     wire                  wr_space;
     wire [11:0]           wr_room;
     wire [15:0]           rd_en;
@@ -354,11 +352,9 @@
         .wr_room       (wr_room),
         .wr_valid      (wr_valid),
         .wr_data       (wr_data),
-        .wr_gap        (wr_gap),
         .wr_size       (wr_size),
         .wr_open       (wr_open),
         .wr_owed       (wr_owed),
-        .wr_hole       (wr_hole),
         .pixels_dropped(pixels_dropped),
         .lines_adjusted(lines_adjusted),
         .drop_event    (drop_event)
@@ -371,11 +367,9 @@
         .wrst_n   (vf_rst_n),
         .wr_valid (wr_valid),
         .wr_data  (wr_data),
-        .wr_gap   (wr_gap),
         .wr_size  (wr_size),
         .wr_open  (wr_open),
         .wr_owed  (wr_owed),
-        .wr_hole  (wr_hole),
         .wr_space (wr_space),
         .wr_room  (wr_room),
         .rclk     (lclk),
diff -ruN base/rtl/frl_video_fifo.v new/rtl/frl_video_fifo.v
--- a/rtl/frl_video_fifo.v	2026-12-25 05:53:34.529191388 +0000
+++ b/rtl/frl_video_fifo.v	2026-12-25 09:01:12.935570101 +0000
@@ -6,11 +6,9 @@
     input                   wrst_n,
     input                   wr_valid,
     input  [PACK_WIDTH-1:0] wr_data,
-    input                   wr_gap,
     input  [4:0]            wr_size,
     input                   wr_open,
     input  [11:0]           wr_owed,
-    input                   wr_hole,
     output reg              wr_space,
     output reg [11:0]       wr_room,
     input                   rclk,
@@ -36,52 +34,113 @@
     localparam UNIT_BITS  = 11 - UNIT_SHIFT;
     localparam CAPACITY   = BY_SLICE ? 2048 : 2048 / SLICES;
 
-    // wr_space is two registers behind write_count and the packer registers
-    // its word once more, so up to three writes are offered that the level
-    // does not show yet, plus the one being decided. Each covers at most a
-    // 256-bit unit, except a last data word at 192 bits (6 slices).
-    localparam        SPACE_FULL  = CAPACITY - (BY_SLICE ? 20 : 4 * LINK_WORDS);
-    localparam [10:0] SPACE_LEVEL = SPACE_FULL[10:0];
-    localparam [10:0] SLICE_STEP  = SLICES[10:0];
+    // wr_space is loaded with the room after this cycle's write and the packer
+    // registers its word once more, so one write is offered that the room
+    // does not show yet, plus the one being decided. The margin allows for
+    // four, each at most a 256-bit unit, except a last data word at 192 bits
+    // (6 slices).
+    localparam        MARGIN       = BY_SLICE ? 20 : 4 * LINK_WORDS;
+    localparam [10:0] SLICE_STEP   = SLICES[10:0];
 
     // WRITE POINTERS
-    // Line words go to write_count. A line start that leaves zero words owed
-    // moves write_count past them, and the packer fills the hole later at
-    // hole_pointer. The count that crosses stops at the hole until it is
-    // filled and then climbs one unit a cycle, so the Gray code never changes
-    // by more than one bit.
-    reg  [10:0] write_count;
-    reg  [10:0] hole_pointer;
-    reg  [10:0] cross_count;
-    reg  [10:0] write_gray;
-
-    wire        line_write     = wr_valid & ~wr_gap;
-    wire [10:0] write_step     = (LINK_WORDS > 1 || BY_SLICE) ? {6'd0, wr_size} : 11'd1;
-    wire [10:0] line_base      = write_count + (line_write ? write_step : 11'd0);
-    wire [10:0] write_position = wr_gap ? hole_pointer : write_count;
-    wire [10:0] slice_pointer  = BY_SLICE ? write_position : write_position * SLICE_STEP;
-    wire [10:0] cross_limit    = wr_hole ? hole_pointer : write_count;
-    wire [4:0]  write_slices   = BY_SLICE ? wr_size : (LINK_WORDS > 1) ? {wr_size[3:0], 1'b0} : 5'd4;
+    // Line words go to write_count. Each unit is cleared to zero at
+    // clear_count once it has been read, up to a row of 16 slices in a cycle
+    // without a packer write, and only cleared space is offered as room. A
+    // line start that leaves zero words owed then only moves write_count past
+    // them, so a hole needs no writes, any number of holes can be open, and
+    // the crossing never waits for one. The count that crosses climbs one
+    // unit a cycle, so the Gray code never changes by more than one bit.
+    localparam ROW_LOG    = BY_SLICE ? 4 : (LINK_WORDS > 1) ? 3 : 2;
+    localparam COUNT_BITS = BY_SLICE ? 12 : (LINK_WORDS > 1) ? 11 : 10;
+    localparam [4:0]            ROW_STEP    = 5'd1 << ROW_LOG;
+    localparam [COUNT_BITS-1:0] CLEAR_TOP   = CAPACITY[COUNT_BITS-1:0];
+    localparam [COUNT_BITS:0]   ROOM_OFFSET = MARGIN[COUNT_BITS:0] - 1;
+
+    reg  [10:0]           write_count;
+    reg  [10:0]           clear_count;
+    reg  [COUNT_BITS-1:0] cleared;          // cleared space ahead of write_count
+    reg  [COUNT_BITS-1:0] clear_room;       // read space not yet cleared
+    reg  [10:0]           read_count;       // vclk copy, loaded under READ POINTER IN VCLK
+    reg  [10:0]           cross_count;
+    reg  [10:0]           write_gray;
+
+    wire                  line_write     = wr_valid;
+    wire [10:0]           write_step     = (LINK_WORDS > 1 || BY_SLICE) ? {6'd0, wr_size} : 11'd1;
+    wire [10:0]           line_base      = write_count + (line_write ? write_step : 11'd0);
+    wire [4:0]            row_left       = ROW_STEP - {{(5-ROW_LOG){1'b0}}, clear_count[ROW_LOG-1:0]};
+    wire                  clear_now      = ~wr_valid & (clear_room != {COUNT_BITS{1'b0}});
+    wire                  clear_short    = clear_room < {{(COUNT_BITS-5){1'b0}}, row_left};
+    wire [4:0]            clear_step     = clear_short ? clear_room[4:0] : row_left;
+    wire [4:0]            clear_idle     = (clear_room != {COUNT_BITS{1'b0}}) ? clear_step : 5'd0;
+    wire [COUNT_BITS-1:0] owed_advance   = wr_open ? wr_owed[COUNT_BITS-1:0] : {COUNT_BITS{1'b0}};
+    wire [COUNT_BITS-1:0] idle_step      = {{(COUNT_BITS-5){1'b0}}, clear_idle};
+    wire [COUNT_BITS-1:0] busy_step      = {{(COUNT_BITS-5){1'b0}}, write_step[4:0]};
+
+    // wr_valid comes late from the packer, so the counts are summed for a
+    // cycle with and without a write, and wr_valid picks one.
+    wire [COUNT_BITS-1:0] cleared_idle   = cleared + idle_step - owed_advance;
+    wire [COUNT_BITS-1:0] cleared_busy   = cleared - busy_step - owed_advance;
+    wire [COUNT_BITS:0]   room_idle      = {1'b0, cleared} + {1'b0, idle_step} - {1'b0, owed_advance} - ROOM_OFFSET;
+    wire [COUNT_BITS:0]   room_busy      = {1'b0, cleared} - {1'b0, busy_step} - {1'b0, owed_advance} - ROOM_OFFSET;
+    wire [COUNT_BITS:0]   room_next      = wr_valid ? room_busy : room_idle;
+    wire [10:0]           write_position = clear_now ? clear_count : write_count;
+    wire [10:0]           slice_pointer  = BY_SLICE ? write_position : write_position * SLICE_STEP;
+    wire [4:0]            line_slices    = BY_SLICE ? wr_size : (LINK_WORDS > 1) ? {wr_size[3:0], 1'b0} : 5'd4;
+    wire [4:0]            clear_slices   = BY_SLICE ? clear_step : (LINK_WORDS > 1) ? {clear_step[3:0], 1'b0} : {clear_step[2:0], 2'b00};
+    wire [4:0]            write_slices   = clear_now ? clear_slices : line_slices;
+    wire [COUNT_BITS-1:0] clear_room_busy;
+    wire [COUNT_BITS-1:0] clear_room_idle;
+
+    // Below 192 bits the clear count never runs a whole ring ahead of the read
+    // pointer's 11 bits, so the uncleared read space is their difference. At
+    // 192 bits it can (2048 slices), so the space is counted instead.
+    generate
+        if (BY_SLICE) begin : g_room_counted
+            reg  [10:0] read_last;
+            wire [COUNT_BITS-1:0] read_advance = {1'b0, (read_count - read_last) << UNIT_SHIFT};
+
+            always @(posedge wclk) begin
+                if (!wrst_n) begin
+                    read_last <= 11'd0;
+                end else begin
+                    read_last <= read_count;
+                end
+            end
+
+            assign clear_room_busy = clear_room + read_advance;
+            assign clear_room_idle = clear_room - idle_step + read_advance;
+        end else begin : g_room_difference
+            wire [10:0] ahead = clear_count - read_count;
+
+            assign clear_room_busy = CLEAR_TOP - ahead[COUNT_BITS-1:0];
+            assign clear_room_idle = CLEAR_TOP - ahead[COUNT_BITS-1:0] - idle_step;
+        end
+    endgenerate
 
     always @(posedge wclk) begin
         if (!wrst_n) begin
             write_count <= 11'd0;
-            hole_pointer <= 11'd0;
+            clear_count <= 11'd0;
+            cleared <= {COUNT_BITS{1'b0}};
+            clear_room <= CLEAR_TOP;
             cross_count <= 11'd0;
             write_gray <= 11'd0;
         end else begin
             if (wr_open) begin
                 write_count <= line_base + wr_owed[10:0];
-                hole_pointer <= line_base;
+            end else if (line_write) begin
+                write_count <= write_count + write_step;
+            end
+            if (wr_valid) begin
+                cleared <= cleared_busy;
+                clear_room <= clear_room_busy;
             end else begin
-                if (line_write) begin
-                    write_count <= write_count + write_step;
-                end
-                if (wr_valid && wr_gap) begin
-                    hole_pointer <= hole_pointer + write_step;
-                end
+                clear_count <= clear_count + {6'd0, clear_idle};
+                cleared <= cleared_idle;
+                clear_room <= clear_room_idle;
             end
-            if (cross_count[UNIT_BITS-1:0] != cross_limit[10:UNIT_SHIFT]) begin
+
+            if (cross_count[UNIT_BITS-1:0] != write_count[10:UNIT_SHIFT]) begin
                 cross_count <= cross_count + 11'd1;
             end
             write_gray <= cross_count ^ (cross_count >> 1);
@@ -98,8 +157,6 @@
     wire [10:0] read_gray_synced;
     wire [10:0] read_binary;
     reg         read_zero_seen;
-    reg  [10:0] read_count;
-    reg  [10:0] used;
 
     frl_sync #(
         .WIDTH(11)
@@ -120,7 +177,6 @@
         if (!wrst_n) begin
             read_zero_seen <= 1'b0;
             read_count <= 11'd0;
-            used <= 11'd0;
             wr_space <= 1'b0;
             wr_room <= 12'd0;
         end else begin
@@ -128,9 +184,9 @@
                 read_zero_seen <= 1'b1;
             end
             read_count <= read_zero_seen ? read_binary : 11'd0;
-            used <= write_count - (read_count << UNIT_SHIFT);
-            wr_space <= (used <= SPACE_LEVEL);
-            wr_room <= (used <= SPACE_LEVEL) ? {1'b0, SPACE_LEVEL - used} + 12'd1 : 12'd0;
+            wr_space <= ~room_next[COUNT_BITS] && room_next != {(COUNT_BITS+1){1'b0}};
+            wr_room <= (~room_next[COUNT_BITS] && room_next != {(COUNT_BITS+1){1'b0}}) ?
+                       {{(12-COUNT_BITS){1'b0}}, room_next[COUNT_BITS-1:0]} : 12'd0;
         end
     end
 
@@ -153,6 +209,8 @@
             reg [PACK_WIDTH-1:0] write_data;
             reg [6:0]            write_address;
 
+            // wr_data is zero in a cycle without a packer write, so a
+            // clearing write takes it as it is
             always @(posedge wclk) begin
                 write_data <= wr_data;
                 write_address <= slice_pointer[10:4];
@@ -223,7 +281,7 @@
                 if (!wrst_n) begin
                     write_enable <= 1'b0;
                 end else begin
-                    write_enable <= wr_valid & ({1'b0, offset} < write_slices);
+                    write_enable <= (wr_valid | clear_now) & ({1'b0, offset} < write_slices);
                 end
             end
 
