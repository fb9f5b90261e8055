diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -88,7 +88,7 @@
       "+test=formats +cases=video24_width16,video30_width37,video36_width100,video_short_run,video_long_run,island_normal,island_short,island_long",
       "+test=lanes3",
       "+test=down",
-      "+test=axi"
+      "+test=axi_lowest_rate"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/tb/frl_tb_common.svh b/tb/frl_tb_common.svh
--- a/tb/frl_tb_common.svh
+++ b/tb/frl_tb_common.svh
@@ -18,6 +18,11 @@
 
   localparam logic [31:0] ID_VALUE = 32'h46524C31;
 
+  // CTRL. From release 1.4 CTRL[6:4] is LOWEST_RATE (default 5, 3x3), so the
+  // tests that only switch LINK_EN write the field at its default.
+  localparam logic [31:0] CTRL_OFF = 32'h0000_0050;
+  localparam logic [31:0] CTRL_ON  = 32'h0000_0051;
+
   localparam int IRQ_ISLAND_ERROR = 4;
 
   // CONTROLLER STATES
diff -ruN a/tb/frl_tb_lowest.svh b/tb/frl_tb_lowest.svh
--- a/tb/frl_tb_lowest.svh
+++ b/tb/frl_tb_lowest.svh
@@ -0,0 +1,461 @@
+  // LOWEST RATE (release 1.4, CTRL[6:4])
+  // Written from doc/interface.rst, "Lowest rate" in "Link training and rate
+  // fallback" and the CTRL row of the register table.
+
+  // phy_rate must never pass lr_rate_limit while it is below 6.
+  int lr_rate_limit;
+
+  initial lr_rate_limit = 7;
+
+  always @(phy_rate)
+    if (phy_checks_on && lr_rate_limit < 6 && int'(phy_rate) > lr_rate_limit)
+      fail($sformatf("phy_rate moved to %s, past LOWEST_RATE %s", rate_name(phy_rate), rate_name(lr_rate_limit)));
+
+  function automatic logic [31:0] status_value(int state, bit link_down, int rate);
+    return {20'h0, 3'(state), 3'h0, link_down, 2'b00, 3'(rate)};
+  endfunction
+
+  // Clears IRQ_STATUS in TRAIN at the rate, before the step cause is sent.
+  task automatic lr_clear_irq(input int rate);
+    axi_write(REG_IRQ_STATUS, 32'h1F);
+    expect_register(REG_STATUS, 32'h0000_0E07, status_value(STATE_TRAIN, 0, rate),
+                    $sformatf("still in TRAIN at %s when IRQ_STATUS was cleared", rate_name(rate)));
+    expect_register(REG_IRQ_STATUS, 32'h0000_0003, 32'h0, "IRQ_STATUS clear before the step cause");
+  endtask
+
+  // A 0xF word in TRAIN at a rate below LOWEST_RATE must step to rate + 1.
+  // The sink keeps sending the word while the PHY relocks (held low), and
+  // those words must be ignored: the step ends at rate + 1, not further.
+  task automatic lr_step(input int rate, input logic [15:0] word);
+    int changes;
+    lr_clear_irq(rate);
+    changes = phy_rate_changes;
+    phy_hold_low = 1;
+    sink_expect_start = START_SR;
+    scdc_send(word);
+    for (int i = 0; i < 6; i++) begin
+      wait_ns(40.0);
+      scdc_send(word);
+    end
+    phy_hold_low = 0;
+    expect_controller(STATE_TRAIN, rate + 1, 5000.0);
+    expect_register(REG_IRQ_STATUS, 32'h0000_0003, 32'h0000_0002,
+                    $sformatf("RATE_STEP and no LINK_DOWN after the step from %s", rate_name(rate)));
+    if (int'(phy_rate) != rate + 1 || phy_rate_changes != changes + 1)
+      fail($sformatf("step from %s: phy_rate %0d after %0d changes, expected %0d after one", rate_name(rate),
+                     phy_rate, phy_rate_changes - changes, rate + 1));
+  endtask
+
+  // A TRAIN_TIMEOUT in TRAIN at a rate below LOWEST_RATE must step to rate + 1.
+  task automatic lr_timeout_step(input int rate);
+    int changes;
+    expect_controller(STATE_TRAIN, rate, 3000.0);
+    lr_clear_irq(rate);
+    changes = phy_rate_changes;
+    expect_controller(STATE_TRAIN, rate + 1, 5000.0);
+    expect_register(REG_IRQ_STATUS, 32'h0000_0003, 32'h0000_0002,
+                    $sformatf("RATE_STEP and no LINK_DOWN after the time-out at %s", rate_name(rate)));
+    if (int'(phy_rate) != rate + 1 || phy_rate_changes != changes + 1)
+      fail($sformatf("time-out at %s: phy_rate %0d after %0d changes, expected %0d after one", rate_name(rate),
+                     phy_rate, phy_rate_changes - changes, rate + 1));
+  endtask
+
+  // Checks DOWN at the rate with LINK_DOWN set in STATUS and IRQ_STATUS,
+  // RATE_STEP not set, the lanes off, and phy_rate where it was.
+  task automatic lr_check_down(input int rate, input int changes, input string what);
+    for (int i = 0; i < 60 && phy_lane_en != 4'h0; i++)
+      wait_ns(50.0);
+    if (phy_lane_en != 4'h0)
+      fail($sformatf("%s: phy_lane_en %b in DOWN", what, phy_lane_en));
+    expect_register(REG_STATUS, 32'h0000_0E3F, status_value(STATE_DOWN, 1, rate), what);
+    expect_register(REG_IRQ_STATUS, 32'h0000_0003, 32'h0000_0001, {what, ": LINK_DOWN set, RATE_STEP not set"});
+    if (!irq)
+      fail($sformatf("%s: irq low with LINK_DOWN set and enabled", what));
+    if (int'(phy_rate) != rate || phy_rate_changes != changes)
+      fail($sformatf("%s: phy_rate %0d after %0d changes, expected %0d unchanged", what, phy_rate,
+                     phy_rate_changes - changes, rate));
+  endtask
+
+  // A step cause (word) at a rate not below LOWEST_RATE must enter DOWN. The
+  // sink keeps answering with the word, which DOWN ignores.
+  task automatic lr_down(input int rate, input logic [15:0] word, input string what);
+    int changes;
+    axi_write(REG_IRQ_STATUS, 32'h1F);
+    expect_register(REG_IRQ_STATUS, 32'h0000_0003, 32'h0, "IRQ_STATUS clear before the step cause");
+    changes = phy_rate_changes;
+    scdc_send(word);
+    expect_controller(STATE_DOWN, -1, 3000.0);
+    for (int i = 0; i < 6; i++) begin
+      wait_ns(40.0);
+      scdc_send(word);
+    end
+    wait_ns(300.0);
+    lr_check_down(rate, changes, what);
+  endtask
+
+  // Training passes and the sink sees a new framing start (it may still be
+  // framed on the gap characters from before the stop).
+  task automatic lr_pass(input int expect_start);
+    int framings;
+    real start;
+    framings = sink_framings;
+    train_pass(16'h0000, expect_start);
+    start = now_ns();
+    while (sink_framings == framings && now_ns() - start < 3000.0)
+      wait_ns(5.0);
+    if (sink_framings == framings)
+      fail("sink saw no new framing within 3 us of training passing");
+  endtask
+
+  // Follows STATUS from the LINK_EN write until TRAIN. With restart set,
+  // every read in PARK shows LINK_DOWN 1 at the old rate, PARK must be seen,
+  // and from RATE on the rate is 4x12 with LINK_DOWN 0; without it the link
+  // resumes at the old rate and never shows PARK or LINK_DOWN.
+  task automatic lr_watch_start(input int old_rate, input int new_rate, input bit restart);
+    logic [31:0] value;
+    bit saw_park;
+    real start;
+    saw_park = 0;
+    value = 32'h0;
+    start = now_ns();
+    while (now_ns() - start < 3000.0 && value[11:9] != 3'(STATE_TRAIN)) begin
+      axi_read(REG_STATUS, value);
+      if (value[11:9] == 3'(STATE_PARK)) begin
+        saw_park = 1;
+        if (!restart)
+          fail($sformatf("STATUS %08h: PARK when LINK_EN should resume at %s", value, rate_name(old_rate)));
+        else if (!value[5] || int'(value[2:0]) != old_rate)
+          fail($sformatf("STATUS %08h in PARK of the restart from %s: expected LINK_DOWN 1 at the old rate", value,
+                         rate_name(old_rate)));
+      end else if (value[11:9] == 3'(STATE_RATE) || value[11:9] == 3'(STATE_SELECT)
+                   || value[11:9] == 3'(STATE_TRAIN)) begin
+        if (value[5] || int'(value[2:0]) != new_rate)
+          fail($sformatf("STATUS %08h after LINK_EN: expected %s with LINK_DOWN 0", value, rate_name(new_rate)));
+      end else if (value[11:9] != 3'(STATE_IDLE))
+        fail($sformatf("STATUS %08h after LINK_EN: unexpected state", value));
+    end
+    if (restart && !saw_park)
+      fail($sformatf("no PARK seen in the restart from %s", rate_name(old_rate)));
+    if (value[11:9] != 3'(STATE_TRAIN))
+      fail($sformatf("TRAIN not reached within 3 us of LINK_EN: STATUS %08h", value));
+  endtask
+
+  // LINK_EN cleared and set (LOWEST_RATE written with it); from DOWN this restarts at 4x12.
+  task automatic lr_relink(input int lowest, input int rate);
+    axi_write(REG_CTRL, {25'h0, 3'(lowest), 4'h0});
+    expect_controller(STATE_IDLE, -1, 3000.0);
+    expect_register(REG_CTRL, 32'hFFFF_FFFF, {25'h0, 3'(lowest), 4'h0}, "CTRL reads LOWEST_RATE as written");
+    axi_write(REG_IRQ_STATUS, 32'h1F);
+    axi_write(REG_CTRL, {25'h0, 3'(lowest), 4'h1});
+    expect_controller(STATE_TRAIN, rate, 5000.0);
+    expect_register(REG_IRQ_STATUS, 32'h0000_0003, 32'h0, "no RATE_STEP or LINK_DOWN from setting LINK_EN");
+  endtask
+
+  // Same-cycle rule. The word is posted two cycles after a base edge and a
+  // write of CTRL (LOWEST_RATE 0) with a read of STATUS is posted d cycles
+  // after it. The read shows the state from before the write's edge.
+  int lr_outcome [5];         // 1: DOWN at 4x12 (new value), 0: step to 4x10 (old value)
+  logic [2:0] lr_state_at_write [5];
+
+  task automatic lr_same_cycle_trial(input int d, input int index);
+    longint base;
+    logic [31:0] status_before;
+    int changes;
+    lr_clear_irq(0);
+    changes = phy_rate_changes;
+    aclk_step();
+    base = aclk_cycles;
+    fork
+      begin
+        repeat (2)
+          aclk_step();
+        scdc_status = 16'hFFFF;
+        scdc_valid = 1'b1;
+        aclk_step();
+        scdc_valid = 1'b0;
+      end
+      begin
+        repeat (2 + d)
+          aclk_step();
+        axi_address = REG_CTRL;
+        axi_data = 32'h01;
+        axi_read_address = REG_STATUS;
+        axi_call_now(OP_WRITE_READ);
+      end
+    join
+    status_before = axi_result;
+    if (axi_write_cycle != axi_read_cycle || axi_write_cycle != base + 3 + d)
+      fail($sformatf("same-cycle trial %0d: write taken at edge %0d and read at %0d, aimed at %0d", d,
+                     axi_write_cycle - base, axi_read_cycle - base, 3 + d));
+    lr_state_at_write[index] = status_before[11:9];
+    expect_states((8'h1 << STATE_DOWN) | (8'h1 << STATE_TRAIN), -1, 5000.0);
+    if (axi_result[11:9] == 3'(STATE_TRAIN) && axi_result[2:0] == 3'd0)
+      expect_states((8'h1 << STATE_DOWN) | (8'h1 << STATE_TRAIN), 1, 5000.0);
+    if (axi_result[11:9] == 3'(STATE_DOWN)) begin
+      lr_outcome[index] = 1;
+      lr_check_down(0, changes, $sformatf("same-cycle trial %0d, DOWN at 4x12", d));
+      axi_write(REG_CTRL, CTRL_OFF);
+      expect_controller(STATE_IDLE, -1, 3000.0);
+    end else begin
+      lr_outcome[index] = 0;
+      expect_register(REG_STATUS, 32'h0000_0E27, status_value(STATE_TRAIN, 0, 1),
+                      $sformatf("same-cycle trial %0d, step to 4x10", d));
+      expect_register(REG_IRQ_STATUS, 32'h0000_0003, 32'h0000_0002,
+                      $sformatf("same-cycle trial %0d: RATE_STEP after the step", d));
+      // the next decision uses the new value
+      lr_down(1, 16'hFFFF, $sformatf("same-cycle trial %0d: next decision at 4x10 with LOWEST_RATE 0", d));
+      axi_write(REG_CTRL, CTRL_OFF);
+      expect_controller(STATE_IDLE, -1, 3000.0);
+    end
+    note($sformatf("same-cycle trial: write %0d cycles after the word's edge, STATUS before it %0d, %s", d,
+                   lr_state_at_write[index], lr_outcome[index] ? "DOWN (new value)" : "step (old value)"));
+    axi_write(REG_IRQ_STATUS, 32'h1F);
+    axi_write(REG_CTRL, CTRL_ON);
+    expect_controller(STATE_TRAIN, 0, 5000.0);
+  endtask
+
+  // The word is sampled at edge base + 3 and acted on at base + 4 with the
+  // field's value from before that edge: a write that completes at base + 3
+  // (d = 0) or earlier counts, one at base + 4 (d = 1) or later does not. The
+  // STATUS read taken with the write shows TRAIN up to the deciding edge.
+  task automatic lr_same_cycle();
+    for (int d = -1; d <= 3; d++)
+      lr_same_cycle_trial(d, d + 1);
+    for (int d = -1; d <= 3; d++) begin
+      if (lr_outcome[d + 1] != ((d <= 0) ? 1 : 0))
+        fail($sformatf("write completing %0d edges after the sampling edge: the decision %s the new LOWEST_RATE",
+                       d, lr_outcome[d + 1] ? "used" : "did not use"));
+      if ((lr_state_at_write[d + 1] == 3'(STATE_TRAIN)) != (d <= 1))
+        fail($sformatf("STATUS state %0d before the edge %0d after the sampling edge: the decision is not made at the edge after the sampling edge",
+                       lr_state_at_write[d + 1], d));
+    end
+  endtask
+
+  task automatic test_lowest_rate();
+    int changes;
+    logic [1:0] response;
+    logic [31:0] value;
+    longint write_cycle;
+    longint read_cycle;
+    watchdog_ns = now_ns() + 60000.0;
+    scoreboard_flush();
+    sink_abort_expected = 1;
+    video_on = 0;
+    power_up();
+    axi_write(REG_IRQ_ENABLE, 32'h1F);
+    expect_register(REG_CTRL, 32'hFFFF_FFFF, CTRL_OFF, "CTRL default, LOWEST_RATE 5");
+    // only a write with byte 0 enabled sets the fields
+    axi_write_full(REG_CTRL, 32'hFFFF_FF21, 4'b1110, response);
+    expect_register(REG_CTRL, 32'hFFFF_FFFF, CTRL_OFF, "CTRL after a write without byte 0");
+
+    // A sink that answers 0xF on every status word, LOWEST_RATE 2: 4x12,
+    // 4x10, 4x8, then DOWN at 4x8.
+    axi_write(REG_CTRL, 32'h20);
+    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h20, "LOWEST_RATE 2 reads back");
+    lr_rate_limit = 2;
+    axi_write(REG_CTRL, 32'h21);
+    expect_controller(STATE_TRAIN, 0, 3000.0);
+    lr_step(0, 16'hFFFF);
+    lr_step(1, 16'hFFFF);
+    lr_down(2, 16'hFFFF, "0xF at 4x8 with LOWEST_RATE 2");
+
+    // The same through TRAIN_TIMEOUT: a sink that sends nothing never passes.
+    set_link(16, 8);
+    lr_relink(2, 0);
+    lr_timeout_step(0);
+    lr_timeout_step(1);
+    expect_controller(STATE_TRAIN, 2, 3000.0);
+    lr_clear_irq(2);
+    changes = phy_rate_changes;
+    expect_controller(STATE_DOWN, -1, 3000.0);
+    wait_ns(1000.0);
+    lr_check_down(2, changes, "TRAIN_TIMEOUT at 4x8 with LOWEST_RATE 2");
+
+    // LOWEST_RATE 0: the first time-out at 4x12 enters DOWN
+    lr_rate_limit = 7;
+    lr_relink(0, 0);
+    lr_rate_limit = 0;
+    changes = phy_rate_changes;
+    expect_controller(STATE_DOWN, -1, 3000.0);
+    wait_ns(500.0);
+    lr_check_down(0, changes, "TRAIN_TIMEOUT at 4x12 with LOWEST_RATE 0");
+    // and a 0xF at 4x12
+    set_link(16, 1024);
+    lr_relink(0, 0);
+    lr_down(0, 16'hFFFF, "0xF at 4x12 with LOWEST_RATE 0");
+    lr_rate_limit = 7;
+
+    // LOWEST_RATE 6 acts as 5: time-outs step to 3x3, then DOWN at 3x3
+    set_link(16, 8);
+    lr_relink(6, 0);
+    lr_rate_limit = 5;
+    for (int rate = 0; rate < 5; rate++)
+      lr_timeout_step(rate);
+    expect_controller(STATE_TRAIN, 5, 3000.0);
+    lr_clear_irq(5);
+    changes = phy_rate_changes;
+    expect_controller(STATE_DOWN, -1, 3000.0);
+    wait_ns(1000.0);
+    lr_check_down(5, changes, "TRAIN_TIMEOUT at 3x3 with LOWEST_RATE 6");
+    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h61, "LOWEST_RATE 6 reads back as written");
+
+    // LOWEST_RATE 7 acts as 5: 0xF words step to 3x3, then DOWN at 3x3
+    set_link(16, 1024);
+    lr_relink(7, 0);
+    for (int rate = 0; rate < 5; rate++)
+      lr_step(rate, 16'hFFFF);
+    lr_down(5, 16'hFFFF, "0xF at 3x3 with LOWEST_RATE 7");
+    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h71, "LOWEST_RATE 7 reads back as written");
+    lr_rate_limit = 7;
+
+    // A write during a step: the step decided at 4x12 with LOWEST_RATE 5
+    // runs to its end at 4x10 and trains there although LOWEST_RATE 0 is
+    // written while the PHY relocks. The next decision uses the new value.
+    lr_relink(5, 0);
+    lr_clear_irq(0);
+    phy_hold_low = 1;
+    sink_expect_start = START_SR;
+    scdc_send(16'hFFFF);
+    expect_controller(STATE_RATE, 1, 2000.0);
+    axi_write(REG_CTRL, 32'h01);
+    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h01, "LOWEST_RATE 0 written during the step");
+    wait_ns(100.0);
+    phy_hold_low = 0;
+    expect_controller(STATE_TRAIN, 1, 5000.0);
+    wait_ns(500.0);
+    expect_register(REG_STATUS, 32'h0000_0E27, status_value(STATE_TRAIN, 0, 1),
+                    "the step decided before the write trains at 4x10");
+    expect_register(REG_IRQ_STATUS, 32'h0000_0003, 32'h0000_0002, "RATE_STEP for the step decided before the write");
+    lr_down(1, 16'hFFFF, "next decision at 4x10 after LOWEST_RATE 0 was written during the step");
+
+    // A write in the cycle of the decision counts from the next decision on.
+    lr_relink(5, 0);
+    lr_same_cycle();
+
+    // Writes while the link runs (doc: "A value written while the link runs
+    // does not stop it").
+    // LOWEST_RATE equal to the present rate: LINK_EN cleared and set resumes
+    // at the present rate.
+    lr_step(0, 16'hFFFF);
+    lr_step(1, 16'hFFFF);
+    lr_pass(START_SRL);
+    changes = phy_rate_changes;
+    axi_write(REG_IRQ_STATUS, 32'h1F);
+    axi_write(REG_CTRL, 32'h21);
+    wait_ns(1000.0);
+    expect_register(REG_STATUS, 32'h0000_0E3F, status_value(STATE_RUN, 0, 2) | 32'h8,
+                    "LOWEST_RATE equal to the present rate written in RUN does not stop the link");
+    sink_stop_expected = 1;
+    axi_write(REG_CTRL, 32'h20);
+    expect_controller(STATE_IDLE, 2, 3000.0);
+    axi_write(REG_CTRL, 32'h21);
+    lr_watch_start(2, 2, 0);
+    expect_controller(STATE_TRAIN, 2, 3000.0);
+    if (phy_rate_changes != changes)
+      fail("phy_rate moved when LINK_EN resumed at RATE equal to LOWEST_RATE");
+    expect_register(REG_IRQ_STATUS, 32'h0000_0003, 32'h0, "no RATE_STEP or LINK_DOWN on the resume");
+    lr_pass(START_ANY);
+
+    // A floor below the present rate written in RUN: the link keeps running,
+    // and the next step cause enters DOWN.
+    axi_write(REG_CTRL, 32'h11);
+    wait_ns(1500.0);
+    expect_register(REG_STATUS, 32'h0000_0E3F, status_value(STATE_RUN, 0, 2) | 32'h8,
+                    "a LOWEST_RATE below the present rate does not stop a running link");
+    if (sink_state != SINK_FRAMED)
+      fail("sink lost framing after LOWEST_RATE was set below the present rate");
+    if (phy_rate_changes != changes)
+      fail("phy_rate moved after LOWEST_RATE was set below the present rate in RUN");
+    sink_stop_expected = 1;
+    lr_down(2, 16'h0F00, "0xF in RUN at 4x8 with LOWEST_RATE 1");
+    lr_relink(1, 0);
+    lr_step(0, 16'hFFFF);
+
+    // LINK_EN set while RATE > LOWEST_RATE restarts from 4x12 through the step
+    // sequence: STATUS.LINK_DOWN reads 1 until 4x12 is taken in PARK, and no
+    // interrupt is raised.
+    lr_pass(START_ANY);
+    axi_write(REG_CTRL, 32'h01);
+    wait_ns(500.0);
+    expect_register(REG_STATUS, 32'h0000_0E3F, status_value(STATE_RUN, 0, 1) | 32'h8,
+                    "LOWEST_RATE 0 written in RUN at 4x10 does not stop the link");
+    sink_stop_expected = 1;
+    axi_write(REG_CTRL, 32'h00);
+    expect_controller(STATE_IDLE, 1, 3000.0);
+    expect_register(REG_STATUS, 32'h0000_0E3F, status_value(STATE_IDLE, 0, 1), "IDLE at 4x10, LINK_DOWN clear");
+    axi_write(REG_IRQ_STATUS, 32'h1F);
+    axi_write(REG_CTRL, 32'h01);
+    lr_watch_start(1, 0, 1);
+    expect_controller(STATE_TRAIN, 0, 3000.0);
+    expect_register(REG_IRQ_STATUS, 32'h0000_0003, 32'h0,
+                    "no interrupt from the restart at 4x12 when LINK_EN found the link slower than LOWEST_RATE");
+    lr_down(0, 16'hFFFF, "0xF at 4x12 with LOWEST_RATE 0 after the restart");
+
+    // An lclk reset returns the link to 4x12 and keeps LOWEST_RATE; a write
+    // during RESTART is taken.
+    lr_relink(5, 0);
+    lr_step(0, 16'hFFFF);
+    lr_step(1, 16'hFFFF);
+    lr_pass(START_ANY);
+    axi_write(REG_CTRL, 32'h11);
+    wait_phy_ready(500.0);
+    scoreboard_flush();
+    sink_abort_expected = 1;
+    sink_expect_start = START_SRL;
+    #(300ps);
+    lclk_rst_n = 1'b0;
+    wait_ns(40.0);
+    lclk_rst_n = 1'b1;
+    repeat (4)
+      aclk_step();
+    expect_register(REG_STATUS, 32'h0000_0E00, {20'h0, 3'(STATE_RESTART), 9'h0}, "RESTART after the lclk reset");
+    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h11, "LOWEST_RATE kept by the lclk reset");
+    axi_write(REG_CTRL, 32'h21);
+    expect_register(REG_STATUS, 32'h0000_0E00, {20'h0, 3'(STATE_RESTART), 9'h0},
+                    "LOWEST_RATE 2 written during RESTART");
+    wait_restart_done(3000.0);
+    expect_controller(STATE_TRAIN, 0, 3000.0);
+    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h21, "LOWEST_RATE written during RESTART kept");
+    lr_rate_limit = 2;
+    lr_step(0, 16'hFFFF);
+    lr_step(1, 16'hFFFF);
+    lr_down(2, 16'hFFFF, "0xF at 4x8 with LOWEST_RATE 2 written during RESTART");
+    lr_rate_limit = 7;
+
+    // The PARK exception: LINK_EN cleared (with LOWEST_RATE 0) while a step
+    // decided in RUN waits in PARK returns to IDLE at 4x12, as before; the
+    // rate is not taken and RATE_STEP is not set. LINK_EN then resumes at
+    // 4x12 (RATE is not above LOWEST_RATE), and the next cause enters DOWN.
+    lr_relink(5, 0);
+    lr_pass(START_ANY);
+    changes = phy_rate_changes;
+    axi_write(REG_IRQ_STATUS, 32'h1F);
+    sink_stop_expected = 1;
+    scdc_send(16'h00F0);
+    axi_write_and_read(REG_CTRL, 32'h00, REG_STATUS, value, write_cycle, read_cycle);
+    if (write_cycle != read_cycle || value[11:9] != 3'(STATE_PARK) || value[2:0] != 3'd0)
+      fail($sformatf("LINK_EN clear meant for PARK: STATUS %08h before the write (write edge %0d, read edge %0d)",
+                     value, write_cycle, read_cycle));
+    expect_controller(STATE_IDLE, 0, 3000.0);
+    expect_register(REG_STATUS, 32'h0000_0E3F, status_value(STATE_IDLE, 0, 0), "IDLE at 4x12 after LINK_EN cleared in PARK");
+    expect_register(REG_IRQ_STATUS, 32'h0000_0003, 32'h0, "no RATE_STEP when LINK_EN is cleared in PARK");
+    if (phy_rate_changes != changes)
+      fail("phy_rate moved after LINK_EN was cleared in PARK");
+    axi_write(REG_CTRL, 32'h01);
+    lr_watch_start(0, 0, 0);
+    lr_down(0, 16'hFFFF, "0xF at 4x12 after the PARK exception with LOWEST_RATE 0");
+
+    // A time-out while waiting for phy_ready enters DOWN whatever LOWEST_RATE is.
+    lr_relink(5, 0);
+    set_link(16, 8);
+    phy_hold_low = 1;
+    lr_clear_irq(0);
+    scdc_send(16'hFFFF);
+    expect_controller(STATE_DOWN, -1, 3000.0);
+    expect_register(REG_STATUS, 32'h0000_0E3F, status_value(STATE_DOWN, 1, 1),
+                    "time-out waiting for phy_ready at 4x10 with LOWEST_RATE 5");
+    phy_hold_low = 0;
+    wait_phy_ready(500.0);
+    set_link(16, 1024);
+    expect_register(REG_CTRL, 32'hFFFF_FFFF, CTRL_ON, "CTRL at the end");
+  endtask
diff -ruN a/tb/frl_tb_tests.svh b/tb/frl_tb_tests.svh
--- a/tb/frl_tb_tests.svh
+++ b/tb/frl_tb_tests.svh
@@ -162,7 +162,7 @@
   endtask
 
   task automatic start_link(input int expect_start);
-    axi_write(REG_CTRL, 32'h1);
+    axi_write(REG_CTRL, CTRL_ON);
     expect_controller(STATE_TRAIN, -1, 3000.0);
     train_pass(16'h0000, expect_start);
   endtask
@@ -336,7 +336,7 @@
     power_up();
     axi_write(REG_IRQ_ENABLE, 32'h1F);
     set_link(4, 1024);
-    axi_write(REG_CTRL, 32'h1);
+    axi_write(REG_CTRL, CTRL_ON);
     expect_controller(STATE_TRAIN, 0, 3000.0);
     expect_register(REG_STATUS, 32'h0000_0038, 32'h0000_0010, "TRAINING set, LINK_UP and LINK_DOWN clear");
 
@@ -436,11 +436,11 @@
     expect_register(REG_IRQ_STATUS, 32'h0000_001F, 32'h0, "IRQ_STATUS cleared by writing ones");
 
     // a PHY that never drops phy_ready ends in DOWN at the new rate
-    axi_write(REG_CTRL, 32'h0);
+    axi_write(REG_CTRL, CTRL_OFF);
     expect_controller(STATE_IDLE, -1, 2000.0);
     if (phy_lane_en != 4'h0)
       fail($sformatf("phy_lane_en %b in IDLE", phy_lane_en));
-    axi_write(REG_CTRL, 32'h1);
+    axi_write(REG_CTRL, CTRL_ON);
     expect_controller(STATE_TRAIN, 0, 5000.0);
     phy_ignore_next = 1;
     expect_controller(STATE_DOWN, -1, 5000.0);
@@ -450,9 +450,9 @@
 
     // restart from 4x12
     set_link(4, 1024);
-    axi_write(REG_CTRL, 32'h0);
+    axi_write(REG_CTRL, CTRL_OFF);
     expect_controller(STATE_IDLE, -1, 2000.0);
-    axi_write(REG_CTRL, 32'h1);
+    axi_write(REG_CTRL, CTRL_ON);
     expect_controller(STATE_TRAIN, 0, 5000.0);
     expect_register(REG_LANES, 32'h00FF_FFFF, 32'h0, "patterns and FFE levels cleared by the restart");
     train_pass(16'h0000, START_ANY);
@@ -468,18 +468,18 @@
     island_send(3);
     wait_lines_emitted(2, 3000.0);
     sink_stop_expected = 1;
-    axi_write(REG_CTRL, 32'h0);
+    axi_write(REG_CTRL, CTRL_OFF);
     expect_controller(STATE_IDLE, 0, 2000.0);
-    axi_write(REG_CTRL, 32'h1);
+    axi_write(REG_CTRL, CTRL_ON);
     expect_controller(STATE_TRAIN, 0, 3000.0);
-    axi_write(REG_CTRL, 32'h0);
+    axi_write(REG_CTRL, CTRL_OFF);
     expect_controller(STATE_IDLE, 0, 2000.0);
-    axi_write(REG_CTRL, 32'h1);
+    axi_write(REG_CTRL, CTRL_ON);
     expect_controller(STATE_TRAIN, 0, 3000.0);
     scdc_send(16'h00F0);
-    axi_write(REG_CTRL, 32'h0);
+    axi_write(REG_CTRL, CTRL_OFF);
     expect_controller(STATE_IDLE, -1, 3000.0);
-    axi_write(REG_CTRL, 32'h1);
+    axi_write(REG_CTRL, CTRL_ON);
     expect_controller(STATE_TRAIN, -1, 5000.0);
     train_pass(16'h0000, START_ANY);
     wait_lines_emitted(12, 5000.0);
@@ -490,12 +490,12 @@
     expect_register(REG_STATUS, 32'h0000_0E07, {20'h0, 3'(STATE_RUN), 9'h000}, "running at 4x12");
     video_on = 0;
     sink_stop_expected = 1;
-    axi_write(REG_CTRL, 32'h0);
+    axi_write(REG_CTRL, CTRL_OFF);
     expect_controller(STATE_IDLE, 0, 2000.0);
     set_link(16, 0);
     expect_register(REG_LINK, 32'hFFFF_FFFF, 32'h0000_0010, "TRAIN_TIMEOUT 0 reads back as written");
     changes_before = phy_rate_changes;
-    axi_write(REG_CTRL, 32'h1);
+    axi_write(REG_CTRL, CTRL_ON);
     expect_controller(STATE_TRAIN, 0, 3000.0);
     wait_ns(3000.0);
     expect_register(REG_STATUS, 32'h0000_0E3F, {20'h0, 3'(STATE_TRAIN), 9'h010},
@@ -509,10 +509,10 @@
     phy_hold_low = 1;
     scdc_send(16'h000F);
     expect_controller(STATE_RATE, 1, 3000.0);
-    axi_write(REG_CTRL, 32'h0);
+    axi_write(REG_CTRL, CTRL_OFF);
     expect_controller(STATE_IDLE, 1, 2000.0);
     set_link(16, 8);
-    axi_write(REG_CTRL, 32'h1);
+    axi_write(REG_CTRL, CTRL_ON);
     start_cycle = axi_accept_cycle;
     expect_controller(STATE_SELECT, 1, 300.0);
     expect_controller(STATE_DOWN, 1, 2000.0);
@@ -530,10 +530,10 @@
     phy_hold_low = 0;
     wait_phy_ready(500.0);
     axi_write(REG_IRQ_STATUS, 32'h1F);
-    axi_write(REG_CTRL, 32'h0);
+    axi_write(REG_CTRL, CTRL_OFF);
     expect_controller(STATE_IDLE, -1, 2000.0);
     set_link(16, 1024);
-    axi_write(REG_CTRL, 32'h1);
+    axi_write(REG_CTRL, CTRL_ON);
     expect_controller(STATE_TRAIN, 0, 5000.0);
 
     // Time-out in RESTART. An lclk reset at 4x10 loads phy_rate with 4x12, and
@@ -566,9 +566,9 @@
     wait_phy_ready(500.0);
     axi_write(REG_IRQ_STATUS, 32'h1F);
     set_link(16, 1024);
-    axi_write(REG_CTRL, 32'h0);
+    axi_write(REG_CTRL, CTRL_OFF);
     expect_controller(STATE_IDLE, -1, 2000.0);
-    axi_write(REG_CTRL, 32'h1);
+    axi_write(REG_CTRL, CTRL_ON);
     expect_controller(STATE_TRAIN, 0, 5000.0);
     train_pass(16'h0000, START_SRL);
     expect_register(REG_STATUS, 32'h0000_00FF, 32'h0000_0048, "LINK_UP at 4x12 on lclk_hi after the time-out");
@@ -674,7 +674,8 @@
     watchdog_ns = 35000.0;
     power_up();
     axi_write(REG_IRQ_ENABLE, 32'h04);
-    axi_write(REG_CTRL, 32'h1);
+    // LOWEST_RATE 4 before the reset, so the read below shows its default
+    axi_write(REG_CTRL, 32'h41);
     expect_controller(STATE_TRAIN, 0, 3000.0);
     step_in_train(0, 16'hF000);
     train_pass(16'h0000, START_SRL);
@@ -709,7 +710,7 @@
     release_cycle = aclk_cycles;
     #(300ps);
     axi_address = REG_CTRL;
-    axi_data = 32'h1;
+    axi_data = 32'h11;
     axi_read_address = REG_CTRL;
     axi_call_now(OP_WRITE_READ);
     read_data = axi_result;
@@ -718,11 +719,11 @@
     if (write_cycle > release_cycle + 2 || read_cycle > release_cycle + 2)
       fail($sformatf("after the aclk reset the write was taken %0d and the read %0d cycles after the release edge",
                      write_cycle - release_cycle, read_cycle - release_cycle));
-    if (write_cycle == read_cycle && read_data != 32'h0)
+    if (write_cycle == read_cycle && read_data != CTRL_OFF)
       fail($sformatf("read of CTRL taken with the write returned %08h, not the value from before it", read_data));
     if (irq)
       fail("irq high after the aclk reset cleared IRQ_ENABLE");
-    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after the write");
+    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h11, "CTRL after the write, LOWEST_RATE 1");
     expect_register(REG_VIDEO, 32'hFFFF_FFFF, 32'h0001_0F00, "VIDEO default");
     expect_register(REG_LINK, 32'hFFFF_FFFF, 32'h0400_0010, "LINK default");
     expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE default");
@@ -735,6 +736,50 @@
     drain(4000.0);
     expect_register(REG_STATUS, 32'h0000_0E07, {20'h0, 3'(STATE_RUN), 9'h001}, "running at 4x10");
     expect_register(REG_VIDEO_COUNT, 32'hFFFF_FFFF, 32'h0, "no pixel dropped across the aclk reset");
+
+    // The LOWEST_RATE of 1 written in the first cycle after the reset acts:
+    // a 0xF in RUN at 4x10 enters DOWN at 4x10 instead of stepping.
+    axi_write(REG_IRQ_ENABLE, 32'h03);
+    changes_before = phy_rate_changes;
+    sink_stop_expected = 1;
+    scdc_send(16'h00F0);
+    expect_controller(STATE_DOWN, -1, 3000.0);
+    wait_ns(300.0);
+    expect_register(REG_STATUS, 32'h0000_0E3F, {20'h0, 3'(STATE_DOWN), 9'h021},
+                    "DOWN at 4x10 with LOWEST_RATE 1 written in the first cycle after the aclk reset");
+    expect_register(REG_IRQ_STATUS, 32'h0000_0003, 32'h0000_0001, "LINK_DOWN and no RATE_STEP at LOWEST_RATE");
+    if (!irq)
+      fail("irq low with LINK_DOWN set and enabled");
+    if (phy_rate_changes != changes_before || phy_rate != 3'd1)
+      fail($sformatf("phy_rate %0d (%0d changes) after a step cause at LOWEST_RATE 1", phy_rate,
+                     phy_rate_changes - changes_before));
+
+    // A second aclk reset, in DOWN. STATUS.LINK_DOWN is kept, a CTRL write in
+    // the first cycle after the release is taken, and LINK_EN then restarts
+    // from 4x12 with no interrupt.
+    @(posedge aclk);
+    #(600ps);
+    aclk_rst_n = 1'b0;
+    repeat (10) @(posedge aclk);
+    #(600ps);
+    aclk_rst_n = 1'b1;
+    @(posedge aclk);
+    @(posedge aclk);
+    release_cycle = aclk_cycles;
+    #(300ps);
+    axi_address = REG_CTRL;
+    axi_data = 32'h21;
+    axi_read_address = REG_STATUS;
+    axi_call_now(OP_WRITE_READ);
+    if (axi_write_cycle > release_cycle + 2 || axi_read_cycle > release_cycle + 2)
+      fail($sformatf("after the aclk reset in DOWN the write was taken %0d and the read %0d cycles after the release edge",
+                     axi_write_cycle - release_cycle, axi_read_cycle - release_cycle));
+    if ((axi_result & 32'h0000_0E3F) != status_value(STATE_IDLE, 1, 1))
+      fail($sformatf("STATUS %08h in the first read after an aclk reset in DOWN at 4x10, expected IDLE with LINK_DOWN",
+                     axi_result));
+    lr_watch_start(1, 0, 1);
+    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h21, "CTRL written in the first cycle after the aclk reset in DOWN");
+    expect_register(REG_IRQ_STATUS, 32'h0000_001F, 32'h0, "no interrupt from the restart at 4x12");
   endtask
 
   // LCLK RESET
@@ -742,9 +787,9 @@
     int pixels_in_reset;
     logic [31:0] value;
     longint release_cycle;
-    watchdog_ns = 25000.0;
+    watchdog_ns = 40000.0;
     power_up();
-    axi_write(REG_CTRL, 32'h1);
+    axi_write(REG_CTRL, CTRL_ON);
     expect_controller(STATE_TRAIN, 0, 3000.0);
     step_in_train(0, 16'h000F);
     scdc_send(16'hEEEE);
@@ -839,11 +884,14 @@
     @(posedge aclk);
     release_cycle = aclk_cycles;
     #(300ps);
-    axi_address = REG_STATUS;
-    axi_call_now(OP_READ);
-    if (axi_accept_cycle > release_cycle + 2)
-      fail($sformatf("read of STATUS taken %0d cycles after the aclk reset's release edge",
-                     axi_accept_cycle - release_cycle));
+    // a write of CTRL (LOWEST_RATE 0, LINK_EN 0) offered with the read
+    axi_address = REG_CTRL;
+    axi_data = 32'h00;
+    axi_read_address = REG_STATUS;
+    axi_call_now(OP_WRITE_READ);
+    if (axi_read_cycle > release_cycle + 2 || axi_write_cycle > release_cycle + 2)
+      fail($sformatf("read of STATUS taken %0d and write of CTRL %0d cycles after the aclk reset's release edge",
+                     axi_read_cycle - release_cycle, axi_write_cycle - release_cycle));
     if (axi_result[11:9] != 3'(STATE_IDLE) || axi_result[2:0] != 3'd0)
       fail($sformatf("STATUS %08h in the first read after an aclk reset alone, expected IDLE at 4x12", axi_result));
     expect_controller(STATE_IDLE, 0, 2000.0);
@@ -852,6 +900,17 @@
     if (phy_lane_en != 4'h0)
       fail($sformatf("phy_lane_en %b 2 us after an aclk reset alone", phy_lane_en));
 
+    // The write in the first cycle was taken: LOWEST_RATE 0 reads back and a
+    // 0xF at 4x12 enters DOWN without a step.
+    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h00, "CTRL written in the first cycle after the aclk reset");
+    axi_write(REG_IRQ_ENABLE, 32'h03);
+    axi_write(REG_CTRL, 32'h01);
+    expect_controller(STATE_TRAIN, 0, 3000.0);
+    lr_down(0, 16'h000F, "0xF at 4x12 with LOWEST_RATE 0 written in the first cycle after the aclk reset");
+    axi_write(REG_CTRL, 32'h00);
+    expect_controller(STATE_IDLE, 0, 2000.0);
+    axi_write(REG_IRQ_STATUS, 32'h1F);
+
     // An aclk reset alone in the middle of RESTART leaves the link sequencer
     // running, so the restart still ends on lclk_hi.
     #(300ps);
@@ -866,14 +925,44 @@
     aclk_rst_n = 1'b1;
     @(posedge aclk);
     @(posedge aclk);
+    release_cycle = aclk_cycles;
     #(300ps);
-    axi_address = REG_STATUS;
-    axi_call_now(OP_READ);
+    // a write of CTRL (LOWEST_RATE 1, LINK_EN 0) offered with the read
+    axi_address = REG_CTRL;
+    axi_data = 32'h10;
+    axi_read_address = REG_STATUS;
+    axi_call_now(OP_WRITE_READ);
+    if (axi_read_cycle > release_cycle + 2 || axi_write_cycle > release_cycle + 2)
+      fail($sformatf("during RESTART: read of STATUS taken %0d and write of CTRL %0d cycles after the release edge",
+                     axi_read_cycle - release_cycle, axi_write_cycle - release_cycle));
     if (axi_result[11:9] != 3'(STATE_RESTART) || !axi_result[7] || axi_result[6])
       fail($sformatf("STATUS %08h in the first read after an aclk reset during RESTART, expected RESTART on lclk_lo",
                      axi_result));
     wait_restart_done(3000.0);
     expect_controller(STATE_IDLE, 0, 2000.0);
+
+    // The write was taken and RESTART kept it: LOWEST_RATE 1 reads back, and
+    // the link steps 4x12 to 4x10 and then enters DOWN at 4x10.
+    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h10, "CTRL written in the first cycle after the aclk reset in RESTART");
+    axi_write(REG_IRQ_ENABLE, 32'h03);
+    axi_write(REG_CTRL, 32'h11);
+    expect_controller(STATE_TRAIN, 0, 3000.0);
+    lr_rate_limit = 1;
+    lr_step(0, 16'h000F);
+    lr_down(1, 16'h000F, "0xF at 4x10 with LOWEST_RATE 1 written after the aclk reset in RESTART");
+
+    // An lclk reset returns the link to 4x12 and keeps LOWEST_RATE.
+    wait_phy_ready(500.0);
+    #(300ps);
+    lclk_rst_n = 1'b0;
+    wait_ns(40.0);
+    lclk_rst_n = 1'b1;
+    wait_restart_done(3000.0);
+    expect_controller(STATE_TRAIN, 0, 3000.0);
+    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h11, "CTRL kept by the lclk reset");
+    lr_step(0, 16'h000F);
+    lr_down(1, 16'h000F, "0xF at 4x10 with LOWEST_RATE 1 after an lclk reset");
+    lr_rate_limit = 7;
   endtask
 
   // ISLANDS
@@ -1007,7 +1096,7 @@
     overflow_lines[1] = 7;
     for (int i = 0; i < 2; i++) begin
       sink_stop_expected = 1;
-      axi_write(REG_CTRL, 32'h0);
+      axi_write(REG_CTRL, CTRL_OFF);
       expect_controller(STATE_IDLE, -1, 3000.0);
       wait_ns(100.0);
       set_video(overflow_widths[i], overflow_formats[i]);
@@ -1020,7 +1109,7 @@
       video_lines_left = overflow_lines[i];
       wait_lines_emitted(lines_before + overflow_lines[i], 12000.0);
       wait_ns(300.0);
-      axi_write(REG_CTRL, 32'h1);
+      axi_write(REG_CTRL, CTRL_ON);
       expect_controller(STATE_TRAIN, 0, 3000.0);
       train_pass(16'h0000, START_SR);
       wait_ns(4000.0);
@@ -1231,7 +1320,7 @@
     set_link(0, 1024);
 
     // lane patterns LTP5 to LTP8 from their seeds
-    axi_write(REG_CTRL, 32'h1);
+    axi_write(REG_CTRL, CTRL_ON);
     expect_controller(STATE_TRAIN, 0, 3000.0);
     reset_patterns();
     for (int n = 5; n <= 8; n++) begin
@@ -1334,7 +1423,7 @@
     bit aligned;
     watchdog_ns = 60000.0;
     power_up();
-    axi_write(REG_CTRL, 32'h1);
+    axi_write(REG_CTRL, CTRL_ON);
     expect_controller(STATE_TRAIN, 0, 3000.0);
     for (int rate = 0; rate < 4; rate++)
       step_in_train(rate, 16'h000F << (4 * (rate % 4)));
@@ -1427,9 +1516,9 @@
     scdc_send(16'h0F00);
     expect_controller(STATE_DOWN, 5, 3000.0);
     axi_write(REG_IRQ_STATUS, 32'h1F);
-    axi_write(REG_CTRL, 32'h0);
+    axi_write(REG_CTRL, CTRL_OFF);
     expect_controller(STATE_IDLE, -1, 2000.0);
-    axi_write(REG_CTRL, 32'h1);
+    axi_write(REG_CTRL, CTRL_ON);
     expect_controller(STATE_TRAIN, 0, 5000.0);
     train_pass(16'h0000, START_SR);
     if (phy_lane_en != 4'hF)
@@ -1451,7 +1540,7 @@
     watchdog_ns = 50000.0;
     power_up();
     axi_write(REG_IRQ_ENABLE, 32'h01);
-    axi_write(REG_CTRL, 32'h1);
+    axi_write(REG_CTRL, CTRL_ON);
     expect_controller(STATE_TRAIN, 0, 3000.0);
     for (int rate = 0; rate < 5; rate++)
       step_in_train(rate, 16'h000F);
@@ -1483,9 +1572,9 @@
     expect_register(REG_IRQ_STATUS, 32'h0000_0001, 32'h0000_0001, "LINK_DOWN past 3x3");
 
     axi_write(REG_IRQ_STATUS, 32'h1F);
-    axi_write(REG_CTRL, 32'h0);
+    axi_write(REG_CTRL, CTRL_OFF);
     expect_controller(STATE_IDLE, -1, 2000.0);
-    axi_write(REG_CTRL, 32'h1);
+    axi_write(REG_CTRL, CTRL_ON);
     expect_controller(STATE_TRAIN, 0, 5000.0);
     train_pass(16'h0000, START_SR);
     wait_lines_emitted(3, 5000.0);
@@ -1518,9 +1607,9 @@
       wait_ns(50.0);
     if (sink_stops == stops_before)
       fail("0xF in TRAIN at 3x3 turned the lanes off before the block left open by a request in RUN was closed");
-    axi_write(REG_CTRL, 32'h0);
+    axi_write(REG_CTRL, CTRL_OFF);
     expect_controller(STATE_IDLE, -1, 2000.0);
-    axi_write(REG_CTRL, 32'h1);
+    axi_write(REG_CTRL, CTRL_ON);
     expect_controller(STATE_TRAIN, 0, 5000.0);
     train_pass(16'h0000, START_SR);
     wait_lines_emitted(lines_before + 3, 5000.0);
@@ -1571,7 +1660,7 @@
 
     // defaults
     expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
-    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL default");
+    expect_register(REG_CTRL, 32'hFFFF_FFFF, CTRL_OFF, "CTRL default, LOWEST_RATE 5");
     expect_register(REG_VIDEO, 32'hFFFF_FFFF, 32'h0001_0F00, "VIDEO default");
     expect_register(REG_LINK, 32'hFFFF_FFFF, 32'h0400_0010, "LINK default");
     expect_register(REG_STATUS, 32'hFFFF_F1FF, 32'h0000_0140, "STATUS after power-up");
@@ -1583,7 +1672,7 @@
 
     // unlisted bits, read-only registers, strobes, address bits 1:0
     axi_write(REG_CTRL, 32'hFFFF_FFFE);
-    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL keeps only LINK_EN");
+    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h70, "CTRL keeps only LINK_EN and LOWEST_RATE");
     axi_write(REG_VIDEO, 32'hFFFF_FFFF);
     expect_register(REG_VIDEO, 32'hFFFF_FFFF, 32'h0003_1FFF, "VIDEO fields only");
     axi_write(REG_LINK, 32'hFFFF_FFFF);
diff -ruN a/tb/frl_tx_tb.sv b/tb/frl_tx_tb.sv
--- a/tb/frl_tx_tb.sv
+++ b/tb/frl_tx_tb.sv
@@ -109,6 +109,7 @@
   `include "frl_tb_score.svh"
   `include "frl_tb_drivers.svh"
   `include "frl_tb_tests.svh"
+  `include "frl_tb_lowest.svh"
 
   // INPUTS AT REST
   // The resets fall 10 ps after the start, so the synchronizers' asynchronous
@@ -273,5 +274,26 @@
       end_run();
     end
   end
+
+  initial begin
+    #(1ps);
+    if (test_name == "lowest_rate") begin
+      test_known = 1;
+      test_lowest_rate();
+      end_run();
+    end
+  end
+
+  // The axi run and the LOWEST_RATE tests in one run (the bench has twelve):
+  // test_lowest_rate starts with a full reset of its own.
+  initial begin
+    #(1ps);
+    if (test_name == "axi_lowest_rate") begin
+      test_known = 1;
+      test_axi();
+      test_lowest_rate();
+      end_run();
+    end
+  end
 
 endmodule
