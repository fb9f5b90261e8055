diff -ruN base/tb/frl_tb_faults.svh src/tb/frl_tb_faults.svh
--- a/tb/frl_tb_faults.svh	2026-12-25 12:25:53.421098614 +0000
+++ b/tb/frl_tb_faults.svh	2026-12-25 14:30:24.774726510 +0000
@@ -326,6 +326,10 @@
 
     // short DE runs in a row
     short_line_trains();
+
+    // short DE runs right after a reset
+    watchdog_ns = now_ns() + 150000.0;
+    reset_room_cases();
     note($sformatf("PACK_WIDTH %0d: %0d lines sent, %0d received, %0d errors", BENCH_PACK_WIDTH, lines_expected,
                    lines_received, error_count - errors_before));
   endtask
@@ -1290,64 +1294,23 @@
   int train_runs [$];
   int train_blanks [$];
 
-  task automatic short_train(input string what, input int width, input int format);
-    int n;
-    int bpp;
+  // Checks the lines of a train captured from the link against the line
+  // format. The first line after a reset or flush shows blanking 0xFFFF and
+  // line number 0.
+  function automatic void train_line_check(string what, int width, int bpp, bit after_reset);
     int words;
     int lines;
-    int adjusted;
     int position;
-    int errors_before;
-    int lines_before;
     logic [15:0] first_number;
-    logic [31:0] value;
-    errors_before = error_count;
-    bpp = bits_per_pixel(format);
     words = (width * bpp + 255) / 256;
     lines = train_runs.size();
