diff -ruN base/tb/frl_tb_faults.svh src/tb/frl_tb_faults.svh
--- a/tb/frl_tb_faults.svh	2026-12-25 05:51:11.591859899 +0000
+++ b/tb/frl_tb_faults.svh	2026-12-25 08:24:31.548096323 +0000
@@ -300,7 +300,7 @@
 
   task automatic test_pack_width();
     int errors_before;
-    watchdog_ns = now_ns() + 30000.0;
+    watchdog_ns = now_ns() + 60000.0;
     power_up();
     start_link(START_SRL);
     errors_before = error_count;
@@ -323,6 +323,9 @@
     pack_lines(100, 2, 2);
     pack_lines(1024, 1, 2);
     expect_register(REG_VIDEO_COUNT, 32'hFFFF_FFFF, 32'h0, "no pixel dropped or line adjusted");
+
+    // short DE runs in a row
+    short_line_trains();
     note($sformatf("PACK_WIDTH %0d: %0d lines sent, %0d received, %0d errors", BENCH_PACK_WIDTH, lines_expected,
                    lines_received, error_count - errors_before));
   endtask
@@ -829,6 +832,8 @@
   endtask
 
   // LCLK RESET WITH A WORD IN THE LANES
+  // A pattern and FFE word cut by an lclk reset at 4x10, and a reset alone in
+  // TRAIN at 4x10. A rate word cut by the reset is swept in rule rate_reset.
   // Checks a trace that spans an lclk reset. The word cut by the reset must
   // never show, the outputs are 0 from the first edge of the reset, and
   // phy_rate moves once, from the rate before to 4x12.
@@ -904,51 +909,6 @@
     expect_register(REG_LANES, 32'h00FF_FFFF, 32'h0, {what, ": patterns and FFE levels after the restart"});
   endtask
 
