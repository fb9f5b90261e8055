diff --git a/design.json b/design.json
index f631283..a6fdce0 100644
--- a/design.json
+++ b/design.json
@@ -86,9 +86,9 @@
       "+test=islands",
       "+test=overflow",
       "+test=formats +cases=video24_width16,video30_width37,video36_width100,video_short_run,video_long_run,island_normal,island_short,island_long",
-      "+test=lanes3",
-      "+test=down",
-      "+test=axi_lowest_rate"
+      "+test=lanes3_down",
+      "+test=axi_lowest_rate",
+      "+test=rules"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/frl_tb_faults.svh b/tb/frl_tb_faults.svh
new file mode 100644
index 0000000..42482b3
--- /dev/null
+++ b/tb/frl_tb_faults.svh
@@ -0,0 +1,712 @@
+  // RULE RUNS
+  // Written from doc/interface.rst: the PHY port table, "Training patterns",
+  // "Link training and rate fallback", "Video", "Video stream", "Island
+  // packets", "Framing" and the reset table of "Clocks and resets".
+
+  // LANE WATCH
+  // Samples the lanes at the same points as the sink, once per lclk cycle.
+  // With lane_watch_on every lane that is enabled must send GAP and every
+  // lane that is off must drive 0, from the first edge of either. With
+  // step_watch_on the lanes must leave their pattern for GAP before
+  // phy_rate moves, and send nothing but GAP from then on.
+  bit lane_watch_on;
+  bit step_watch_on;
+  int lane_bad_edges [4];
+  logic [17:0] lane_bad_first [4];
+  bit lane_bad_enabled [4];
+  logic [2:0] lane_bad_rate [4];
+  logic [3:0] watch_mask_previous;
+  logic [2:0] watch_rate_previous;
+  int watch_edges_since_change [4];
+  bit step_gap_seen;
+  bit step_rate_moved;
+  int step_pattern_edges_after_gap;
+  int step_pattern_edges_after_rate;
+  logic [17:0] step_pattern_at_rate;
+  int lane_watch_samples;
+
+  initial begin
+    lane_watch_on = 0;
+    step_watch_on = 0;
+    watch_mask_previous = 4'h0;
+    watch_rate_previous = 3'd0;
+    for (int k = 0; k < 4; k++) begin
+      lane_bad_edges[k] = 0;
+      lane_bad_first[k] = 18'h0;
+      lane_bad_enabled[k] = 0;
+      lane_bad_rate[k] = 3'd0;
+      watch_edges_since_change[k] = 0;
+    end
+    step_gap_seen = 0;
+    step_rate_moved = 0;
+    step_pattern_edges_after_gap = 0;
+    step_pattern_edges_after_rate = 0;
+    step_pattern_at_rate = 18'h0;
+    lane_watch_samples = 0;
+  end
+
+  always @(negedge lclk_hi or negedge lclk_lo)
+    if (sample_on_lo ? ($realtime == lo_edge_time && !lclk_lo && !lo_edge_relock)
+                     : ($realtime == hi_edge_time && !lclk_hi && !hi_edge_relock))
+      lane_watch_sample();
+
+  function automatic void lane_watch_end_run(int k);
+    if (lane_bad_edges[k] > 0)
+      fail($sformatf("lane %0d drove %05h for %0d lclk edges from the edge at which phy_lane_en[%0d] went %b (phy_rate %s), expected %05h",
+                     k, lane_bad_first[k], lane_bad_edges[k], k, lane_bad_enabled[k], rate_name(lane_bad_rate[k]),
+                     lane_bad_enabled[k] ? {2'b00, CODE_GAP} : 18'h0));
+    lane_bad_edges[k] = 0;
+  endfunction
+
+  function automatic void lane_watch_sample();
+    logic [3:0] mask;
+    logic [17:0] c;
+    logic [17:0] expected;
+    bit all_gap;
+    bit rate_moved;
+    if (!phy_checks_on)
+      return;
+    mask = phy_lane_en;
+    rate_moved = phy_rate != watch_rate_previous;
+    lane_watch_samples++;
+
+    for (int k = 0; k < 4; k++) begin
+      if (mask[k] != watch_mask_previous[k])
+        watch_edges_since_change[k] = 0;
+      else if (watch_edges_since_change[k] < 100000)
+        watch_edges_since_change[k]++;
+    end
+
+    if (lane_watch_on) begin
+      for (int k = 0; k < 4; k++) begin
+        c = lane_character(k);
+        expected = mask[k] ? {2'b00, CODE_GAP} : 18'h0;
+        if (c != expected) begin
+          if (lane_bad_edges[k] == 0) begin
+            lane_bad_first[k] = c;
+            lane_bad_enabled[k] = mask[k];
+            lane_bad_rate[k] = phy_rate;
+            if (watch_edges_since_change[k] != 0)
+              fail($sformatf("lane %0d drives %05h %0d edges after phy_lane_en[%0d] went %b (phy_rate %s), expected %05h",
+                             k, c, watch_edges_since_change[k], k, mask[k], rate_name(phy_rate), expected));
+          end
+          lane_bad_edges[k]++;
+        end else
+          lane_watch_end_run(k);
+      end
+    end
+
+    if (step_watch_on) begin
+      all_gap = 1;
+      for (int k = 0; k < 4; k++)
+        if (mask[k] && lane_character(k) != {2'b00, CODE_GAP})
+          all_gap = 0;
+      if (rate_moved && !step_rate_moved) begin
+        step_rate_moved = 1;
+        if (!all_gap) begin
+          step_pattern_at_rate = phy_lane0;
+          fail($sformatf("phy_rate moved to %s at an edge where the lanes send %05h %05h %05h %05h, not GAP",
+                         rate_name(phy_rate), phy_lane0, phy_lane1, phy_lane2, phy_lane3));
+        end
+        if (!step_gap_seen)
+          fail($sformatf("phy_rate moved to %s before any edge at which every enabled lane sent GAP", rate_name(phy_rate)));
+      end
+      if (all_gap && mask != 4'h0)
+        step_gap_seen = 1;
+      else if (!all_gap && step_rate_moved)
+        step_pattern_edges_after_rate++;
+      else if (!all_gap && step_gap_seen)
+        step_pattern_edges_after_gap++;
+    end
+
+    watch_mask_previous = mask;
+    watch_rate_previous = phy_rate;
+  endfunction
+
+  function automatic void lane_watch_stop();
+    for (int k = 0; k < 4; k++)
+      lane_watch_end_run(k);
+    lane_watch_on = 0;
+  endfunction
+
+  // LANE ENABLE
+  // CTRL 0x51 and 0x50 at 4x12, then the four steps to 3x6 in TRAIN and a
+  // clear at 3x6. No status word but the steps is sent, so every enabled
+  // lane must send GAP from the edge that enables it.
+  task automatic test_lane_enable();
+    watchdog_ns = now_ns() + 30000.0;
+    power_up();
+    watch_mask_previous = phy_lane_en;
+    watch_rate_previous = phy_rate;
+    lane_watch_on = 1;
+
+    axi_write(REG_CTRL, CTRL_ON);
+    expect_controller(STATE_TRAIN, 0, 3000.0);
+    wait_ns(200.0);
+    axi_write(REG_CTRL, CTRL_OFF);
+    expect_controller(STATE_IDLE, 0, 3000.0);
+    for (int i = 0; i < 40 && phy_lane_en != 4'h0; i++)
+      wait_ns(50.0);
+    wait_ns(100.0);
+    if (phy_lane_en != 4'h0)
+      fail($sformatf("phy_lane_en %b 2 us after LINK_EN was cleared", phy_lane_en));
+
+    axi_write(REG_CTRL, CTRL_ON);
+    expect_controller(STATE_TRAIN, 0, 3000.0);
+    for (int rate = 0; rate < 4; rate++)
+      step_in_train(rate, 16'h000F);
+    wait_ns(200.0);
+    if (phy_lane_en != 4'h7 || phy_rate != 3'd4)
+      fail($sformatf("phy_lane_en %b and phy_rate %0d in TRAIN at 3x6", phy_lane_en, phy_rate));
+    axi_write(REG_CTRL, CTRL_OFF);
+    expect_controller(STATE_IDLE, 4, 3000.0);
+    for (int i = 0; i < 40 && phy_lane_en != 4'h0; i++)
+      wait_ns(50.0);
+    wait_ns(100.0);
+    lane_watch_stop();
+    note($sformatf("lane enable: %0d lclk edges sampled", lane_watch_samples));
+  endtask
+
+  // STEP GAP
+  // LTP3 on every lane in TRAIN at 4x12, then a 0xF. From the step on the
+  // lanes must send GAP, at the latest at the edge where phy_rate moves.
+  task automatic test_step_gap();
+    watchdog_ns = now_ns() + 30000.0;
+    power_up();
+    axi_write(REG_CTRL, CTRL_ON);
+    expect_controller(STATE_TRAIN, 0, 3000.0);
+    reset_patterns();
+    request_patterns(16'h3333, 4);
+    pattern_check_on = 0;
+    wait_ns(300.0);
+
+    watch_rate_previous = phy_rate;
+    step_gap_seen = 0;
+    step_rate_moved = 0;
+    step_pattern_edges_after_gap = 0;
+    step_pattern_edges_after_rate = 0;
+    step_watch_on = 1;
+    sink_expect_start = START_SR;
+    scdc_send(16'h000F);
+    expect_controller(STATE_TRAIN, 1, 5000.0);
+    wait_ns(100.0);
+    step_watch_on = 0;
+    if (!step_rate_moved)
+      fail("phy_rate did not move in the step from 4x12");
+    if (step_pattern_edges_after_rate > 0)
+      fail($sformatf("%0d lclk edges with a lane not on GAP after phy_rate moved", step_pattern_edges_after_rate));
+    if (step_pattern_edges_after_gap > 0)
+      fail($sformatf("%0d lclk edges with a lane back off GAP in the step before phy_rate moved",
+                     step_pattern_edges_after_gap));
+    expect_register(REG_LANES, 32'h0000_FFFF, 32'h0, "patterns cleared by the step");
+  endtask
+
+  // SHORT BLANKING
+  // VIDEO 1024 pixels at 30 bpp at 4x12 with one valid cycle a vclk cycle:
+  // a DE run of 740 pixels (padded), a blanking of a few valid cycles, then
+  // two whole lines. The line after the short blanking must be kept.
+  int blank_trials [5];
+
+  task automatic short_blank_trial(input int blank);
+    int n;
+    int errors_before;
+    int lines_before;
+    logic [31:0] value;
+    errors_before = error_count;
+    n = 0;
+    for (int i = 0; i < 40; i++)
+      video_file[n++] = {4'b0000, 36'h0};
+    for (int i = 0; i < 740; i++)
+      video_file[n++] = {4'b0001, random_pixel()};
+    for (int i = 0; i < blank; i++)
+      video_file[n++] = {4'b0000, 36'h0};
+    for (int line = 0; line < 2; line++) begin
+      for (int i = 0; i < 1024; i++)
+        video_file[n++] = {4'b0001, random_pixel()};
+      for (int i = 0; i < 40; i++)
+        video_file[n++] = {4'b0000, 36'h0};
+    end
+    lines_before = model_lines_emitted;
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
+    if (model_lines_emitted != lines_before + 3)
+      fail($sformatf("blanking of %0d: the model took %0d lines, expected 3", blank, model_lines_emitted - lines_before));
+    drain(4000.0);
+    axi_read(REG_VIDEO_COUNT, value);
+    if (value[15:0] != 16'h0)
+      fail($sformatf("blanking of %0d: PIXELS_DROPPED %0d after a padded DE run, expected 0", blank, value[15:0]));
+    if (value[31:16] != 16'h1)
+      fail($sformatf("blanking of %0d: LINES_ADJUSTED %0d, expected 1 for the DE run of 740", blank, value[31:16]));
+    expect_register(REG_IRQ_STATUS, 32'h0000_0008, 32'h0, $sformatf("blanking of %0d: no VIDEO_DROP", blank));
+    axi_write(REG_VIDEO_COUNT, 32'h0);
+    axi_write(REG_IRQ_STATUS, 32'h1F);
+    model_lines_adjusted = 0;
+    model_pixels_dropped = 0;
+    if (error_count > errors_before)
+      fail($sformatf("blanking of %0d valid cycles between a DE run of 740 pixels and one of 1024: %0d errors above",
+                     blank, error_count - errors_before));
+    else
+      note($sformatf("blanking of %0d valid cycles: every line kept", blank));
+  endtask
+
+  task automatic test_short_blank();
+    watchdog_ns = now_ns() + 40000.0;
+    power_up();
+    set_video(1024, 1);
+    start_link(START_SRL);
+    blank_trials[0] = 1;
+    blank_trials[1] = 4;
+    blank_trials[2] = 8;
+    blank_trials[3] = 16;
+    blank_trials[4] = 30;
+    foreach (blank_trials[i])
+      short_blank_trial(blank_trials[i]);
+  endtask
+
+  // PACK WIDTH
+  // Lines at 24, 30 and 36 bpp, checked by the sink against the line format
+  // of the specification, which does not depend on PACK_WIDTH.
+  task automatic pack_lines(input int width, input int format, input int count);
+    int lines_before;
+    set_video(width, format);
+    lines_before = model_lines_emitted;
+    video_width = width;
+    video_blank = 40;
+    video_every = 1;
+    video_cycle = 0;
+    video_lines_left = count;
+    video_on = 1;
+    wait_lines_emitted(lines_before + count, 5000.0);
+    wait_ns(200.0);
+    video_on = 0;
+    drain(3000.0);
+  endtask
+
+  function automatic string first_characters(ref logic [15:0] stream [$], input int count);
+    string text;
+    text = "";
+    for (int i = 0; i < count && i < stream.size(); i++)
+      text = {text, $sformatf("%04h ", stream[i])};
+    return text;
+  endfunction
+
+  task automatic test_pack_width();
+    int errors_before;
+    watchdog_ns = now_ns() + 30000.0;
+    power_up();
+    start_link(START_SRL);
+    errors_before = error_count;
+
+    // three lines of 20 pixels at 24 bpp: a header word and two pixel words each
+    captured_video.delete();
+    capture_streams = 1;
+    pack_lines(20, 0, 3);
+    capture_streams = 0;
+    if (captured_video.size() != 3 * 48)
+      fail($sformatf("PACK_WIDTH %0d: %0d video characters for three lines of 20 pixels at 24 bpp, expected 144",
+                     BENCH_PACK_WIDTH, captured_video.size()));
+    for (int i = 4; i < 16 && i < captured_video.size(); i++)
+      if (captured_video[i] != 16'h0) begin
+        fail($sformatf("PACK_WIDTH %0d: header character %0d of the first line is %04h, expected 0 (line starts %s)",
+                       BENCH_PACK_WIDTH, i, captured_video[i], first_characters(captured_video, 24)));
+        break;
+      end
+    pack_lines(37, 1, 3);
+    pack_lines(100, 2, 2);
+    pack_lines(1024, 1, 2);
+    expect_register(REG_VIDEO_COUNT, 32'hFFFF_FFFF, 32'h0, "no pixel dropped or line adjusted");
+    note($sformatf("PACK_WIDTH %0d: %0d lines sent, %0d received, %0d errors", BENCH_PACK_WIDTH, lines_expected,
+                   lines_received, error_count - errors_before));
+  endtask
+
+  // SRL AFTER A VCLK RESET
+  // vclk_rst_n low for 20 ns, ending a few slots before or after a super
+  // block start. The first SRL after the reset restarts the streams, and the
+  // next line must follow it as soon as it is in the FIFO.
+  int srl_offsets [6];
+
+  task automatic reset_srl_trial(input int slots_before_start);
+    int srl_before;
+    int lines_before;
+    int srl_after;
+    real release_ns;
+    real srl_ns;
+    real second_ns;
+    real line_ns;
+    real start;
+    wait (sink_state == SINK_FRAMED && superblock_position == 1021 - slots_before_start);
+    #(700ps);
+    srl_before = sink_srl_count;
+    srl_ns = -1.0;
+    scoreboard_flush();
+    sink_flush_expected = 1;
+    vclk_rst_n = 1'b0;
+    repeat (20) begin
+      wait_ns(1.0);
+      if (srl_ns < 0.0 && sink_srl_count != srl_before)
+        srl_ns = now_ns();
+    end
+    vclk_rst_n = 1'b1;
+    release_ns = now_ns();
+
+    // the source gives the packer the blanking cycle it waits for
+    @(posedge vclk);
+    #(200ps);
+    video_jump_to_line_start = 1;
+
+    start = now_ns();
+    while (srl_ns < 0.0 && now_ns() - start < 2500.0) begin
+      if (sink_srl_count != srl_before)
+        srl_ns = now_ns();
+      else
+        wait_ns(1.0);
+    end
+    if (srl_ns < 0.0) begin
+      fail($sformatf("vclk reset %0d slots before a super block start: no SRL within 2.5 us", slots_before_start));
+      return;
+    end
+    srl_after = srl_before + 1;
+    lines_before = lines_received;
+    second_ns = -1.0;
+    while (lines_received == lines_before && now_ns() - srl_ns < 2500.0) begin
+      wait_ns(1.0);
+      if (second_ns < 0.0 && sink_srl_count > srl_after)
+        second_ns = now_ns();
+    end
+    line_ns = now_ns();
+    if (sink_srl_count > srl_after)
+      fail($sformatf("vclk reset %0d slots before a super block start: a second SRL %0.1f ns after the first, before any line",
+                     slots_before_start, second_ns - srl_ns));
+    if (lines_received == lines_before)
+      fail($sformatf("vclk reset %0d slots before a super block start: no line within 2.5 us of the SRL",
+                     slots_before_start));
+    else if (line_ns - srl_ns > 600.0)
+      fail($sformatf("vclk reset %0d slots before a super block start: the first line ended %0.1f ns after the SRL (released at %0.1f ns, SRL at %0.1f ns)",
+                     slots_before_start, line_ns - srl_ns, release_ns, srl_ns));
+    note($sformatf("vclk reset %0d slots before a super block start: SRL %0.1f ns after release, the next line %0.1f ns after the SRL",
+                   slots_before_start, srl_ns - release_ns, line_ns - srl_ns));
+  endtask
+
+  task automatic test_reset_srl();
+    int changes;
+    watchdog_ns = now_ns() + 40000.0;
+    power_up();
+    start_link(START_SRL);
+    set_video(64, 1);
+    video_width = 64;
+    video_blank = 40;
+    video_every = 1;
+    video_cycle = 0;
+    video_lines_left = -1;
+    video_on = 1;
+    wait_lines_emitted(model_lines_emitted + 4, 3000.0);
+    changes = phy_rate_changes;
+    srl_offsets[0] = 4;
+    srl_offsets[1] = 8;
+    srl_offsets[2] = 12;
+    srl_offsets[3] = 16;
+    srl_offsets[4] = 20;
+    srl_offsets[5] = 24;
+    foreach (srl_offsets[i])
+      reset_srl_trial(srl_offsets[i]);
+    video_lines_left = 0;
+    wait_ns(300.0);
+    drain(3000.0);
+    if (phy_rate_changes != changes)
+      fail($sformatf("phy_rate moved %0d times across the vclk resets", phy_rate_changes - changes));
+  endtask
+
+  // RESTART DURING A RELOCK
+  // A step 4x8 to 4x6 relocks lclk_lo, which the PHY holds. LINK_EN is
+  // cleared and set with LOWEST_RATE 2 meanwhile, so the restart from 4x12
+  // must wait for the relock before lclk is parked on lclk_lo.
+  task automatic test_restart_relock();
+    logic [31:0] value;
+    int reads_relocking;
+    int reads_on_lo;
+    int reads_on_neither;
+    real start;
+    watchdog_ns = now_ns() + 30000.0;
+    power_up();
+    axi_write(REG_CTRL, CTRL_ON);
+    expect_controller(STATE_TRAIN, 0, 3000.0);
+    step_in_train(0, 16'h000F);
+    step_in_train(1, 16'h000F);
+
+    phy_hold_low = 1;
+    sink_expect_start = START_SR;
+    scdc_send(16'h000F);
+    start = now_ns();
+    while (!(phy_rate == 3'd3 && !phy_ready) && now_ns() - start < 2000.0)
+      wait_ns(2.0);
+    if (!(phy_rate == 3'd3 && !phy_ready))
+      fail($sformatf("no relock for 4x6 within 2 us of the step from 4x8: phy_rate %0d, phy_ready %b", phy_rate,
+                     phy_ready));
+    axi_write(REG_CTRL, CTRL_OFF);
+    axi_write(REG_CTRL, 32'h20);
+    axi_write(REG_CTRL, 32'h21);
+
+    // the relock goes on for 1.5 us
+    reads_relocking = 0;
+    reads_on_lo = 0;
+    reads_on_neither = 0;
+    start = now_ns();
+    while (now_ns() - start < 1500.0) begin
+      axi_read(REG_STATUS, value);
+      if (axi_relock_at_accept) begin
+        reads_relocking++;
+        if (value[7]) begin
+          if (reads_on_lo == 0)
+            fail($sformatf("STATUS %08h: ON_LO set while the PHY relocks lclk_lo for %s", value,
+                           rate_name(axi_relock_rate_at_accept)));
+          reads_on_lo++;
+        end
+        if (!value[6] && !value[7]) begin
+          if (reads_on_neither == 0)
+            fail($sformatf("STATUS %08h: lclk from neither source while the PHY relocks lclk_lo", value));
+          reads_on_neither++;
+        end
+      end
+    end
+    if (reads_relocking == 0)
+      fail("no STATUS read taken while the PHY relocked lclk_lo");
+    if (reads_on_lo > 0 || reads_on_neither > 0)
+      fail($sformatf("%0d of %0d STATUS reads during the relock show ON_LO, %0d show neither source", reads_on_lo,
+                     reads_relocking, reads_on_neither));
+    phy_hold_low = 0;
+    wait_phy_ready(500.0);
+    expect_controller(STATE_TRAIN, 0, 5000.0);
+    expect_register(REG_STATUS, 32'h0000_00FF, 32'h0000_0050, "TRAINING at 4x12 on lclk_hi after the restart");
+    note($sformatf("restart during a relock: %0d STATUS reads taken during the relock", reads_relocking));
+  endtask
+
+  // RESET EDGES
+  // A handshake output is registered, so it may move only at an edge of its
+  // own clock, also when a reset is asserted between two edges.
+  realtime vclk_rise_time;
+  realtime aclk_rise_time;
+  bit edge_watch_on;
+  int edge_watch_faults;
+
+  initial begin
+    vclk_rise_time = -1.0;
+    aclk_rise_time = -1.0;
+    edge_watch_on = 0;
+    edge_watch_faults = 0;
+  end
+
+  always @(posedge vclk)
+    vclk_rise_time = $realtime;
+
+  always @(posedge aclk)
+    aclk_rise_time = $realtime;
+
+  always @(isl_ready)
+    if (edge_watch_on && $realtime != vclk_rise_time) begin
+      edge_watch_faults++;
+      fail($sformatf("isl_ready went %b %0.3f ns after a vclk edge (vclk_rst_n %b, lclk_rst_n %b)", isl_ready,
+                     now_ns() - vclk_rise_time / 1ns, vclk_rst_n, lclk_rst_n));
+    end
+
+  always @(s_axi_awready or s_axi_wready or s_axi_arready or s_axi_bvalid or s_axi_rvalid or irq)
+    if (edge_watch_on && $realtime != aclk_rise_time) begin
+      edge_watch_faults++;
+      fail($sformatf("AXI outputs moved %0.3f ns after an aclk edge (aclk_rst_n %b): awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
+                     now_ns() - aclk_rise_time / 1ns, aclk_rst_n, s_axi_awready, s_axi_wready, s_axi_arready,
+                     s_axi_bvalid, s_axi_rvalid, irq));
+    end
+
+  // Holds the packet's beats back up to the one given, then asserts
+  // lclk_rst_n 300 ps after the vclk edge at which the driver put that beat
+  // on the port with isl_ready high, so the fabric takes it at the next edge.
+  task automatic cut_packet_by_lclk_reset(input int beat, input string what);
+    int taken;
+    int model_before;
+    int stored;
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    axi_write(REG_ISLAND_COUNT, 32'h0);
+    axi_read(REG_ISLAND_COUNT, count_before);
+    model_before = model_packets;
+    model_malformed = 0;
+    island_queue.delete();
+    taken = island_beats_accepted;
+    island_beats_allowed = beat;
+    island_push_packet(4, 4);
+    wait (island_beats_accepted == taken + beat);
+    @(posedge vclk);
+    #(300ps);
+    island_beats_allowed = -1;
+    do begin
+      @(posedge vclk);
+      #(300ps);
+    end while (!(isl_valid && island_ready_cycle));
+    scoreboard_flush();
+    sink_abort_expected = 1;
+    sink_expect_start = START_SRL;
+    lclk_rst_n = 1'b0;
+    @(posedge vclk);
+    #(100ps);
+    // The fabric took the beat at this edge, so the rest of the packet up to
+    // its last beat must be discarded; a taken last beat ends the packet.
+    island_discarding = (beat != 3);
+    island_beats_in = 0;
+    wait_ns(40.0);
+    lclk_rst_n = 1'b1;
+    island_push_packet(4, 4);
+    wait_restart_done(3000.0);
+    expect_controller(STATE_TRAIN, 0, 3000.0);
+    train_pass(16'h0000, START_SRL);
+    drain(2000.0);
+    if (island_queue.size() != 0)
+      fail($sformatf("%s: %0d beats still offered after the drain", what, island_queue.size()));
+    // A last beat taken at the assertion edge completes its packet, which is
+    // stored and counted before the flush takes it (PACKETS counts packets
+    // stored); the bench's model drops that beat, so it is added here.
+    stored = model_packets - model_before + (beat == 3 ? 1 : 0);
+    axi_read(REG_ISLAND_COUNT, count_after);
+    if (count_after[15:0] - count_before[15:0] != 16'(stored) || count_after[31:16] != 16'h0)
+      fail($sformatf("%s: ISLAND_COUNT %08h after %08h, expected %0d packets more and none malformed", what,
+                     count_after, count_before, stored));
+  endtask
+
+  task automatic test_reset_edges();
+    watchdog_ns = now_ns() + 30000.0;
+    power_up();
+    axi_write(REG_IRQ_ENABLE, 32'h1F);
+    axi_write(REG_CTRL, CTRL_ON);
+    expect_controller(STATE_TRAIN, 0, 3000.0);
+    train_pass(16'h0000, START_SRL);
+    edge_watch_on = 1;
+
+    // packets through the running link, outputs moving at their edges
+    island_send(3);
+    drain(2000.0);
+
+    // lclk reset while the first beat, then the last beat, is offered
+    cut_packet_by_lclk_reset(0, "lclk reset asserted while the first beat was taken");
+    cut_packet_by_lclk_reset(3, "lclk reset asserted while the last beat was taken");
+
+    // vclk reset between two vclk edges while beats are offered
+    island_gap_max = 0;
+    island_send(2);
+    do begin
+      @(posedge vclk);
+      #(500ps);
+    end while (!(isl_valid && island_ready_cycle));
+    scoreboard_flush();
+    sink_flush_expected = 1;
+    vclk_rst_n = 1'b0;
+    wait_ns(20.0);
+    #(100ps);
+    vclk_rst_n = 1'b1;
+    island_queue.delete();
+    wait_ns(200.0);
+
+    // aclk reset between two aclk edges with a read and a write response
+    // held, and irq high
+    if (!irq)
+      fail("irq low with LINK_UP set and enabled before the aclk reset");
+    aclk_step();
+    s_axi_araddr = REG_ID;
+    s_axi_arvalid = 1'b1;
+    s_axi_rready = 1'b0;
+    s_axi_awaddr = REG_IRQ_ENABLE;
+    s_axi_wdata = 32'h1F;
+    s_axi_wstrb = 4'hF;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    s_axi_bready = 1'b0;
+    aclk_step();
+    s_axi_arvalid = 1'b0;
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    repeat (2)
+      aclk_step();
+    if (!s_axi_rvalid || !s_axi_bvalid)
+      fail($sformatf("responses not held before the aclk reset: rvalid %b bvalid %b", s_axi_rvalid, s_axi_bvalid));
+    sink_stop_expected = 1;
+    @(posedge aclk);
+    #(700ps);
+    aclk_rst_n = 1'b0;
+    repeat (4)
+      @(posedge aclk);
+    #(700ps);
+    aclk_rst_n = 1'b1;
+    s_axi_rready = 1'b1;
+    s_axi_bready = 1'b1;
+    repeat (6)
+      aclk_step();
+    edge_watch_on = 0;
+    if (edge_watch_faults == 0)
+      note("every handshake output moved only at an edge of its clock");
+    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the aclk reset");
+  endtask
+
+  // COMBINED RUN
+  // Clears what a run leaves behind when the next one in the same simulation
+  // starts with its own power-up reset.
+  task automatic fresh_start(input real limit_ns);
+    watchdog_ns = now_ns() + limit_ns;
+    scoreboard_flush();
+    sink_abort_expected = 1;
+    sink_stop_expected = 0;
+    video_on = 0;
+    video_file_mode = 0;
+    island_queue.delete();
+    island_beats_allowed = -1;
+    island_gap_max = 0;
+    pattern_check_on = 0;
+    phy_hold_low = 0;
+    phy_ignore_next = 0;
+    lane_watch_on = 0;
+    step_watch_on = 0;
+    edge_watch_on = 0;
+  endtask
+
+  // One verdict line for each run of a combined run.
+  function automatic void rule_verdict(string name, int errors_before);
+    int errors;
+    errors = error_count - errors_before;
+    $display("RULE %s: %s", name, (errors == 0) ? "PASS" : $sformatf("FAIL %0d errors", errors));
+  endfunction
+
+  task automatic test_rules();
+    int errors_before;
+    errors_before = error_count;
+    test_lane_enable();
+    rule_verdict("lane_enable", errors_before);
+
+    fresh_start(30000.0);
+    errors_before = error_count;
+    test_step_gap();
+    rule_verdict("step_gap", errors_before);
+
+    fresh_start(40000.0);
+    errors_before = error_count;
+    test_short_blank();
+    rule_verdict("short_blank", errors_before);
+
+    fresh_start(40000.0);
+    errors_before = error_count;
+    test_reset_srl();
+    rule_verdict("reset_srl", errors_before);
+
+    fresh_start(30000.0);
+    errors_before = error_count;
+    test_restart_relock();
+    rule_verdict("restart_relock", errors_before);
+
+    fresh_start(30000.0);
+    errors_before = error_count;
+    test_reset_edges();
+    rule_verdict("reset_edges", errors_before);
+  endtask
diff --git a/tb/frl_tb_ports.svh b/tb/frl_tb_ports.svh
new file mode 100644
index 0000000..b2eb989
--- /dev/null
+++ b/tb/frl_tb_ports.svh
@@ -0,0 +1,50 @@
+  // PORTS
+  logic        vclk;
+  logic        aclk;
+  logic        vclk_rst_n;
+  logic        aclk_rst_n;
+  logic        lclk_hi;
+  logic        lclk_lo;
+  logic        lclk_rst_n;
+  logic [35:0] vid_data;
+  logic        vid_valid;
+  logic        vid_de;
+  logic        vid_hsync;
+  logic        vid_vsync;
+  logic [63:0] isl_data;
+  logic        isl_valid;
+  logic        isl_last;
+  wire         isl_ready;
+  logic [7:0]  s_axi_awaddr;
+  logic        s_axi_awvalid;
+  wire         s_axi_awready;
+  logic [31:0] s_axi_wdata;
+  logic [3:0]  s_axi_wstrb;
+  logic        s_axi_wvalid;
+  wire         s_axi_wready;
+  wire  [1:0]  s_axi_bresp;
+  wire         s_axi_bvalid;
+  logic        s_axi_bready;
+  logic [7:0]  s_axi_araddr;
+  logic        s_axi_arvalid;
+  wire         s_axi_arready;
+  wire  [31:0] s_axi_rdata;
+  wire  [1:0]  s_axi_rresp;
+  wire         s_axi_rvalid;
+  logic        s_axi_rready;
+  logic [15:0] scdc_status;
+  logic        scdc_valid;
+  wire         irq;
+  logic        scan_clk;
+  logic        scan_en;
+  logic        test_mode;
+  logic [7:0]  scan_in;
+  wire  [7:0]  scan_out;
+  wire  [17:0] phy_lane0;
+  wire  [17:0] phy_lane1;
+  wire  [17:0] phy_lane2;
+  wire  [17:0] phy_lane3;
+  wire  [3:0]  phy_lane_en;
+  wire  [7:0]  phy_ffe;
+  wire  [2:0]  phy_rate;
+  logic        phy_ready;
diff --git a/tb/frl_tb_rest.svh b/tb/frl_tb_rest.svh
new file mode 100644
index 0000000..23e6066
--- /dev/null
+++ b/tb/frl_tb_rest.svh
@@ -0,0 +1,39 @@
+  // INPUTS AT REST
+  // The resets fall 10 ps after the start, so the synchronizers' asynchronous
+  // clears see an edge whatever state the simulator started them in.
+  initial begin
+    vclk_rst_n = 1'b1;
+    aclk_rst_n = 1'b1;
+    lclk_rst_n = 1'b1;
+    #(10ps);
+    vclk_rst_n = 1'b0;
+    aclk_rst_n = 1'b0;
+    lclk_rst_n = 1'b0;
+  end
+
+  initial begin
+    vid_data = 36'h0;
+    vid_valid = 1'b0;
+    vid_de = 1'b0;
+    vid_hsync = 1'b0;
+    vid_vsync = 1'b0;
+    isl_data = 64'h0;
+    isl_valid = 1'b0;
+    isl_last = 1'b0;
+    s_axi_awaddr = 8'h0;
+    s_axi_awvalid = 1'b0;
+    s_axi_wdata = 32'h0;
+    s_axi_wstrb = 4'h0;
+    s_axi_wvalid = 1'b0;
+    s_axi_bready = 1'b0;
+    s_axi_araddr = 8'h0;
+    s_axi_arvalid = 1'b0;
+    s_axi_rready = 1'b0;
+    scdc_status = 16'h0;
+    scdc_valid = 1'b0;
+    scan_en = 1'b0;
+    test_mode = 1'b0;
+    scan_in = 8'h0;
+    error_count = 0;
+    note_count = 0;
+  end
diff --git a/tb/frl_tb_tests.svh b/tb/frl_tb_tests.svh
index 8876c61..d7dbda7 100644
--- a/tb/frl_tb_tests.svh
+++ b/tb/frl_tb_tests.svh
@@ -1537,7 +1537,7 @@
   task automatic test_down();
     longint stops_before;
     int lines_before;
-    watchdog_ns = 50000.0;
+    watchdog_ns = now_ns() + 50000.0;
     power_up();
     axi_write(REG_IRQ_ENABLE, 32'h01);
     axi_write(REG_CTRL, CTRL_ON);
diff --git a/tb/frl_tx_pack_tb.sv b/tb/frl_tx_pack_tb.sv
new file mode 100644
index 0000000..b455227
--- /dev/null
+++ b/tb/frl_tx_pack_tb.sv
@@ -0,0 +1,39 @@
+`ifndef FRL_TB_PACK_WIDTH
+`define FRL_TB_PACK_WIDTH 128
+`endif
+
+module frl_tx_pack_tb;
+
+  `include "frl_tb_ports.svh"
+
+  localparam int BENCH_PACK_WIDTH = `FRL_TB_PACK_WIDTH;
+
+  frl_tx #(.PACK_WIDTH(BENCH_PACK_WIDTH)) dut (.*);
+
+  `include "frl_tb_common.svh"
+  `include "frl_tb_phy.svh"
+  `include "frl_tb_sink.svh"
+  `include "frl_tb_score.svh"
+  `include "frl_tb_drivers.svh"
+  `include "frl_tb_tests.svh"
+  `include "frl_tb_lowest.svh"
+  `include "frl_tb_faults.svh"
+
+  `include "frl_tb_rest.svh"
+
+  // MAIN
+  // Only the pack_width run, whose lines the sink checks against the line
+  // format of the specification, which is the same at every PACK_WIDTH.
+  initial begin
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "pack_width";
+    $display("RUN %s at PACK_WIDTH %0d", test_name, BENCH_PACK_WIDTH);
+    #(1ps);
+    if (test_name == "pack_width")
+      test_pack_width();
+    else
+      fail($sformatf("unknown test %s: this bench runs pack_width only", test_name));
+    end_run();
+  end
+
+endmodule
diff --git a/tb/frl_tx_tb.sv b/tb/frl_tx_tb.sv
index 0acba0a..bf5bdc3 100644
--- a/tb/frl_tx_tb.sv
+++ b/tb/frl_tx_tb.sv
@@ -1,55 +1,8 @@
 module frl_tx_tb;
 
-  // PORTS
-  logic        vclk;
-  logic        aclk;
-  logic        vclk_rst_n;
-  logic        aclk_rst_n;
-  logic        lclk_hi;
-  logic        lclk_lo;
-  logic        lclk_rst_n;
-  logic [35:0] vid_data;
-  logic        vid_valid;
-  logic        vid_de;
-  logic        vid_hsync;
-  logic        vid_vsync;
-  logic [63:0] isl_data;
-  logic        isl_valid;
-  logic        isl_last;
-  wire         isl_ready;
-  logic [7:0]  s_axi_awaddr;
-  logic        s_axi_awvalid;
-  wire         s_axi_awready;
-  logic [31:0] s_axi_wdata;
-  logic [3:0]  s_axi_wstrb;
-  logic        s_axi_wvalid;
-  wire         s_axi_wready;
-  wire  [1:0]  s_axi_bresp;
-  wire         s_axi_bvalid;
-  logic        s_axi_bready;
-  logic [7:0]  s_axi_araddr;
-  logic        s_axi_arvalid;
-  wire         s_axi_arready;
-  wire  [31:0] s_axi_rdata;
-  wire  [1:0]  s_axi_rresp;
-  wire         s_axi_rvalid;
-  logic        s_axi_rready;
-  logic [15:0] scdc_status;
-  logic        scdc_valid;
-  wire         irq;
-  logic        scan_clk;
-  logic        scan_en;
-  logic        test_mode;
-  logic [7:0]  scan_in;
-  wire  [7:0]  scan_out;
-  wire  [17:0] phy_lane0;
-  wire  [17:0] phy_lane1;
-  wire  [17:0] phy_lane2;
-  wire  [17:0] phy_lane3;
-  wire  [3:0]  phy_lane_en;
-  wire  [7:0]  phy_ffe;
-  wire  [2:0]  phy_rate;
-  logic        phy_ready;
+  `include "frl_tb_ports.svh"
+
+  localparam int BENCH_PACK_WIDTH = 256;
 
   frl_tx dut (
     .vclk         (vclk),
@@ -110,46 +63,9 @@ module frl_tx_tb;
   `include "frl_tb_drivers.svh"
   `include "frl_tb_tests.svh"
   `include "frl_tb_lowest.svh"
+  `include "frl_tb_faults.svh"
 
-  // INPUTS AT REST
-  // The resets fall 10 ps after the start, so the synchronizers' asynchronous
-  // clears see an edge whatever state the simulator started them in.
-  initial begin
-    vclk_rst_n = 1'b1;
-    aclk_rst_n = 1'b1;
-    lclk_rst_n = 1'b1;
-    #(10ps);
-    vclk_rst_n = 1'b0;
-    aclk_rst_n = 1'b0;
-    lclk_rst_n = 1'b0;
-  end
-
-  initial begin
-    vid_data = 36'h0;
-    vid_valid = 1'b0;
-    vid_de = 1'b0;
-    vid_hsync = 1'b0;
-    vid_vsync = 1'b0;
-    isl_data = 64'h0;
-    isl_valid = 1'b0;
-    isl_last = 1'b0;
-    s_axi_awaddr = 8'h0;
-    s_axi_awvalid = 1'b0;
-    s_axi_wdata = 32'h0;
-    s_axi_wstrb = 4'h0;
-    s_axi_wvalid = 1'b0;
-    s_axi_bready = 1'b0;
-    s_axi_araddr = 8'h0;
-    s_axi_arvalid = 1'b0;
-    s_axi_rready = 1'b0;
-    scdc_status = 16'h0;
-    scdc_valid = 1'b0;
-    scan_en = 1'b0;
-    test_mode = 1'b0;
-    scan_in = 8'h0;
-    error_count = 0;
-    note_count = 0;
-  end
+  `include "frl_tb_rest.svh"
 
   // MAIN
   // Each run sits in its own process, which keeps every compiled coroutine small.
@@ -296,4 +212,93 @@ module frl_tx_tb;
     end
   end
 
+
+  // lanes3 and down in one run: test_down starts with a full reset of its own.
+  initial begin
+    #(1ps);
+    if (test_name == "lanes3_down") begin
+      test_known = 1;
+      test_lanes3();
+      scoreboard_flush();
+      sink_abort_expected = 1;
+      video_on = 0;
+      island_queue.delete();
+      island_gap_max = 0;
+      test_down();
+      end_run();
+    end
+  end
+
+  initial begin
+    #(1ps);
+    if (test_name == "lane_enable") begin
+      test_known = 1;
+      test_lane_enable();
+      end_run();
+    end
+  end
+
+  initial begin
+    #(1ps);
+    if (test_name == "step_gap") begin
+      test_known = 1;
+      test_step_gap();
+      end_run();
+    end
+  end
+
+  initial begin
+    #(1ps);
+    if (test_name == "short_blank") begin
+      test_known = 1;
+      test_short_blank();
+      end_run();
+    end
+  end
+
+  initial begin
+    #(1ps);
+    if (test_name == "pack_width") begin
+      test_known = 1;
+      test_pack_width();
+      end_run();
+    end
+  end
+
+  initial begin
+    #(1ps);
+    if (test_name == "reset_srl") begin
+      test_known = 1;
+      test_reset_srl();
+      end_run();
+    end
+  end
+
+  initial begin
+    #(1ps);
+    if (test_name == "restart_relock") begin
+      test_known = 1;
+      test_restart_relock();
+      end_run();
+    end
+  end
+
+  initial begin
+    #(1ps);
+    if (test_name == "reset_edges") begin
+      test_known = 1;
+      test_reset_edges();
+      end_run();
+    end
+  end
+
+  initial begin
+    #(1ps);
+    if (test_name == "rules") begin
+      test_known = 1;
+      test_rules();
+      end_run();
+    end
+  end
+
 endmodule
