diff -ruN base/rtl/frl_scheduler.v new/rtl/frl_scheduler.v
--- a/rtl/frl_scheduler.v	2026-12-25 12:26:45.285347627 +0000
+++ b/rtl/frl_scheduler.v	2026-12-25 13:00:47.981346067 +0000
@@ -232,13 +232,9 @@
     // PIPELINE CYCLES 1 AND 2
     reg [11:0] read_kind;
     reg [11:0] select_kind;
-    reg [3:0]  read_macro;
-    reg [15:0] select_first_macro;    // one-hot
-    reg [15:0] select_second_macro;   // one-hot
+    reg [15:0] read_first_macro;      // one-hot
     reg [1:0]  read_offset;
-    reg [1:0]  select_offset;
     reg [63:0] read_island;
-    reg [63:0] select_island;
 
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -251,33 +247,43 @@
     end
 
     always @(posedge clk) begin
-        read_macro          <= first_macro;
-        read_offset         <= first_offset;
-        read_island         <= island_head;
-        select_first_macro  <= 16'd1 << read_macro;
-        select_second_macro <= 16'd1 << (read_macro + 4'd1);
-        select_offset       <= read_offset;
-        select_island       <= read_island;
+        read_first_macro  <= 16'd1 << first_macro;
+        read_offset       <= first_offset;
+        read_island       <= island_head;
     end
 
     // CHARACTER SELECT
-    // The slices are selected by one-hot AND-OR, so that each select flop drives one slice
-    // instead of the whole 1024-bit bus. Only the first three characters of the second slice
-    // can reach a lane.
-    reg     [63:0]  select_first;
-    reg     [47:0]  select_second;
-    wire    [111:0] select_window = {select_second, select_first};
+    // The two slices are taken straight from the macros' read data by one-hot AND-OR, so that
+    // each select flop drives one slice instead of the whole 1024-bit bus. Only the first three
+    // characters of the second slice can reach a lane. A lane's video or island character is
+    // registered in one place, and the kind picks it or zero a cycle later.
+    wire    [15:0]  read_second_macro = {read_first_macro[14:0], read_first_macro[15]};
+    reg     [63:0]  slice_first;
+    reg     [47:0]  slice_second;
+    wire    [111:0] read_window = {slice_second, slice_first};
+    reg     [63:0]  select_chars;
     integer         slice;
 
     always @(*) begin
-        select_first  = 64'd0;
-        select_second = 48'd0;
+        slice_first  = 64'd0;
+        slice_second = 48'd0;
         for (slice = 0; slice < 16; slice = slice + 1) begin
-            select_first  = select_first | ({64{select_first_macro[slice]}} & rd_slice[64*slice +: 64]);
-            select_second = select_second | ({48{select_second_macro[slice]}} & rd_slice[64*slice +: 48]);
+            slice_first  = slice_first | ({64{read_first_macro[slice]}} & rd_slice[64*slice +: 64]);
+            slice_second = slice_second | ({48{read_second_macro[slice]}} & rd_slice[64*slice +: 48]);
         end
     end
 
