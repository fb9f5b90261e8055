diff --git a/rtl/frl_island_fifo.v b/rtl/frl_island_fifo.v
index 13f37a6..456725d 100644
--- a/rtl/frl_island_fifo.v
+++ b/rtl/frl_island_fifo.v
@@ -38,8 +38,9 @@ module frl_island_fifo (
     reg [1:0]  beat_index;
     reg [5:0]  write_packets;   // whole packets written, binary
 
-    // isl_ready is gated by the synchronized reset so that it falls as soon as the reset is asserted.
-    assign isl_ready = ready && wrst_n;
+    // Both resets change only at vclk edges, so the hub and mid_packet see the same isl_ready,
+    // and it is low at every edge at which either reset acts.
+    assign isl_ready = ready && wrst_n && vrst_n;
 
     wire accept    = isl_valid && isl_ready;
     wire pad_word  = (mode == MODE_PAD);
diff --git a/rtl/frl_link_regs.v b/rtl/frl_link_regs.v
index 830845a..e1dcea9 100644
--- a/rtl/frl_link_regs.v
+++ b/rtl/frl_link_regs.v
@@ -39,36 +39,75 @@ module frl_link_regs (
         .q  (request)
     );
 
-    wire load = request != ctrl_ack;
+    // A word is not taken while the previous one is still on its way through the five lane
+    // registers, so the PHY controls can follow each word exactly five cycles late.
+    reg  [4:0] apply;          // one bit a lane register
+    wire       load = request != ctrl_ack && apply[3:0] == 4'd0;
 
     // CONTROL WORD
+    // The _next registers take the PHY controls of the aclk word. Their names keep them under the
+    // crossing constraints of the control word.
+    reg [3:0] phy_lane_en_next;
+    reg [7:0] phy_ffe_next;
+    reg [2:0] phy_rate_next;
+
     always @(posedge clk) begin
         if (!rst_n) begin
             ctrl_ack <= 1'b0;
             run <= 1'b0;
             lanes4 <= 1'b1;
-            phy_lane_en <= 4'd0;
-            phy_ffe <= 8'd0;
+            phy_lane_en_next <= 4'd0;
+            phy_ffe_next <= 8'd0;
             sr_period <= 8'd16;
         end else if (load) begin
             ctrl_ack <= request;
             run <= ctrl_run;
             lanes4 <= ctrl_lanes4;
-            phy_lane_en <= ctrl_lane_en;
-            phy_ffe <= ctrl_ffe;
+            phy_lane_en_next <= ctrl_lane_en;
+            phy_ffe_next <= ctrl_ffe;
             sr_period <= ctrl_sr_period;
         end
     end
 
+    // PHY CONTROLS
+    // The PHY controls change at the edge at which the lanes show the first character of the word.
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            apply <= 5'd0;
+            phy_lane_en <= 4'd0;
+            phy_ffe <= 8'd0;
+        end else begin
+            apply <= {apply[3:0], load};
+            if (apply[4]) begin
+                phy_lane_en <= phy_lane_en_next;
+                phy_ffe <= phy_ffe_next;
+            end
+        end
+    end
+
     // PHY RATE
     // phy_rate is loaded with 4x12 only once lclk runs from lclk_lo, and otherwise holds through reset.
+    // It sees the reset through a register, so an assertion between edges cannot split its bits
+    // between the held rate and a new one.
+    reg rate_rst_n;
+
     always @(posedge clk) begin
-        if (!rst_n) begin
+        rate_rst_n <= rst_n;
+    end
+
+    always @(posedge clk) begin
+        if (!rate_rst_n) begin
             if (on_lo) begin
+                phy_rate_next <= 3'd0;
                 phy_rate <= 3'd0;
             end
-        end else if (load) begin
-            phy_rate <= ctrl_rate;
+        end else begin
+            if (load) begin
+                phy_rate_next <= ctrl_rate;
+            end
+            if (apply[4]) begin
+                phy_rate <= phy_rate_next;
+            end
         end
     end
 
@@ -88,14 +127,14 @@ module frl_link_regs (
             end
 
             always @(posedge clk) begin
-                if (!rst_n || phy_lane_en[lane]) begin
+                if (!rst_n || phy_lane_en_next[lane]) begin
                     drain <= DRAIN_CYCLES;
                 end else if (drain != 3'd0) begin
                     drain <= drain - 3'd1;
                 end
             end
 
-            assign lane_on[lane] = phy_lane_en[lane] || drain != 3'd0;
+            assign lane_on[lane] = phy_lane_en_next[lane] || drain != 3'd0;
         end
     endgenerate
 
diff --git a/rtl/frl_packer.v b/rtl/frl_packer.v
index 92c7619..f5a54a9 100644
--- a/rtl/frl_packer.v
+++ b/rtl/frl_packer.v
@@ -15,8 +15,14 @@ module frl_packer #(
     input      [1:0]            cfg_fmt,
     input                       count_clear,
     input                       wr_space,
+    input      [11:0]           wr_room,
     output reg                  wr_valid,
     output reg [PACK_WIDTH-1:0] wr_data,
+    output reg                  wr_gap,
+    output reg [4:0]            wr_size,
+    output reg                  wr_open,
+    output     [11:0]           wr_owed,
+    output                      wr_hole,
     output reg [15:0]           pixels_dropped,
     output reg [15:0]           lines_adjusted,
     output reg                  drop_event
@@ -27,10 +33,19 @@ module frl_packer #(
     localparam CHARACTER_BITS = FILL_BITS - 4;
     localparam WORD_BITS      = 12;
 
-    // A 192-bit word is three times a power of two, so there the line length
-    // is computed in component bits (a third of the pixel bits) and shifted.
-    localparam BY_COMPONENT = (PACK_WIDTH % 3) == 0;
-    localparam UNIT_SHIFT   = BY_COMPONENT ? 6 : FILL_BITS;
+    // The link carries 256-bit units whatever the FIFO word is, so a line is
+    // counted in units. A 128-bit FIFO takes each unit in two words. A 192-bit
+    // word does not divide a unit, so there what a line still owes is counted
+    // in 64-bit slices. Below 256 bits the header, a line's last data word and
+    // zero words are written through to the end of their unit, zeros past the
+    // word, so a line takes no more writes than at 256 bits.
+    localparam LINK_WORDS   = 256 / PACK_WIDTH;
+    localparam LINK_SHIFT   = (LINK_WORDS > 1) ? 1 : 0;
+    localparam BY_SLICE     = (PACK_WIDTH % 3) == 0;
+    localparam OWED_BITS    = BY_SLICE ? WORD_BITS + 1 : WORD_BITS;
+    localparam [2:0] UNIT_SIZE      = BY_SLICE ? 3'd4 : (LINK_WORDS > 1) ? 3'd2 : 3'd1;
+    localparam [2:0] WORD_SIZE_OWED = BY_SLICE ? 3'd3 : 3'd1;
+    localparam UNIT_SHIFT   = 8;
     localparam PRODUCT_BITS = UNIT_SHIFT + WORD_BITS;
 
     // word size, and what is left of it in the fill counter's width (0 at 128 and 256)
@@ -78,18 +93,18 @@ module frl_packer #(
     reg                    sample_h_active_is_one;
     reg                    sample_h_active_is_two;
     reg [1:0]              sample_format;
-    reg [WORD_BITS-1:0]    sample_words;
+    reg [OWED_BITS-1:0]    sample_words;
 
     wire [PRODUCT_BITS-1:0] h_active_wide = {{(PRODUCT_BITS-13){1'b0}}, config_h_active};
 
-    // line bits: 24 = 16 + 8, 30 = 32 - 2, 36 = 32 + 4 (components: 8, 8 + 2, 8 + 4)
-    wire [PRODUCT_BITS-1:0] first_term = BY_COMPONENT ? h_active_wide << 3 :
-                                         (config_format == FORMAT_24) ? h_active_wide << 4 : h_active_wide << 5;
-    wire [PRODUCT_BITS-1:0] second_term = (config_format == FORMAT_24) ? (BY_COMPONENT ? {PRODUCT_BITS{1'b0}} : h_active_wide << 3) :
+    // line bits: 24 = 16 + 8, 30 = 32 - 2, 36 = 32 + 4
+    wire [PRODUCT_BITS-1:0] first_term = (config_format == FORMAT_24) ? h_active_wide << 4 : h_active_wide << 5;
+    wire [PRODUCT_BITS-1:0] second_term = (config_format == FORMAT_24) ? h_active_wide << 3 :
                                           (config_format == FORMAT_30) ? h_active_wide << 1 : h_active_wide << 2;
 
     wire [WORD_BITS-1:0] product_units = product[UNIT_SHIFT +: WORD_BITS];
     wire                 product_partial = |product[UNIT_SHIFT-1:0];
+    wire [WORD_BITS-1:0] line_units = product_units + {{(WORD_BITS-1){1'b0}}, product_partial};
 
     always @(posedge clk) begin
         config_h_active <= (cfg_h_active == 13'd0) ? 13'd1 : cfg_h_active;
@@ -99,7 +114,7 @@ module frl_packer #(
         operand_format <= config_format;
         operand_first <= first_term;
         operand_second <= second_term;
-        operand_subtract <= !BY_COMPONENT && (config_format == FORMAT_30);
+        operand_subtract <= (config_format == FORMAT_30);
 
         product_h_active <= operand_h_active;
         product_format <= operand_format;
@@ -110,7 +125,7 @@ module frl_packer #(
         sample_h_active_is_one <= (product_h_active == 13'd1);
         sample_h_active_is_two <= (product_h_active == 13'd2);
         sample_format <= product_format;
-        sample_words <= product_units + {{(WORD_BITS-1){1'b0}}, product_partial};
+        sample_words <= BY_SLICE ? {line_units[OWED_BITS-3:0], 2'b00} : line_units << LINK_SHIFT;
     end
 
     // LINE CONTROL
@@ -126,7 +141,7 @@ module frl_packer #(
     reg                 vsync_previous;
     reg                 vsync_rose;
     reg [1:0]           line_format;
-    reg [WORD_BITS-1:0] line_words;
+    reg [OWED_BITS-1:0] line_words;
     reg [12:0]          header_h_active;
     reg [15:0]          header_blank;
     reg [15:0]          header_line;
@@ -389,35 +404,72 @@ module frl_packer #(
     reg                  skipping;        // the current line was dropped whole
     reg                  padding;         // zero words are owed to the stored line
     reg                  flush_pending;
-    reg [WORD_BITS-1:0]  words_left;
+    reg [OWED_BITS-1:0]  words_left;
+    reg                  slot_taken;      // the line has a word to write in this cycle
+    reg [OWED_BITS-1:0]  zeros_left;      // hole words still to write
+    reg                  hole_open;
 
-    // At most one word is written per cycle. A header comes with the first
+    // At most one write is made per cycle. A header comes with the first
     // pixel of its line, which cannot complete a word, and a line's last word
     // is flushed one cycle after its last pixel, a cycle before the next line
     // start at the earliest. A word that meets a full FIFO ends the storing of
     // its line: its pixels and the rest of the line are counted as dropped and
-    // zero words make up the line as space frees. A line start that finds
-    // such words still owed is dropped whole, so lines never interleave.
+    // zero words make up the line as space frees.
+    //
+    // A line start that finds zero words still owed leaves them behind as a
+    // hole: the FIFO places the header after them and the hole is filled in
+    // the cycles the new line leaves free, so a short blanking loses nothing.
+    // The FIFO is told a cycle ahead, from the cut stage, so that the header
+    // lands behind the hole. A line start is dropped whole only when an
+    // earlier hole is still open or the FIFO has no room for the owed words
+    // and the header.
     wire flush_now = flush_pending | shift_end;
     wire word_open = (word_pixels != 4'd0);
 
-    wire header_write = shift_start & ~padding & wr_space;
+    wire header_write = shift_start & wr_open;
     wire header_fail = shift_start & ~header_write;
     wire word_write = storing & shift_complete & wr_space;
     wire word_fail = storing & shift_complete & ~wr_space;
     wire flush_write = storing & flush_now & word_open & wr_space;
     wire flush_fail = storing & flush_now & word_open & ~wr_space;
-    wire pad_write = padding & wr_space;
-    wire load = header_write | word_write | flush_write | pad_write;
+    wire zero_write = hole_open & ~slot_taken;
+    wire pad_write = padding & ~slot_taken & ~hole_open & wr_space;
+    wire load = header_write | word_write | flush_write | zero_write | pad_write;
     wire data_write = word_write | flush_write | pad_write;
 
+    // WRITE SIZE
+    // A line ends on a unit boundary, so the owed count gives the distance to
+    // the end of the current unit. A last data word at 192 bits that crosses a
+    // boundary runs on to the next one. At 192 bits a hole is filled up to
+    // four units a write, because the narrower pixel words leave fewer cycles
+    // free for it.
+    wire [2:0] owed_edge = BY_SLICE ? ((words_left[1:0] == 2'd0) ? 3'd4 : {1'b0, words_left[1:0]}) :
+                           (LINK_WORDS > 1) ? (words_left[0] ? 3'd1 : 3'd2) : 3'd1;
+    wire [4:0] zeros_size = BY_SLICE ? ((zeros_left <= 16) ? zeros_left[4:0] :
+                                        (zeros_left[1:0] == 2'd0) ? 5'd16 : {3'b011, zeros_left[1:0]}) :
+                            (LINK_WORDS > 1) ? (zeros_left[0] ? 5'd1 : 5'd2) : 5'd1;
+    wire [2:0] final_size = !BY_SLICE ? owed_edge :
+                            (words_left <= 2) ? words_left[2:0] :
+                            (owed_edge >= 3'd3) ? owed_edge : owed_edge + 3'd4;
+    wire       final_write = flush_write | (word_write & shift_last & ~shift_wrap);
+    wire [2:0] line_size = pad_write ? owed_edge : (final_write ? final_size : WORD_SIZE_OWED);
+    wire [4:0] write_size = header_write ? {2'd0, UNIT_SIZE} : (zero_write ? zeros_size : {2'd0, line_size});
+
+    wire [OWED_BITS-1:0] line_step = {{(OWED_BITS-3){1'b0}}, line_size};
+    wire [OWED_BITS-1:0] zeros_step = {{(OWED_BITS-5){1'b0}}, zeros_size};
+
+    wire zero_last = (zeros_left == zeros_step);
+    wire hole_next = hole_open & ~(zero_write & zero_last);
+    wire [OWED_BITS:0] hole_need = {1'b0, words_left} + {{(OWED_BITS-2){1'b0}}, UNIT_SIZE};
+    wire open_now = cut_start & ~hole_next & (hole_need <= {{(OWED_BITS-11){1'b0}}, wr_room});
+
     wire [PACK_WIDTH-1:0] keep_mask = {PACK_WIDTH{~(shift_complete | shift_start)}};
     wire [PACK_WIDTH-1:0] wrap_part = {{(PACK_WIDTH-48){1'b0}}, rotated_next};
     wire [PACK_WIDTH-1:0] new_bits = rotated_current & {PACK_WIDTH{~shift_complete}};
     wire [PACK_WIDTH-1:0] pixel_word = accumulator | rotated_current;
     wire [63:0]           header_low = {header_line, 10'd0, line_format, 1'b0, header_flags, header_blank, 3'd0, header_h_active};
     wire [PACK_WIDTH-1:0] header_word = {{(PACK_WIDTH-64){1'b0}}, header_low};
-    wire [PACK_WIDTH-1:0] word_next = padding ? {PACK_WIDTH{1'b0}} : (shift_start ? header_word : pixel_word);
+    wire [PACK_WIDTH-1:0] word_next = slot_taken ? (shift_start ? header_word : pixel_word) : {PACK_WIDTH{1'b0}};
 
     always @(posedge clk) begin
         accumulator <= (accumulator & keep_mask) | new_bits | wrap_part;
@@ -430,7 +482,10 @@ module frl_packer #(
             skipping <= 1'b0;
             padding <= 1'b0;
             flush_pending <= 1'b0;
-            words_left <= {WORD_BITS{1'b0}};
+            words_left <= {OWED_BITS{1'b0}};
+            slot_taken <= 1'b0;
+            zeros_left <= {OWED_BITS{1'b0}};
+            hole_open <= 1'b0;
         end else begin
             if (shift_kept) begin
                 if (shift_complete) begin
@@ -452,20 +507,31 @@ module frl_packer #(
                 skipping <= header_fail;
             end
 
-            if (word_fail || flush_fail) begin
+            if (header_write) begin
+                padding <= 1'b0;
+            end else if (word_fail || flush_fail) begin
                 padding <= 1'b1;
             end else if (storing && flush_now) begin
-                padding <= flush_write ? (words_left != 1) : (words_left != 0);
+                padding <= flush_write ? (words_left != line_step) : (words_left != 0);
             end else if (pad_write) begin
-                padding <= (words_left != 1);
+                padding <= (words_left != line_step);
             end
 
             flush_pending <= shift_last;
+            slot_taken <= cut_start | (cut_kept & fill_complete) | shift_last | cut_end;
 
             if (header_write) begin
                 words_left <= line_words;
             end else if (data_write) begin
-                words_left <= words_left - 1'b1;
+                words_left <= words_left - line_step;
+            end
+
+            if (header_write) begin
+                zeros_left <= words_left;
+                hole_open <= (words_left != {OWED_BITS{1'b0}});
+            end else if (zero_write) begin
+                zeros_left <= zeros_left - zeros_step;
+                hole_open <= ~zero_last;
             end
         end
     end
@@ -488,11 +554,21 @@ module frl_packer #(
     always @(posedge clk) begin
         if (!line_rst_n) begin
             wr_valid <= 1'b0;
+            wr_gap <= 1'b0;
+            wr_size <= 5'd1;
+            wr_open <= 1'b0;
         end else begin
             wr_valid <= load;
+            wr_gap <= zero_write;
+            wr_size <= write_size;
+            wr_open <= open_now;
         end
     end
 
+    // the FIFO takes the owed count with wr_open
+    assign wr_owed = words_left[11:0];
+    assign wr_hole = hole_open;
+
     // DROP AND ADJUST EVENTS
     reg [3:0] drop_amount;
     reg       adjust_pulse;
diff --git a/rtl/frl_reset_sync.v b/rtl/frl_reset_sync.v
index 623d0f6..eed1c0d 100644
--- a/rtl/frl_reset_sync.v
+++ b/rtl/frl_reset_sync.v
@@ -1,5 +1,7 @@
-// Reset synchronizer: asserts at once, releases after two clock edges.
-module frl_reset_sync (
+// Reset synchronizer that releases after two clock edges and asserts at once or at the next edge.
+module frl_reset_sync #(
+    parameter ASSERT_AT_EDGE = 0
+) (
     input  clk,
     input  arst_n,
     input  hold,
@@ -13,15 +15,31 @@ module frl_reset_sync (
     // The first stage takes the output back in, so hold can delay a release
     // but never re-assert a reset that has already been released.
     always @(posedge clk or negedge arst_n) begin
-        if (!arst_n) begin
+        if (!arst_n)
             first_stage <= 1'b0;
-            second_stage <= 1'b0;
-        end else begin
+        else
             first_stage <= ~hold | second_stage;
-            second_stage <= first_stage;
-        end
     end
 
+    // With ASSERT_AT_EDGE only the first stage is cleared at once. The second
+    // samples it, so the output falls at the first clock edge after the
+    // assertion and the logic takes the reset at the next one. A reset shorter
+    // than a clock cycle then lasts one cycle, and hold cannot lengthen it.
+    generate
+        if (ASSERT_AT_EDGE) begin : g_edge
+            always @(posedge clk) begin
+                second_stage <= first_stage;
+            end
+        end else begin : g_at_once
+            always @(posedge clk or negedge arst_n) begin
+                if (!arst_n)
+                    second_stage <= 1'b0;
+                else
+                    second_stage <= first_stage;
+            end
+        end
+    endgenerate
+
     assign rst_n = second_stage | test_mode;
 
 endmodule
diff --git a/rtl/frl_scheduler.v b/rtl/frl_scheduler.v
index 6865000..fe3e765 100644
--- a/rtl/frl_scheduler.v
+++ b/rtl/frl_scheduler.v
@@ -21,8 +21,8 @@ module frl_scheduler #(
     output reg [11:0]   lane_kind
 );
 
-    localparam CHARS_PER_WORD = PACK_WIDTH / 16;
-    localparam WORD_SHIFT     = $clog2(CHARS_PER_WORD);
+    // The FIFO level crosses in 16-character units, at 128 bits in 8-character words.
+    localparam WORD_SHIFT     = (PACK_WIDTH > 128) ? 4 : 3;
     localparam POSITION_WIDTH = 11 + WORD_SHIFT;
 
     localparam [2:0] KIND_IDLE   = 3'd0;
@@ -44,6 +44,7 @@ module frl_scheduler #(
     reg [7:0] block_slot;
     reg       resume;          // the next start follows a stop
     reg       srl_pending;     // streams restart at the next start
+    reg       flush_served;    // an SRL went out during this flush
     reg [7:0] sr_count;
     reg [2:0] drain;
 
@@ -89,11 +90,24 @@ module frl_scheduler #(
         end
     end
 
+    // Nothing is read during a flush, so an SRL sent while it lasts serves it, and the rest of the
+    // flush leaves srl_pending clear.
     always @(posedge clk) begin
-        if (restart)
+        if (!rst_n) begin
             srl_pending <= 1'b1;
-        else if (start_slot)
-            srl_pending <= 1'b0;
+            flush_served <= 1'b0;
+        end else if (!flush_n) begin
+            if (start_slot && srl_pending) begin
+                srl_pending <= 1'b0;
+                flush_served <= 1'b1;
+            end else if (!flush_served) begin
+                srl_pending <= 1'b1;
+            end
+        end else begin
+            flush_served <= 1'b0;
+            if (start_slot)
+                srl_pending <= 1'b0;
+        end
     end
 
     // STOP REPORT
diff --git a/rtl/frl_training.v b/rtl/frl_training.v
index e3077f7..946e976 100644
--- a/rtl/frl_training.v
+++ b/rtl/frl_training.v
@@ -100,6 +100,8 @@ module frl_training (
     reg         link_down;
     reg         lanes_used;
     reg         restarting;
+    reg         relock;
+    reg         relock_low;
     reg  [15:0] pattern;
     reg  [7:0]  ffe;
 
@@ -175,29 +177,6 @@ module frl_training (
 
     wire halted = synced && settle == 5'd31 && !ctrl_run && scheduler_idle;
 
-    // PHY RELOCK
-    // After a new phy_rate is acknowledged, phy_ready must be seen low and then high. A ready still
-    // high from the old lock does not count.
-    reg relock;
-    reg relock_low;
-
-    always @(posedge clk) begin
-        if (!link_rst_n) begin
-            relock <= 1'b0;
-            relock_low <= 1'b0;
-        end else if (send && rate != ctrl_rate) begin
-            relock <= 1'b1;
-            relock_low <= 1'b0;
-        end else if (relock && !pending && !ready) begin
-            relock_low <= 1'b1;
-        end else if (relock_low && ready) begin
-            relock <= 1'b0;
-            relock_low <= 1'b0;
-        end
-    end
-
-    wire phy_stable = ctrl_rate == rate && !pending && !relock && ready;
-
     // switch status for the current select
     wire switch_done = sel_hi ? (switch_hi && !switch_lo) : (switch_lo && !switch_hi);
 
@@ -207,7 +186,9 @@ module frl_training (
     reg  [15:0] timeout_last;
     reg  [2:0]  state_last;
 
-    wire timing = state == RATE || state == SELECT || state == TRAIN || state == RESTART;
+    // PARK is timed only while it waits for a relock to end
+    wire park_waiting = state == PARK && (relock || !ready);
+    wire timing = state == RATE || state == SELECT || state == TRAIN || state == RESTART || park_waiting;
     wire fresh = state != state_last;
 
     always @(posedge clk) begin
@@ -240,6 +221,27 @@ module frl_training (
     // RESTART waits 64 aclk cycles, four timer units
     wire restart_waited = units >= 16'd4;
 
+    // PHY RELOCK
+    // After a new phy_rate is acknowledged, phy_ready must be seen low and then high. A ready still
+    // high from the old lock does not count. After a time-out only the rise is awaited, so a PHY that
+    // never dropped phy_ready does not hold the next park for ever.
+    always @(posedge clk) begin
+        if (!link_rst_n) begin
+            relock <= 1'b0;
+            relock_low <= 1'b0;
+        end else if (send && rate != ctrl_rate) begin
+            relock <= 1'b1;
+            relock_low <= 1'b0;
+        end else if (relock && !pending && (!ready || timeout)) begin
+            relock_low <= 1'b1;
+        end else if (relock_low && ready) begin
+            relock <= 1'b0;
+            relock_low <= 1'b0;
+        end
+    end
+
+    wire phy_stable = ctrl_rate == rate && !pending && !relock && ready;
+
     // NEXT STATE
     reg select_change;
     reg take_rate;
@@ -248,6 +250,7 @@ module frl_training (
     reg finish_restart;
     reg apply_request;
     reg clear_training;
+    reg clear_pattern;
     reg pass;
     reg step;
     reg pass_seen;
@@ -262,6 +265,7 @@ module frl_training (
         finish_restart = 1'b0;
         apply_request = 1'b0;
         clear_training = 1'b0;
+        clear_pattern = 1'b0;
         pass = 1'b0;
         step = 1'b0;
         pass_seen = 1'b0;
@@ -288,10 +292,14 @@ module frl_training (
                     end
                 end
 
+                // A restart may find a relock still running, so PARK waits for it as SELECT does.
                 PARK: begin
                     if (!link_en) begin
                         next_state = IDLE;
-                    end else if (halted && switch_done) begin
+                    end else if (timeout) begin
+                        enter_down = 1'b1;
+                        next_state = DOWN;
+                    end else if (halted && switch_done && !relock && ready) begin
                         if (sel_hi != park_hi) begin
                             select_change = 1'b1;
                         end else begin
@@ -330,6 +338,7 @@ module frl_training (
 
                 TRAIN: begin
                     if (!link_en) begin
+                        clear_pattern = 1'b1;
                         next_state = IDLE;
                     end else if (timeout) begin
                         step = 1'b1;
@@ -347,6 +356,7 @@ module frl_training (
 
                 RUN: begin
                     if (!link_en) begin
+                        clear_pattern = 1'b1;
                         next_state = IDLE;
                     end else if (scdc_new && request_any) begin
                         if (lower_any) begin
@@ -371,6 +381,7 @@ module frl_training (
 
             // Steps stop at LOWEST_RATE
             if (step) begin
+                clear_pattern = 1'b1;
                 if (rate >= lowest_rate) begin
                     enter_down = 1'b1;
                     next_state = DOWN;
@@ -402,19 +413,24 @@ module frl_training (
     end
 
     // PATTERNS AND FFE LEVELS
+    // Leaving TRAIN or RUN for PARK, DOWN or IDLE clears the patterns at once, so the lanes send GAP
+    // while they stay on and well before phy_rate moves. The FFE levels are cleared with the new rate,
+    // after the scheduler has closed its block at the old one.
     generate
         for (lane = 0; lane < 4; lane = lane + 1) begin : g_training
             always @(posedge clk) begin
-                if (!rst_n || !link_rst_n || clear_training) begin
+                if (!rst_n || !link_rst_n || clear_training || clear_pattern) begin
                     pattern[4*lane +: 4] <= 4'd0;
+                end else if (apply_request && want_pattern[lane]) begin
+                    pattern[4*lane +: 4] <= scdc_word[4*lane +: 4];
+                end
+            end
+
+            always @(posedge clk) begin
+                if (!rst_n || !link_rst_n || clear_training) begin
                     ffe[2*lane +: 2] <= 2'd0;
-                end else if (apply_request) begin
-                    if (want_pattern[lane]) begin
-                        pattern[4*lane +: 4] <= scdc_word[4*lane +: 4];
-                    end
-                    if (want_ffe[lane]) begin
-                        ffe[2*lane +: 2] <= ffe[2*lane +: 2] + 2'd1;
-                    end
+                end else if (apply_request && want_ffe[lane]) begin
+                    ffe[2*lane +: 2] <= ffe[2*lane +: 2] + 2'd1;
                 end
             end
         end
diff --git a/rtl/frl_tx.v b/rtl/frl_tx.v
index 143d25b..05ad3bf 100644
--- a/rtl/frl_tx.v
+++ b/rtl/frl_tx.v
@@ -100,6 +100,9 @@ module frl_tx #(
     );
 
     // RESETS
+    // The vclk and aclk resets and the FIFO flushes reach the logic and the ready outputs at a
+    // clock edge, so a handshake and the state behind it always see the same reset. The lclk reset
+    // acts at once, because the lanes and phy_lane_en must be 0 from the first lclk edge of the reset.
     wire v_rst_n;
     wire vf_rst_n;
     wire a_rst_n;
@@ -111,7 +114,9 @@ module frl_tx #(
 
     assign fifo_arst_n = vclk_rst_n & lclk_rst_n;
 
-    frl_reset_sync u_vclk_reset (
+    frl_reset_sync #(
+        .ASSERT_AT_EDGE(1)
+    ) u_vclk_reset (
         .clk      (vclk_int),
         .arst_n   (vclk_rst_n),
         .hold     (1'b0),
@@ -119,7 +124,9 @@ module frl_tx #(
         .rst_n    (v_rst_n)
     );
 
-    frl_reset_sync u_vclk_fifo_reset (
+    frl_reset_sync #(
+        .ASSERT_AT_EDGE(1)
+    ) u_vclk_fifo_reset (
         .clk      (vclk_int),
         .arst_n   (fifo_arst_n),
         .hold     (1'b0),
@@ -127,7 +134,9 @@ module frl_tx #(
         .rst_n    (vf_rst_n)
     );
 
-    frl_reset_sync u_aclk_reset (
+    frl_reset_sync #(
+        .ASSERT_AT_EDGE(1)
+    ) u_aclk_reset (
         .clk      (aclk_int),
         .arst_n   (aclk_rst_n),
         .hold     (1'b0),
@@ -135,7 +144,9 @@ module frl_tx #(
         .rst_n    (a_rst_n)
     );
 
-    frl_reset_sync u_aclk_link_reset (
+    frl_reset_sync #(
+        .ASSERT_AT_EDGE(1)
+    ) u_aclk_link_reset (
         .clk      (aclk_int),
         .arst_n   (lclk_rst_n),
         .hold     (1'b0),
@@ -160,7 +171,9 @@ module frl_tx #(
 
     // After a vclk reset alone the read side leaves reset on whatever source lclk runs from,
     // and after an lclk reset it follows the link's own release.
-    frl_reset_sync u_lclk_fifo_reset (
+    frl_reset_sync #(
+        .ASSERT_AT_EDGE(1)
+    ) u_lclk_fifo_reset (
         .clk      (lclk),
         .arst_n   (fifo_arst_n),
         .hold     (~l_rst_n),
@@ -309,7 +322,13 @@ module frl_tx #(
     // VIDEO PATH
     wire                  wr_valid;
     wire [PACK_WIDTH-1:0] wr_data;
+    wire                  wr_gap;
+    wire [4:0]            wr_size;
+    wire                  wr_open;
+    wire [11:0]           wr_owed;
+    wire                  wr_hole;
     wire                  wr_space;
+    wire [11:0]           wr_room;
     wire [15:0]           rd_en;
     wire [111:0]          rd_addr;
     wire [1023:0]         rd_slice;
@@ -332,8 +351,14 @@ module frl_tx #(
         .cfg_fmt       (cfg_fmt),
         .count_clear   (video_clear),
         .wr_space      (wr_space),
+        .wr_room       (wr_room),
         .wr_valid      (wr_valid),
         .wr_data       (wr_data),
+        .wr_gap        (wr_gap),
+        .wr_size       (wr_size),
+        .wr_open       (wr_open),
+        .wr_owed       (wr_owed),
+        .wr_hole       (wr_hole),
         .pixels_dropped(pixels_dropped),
         .lines_adjusted(lines_adjusted),
         .drop_event    (drop_event)
@@ -346,7 +371,13 @@ module frl_tx #(
         .wrst_n   (vf_rst_n),
         .wr_valid (wr_valid),
         .wr_data  (wr_data),
+        .wr_gap   (wr_gap),
+        .wr_size  (wr_size),
+        .wr_open  (wr_open),
+        .wr_owed  (wr_owed),
+        .wr_hole  (wr_hole),
         .wr_space (wr_space),
+        .wr_room  (wr_room),
         .rclk     (lclk),
         .rrst_n   (lf_rst_n),
         .rd_en    (rd_en),
diff --git a/rtl/frl_video_fifo.v b/rtl/frl_video_fifo.v
index 4fa96c0..9f6f7cc 100644
--- a/rtl/frl_video_fifo.v
+++ b/rtl/frl_video_fifo.v
@@ -6,7 +6,13 @@ module frl_video_fifo #(
     input                   wrst_n,
     input                   wr_valid,
     input  [PACK_WIDTH-1:0] wr_data,
+    input                   wr_gap,
+    input  [4:0]            wr_size,
+    input                   wr_open,
+    input  [11:0]           wr_owed,
+    input                   wr_hole,
     output reg              wr_space,
+    output reg [11:0]       wr_room,
     input                   rclk,
     input                   rrst_n,
     input  [15:0]           rd_en,
@@ -17,33 +23,68 @@ module frl_video_fifo #(
     input                   test_mode
 );
 
-    localparam SLICES   = PACK_WIDTH / 64;
-    localparam ALIGNED  = (16 % SLICES) == 0;
-    localparam CAPACITY = 2048 / SLICES;
+    localparam SLICES     = PACK_WIDTH / 64;
+    localparam ALIGNED    = (16 % SLICES) == 0;
+    localparam LINK_WORDS = 256 / PACK_WIDTH;
+
+    // At 192 bits the write pointers count slices, because a write need not
+    // end on a word, and the level crosses in 16-character units (4 slices).
+    // Elsewhere they count words, and the level crosses in words. Below 256
+    // bits wr_size gives the words (slices at 192) that a write covers.
+    localparam BY_SLICE   = !ALIGNED;
+    localparam UNIT_SHIFT = BY_SLICE ? 2 : 0;
+    localparam UNIT_BITS  = 11 - UNIT_SHIFT;
+    localparam CAPACITY   = BY_SLICE ? 2048 : 2048 / SLICES;
 
     // wr_space is two registers behind write_count and the packer registers
-    // its word once more, so up to three words are offered that the level
-    // does not show yet, plus the one being decided.
-    localparam [10:0] SPACE_LEVEL = CAPACITY[10:0] - 11'd4;
+    // its word once more, so up to three writes are offered that the level
+    // does not show yet, plus the one being decided. Each covers at most a
+    // 256-bit unit, except a last data word at 192 bits (6 slices).
+    localparam        SPACE_FULL  = CAPACITY - (BY_SLICE ? 20 : 4 * LINK_WORDS);
+    localparam [10:0] SPACE_LEVEL = SPACE_FULL[10:0];
     localparam [10:0] SLICE_STEP  = SLICES[10:0];
-    localparam [3:0]  SLICE_COUNT = SLICES[3:0];
 
     // WRITE POINTERS
-    reg [10:0] write_count;
-    reg [10:0] slice_pointer;     // first slice of the next word, write_count * SLICES
-    reg [10:0] write_gray;
+    // Line words go to write_count. A line start that leaves zero words owed
+    // moves write_count past them, and the packer fills the hole later at
+    // hole_pointer. The count that crosses stops at the hole until it is
+    // filled and then climbs one unit a cycle, so the Gray code never changes
+    // by more than one bit.
+    reg  [10:0] write_count;
+    reg  [10:0] hole_pointer;
+    reg  [10:0] cross_count;
+    reg  [10:0] write_gray;
+
+    wire        line_write     = wr_valid & ~wr_gap;
+    wire [10:0] write_step     = (LINK_WORDS > 1 || BY_SLICE) ? {6'd0, wr_size} : 11'd1;
+    wire [10:0] line_base      = write_count + (line_write ? write_step : 11'd0);
+    wire [10:0] write_position = wr_gap ? hole_pointer : write_count;
+    wire [10:0] slice_pointer  = BY_SLICE ? write_position : write_position * SLICE_STEP;
+    wire [10:0] cross_limit    = wr_hole ? hole_pointer : write_count;
+    wire [4:0]  write_slices   = BY_SLICE ? wr_size : (LINK_WORDS > 1) ? {wr_size[3:0], 1'b0} : 5'd4;
 
     always @(posedge wclk) begin
         if (!wrst_n) begin
             write_count <= 11'd0;
-            slice_pointer <= 11'd0;
+            hole_pointer <= 11'd0;
+            cross_count <= 11'd0;
             write_gray <= 11'd0;
         end else begin
-            if (wr_valid) begin
-                write_count <= write_count + 11'd1;
-                slice_pointer <= slice_pointer + SLICE_STEP;
+            if (wr_open) begin
+                write_count <= line_base + wr_owed[10:0];
+                hole_pointer <= line_base;
+            end else begin
+                if (line_write) begin
+                    write_count <= write_count + write_step;
+                end
+                if (wr_valid && wr_gap) begin
+                    hole_pointer <= hole_pointer + write_step;
+                end
+            end
+            if (cross_count[UNIT_BITS-1:0] != cross_limit[10:UNIT_SHIFT]) begin
+                cross_count <= cross_count + 11'd1;
             end
-            write_gray <= write_count ^ (write_count >> 1);
+            write_gray <= cross_count ^ (cross_count >> 1);
         end
     end
 
@@ -81,13 +122,15 @@ module frl_video_fifo #(
             read_count <= 11'd0;
             used <= 11'd0;
             wr_space <= 1'b0;
+            wr_room <= 12'd0;
         end else begin
             if (read_gray_synced == 11'd0) begin
                 read_zero_seen <= 1'b1;
             end
             read_count <= read_zero_seen ? read_binary : 11'd0;
-            used <= write_count - read_count;
+            used <= write_count - (read_count << UNIT_SHIFT);
             wr_space <= (used <= SPACE_LEVEL);
+            wr_room <= (used <= SPACE_LEVEL) ? {1'b0, SPACE_LEVEL - used} + 12'd1 : 12'd0;
         end
     end
 
@@ -115,8 +158,21 @@ module frl_video_fifo #(
                 write_address <= slice_pointer[10:4];
             end
 
+            // At 128 bits a two-word write is a word and the zero word behind
+            // it, which goes to the second half of a unit's macros, so these
+            // take their own register.
+            reg [PACK_WIDTH-1:0] second_data;
+
+            always @(posedge wclk) begin
+                second_data <= wr_size[1] ? {PACK_WIDTH{1'b0}} : wr_data;
+            end
+
             for (m = 0; m < 16; m = m + 1) begin : g_macro
-                assign macro_data[64*m +: 64] = write_data[64*(m % SLICES) +: 64];
+                if ((LINK_WORDS > 1) && (m % 4 >= 2)) begin : g_second
+                    assign macro_data[64*m +: 64] = second_data[64*(m % SLICES) +: 64];
+                end else begin : g_first
+                    assign macro_data[64*m +: 64] = write_data[64*(m % SLICES) +: 64];
+                end
                 assign macro_address[7*m +: 7] = write_address;
             end
         end else begin : g_wrapped
@@ -167,7 +223,7 @@ module frl_video_fifo #(
                 if (!wrst_n) begin
                     write_enable <= 1'b0;
                 end else begin
-                    write_enable <= wr_valid & (offset < SLICE_COUNT);
+                    write_enable <= wr_valid & ({1'b0, offset} < write_slices);
                 end
             end
 