-    set_video(width, format);
-    wait_ns(100.0);
-
-    n = 0;
-    adjusted = 0;
-    foreach (train_runs[i]) begin
-      for (int c = 0; c < train_blanks[i]; c++)
-        video_file[n++] = {4'b0000, 36'h0};
-      for (int c = 0; c < train_runs[i]; c++)
-        video_file[n++] = {4'b0001, random_pixel()};
-      if (train_runs[i] < width)
-        adjusted++;
-    end
-    for (int c = 0; c < 40; c++)
-      video_file[n++] = {4'b0000, 36'h0};
-
-    lines_before = model_lines_emitted;
-    captured_video.delete();
-    capture_streams = 1;
-    video_file_length = n;
-    video_file_index = 0;
-    video_file_gap_max = 0;
-    video_file_gap = 0;
-    video_file_mode = 1;
-    video_on = 1;
-    while (video_file_index < video_file_length)
-      wait_ns(50.0);
-    video_on = 0;
-    video_file_mode = 0;
-    if (model_lines_emitted != lines_before + lines)
-      fail($sformatf("%s: the model took %0d lines, expected %0d", what, model_lines_emitted - lines_before, lines));
-    drain(4000.0);
-    wait_ns(300.0);
-    capture_streams = 0;
-
-    // line format, read from the link alone
     if (captured_video.size() != lines * (16 + 16 * words))
       fail($sformatf("%s: %0d video characters on the link, expected %0d for %0d lines of %0d pixel words", what,
                      captured_video.size(), lines * (16 + 16 * words), lines, words));
 
     // A missing line shifts every line after it, so only the first bad line is reported.
     position = 0;
-    first_number = (captured_video.size() >= 16) ? captured_video[3] : 16'h0;
+    first_number = (captured_video.size() >= 16 && !after_reset) ? captured_video[3] : 16'h0;
     for (int line = 0; line < lines && position + 16 + 16 * words <= captured_video.size(); line++) begin
       string fault;
       fault = "";
@@ -1355,6 +1318,8 @@
         fault = $sformatf("H_ACTIVE %0d, expected %0d", captured_video[position][12:0], width);
       else if (line > 0 && captured_video[position + 1] != 16'(train_blanks[line]))
         fault = $sformatf("blanking %0d, expected %0d", captured_video[position + 1], train_blanks[line]);
+      else if (line == 0 && after_reset && captured_video[position + 1] != 16'hFFFF)
+        fault = $sformatf("blanking %0d, expected 65535 after the reset", captured_video[position + 1]);
       else if (captured_video[position + 3] != first_number + 16'(line))
         fault = $sformatf("line number %0d, expected %0d", captured_video[position + 3], first_number + 16'(line));
       else
@@ -1367,7 +1332,11 @@
       end
       position += 16 + 16 * words;
     end
+  endfunction
 
+  // Expects no pixel dropped and one adjusted line for each short run, then
+  // clears the counters and the interrupt bits.
+  task automatic train_count_check(input string what, input int adjusted, output logic [31:0] value);
     axi_read(REG_VIDEO_COUNT, value);
     if (value[15:0] != 16'h0)
       fail($sformatf("%s: PIXELS_DROPPED %0d, expected 0", what, value[15:0]));
@@ -1378,6 +1347,63 @@
     axi_write(REG_IRQ_STATUS, 32'h1F);
     model_lines_adjusted = 0;
     model_pixels_dropped = 0;
+  endtask
+
+  // Writes the train to the video file, with 40 valid cycles of blanking
+  // after it, and returns the number of short runs.
+  function automatic int train_build(int width);
+    int n;
+    int adjusted;
+    n = 0;
+    adjusted = 0;
+    foreach (train_runs[i]) begin
+      for (int c = 0; c < train_blanks[i]; c++)
+        video_file[n++] = {4'b0000, 36'h0};
+      for (int c = 0; c < train_runs[i]; c++)
+        video_file[n++] = {4'b0001, random_pixel()};
+      if (train_runs[i] < width)
+        adjusted++;
+    end
+    for (int c = 0; c < 40; c++)
+      video_file[n++] = {4'b0000, 36'h0};
+    video_file_length = n;
+    return adjusted;
+  endfunction
+
+  task automatic short_train(input string what, input int width, input int format);
+    int bpp;
+    int lines;
+    int adjusted;
+    int errors_before;
+    int lines_before;
+    logic [31:0] value;
+    errors_before = error_count;
+    bpp = bits_per_pixel(format);
+    lines = train_runs.size();
+    set_video(width, format);
+    wait_ns(100.0);
+    adjusted = train_build(width);
+
+    lines_before = model_lines_emitted;
+    captured_video.delete();
+    capture_streams = 1;
+    video_file_index = 0;
+    video_file_gap_max = 0;
+    video_file_gap = 0;
+    video_file_mode = 1;
+    video_on = 1;
+    while (video_file_index < video_file_length)
+      wait_ns(50.0);
+    video_on = 0;
+    video_file_mode = 0;
+    if (model_lines_emitted != lines_before + lines)
+      fail($sformatf("%s: the model took %0d lines, expected %0d", what, model_lines_emitted - lines_before, lines));
+    drain(4000.0);
+    wait_ns(300.0);
+    capture_streams = 0;
+
+    train_line_check(what, width, bpp, 0);
+    train_count_check(what, adjusted, value);
     if (error_count > errors_before)
       fail($sformatf("%s: %0d errors above", what, error_count - errors_before));
     else
@@ -1760,6 +1786,309 @@
     cut_sweep(0);
   endtask
 
+  // ROOM AFTER A RESET
+  // Short DE runs from the first cycles after a vclk reset and after the
+  // flush of an lclk reset, with the link at 4x12 and the FIFO empty before
+  // the reset, or with the link stopped and old lines unread. The zero words
+  // that a short run owes must cost no line while the FIFO has room, so
+  // every line must reach the link, a short run padded with zero pixels to
+  // H_ACTIVE, with no pixel dropped.
+  bit room_watch_on;
+  bit room_de_low;                // the last valid cycle had DE low
+  int room_edges;                 // vclk edges since the reset input rose
+  int room_line_edges [$];        // edge of each line's first pixel
+  real room_line_ns [$];
+  int room_level_max;             // characters taken by the model and not yet at the sink
+
+  initial begin
+    room_watch_on = 0;
+    room_de_low = 0;
+    room_edges = 0;
+    room_level_max = 0;
+  end
+
+  always @(posedge vclk)
+    if (room_watch_on) begin
+      int level;
+      room_edges++;
+      if (vid_valid && vid_de && room_de_low) begin
+        room_line_edges.push_back(room_edges);
+        room_line_ns.push_back(now_ns());
+      end
+      if (vid_valid)
+        room_de_low = !vid_de;
+      level = expected_video.size() - sink_video_line.size();
+      if (model_in_line && !model_emitted)
+        level += 16 + (model_pixel_count * model_bpp + 15) / 16;
+      if (level > room_level_max)
+        room_level_max = level;
+    end
+
+  // A reset input edge on a PHY clock or vclk edge would leave the order to
+  // the simulator, so the edges are moved off them in 7 ps steps.
+  function automatic bit room_on_clock_edge(longint edge_ps);
+    return (edge_ps - 11) % 75 == 0 || (edge_ps - 47) % 75 == 0 || (edge_ps - 200) % (2 * vclk_half_ps) == 0;
+  endfunction
+
+  // Stops the link and leaves two lines of old pixels unread in the FIFO.
+  // The top bit of each component puts a one in every character of their
+  // pixel stream, so old data in a hole cannot pass for zero padding.
+  task automatic room_fill(input string what, input int width);
+    int n;
+    int lines_before;
+    int received_before;
+    logic [31:0] value;
+    sink_stop_expected = 1;
+    axi_write(REG_CTRL, CTRL_OFF);
+    expect_controller(STATE_IDLE, -1, 3000.0);
+
+    n = 0;
+    for (int line = 0; line < 2; line++) begin
+      for (int c = 0; c < 8; c++)
+        video_file[n++] = {4'b0000, 36'h0};
+      for (int c = 0; c < width; c++)
+        video_file[n++] = {4'b0001, random_pixel() | 36'h800_800_800};
+    end
+    for (int c = 0; c < 8; c++)
+      video_file[n++] = {4'b0000, 36'h0};
+    lines_before = model_lines_emitted;
+    received_before = lines_received;
+    video_file_length = n;
+    video_file_index = 0;
+    video_file_gap_max = 0;
+    video_file_gap = 0;
+    video_file_mode = 1;
+    video_on = 1;
+    while (video_file_index < video_file_length)
+      wait_ns(50.0);
+    video_on = 0;
+    video_file_mode = 0;
+    wait_ns(300.0);
+
+    // held in the FIFO, whole
+    if (model_lines_emitted != lines_before + 2)
+      fail($sformatf("%s: the model took %0d old lines, expected 2", what, model_lines_emitted - lines_before));
+    if (lines_received != received_before)
+      fail($sformatf("%s: %0d old lines left the stopped link", what, lines_received - received_before));
+    axi_read(REG_VIDEO_COUNT, value);
+    if (value != 32'h0)
+      fail($sformatf("%s: VIDEO_COUNT %08h after the old lines, expected 0", what, value));
+    expect_register(REG_IRQ_STATUS, 32'h0000_0008, 32'h0, {what, ": no VIDEO_DROP from the old lines"});
+  endtask
+
+  // Plays the train from the rise of the reset input: vid_valid low for the
+  // first lead_cycles vclk edges, then one valid cycle every vclk cycle.
+  // With old_data the link is stopped and holds old lines at the reset, and
+  // it is started again after the release.
+  task automatic room_case(input string what, input bit by_lclk, input int width, input int lead_cycles,
+                           input bit old_data);
+    int lines;
+    int adjusted;
+    int errors_before;
+    int lines_before;
+    longint low_ps;
+    longint fall_ps;
+    real release_ns;
+    real framed_ns;
+    logic [31:0] value;
+    errors_before = error_count;
+    lines = train_runs.size();
+    set_video(width, 1);
+    axi_write(REG_VIDEO_COUNT, 32'h0);
+    axi_write(REG_IRQ_STATUS, 32'h1F);
+    model_lines_adjusted = 0;
+    model_pixels_dropped = 0;
+    if (old_data)
+      room_fill(what, width);
+    adjusted = train_build(width);
+    lines_before = model_lines_emitted;
+    captured_video.delete();
+    capture_streams = 1;
+
+    // reset
+    low_ps = by_lclk ? 40000 : 50000;
+    @(posedge vclk);
+    fall_ps = now_ps() + 300;
+    while (room_on_clock_edge(fall_ps) || room_on_clock_edge(fall_ps + low_ps))
+      fall_ps += 7;
+    #((fall_ps - now_ps()) * 1ps);
+    scoreboard_flush();
+    // The flush takes the old lines, which must never reach the link.
+    if (old_data)
+      while (expected_lines.size() > 0) begin
+        pop_expected_line();
+        lines_flushed++;
+      end
+    if (by_lclk) begin
+      sink_abort_expected = 1;
+      sink_expect_start = START_SRL;
+      lclk_rst_n = 1'b0;
+    end else begin
+      sink_flush_expected = 1;
+      vclk_rst_n = 1'b0;
+    end
+    #(low_ps * 1ps);
+    lclk_rst_n = 1'b1;
+    vclk_rst_n = 1'b1;
+    release_ns = now_ns();
+
+    // The driver has already set vid_valid low for the first edge.
+    room_edges = 0;
+    room_line_edges.delete();
+    room_line_ns.delete();
+    room_level_max = 0;
+    room_de_low = 0;
+    room_watch_on = 1;
+    video_file_index = 0;
+    video_file_gap_max = 0;
+    video_file_gap = lead_cycles - 1;
+    video_file_mode = 1;
+    video_on = 1;
+
+    // the link trains again while lines wait
+    framed_ns = 0.0;
+    if (by_lclk || old_data) begin
+      if (by_lclk)
+        wait_restart_done(3000.0);
+      if (old_data)
+        axi_write(REG_CTRL, CTRL_ON);
+      expect_controller(STATE_TRAIN, 0, 3000.0);
+      train_pass(16'h0000, START_SRL);
+      framed_ns = now_ns() - release_ns;
+    end
+
+    while (video_file_index < video_file_length)
+      wait_ns(50.0);
+    video_on = 0;
+    video_file_mode = 0;
+    if (model_lines_emitted != lines_before + lines)
+      fail($sformatf("%s: the model took %0d lines, expected %0d", what, model_lines_emitted - lines_before, lines));
+    drain(4000.0);
+    wait_ns(300.0);
+    capture_streams = 0;
+    room_watch_on = 0;
+
+    train_line_check(what, width, bits_per_pixel(1), 1);
+    train_count_check(what, adjusted, value);
+    if (room_line_edges.size() >= 2)
+      note($sformatf("%s at PACK_WIDTH %0d: line 1 starts at vclk edge %0d after the release (%0.1f ns), up to %0d characters taken and not yet on the link%s, VIDEO_COUNT %08h (LINES_ADJUSTED %0d)",
+                     what, BENCH_PACK_WIDTH, room_line_edges[1], room_line_ns[1] - release_ns, room_level_max,
+                     (by_lclk || old_data) ? $sformatf(", framed %0.1f ns after the release", framed_ns) : "", value,
+                     value[31:16]));
+    if (error_count > errors_before)
+      fail($sformatf("%s: %0d errors above", what, error_count - errors_before));
+    else
+      note($sformatf("%s at PACK_WIDTH %0d: %0d lines, %0d characters", what, BENCH_PACK_WIDTH, lines,
+                     captured_video.size()));
+  endtask
+
+  // Three lines of 1920 at 30 bpp (3616 characters each, 10848 in all) pass
+  // the 8112 characters that the FIFO accepts at every PACK_WIDTH, so the
+  // link must read during the last line. After the vclk reset the lines wait
+  // for the SRL, which comes within one super block (1.53 us at 4x12), and
+  // by then the FIFO holds at most about 7000 characters. After the lclk
+  // reset the link is framed again about 210 ns after the release. The
+  // trains at 64 and 256 keep room even if the link read nothing: 32 lines
+  // of 144 characters (4608) and 14 lines of 496 (6944).
+  //
+  // The last six cases stop the link first and leave two old lines (7232
+  // characters) unread, so at most 960 characters of the 8192 are cleared at
+  // the reset. The hole behind the DE run of 10 is 3568 characters, so part
+  // of it lies over old data wherever the pointers stood. The link starts
+  // again after the release and must read before the third line passes
+  // 8112 characters, about 2 us after the release.
+  //
+  // Owed zero words may be written during blanking, so a hole stays over
+  // old data only where the next line follows its short run at once. The
+  // holes of the three DE runs of 1 reach the row of the third header. The
+  // third hole and the next header need 679 words, and the 2400 blank
+  // cycles before that header give the link about 2 us to read the 172
+  // words beyond the 507 accepted at every PACK_WIDTH. A whole line before
+  // two DE runs of 1 moves their holes on to the last rows, and the 400
+  // blank cycles after it let the link read that line before the fourth
+  // header needs the same 679 words.
+  //
+  // Sets the runs and blanking of train number index and returns its
+  // H_ACTIVE. Trains 3 to 5 run over old lines.
+  function automatic int room_train(int index, output string name, output int lead_cycles);
+    train_runs.delete();
+    train_blanks.delete();
+    lead_cycles = 1;
+    case (index)
+      // a DE run of 10 owing 223 zero words, then two whole lines
+      0, 3: begin
+        name = "DE run of 10 before two lines of 1920";
+        lead_cycles = 10;
+        train_runs = '{10, 1920, 1920};
+        train_blanks = '{8, 8, 8};
+        return 1920;
+      end
+
+      // thirty runs of 1 to 3 at H_ACTIVE 64, 1 or 2 vclk cycles apart
+      1: begin
+        name = "thirty DE runs of 1 to 3 before two lines of 64";
+        for (int i = 0; i < 30; i++) begin
+          train_runs.push_back(1 + i % 3);
+          train_blanks.push_back((i == 0) ? 4 : 1 + (i / 3) % 2);
+        end
+        for (int i = 0; i < 2; i++) begin
+          train_runs.push_back(64);
+          train_blanks.push_back(8);
+        end
+        return 64;
+      end
+
+      // twelve runs of 1 to 3 at H_ACTIVE 256, each owing 28 or more of 30 pixel words
+      2: begin
+        name = "twelve DE runs of 1 to 3 before two lines of 256";
+        for (int i = 0; i < 12; i++) begin
+          train_runs.push_back(1 + i % 3);
+          train_blanks.push_back((i == 0) ? 4 : 1 + (i / 3) % 2);
+        end
+        for (int i = 0; i < 2; i++) begin
+          train_runs.push_back(256);
+          train_blanks.push_back(8);
+        end
+        return 256;
+      end
+
+      // holes over old data in the rows that train 3 writes
+      4: begin
+        name = "three DE runs of 1 before two lines of 1920";
+        lead_cycles = 10;
+        train_runs = '{1, 1, 1, 1920, 1920};
+        train_blanks = '{8, 1, 1, 2400, 8};
+        return 1920;
+      end
+      default: begin
+        name = "two DE runs of 1 between lines of 1920";
+        lead_cycles = 10;
+        train_runs = '{1920, 1, 1, 1920, 1920};
+        train_blanks = '{8, 400, 1, 1, 8};
+        return 1920;
+      end
+    endcase
+  endfunction
+
+  // One call of room_case, because the simulator copies a task into every caller.
+  task automatic reset_room_cases();
+    string name;
+    int width;
+    int lead_cycles;
+    for (int index = 0; index < 12; index++) begin
+      width = room_train(index / 2, name, lead_cycles);
+      room_case({name, (index % 2) ? " after an lclk reset" : " after a vclk reset", (index >= 6) ? " over old lines" : ""},
+                index % 2, width, lead_cycles, index >= 6);
+    end
+  endtask
+
+  task automatic test_reset_room();
+    watchdog_ns = now_ns() + 150000.0;
+    power_up();
+    start_link(START_SRL);
+    reset_room_cases();
+  endtask
+
   // COMBINED RUN
   // Clears what a run leaves behind when the next one in the same simulation
   // starts with its own power-up reset.
@@ -1864,4 +2193,9 @@
     errors_before = error_count;
     test_rate_reset();
     rule_verdict("rate_reset", errors_before);
+
+    fresh_start(150000.0);
+    errors_before = error_count;
+    test_reset_room();
+    rule_verdict("reset_room", errors_before);
   endtask
diff -ruN base/tb/frl_tx_tb.sv src/tb/frl_tx_tb.sv
--- a/tb/frl_tx_tb.sv	2026-12-25 12:25:53.421220342 +0000
+++ b/tb/frl_tx_tb.sv	2026-12-25 12:28:39.218214164 +0000
@@ -375,6 +375,15 @@
 
   initial begin
     #(1ps);
+    if (test_name == "reset_room") begin
+      test_known = 1;
+      test_reset_room();
+      end_run();
+    end
+  end
+
+  initial begin
+    #(1ps);
     if (test_name == "rules") begin
       test_known = 1;
       test_rules();