+    generate
+        for (l = 0; l < 4; l = l + 1) begin : g_window
+            wire [2:0] video_index = {1'b0, read_offset} + l;
+
+            always @(posedge clk) begin
+                select_chars[16*l +: 16] <= (read_kind[3*l +: 3] == KIND_ISLAND) ? read_island[16*l +: 16] :
+                                                                                   read_window[16*video_index +: 16];
+            end
+        end
+    endgenerate
+
     always @(posedge clk) begin
         if (!rst_n)
             lane_kind <= {4{KIND_IDLE}};
@@ -287,13 +293,10 @@
 
     generate
         for (l = 0; l < 4; l = l + 1) begin : g_select
-            wire [2:0]  video_index = {1'b0, select_offset} + l;
-            wire [15:0] video_char  = select_window[16*video_index +: 16];
-
             always @(posedge clk) begin
                 case (select_kind[3*l +: 3])
-                    KIND_VIDEO:  lane_char[16*l +: 16] <= video_char;
-                    KIND_ISLAND: lane_char[16*l +: 16] <= select_island[16*l +: 16];
+                    KIND_VIDEO,
+                    KIND_ISLAND: lane_char[16*l +: 16] <= select_chars[16*l +: 16];
                     default:     lane_char[16*l +: 16] <= 16'd0;
                 endcase
             end
diff -ruN base/rtl/frl_video_fifo.v new/rtl/frl_video_fifo.v
--- a/rtl/frl_video_fifo.v	2026-12-25 12:26:45.284902724 +0000
+++ b/rtl/frl_video_fifo.v	2026-12-25 13:05:15.222703979 +0000
@@ -15,7 +15,7 @@
     input                   rrst_n,
     input  [15:0]           rd_en,
     input  [111:0]          rd_addr,
-    output reg [1023:0]     rd_slice,
+    output     [1023:0]     rd_slice,
     input  [10:0]           rd_words,
     output reg [10:0]       wr_words,
     input                   test_mode
@@ -47,9 +47,14 @@
     // clear_count once it has been read, up to a row of 16 slices in a cycle
     // without a packer write, and only cleared space is offered as room. A
     // line start that leaves zero words owed then only moves write_count past
-    // them, so a hole needs no writes, any number of holes can be open, and
-    // the crossing never waits for one. The count that crosses climbs one
-    // unit a cycle, so the Gray code never changes by more than one bit.
+    // them, so a hole needs no writes and any number of holes can be open.
+    // The count that crosses climbs one unit a cycle, so the Gray code never
+    // changes by more than one bit.
+    //
+    // A reset or flush takes the whole FIFO as cleared, although the macros
+    // still hold old data. Until every unit has been written or scrubbed once
+    // (FIRST PASS below), the crossing stops at the first unit that has been
+    // neither, so a hole there waits for its zeros instead of costing a line.
     localparam ROW_LOG    = BY_SLICE ? 4 : (LINK_WORDS > 1) ? 3 : 2;
     localparam COUNT_BITS = BY_SLICE ? 12 : (LINK_WORDS > 1) ? 11 : 10;
     localparam [4:0]            ROW_STEP    = 5'd1 << ROW_LOG;
@@ -68,7 +73,8 @@
     wire [10:0]           write_step     = (LINK_WORDS > 1 || BY_SLICE) ? {6'd0, wr_size} : 11'd1;
     wire [10:0]           line_base      = write_count + (line_write ? write_step : 11'd0);
     wire [4:0]            row_left       = ROW_STEP - {{(5-ROW_LOG){1'b0}}, clear_count[ROW_LOG-1:0]};
-    wire                  clear_now      = ~wr_valid & (clear_room != {COUNT_BITS{1'b0}});
+    wire                  clear_wanted   = (clear_room != {COUNT_BITS{1'b0}});
+    wire                  clear_now      = ~wr_valid & clear_wanted;
     wire                  clear_short    = clear_room < {{(COUNT_BITS-5){1'b0}}, row_left};
     wire [4:0]            clear_step     = clear_short ? clear_room[4:0] : row_left;
     wire [4:0]            clear_idle     = (clear_room != {COUNT_BITS{1'b0}}) ? clear_step : 5'd0;
@@ -117,12 +123,115 @@
         end
     endgenerate
 
+    // FIRST PASS
+    // The scrub walks the rows once after a reset, passes a row that holds
+    // no old data in a cycle, and zeroes the old data of a row in a cycle
+    // without a packer write or a clearing of read space. The crossing stops
+    // before the first unit that may still hold old data.
+    localparam CROSS_SHIFT = (LINK_WORDS > 1 && !BY_SLICE) ? 1 : 0;
+
+    genvar m;
+
+    reg  [7:0]  scrub_row;
+    wire        scrub_wanted;     // row scrub_row still holds old data
+    wire [15:0] scrub_macros;     // macros that the scrub writes
+    wire        row_fill;         // the write's row holds only old data
+    wire [9:0]  cross_limit;      // units before the first that may hold old data
+
+    wire        scrub_done   = scrub_row[7];
+    wire        scrub_now    = ~scrub_done & ~wr_valid & ~clear_wanted & scrub_wanted;
+    wire [10:0] cross_unit   = cross_count >> CROSS_SHIFT;
+    wire        cross_open   = scrub_done | (cross_unit[9:0] < cross_limit);
+    wire [10:0] line_pointer = BY_SLICE ? write_count : write_count * SLICE_STEP;
+
+    genvar u;
+    generate
+        if (ALIGNED) begin : g_fill
+            // A write never leaves its row, so the first write into an
+            // untouched row writes the whole row, the other units with zero
+            // (the data gate at the macros), and one mark a row is enough.
+            // A scrub and a write never fall in the same cycle, so one row
+            // decoder clears the marks of both.
+            reg  [127:0] untouched;
+            wire [6:0]   write_row  = line_pointer[10:4];
+            wire [6:0]   mark_row   = wr_valid ? write_row : scrub_row[6:0];
+            wire         row_old    = untouched[scrub_row[6:0]];
+            wire [7:0]   rows_clean = scrub_row + {7'd0, ~row_old};
+
+            assign scrub_wanted = row_old;
+            assign scrub_macros = {16{scrub_now}};
+            assign row_fill     = untouched[write_row];
+            assign cross_limit  = {rows_clean, 2'b00};
+
+            for (u = 0; u < 128; u = u + 1) begin : g_untouched
+                localparam [6:0] ROW = u;
+
+                always @(posedge wclk) begin
+                    if (!wrst_n) begin
+                        untouched[u] <= 1'b1;
+                    end else if ((wr_valid || scrub_now) && mark_row == ROW) begin
+                        untouched[u] <= 1'b0;
+                    end
+                end
+            end
+        end else begin : g_marks
+            // A 192-bit write can leave part of a unit for the next write, so
+            // here a mark a unit records what has been written, and the scrub
+            // zeroes only the marked units of a row. A write can also touch
+            // the first unit of the next row, which a second decoder clears.
+            reg  [511:0] unwritten;
+            wire [10:0]  line_end      = line_pointer + {6'd0, line_slices} - 11'd1;
+            wire [8:0]   write_unit    = line_pointer[10:2];
+            wire [8:0]   spill_unit    = line_end[10:2];
+            wire         write_spans   = spill_unit != write_unit;
+            wire [3:0]   row_unwritten = unwritten[{scrub_row[6:0], 2'b00} +: 4];
+            wire [2:0]   row_written   = row_unwritten[0] ? 3'd0 :
+                                         row_unwritten[1] ? 3'd1 :
+                                         row_unwritten[2] ? 3'd2 :
+                                         row_unwritten[3] ? 3'd3 : 3'd4;
+            wire [6:0]   mark_row      = wr_valid ? write_unit[8:2] : scrub_row[6:0];
+            wire [3:0]   mark_clear    = wr_valid ? 4'd1 << write_unit[1:0] : scrub_now ? 4'hF : 4'd0;
+            wire [3:0]   spill_clear   = (wr_valid && write_spans) ? 4'd1 << spill_unit[1:0] : 4'd0;
+
+            assign scrub_wanted = (row_unwritten != 4'd0);
+            assign row_fill     = 1'b0;
+            assign cross_limit  = {scrub_row, 2'b00} + {7'd0, row_written};
+
+            for (m = 0; m < 16; m = m + 1) begin : g_scrub
+                assign scrub_macros[m] = scrub_now & row_unwritten[m / 4];
+            end
+
+            for (u = 0; u < 128; u = u + 1) begin : g_unwritten
+                localparam [6:0] ROW = u;
+
+                wire [3:0] row_clear = ((mark_row == ROW) ? mark_clear : 4'd0) |
+                                       ((spill_unit[8:2] == ROW) ? spill_clear : 4'd0);
+
+                always @(posedge wclk) begin
+                    if (!wrst_n) begin
+                        unwritten[4*u +: 4] <= 4'hF;
+                    end else begin
+                        unwritten[4*u +: 4] <= unwritten[4*u +: 4] & ~row_clear;
+                    end
+                end
+            end
+        end
+    endgenerate
+
+    always @(posedge wclk) begin
+        if (!wrst_n) begin
+            scrub_row <= 8'd0;
+        end else if (!scrub_done && (!scrub_wanted || scrub_now)) begin
+            scrub_row <= scrub_row + 8'd1;
+        end
+    end
+
     always @(posedge wclk) begin
         if (!wrst_n) begin
             write_count <= 11'd0;
-            clear_count <= 11'd0;
-            cleared <= {COUNT_BITS{1'b0}};
-            clear_room <= CLEAR_TOP;
+            clear_count <= CAPACITY[10:0];
+            cleared <= CLEAR_TOP;
+            clear_room <= {COUNT_BITS{1'b0}};
             cross_count <= 11'd0;
             write_gray <= 11'd0;
         end else begin
@@ -140,7 +249,7 @@
                 clear_room <= clear_room_idle;
             end
 
-            if (cross_count[UNIT_BITS-1:0] != write_count[10:UNIT_SHIFT]) begin
+            if (cross_count[UNIT_BITS-1:0] != write_count[10:UNIT_SHIFT] && cross_open) begin
                 cross_count <= cross_count + 11'd1;
             end
             write_gray <= cross_count ^ (cross_count >> 1);
@@ -191,15 +300,16 @@
     end
 
     // WRITE REGISTERS AND MACROS
-    // Data, address and enable come straight from registers, with nothing
-    // between them and the macro pins, so each data register can sit above
-    // its group. Only whole slices are written, so the mask pins are tied
-    // high: a registered mask would repeat wen_in on 64 loads per macro.
+    // Address and enable come straight from registers, and data through one
+    // gate that zeroes the units that a write into an untouched row does not
+    // carry, so each data register can sit above its group. Only whole
+    // slices are written, so the mask pins are tied high: a registered mask
+    // would repeat wen_in on 64 loads per macro.
+    wire [15:0]   macro_keep;
     wire [1023:0] macro_data;
     wire [111:0]  macro_address;
     wire [1023:0] macro_read;
 
-    genvar m;
     generate
         if (ALIGNED) begin : g_grouped
             // Every word starts on a group boundary, so slice i of a word
@@ -210,10 +320,10 @@
             reg [6:0]            write_address;
 
             // wr_data is zero in a cycle without a packer write, so a
-            // clearing write takes it as it is
+            // clearing or scrubbing write takes it as it is
             always @(posedge wclk) begin
                 write_data <= wr_data;
-                write_address <= slice_pointer[10:4];
+                write_address <= scrub_now ? scrub_row[6:0] : slice_pointer[10:4];
             end
 
             // At 128 bits a two-word write is a word and the zero word behind
@@ -227,9 +337,9 @@
 
             for (m = 0; m < 16; m = m + 1) begin : g_macro
                 if ((LINK_WORDS > 1) && (m % 4 >= 2)) begin : g_second
-                    assign macro_data[64*m +: 64] = second_data[64*(m % SLICES) +: 64];
+                    assign macro_data[64*m +: 64] = second_data[64*(m % SLICES) +: 64] & {64{macro_keep[m]}};
                 end else begin : g_first
-                    assign macro_data[64*m +: 64] = write_data[64*(m % SLICES) +: 64];
+                    assign macro_data[64*m +: 64] = write_data[64*(m % SLICES) +: 64] & {64{macro_keep[m]}};
                 end
                 assign macro_address[7*m +: 7] = write_address;
             end
@@ -263,7 +373,7 @@
 
                 always @(posedge wclk) begin
                     own_data <= slice_data;
-                    own_address <= slice_pointer[10:4] + {6'd0, wrapped};
+                    own_address <= scrub_now ? scrub_row[6:0] : slice_pointer[10:4] + {6'd0, wrapped};
                 end
 
                 assign macro_data[64*m +: 64] = own_data;
@@ -277,14 +387,23 @@
             wire [3:0] offset = INDEX - slice_pointer[3:0];
             reg        write_enable;
 
+            wire       in_word = ({1'b0, offset} < write_slices);
+            reg        write_keep;
+
             always @(posedge wclk) begin
                 if (!wrst_n) begin
                     write_enable <= 1'b0;
                 end else begin
-                    write_enable <= (wr_valid | clear_now) & ({1'b0, offset} < write_slices);
+                    write_enable <= ((wr_valid | clear_now) & in_word) | (wr_valid & row_fill) | scrub_macros[m];
                 end
             end
 
+            always @(posedge wclk) begin
+                write_keep <= in_word | ~row_fill;
+            end
+
+            assign macro_keep[m] = write_keep;
+
             frl_sram_128x64 u_sram (
                 .wclk     (wclk),
                 .wen_in   (write_enable),
@@ -301,11 +420,9 @@
     endgenerate
 
     // READ SLICES
-    // rdata_out holds while ren_in is low, so loading every cycle keeps the
-    // last read without an enable.
-    always @(posedge rclk) begin
-        rd_slice <= macro_read;
-    end
+    // The scheduler registers the two slices that it selects, so the read
+    // data leaves unregistered.
+    assign rd_slice = macro_read;
 
     // READ POINTER
     always @(posedge rclk) begin