-  // A step from 4x12: PARK moves lclk to lclk_lo and takes the rate as soon
-  // as the switch reports lclk_lo, so the rate word reaches the lane
-  // registers a few ns after STATUS first shows ON_LO and leaves them 15 ns
-  // later. The reset is asserted offset_ns after that read. The PHY keeps
-  // phy_ready high through a change to 4x10, so a word that is already out
-  // when the reset comes leaves no relock behind; such a trial is only noted.
-  int rate_trials_late;
-
-  task automatic reset_word_rate(input real offset_ns);
-    string what;
-    logic [31:0] value;
-    real start;
-    int moved;
-    what = $sformatf("lclk reset %0.1f ns after STATUS showed ON_LO in the step from 4x12", offset_ns);
-    scdc_send(16'h3333);
-    wait_ns(200.0);
-    phy_ignore_next = 1;
-    sink_expect_start = START_SR;
-    scdc_send(16'h000F);
-    wait (phy_lane0 == {2'b00, CODE_GAP});
-    trace_start();
-    start = now_ns();
-    value = 32'h0;
-    while (!value[7] && now_ns() - start < 2000.0)
-      axi_read(REG_STATUS, value);
-    if (!value[7] || phy_rate != 3'd0) begin
-      fail($sformatf("%s: STATUS %08h, phy_rate %0d, 2 us after the step", what, value, phy_rate));
-      return;
-    end
-    wait_ns(offset_ns);
-    note($sformatf("%s: asserted at %0.3f ns", what, now_ns()));
-    pulse_lclk_reset();
-    trace_on = 0;
-    moved = -1;
-    for (int i = 0; i < trace.size() && moved < 0; i++)
-      if (trace[i].rate == 3'd1 && trace[i].enable != 4'h0)
-        moved = i;
-    if (moved >= 0) begin
-      note($sformatf("%s: the rate word was out before the reset, at %s", what, trace_text(moved)));
-      rate_trials_late++;
-    end else
-      reset_trace_check(what, 3'd0, 0);
-    phy_ignore_next = 0;
-  endtask
-
   task automatic test_reset_word();
     watchdog_ns = now_ns() + 40000.0;
     power_up();
@@ -967,13 +927,6 @@
     pulse_lclk_reset();
     trace_on = 0;
     reset_trace_check("lclk reset in TRAIN at 4x10", 3'd1, 1);
-
-    // the rate word of a step cut at offsets that cover its lane registers
-    rate_trials_late = 0;
-    for (int i = 0; i <= 13; i++)
-      reset_word_rate(2.0 * real'(i));
-    if (rate_trials_late > 7)
-      fail($sformatf("%0d of 14 resets came after the rate word was out", rate_trials_late));
   endtask
 
   // LONG FLUSH
@@ -1329,6 +1282,484 @@
       short_run_group(run_groups[g][0], run_groups[g][1]);
   endtask
 
+  // SHORT DE RUNS IN A ROW
+  // A train of DE runs at one H_ACTIVE, each after its own blanking, with
+  // one valid cycle every vclk cycle. Every run must reach the link as one
+  // line, a short run padded with zero pixels, whatever the runs before it
+  // still owe. train_runs[i] follows train_blanks[i] valid cycles with DE low.
+  int train_runs [$];
+  int train_blanks [$];
+
+  task automatic short_train(input string what, input int width, input int format);
+    int n;
+    int bpp;
+    int words;
+    int lines;
+    int adjusted;
+    int position;
+    int errors_before;
+    int lines_before;
+    logic [15:0] first_number;
+    logic [31:0] value;
+    errors_before = error_count;
+    bpp = bits_per_pixel(format);
+    words = (width * bpp + 255) / 256;
+    lines = train_runs.size();
+    set_video(width, format);
+    wait_ns(100.0);
+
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
+
+    lines_before = model_lines_emitted;
+    captured_video.delete();
+    capture_streams = 1;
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
+    if (model_lines_emitted != lines_before + lines)
+      fail($sformatf("%s: the model took %0d lines, expected %0d", what, model_lines_emitted - lines_before, lines));
+    drain(4000.0);
+    wait_ns(300.0);
+    capture_streams = 0;
+
+    // line format, read from the link alone
+    if (captured_video.size() != lines * (16 + 16 * words))
+      fail($sformatf("%s: %0d video characters on the link, expected %0d for %0d lines of %0d pixel words", what,
+                     captured_video.size(), lines * (16 + 16 * words), lines, words));
+
+    // A missing line shifts every line after it, so only the first bad line is reported.
+    position = 0;
+    first_number = (captured_video.size() >= 16) ? captured_video[3] : 16'h0;
+    for (int line = 0; line < lines && position + 16 + 16 * words <= captured_video.size(); line++) begin
+      string fault;
+      fault = "";
+      if (captured_video[position][12:0] != 13'(width))
+        fault = $sformatf("H_ACTIVE %0d, expected %0d", captured_video[position][12:0], width);
+      else if (line > 0 && captured_video[position + 1] != 16'(train_blanks[line]))
+        fault = $sformatf("blanking %0d, expected %0d", captured_video[position + 1], train_blanks[line]);
+      else if (captured_video[position + 3] != first_number + 16'(line))
+        fault = $sformatf("line number %0d, expected %0d", captured_video[position + 3], first_number + 16'(line));
+      else
+        for (int b = train_runs[line] * bpp; b < words * 256 && fault == ""; b++)
+          if (captured_video[position + 16 + b / 16][b % 16] != 1'b0)
+            fault = $sformatf("a nonzero bit %0d past its last pixel", b);
+      if (fault != "") begin
+        fail($sformatf("%s: line %0d on the link (DE run of %0d) has %s", what, line, train_runs[line], fault));
+        break;
+      end
+      position += 16 + 16 * words;
+    end
+
+    axi_read(REG_VIDEO_COUNT, value);
+    if (value[15:0] != 16'h0)
+      fail($sformatf("%s: PIXELS_DROPPED %0d, expected 0", what, value[15:0]));
+    if (value[31:16] != 16'(adjusted))
+      fail($sformatf("%s: LINES_ADJUSTED %0d, expected %0d", what, value[31:16], adjusted));
+    expect_register(REG_IRQ_STATUS, 32'h0000_0008, 32'h0, {what, ": no VIDEO_DROP"});
+    axi_write(REG_VIDEO_COUNT, 32'h0);
+    axi_write(REG_IRQ_STATUS, 32'h1F);
+    model_lines_adjusted = 0;
+    model_pixels_dropped = 0;
+    if (error_count > errors_before)
+      fail($sformatf("%s: %0d errors above", what, error_count - errors_before));
+    else
+      note($sformatf("%s at PACK_WIDTH %0d: %0d lines, %0d characters", what, BENCH_PACK_WIDTH, lines,
+                     captured_video.size()));
+  endtask
+
+  // The FIFO accepts writes up to 8112 characters at PACK_WIDTH 192 and 8128
+  // at 128 and 256. Each train below writes fewer characters than that in
+  // all, zero words included, so it keeps room even if the link read nothing:
+  // 4 lines of 1936 (7744), 12 lines of 496 (5952) and 34 lines of 144 (4896).
+  task automatic short_line_trains();
+    // two runs of 100, then two whole lines of 1024 at 30 bpp
+    train_runs = '{100, 100, 1024, 1024};
+    train_blanks = '{8, 8, 8, 8};
+    short_train("two DE runs of 100 before two lines of 1024", 1024, 1);
+
+    // ten runs of 10 at H_ACTIVE 256, 18 vclk cycles apart, each owing 28 of 30 pixel words
+    train_runs.delete();
+    train_blanks.delete();
+    for (int i = 0; i < 10; i++) begin
+      train_runs.push_back(10);
+      train_blanks.push_back(8);
+    end
+    for (int i = 0; i < 2; i++) begin
+      train_runs.push_back(256);
+      train_blanks.push_back(8);
+    end
+    short_train("ten DE runs of 10 before two lines of 256", 256, 1);
+
+    // thirty runs of 1 to 3 at H_ACTIVE 64, 2 to 5 vclk cycles apart, each owing 7 of 8 pixel words
+    train_runs.delete();
+    train_blanks.delete();
+    for (int i = 0; i < 30; i++) begin
+      train_runs.push_back(1 + i % 3);
+      train_blanks.push_back((i == 0) ? 8 : 1 + (i / 3) % 2);
+    end
+    for (int i = 0; i < 4; i++) begin
+      train_runs.push_back(64);
+      train_blanks.push_back(8);
+    end
+    short_train("thirty DE runs of 1 to 3 before four lines of 64", 64, 1);
+  endtask
+
+  task automatic test_short_lines();
+    watchdog_ns = now_ns() + 40000.0;
+    power_up();
+    start_link(START_SRL);
+    short_line_trains();
+  endtask
+
+  // LCLK RESET BEFORE A RATE CHANGE
+  // A 0xF word in TRAIN steps the rate, and lclk_rst_n falls while that
+  // rate word is on its way to phy_rate. The word must reach no PHY output:
+  // phy_rate keeps the old rate until the restart loads 4x12 on an lclk_lo
+  // edge, and the lanes and their enables are 0 from the first lclk edge of
+  // the reset. From 4x12 the old rate is 4x12 already, so phy_rate must not
+  // move at all. The cut_* watchers record from the status word on.
+  bit cut_watch_on;
+  longint cut_reset_ps;
+  longint cut_hi_first_ps;     // first lclk_hi and lclk_lo rises after the reset falls
+  longint cut_lo_first_ps;
+  longint cut_zero_ps;         // lanes and enables first all 0 in the reset
+  logic [2:0] cut_rates [$];
+  longint cut_rate_ps [$];
+  bit cut_rate_on_lo [$];
+
+  initial begin
+    cut_watch_on = 0;
+    cut_reset_ps = 0;
+    cut_hi_first_ps = -1;
+    cut_lo_first_ps = -1;
+    cut_zero_ps = -1;
+  end
+
+  always @(posedge lclk_hi)
+    if (cut_watch_on && !lclk_rst_n && cut_hi_first_ps < 0 && !hi_rise_relock)
+      cut_hi_first_ps = now_ps();
+
+  always @(posedge lclk_lo)
+    if (cut_watch_on && !lclk_rst_n && cut_lo_first_ps < 0 && !lo_rise_relock)
+      cut_lo_first_ps = now_ps();
+
+  always @(phy_rate)
+    if (cut_watch_on) begin
+      cut_rates.push_back(phy_rate);
+      cut_rate_ps.push_back(now_ps());
+      cut_rate_on_lo.push_back($realtime == lo_rise_time && !lo_rise_relock);
+    end
+
+  always @(phy_lane0 or phy_lane1 or phy_lane2 or phy_lane3 or phy_lane_en)
+    if (cut_watch_on && !lclk_rst_n && cut_zero_ps < 0 && phy_lane_en == 4'h0
+        && {phy_lane0, phy_lane1, phy_lane2, phy_lane3} == '0)
+      cut_zero_ps = now_ps();
+
+  // PARK puts lclk on the source that the next rate does not use, and the
+  // rate change is launched by that source.
+  function automatic bit park_on_hi(int rate);
+    return !rate_on_hi(rate + 1);
+  endfunction
+
+  function automatic bit park_moves(int rate);
+    return rate_on_hi(rate) != park_on_hi(rate);
+  endfunction
+
+  function automatic void cut_watch_start();
+    cut_rates.delete();
+    cut_rate_ps.delete();
+    cut_rate_on_lo.delete();
+    cut_hi_first_ps = -1;
+    cut_lo_first_ps = -1;
+    cut_zero_ps = -1;
+    cut_watch_on = 1;
+  endfunction
+
+  // Sends a status word at an aclk edge that comes hi_from_ps to hi_to_ps
+  // after an lclk_hi rise and, unless lo_to_ps is 0, also lo_from_ps to
+  // lo_to_ps after an lclk_lo rise. The word then crosses to lclk at the
+  // same phase in every trial, so the edge at which its rate reaches
+  // phy_rate repeats. Both phases repeat only every 2250 aclk cycles, and
+  // for some offsets between the two PHY clocks never together, so found is
+  // 0 when no edge in that span fits.
+  task automatic aligned_word(input logic [15:0] word, input int hi_from_ps, input int hi_to_ps, input int lo_from_ps,
+                              input int lo_to_ps, output bit found, output longint sent_ps);
+    longint first_ps;
+    longint edge_ps;
+    int wait_edges;
+    @(posedge aclk);
+    #(300ps);
+    first_ps = now_ps() - 300 + 4 * vclk_half_ps;
+    wait_edges = -1;
+    for (int j = 0; j < 2250 && wait_edges < 0; j++) begin
+      edge_ps = first_ps + longint'(j) * 4 * vclk_half_ps;
+      if ((edge_ps - longint'(hi_rise_time / 1ps)) % (2 * hi_half_ps) >= hi_from_ps
+          && (edge_ps - longint'(hi_rise_time / 1ps)) % (2 * hi_half_ps) < hi_to_ps
+          && (lo_to_ps == 0 || ((edge_ps - longint'(lo_rise_time / 1ps)) % (2 * lo_half_ps) >= lo_from_ps
+                                && (edge_ps - longint'(lo_rise_time / 1ps)) % (2 * lo_half_ps) < lo_to_ps)))
+        wait_edges = j;
+    end
+    found = wait_edges >= 0 && !hi_relock && !lo_relock;
+    sent_ps = -1;
+    if (!found)
+      return;
+    repeat (wait_edges)
+      @(posedge aclk);
+    if (wait_edges > 0)
+      #(300ps);
+    scdc_status = word;
+    scdc_valid = 1'b1;
+    @(posedge aclk);
+    sent_ps = now_ps();
+    #(300ps);
+    scdc_valid = 1'b0;
+    if (sent_ps != first_ps + longint'(wait_edges) * 4 * vclk_half_ps)
+      fail($sformatf("status word sampled at %0d ps, expected at %0d ps", sent_ps,
+                     first_ps + longint'(wait_edges) * 4 * vclk_half_ps));
+  endtask
+
+  // Sends the aligned 0xF word from TRAIN at the rate. An lclk reset draws
+  // new offsets between the PHY clocks when no aclk edge fits, which at 3x6
+  // happens for about 60% of them. A restart at 4x12 leaves phy_rate and
+  // both clocks alone, so there the link first steps to 4x10 and the restart
+  // relocks lclk_hi.
+  task automatic cut_word(input int rate, output longint sent_ps);
+    bit found;
+
+    // A word that comes soon after the restart's entry to TRAIN can start its
+    // step a cycle later, away from the baseline.
+    wait_ns(300.0);
+    for (int tries = 0; tries < 50; tries++) begin
+      // From 4x12 the lclk_hi phase of the word also decides which lclk_lo
+      // edge takes the rate. It changes over near 0.3 and 1.15 ns after an
+      // lclk_hi rise, so the word keeps 300 ps clear of both.
+      if (rate == 0)
+        aligned_word(16'h000F, 600, 800, 1000, 1100, found, sent_ps);
+      else
+        aligned_word(16'h000F, 1000, 1100, 1000, park_moves(rate) ? 1200 : 0, found, sent_ps);
+      if (found)
+        return;
+      if (rate == 0)
+        step_in_train(0, 16'h000F);
+      pulse_lclk_reset();
+      cut_reach_rate(rate);
+    end
+    fail($sformatf("no aclk edge aligned with lclk_hi and lclk_lo in 50 restarts at %s", rate_name(rate)));
+  endtask
+
+  // From TRAIN at 4x12, steps down to the rate with 0xF words.
+  task automatic cut_reach_rate(input int rate);
+    for (int r = 0; r < rate; r++)
+      step_in_train(r, 16'h000F);
+  endtask
+
+  // The step from the rate without a reset: the time from the status word's
+  // edge to the phy_rate change. The link then restarts from 4x12.
+  task automatic cut_baseline(input int rate, output longint change_ps);
+    longint sent_ps;
+    real start;
+    change_ps = -1;
+    cut_word(rate, sent_ps);
+    cut_watch_start();
+    start = now_ns();
+    while (cut_rates.size() == 0 && now_ns() - start < 2000.0)
+      wait_ns(5.0);
+    cut_watch_on = 0;
+    if (cut_rates.size() == 0 || cut_rates[0] != 3'(rate + 1)) begin
+      fail($sformatf("step from %s without a reset: phy_rate %0d 2 us after the status word", rate_name(rate),
+                     phy_rate));
+      return;
+    end
+    change_ps = cut_rate_ps[0] - sent_ps;
+    expect_controller(STATE_TRAIN, rate + 1, 5000.0);
+    pulse_lclk_reset();
+    cut_reach_rate(rate);
+  endtask
+
+  // One trial: the status word, then lclk_rst_n low for 40 ns from
+  // offset_ps after the edge at which phy_rate moved in the baseline. The
+  // PHY keeps phy_ready high through a change to the cut rate, so a trial
+  // whose word is out before the reset leaves no relock of the clock that
+  // the reset moves lclk onto. Such a trial is returned as late.
+  task automatic cut_trial(input int rate, input longint change_ps, input longint offset_ps, output bit late,
+                           output longint late_change_ps);
+    string what;
+    longint sent_ps;
+    longint reset_ps;
+    int changes;
+    logic [2:0] rate_at_reset;
+    logic [71:0] lanes_at_reset;
+    what = $sformatf("lclk reset %0.2f ns from the phy_rate change of the step from %s", real'(offset_ps) / 1000.0,
+                     rate_name(rate));
+    late = 0;
+    late_change_ps = 0;
+    cut_word(rate, sent_ps);
+    if (sent_ps < 0) begin
+      pulse_lclk_reset();
+      return;
+    end
+    phy_ignore_next = 1;
+    changes = phy_rate_changes;
+    cut_watch_start();
+
+    // keep the fall off every clock edge, so the first edge of the reset is
+    // never a tie
+    reset_ps = sent_ps + change_ps + offset_ps;
+    while ((reset_ps - 11) % 75 == 0 || (reset_ps - 47) % 75 == 0 || (reset_ps - 200) % (2 * vclk_half_ps) == 0)
+      reset_ps += 7;
+    #((reset_ps - now_ps()) * 1ps);
+    rate_at_reset = phy_rate;
+    lanes_at_reset = {phy_lane0, phy_lane1, phy_lane2, phy_lane3};
+    scoreboard_flush();
+    sink_abort_expected = 1;
+    sink_expect_start = START_SRL;
+    lclk_rst_n = 1'b0;
+    cut_reset_ps = now_ps();
+
+    // with the rate word cut, the restart's change to 4x12 relocks as usual
+    wait_ns(5.0);
+    if (phy_rate_changes == changes)
+      phy_ignore_next = 0;
+    wait_ns(35.0);
+    lclk_rst_n = 1'b1;
+    wait_restart_done(3000.0);
+    expect_controller(STATE_TRAIN, 0, 3000.0);
+    cut_watch_on = 0;
+    phy_ignore_next = 0;
+
+    if (lanes_at_reset == '0)
+      fail($sformatf("%s: lanes already 0 when the reset fell", what));
+    // In a step from 4x12 or 3x6 the reset can fall before or after PARK
+    // moves lclk, so the first rise of either source is taken there.
+    if (cut_zero_ps < 0)
+      fail($sformatf("%s: lanes and enables never all 0 in the reset", what));
+    else if (cut_zero_ps != (park_on_hi(rate) ? cut_hi_first_ps : cut_lo_first_ps)
+             && (!park_moves(rate) || cut_zero_ps != (park_on_hi(rate) ? cut_lo_first_ps : cut_hi_first_ps)))
+      fail($sformatf("%s: lanes and enables 0 only %0.3f ns after the reset fell, first lclk_hi rise %0.3f ns, first lclk_lo rise %0.3f ns",
+                     what, real'(cut_zero_ps - cut_reset_ps) / 1000.0, real'(cut_hi_first_ps - cut_reset_ps) / 1000.0,
+                     real'(cut_lo_first_ps - cut_reset_ps) / 1000.0));
+
+    // a word out before the reset stays until the restart loads 4x12
+    if (rate_at_reset == 3'(rate + 1)) begin
+      late = 1;
+      late_change_ps = (cut_rate_ps.size() > 0) ? cut_rate_ps[0] - sent_ps : -1;
+      if (cut_rates.size() != 2 || cut_rates[1] != 3'd0)
+        fail($sformatf("%s: the rate word was out before the reset, then phy_rate moved %0d times, expected once to 4x12",
+                       what, cut_rates.size() - 1));
+      else if (!cut_rate_on_lo[1])
+        fail($sformatf("%s: the rate word was out before the reset, then phy_rate moved to 4x12 %0.3f ns after the reset fell, not on an lclk_lo edge",
+                       what, real'(cut_rate_ps[1] - cut_reset_ps) / 1000.0));
+      return;
+    end
+    if (rate_at_reset != 3'(rate)) begin
+      fail($sformatf("%s: phy_rate %0d when the reset fell", what, rate_at_reset));
+      return;
+    end
+    foreach (cut_rates[i])
+      if (cut_rates[i] == 3'(rate + 1)) begin
+        fail($sformatf("%s: phy_rate showed the cut rate %s %0.3f ns after the reset fell and held it %0.3f ns", what,
+                       rate_name(rate + 1), real'(cut_rate_ps[i] - cut_reset_ps) / 1000.0,
+                       (i + 1 < cut_rates.size()) ? real'(cut_rate_ps[i + 1] - cut_rate_ps[i]) / 1000.0 : -1.0));
+        return;
+      end
+    if (rate == 0) begin
+      if (cut_rates.size() != 0)
+        fail($sformatf("%s: phy_rate moved %0d times, to %0d first, expected to stay at 4x12", what, cut_rates.size(),
+                       cut_rates[0]));
+    end else if (cut_rates.size() != 1 || cut_rates[0] != 3'd0)
+      fail($sformatf("%s: phy_rate moved %0d times, to %0d first, expected once from %s to 4x12", what,
+                     cut_rates.size(), (cut_rates.size() > 0) ? cut_rates[0] : 3'(rate), rate_name(rate)));
+    else if (!cut_rate_on_lo[0])
+      fail($sformatf("%s: phy_rate moved to 4x12 %0.3f ns after the reset fell, not on an lclk_lo edge", what,
+                     real'(cut_rate_ps[0] - cut_reset_ps) / 1000.0));
+  endtask
+
+  // Sweeps the reset in 0.25 ns steps from five lclk periods before the
+  // baseline's phy_rate change to one and a half after it. The lclk period
+  // is that of the source PARK puts lclk on.
+  task automatic cut_sweep(input int rate);
+    longint change_ps;
+    longint period_ps;
+    longint late_change_ps;
+    longint drift_ps;
+    int early;
+    int late;
+    int trials;
+    int failed;
+    int errors_before;
+    bit is_late;
+    cut_reach_rate(rate);
+    cut_baseline(rate, change_ps);
+    if (change_ps < 0)
+      return;
+    period_ps = park_on_hi(rate) ? 2 * hi_half_ps : 2 * lo_half_ps;
+    early = 0;
+    late = 0;
+    trials = 0;
+    failed = 0;
+    drift_ps = 0;
+    for (longint offset_ps = -5 * period_ps; offset_ps <= 3 * period_ps / 2; offset_ps += 250) begin
+      errors_before = error_count;
+      cut_trial(rate, change_ps, offset_ps, is_late, late_change_ps);
+      trials++;
+      if (error_count > errors_before)
+        failed++;
+      if (is_late) begin
+        late++;
+        if (late_change_ps - change_ps > drift_ps || change_ps - late_change_ps > drift_ps)
+          drift_ps = (late_change_ps > change_ps) ? late_change_ps - change_ps : change_ps - late_change_ps;
+      end else
+        early++;
+      cut_reach_rate(rate);
+    end
+    note($sformatf("step from %s: phy_rate moved %0.3f ns after the status word without a reset; %0d resets from %0.2f to %0.2f ns around that edge (%s period %0.2f ns), %0d before the word was out, %0d after, late edges within %0.3f ns of the baseline, %0d trials failed",
+                   rate_name(rate), real'(change_ps) / 1000.0, trials, -5.0 * real'(period_ps) / 1000.0,
+                   1.5 * real'(period_ps) / 1000.0, park_on_hi(rate) ? "lclk_hi" : "lclk_lo", real'(period_ps) / 1000.0,
+                   early, late, real'(drift_ps) / 1000.0, failed));
+    if (early == 0 || late == 0)
+      fail($sformatf("step from %s: %0d trials before the rate word was out and %0d after, the sweep needs both",
+                     rate_name(rate), early, late));
+    if (drift_ps > 100)
+      fail($sformatf("step from %s: phy_rate moved up to %0.3f ns away from the baseline edge, so the sweep is not aligned",
+                     rate_name(rate), real'(drift_ps) / 1000.0));
+  endtask
+
+  task automatic test_rate_reset();
+    watchdog_ns = now_ns() + 1200000.0;
+    power_up();
+    axi_write(REG_CTRL, CTRL_ON);
+    expect_controller(STATE_TRAIN, 0, 3000.0);
+
+    // 4x8 to 4x6: PARK keeps lclk on lclk_hi
+    cut_sweep(2);
+    pulse_lclk_reset();
+
+    // 3x6 to 3x3: PARK moves lclk to lclk_hi
+    cut_sweep(4);
+    pulse_lclk_reset();
+
+    // 4x12 to 4x10: PARK moves lclk to lclk_lo
+    cut_sweep(0);
+  endtask
+
   // COMBINED RUN
   // Clears what a run leaves behind when the next one in the same simulation
   // starts with its own power-up reset.
@@ -1423,4 +1854,14 @@
     errors_before = error_count;
     test_short_runs();
     rule_verdict("short_runs", errors_before);
+
+    fresh_start(40000.0);
+    errors_before = error_count;
+    test_short_lines();
+    rule_verdict("short_lines", errors_before);
+
+    fresh_start(1200000.0);
+    errors_before = error_count;
+    test_rate_reset();
+    rule_verdict("rate_reset", errors_before);
   endtask
diff -ruN base/tb/frl_tx_tb.sv src/tb/frl_tx_tb.sv
--- a/tb/frl_tx_tb.sv	2026-12-25 05:51:11.592183655 +0000
+++ b/tb/frl_tx_tb.sv	2026-12-25 05:58:00.788106209 +0000
@@ -357,6 +357,24 @@
 
   initial begin
     #(1ps);
+    if (test_name == "short_lines") begin
+      test_known = 1;
+      test_short_lines();
+      end_run();
+    end
+  end
+
+  initial begin
+    #(1ps);
+    if (test_name == "rate_reset") begin
+      test_known = 1;
+      test_rate_reset();
+      end_run();
+    end
+  end
+
+  initial begin
+    #(1ps);
     if (test_name == "rules") begin
       test_known = 1;
       test_rules();
