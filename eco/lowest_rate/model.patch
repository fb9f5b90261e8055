diff -ru a/model/frl_model.py b/model/frl_model.py
--- a/model/frl_model.py
+++ b/model/frl_model.py
@@ -493,6 +493,15 @@
 IRQ_RATE_STEP = 2
 IRQ_LINK_UP = 4
 
+# CTRL[6:4] LOWEST_RATE, coded as STATUS.RATE; reset to 3x3 by aclk_rst_n only.
+LOWEST_RATE_DEFAULT = 5
+
+
+def effective_lowest_rate(value):
+    # 6 and 7 read back as written and act as 5 (3x3)
+    value &= 7
+    return min(value, len(RATES) - 1)
+
 
 class TrainingController:
     # Rate steps are taken as one event: PARK, RATE and SELECT are passed through
@@ -504,6 +513,11 @@
         self.patterns = [0] * 4
         self.ffe = [0] * 4
         self.irq = 0
+        self.lowest_rate = LOWEST_RATE_DEFAULT
+
+    def write_lowest_rate(self, value):
+        # A CTRL write counts from the next step decision on; a step already taken is not undone.
+        self.lowest_rate = value & 7
 
     def lanes(self):
         return RATES[min(self.rate, len(RATES) - 1)][1]
@@ -513,8 +527,10 @@
         self.ffe = [0] * 4
 
     def step_down(self):
+        # Every step cause compares RATE with LOWEST_RATE at the decision; at or past it the
+        # controller enters DOWN with RATE kept and no RATE_STEP.
         self.clear_lanes()
-        if self.rate + 1 >= len(RATES):
+        if self.rate >= effective_lowest_rate(self.lowest_rate):
             self.state = DOWN
             self.link_down = True
             self.irq |= IRQ_LINK_DOWN
@@ -527,7 +543,8 @@
         if not on:
             self.state = IDLE
         elif self.state == IDLE:
-            if self.link_down:
+            # A link slower than LOWEST_RATE starts again from 4x12, as after DOWN.
+            if self.link_down or self.rate > effective_lowest_rate(self.lowest_rate):
                 self.rate = 0
                 self.link_down = False
                 self.clear_lanes()
@@ -564,15 +581,23 @@
     def snapshot(self):
         lanes = 0 if self.state == DOWN else self.lanes()
         return dict(state=STATE_NAMES[self.state], rate=self.rate, lanes=lanes,
-                    patterns=list(self.patterns), ffe=list(self.ffe), irq=self.irq)
+                    patterns=list(self.patterns), ffe=list(self.ffe), irq=self.irq,
+                    lowest_rate=self.lowest_rate)
 
 
 def run_training(script):
+    # An event is "enable", "disable", "timeout", a status word, or ("lowest_rate", value)
+    # for a CTRL write of LOWEST_RATE.
     controller = TrainingController()
     trace = []
     for event in script:
         controller.irq = 0
-        if event == "enable":
+        if isinstance(event, tuple):
+            name, value = event
+            if name != "lowest_rate":
+                raise ValueError("unknown event %r" % (event,))
+            controller.write_lowest_rate(value)
+        elif event == "enable":
             controller.enable(True)
         elif event == "disable":
             controller.enable(False)
@@ -764,6 +789,96 @@
     return ""
 
 
+def check_lowest_rate(corrupt):
+    def describe(event):
+        if isinstance(event, tuple):
+            return "%s=%d" % event
+        return event if isinstance(event, str) else "0x%04X" % event
+
+    def compare(name, script, expected):
+        trace = run_training(script)
+        for step, (record, wanted) in enumerate(zip(trace, expected)):
+            found = (record["state"], record["rate"], record["irq"])
+            if found != wanted:
+                return "%s, event %d (%s): %s, expected %s" % (
+                    name, step, describe(script[step]), found, wanted)
+        return ""
+
+    if TrainingController().lowest_rate != LOWEST_RATE_DEFAULT or LOWEST_RATE_DEFAULT != 5:
+        return "LOWEST_RATE does not default to 5"
+
+    # 0xF in TRAIN and in RUN with LOWEST_RATE 2: steps 0, 1, 2, then DOWN at 2
+    floor = 3 if corrupt else 2
+    D, S, U = IRQ_LINK_DOWN, IRQ_RATE_STEP, IRQ_LINK_UP
+    script = [("lowest_rate", floor), "enable", 0xF000, 0x0000, 0x000F, 0x0000, 0x00F0, 0x00F0,
+              "disable", "enable"]
+    expected = [("IDLE", 0, 0), ("TRAIN", 0, 0), ("TRAIN", 1, S), ("RUN", 1, U), ("TRAIN", 2, S),
+                ("RUN", 2, U), ("DOWN", 2, D), ("DOWN", 2, 0), ("IDLE", 2, 0), ("TRAIN", 0, 0)]
+    problem = compare("0xF with LOWEST_RATE 2", script, expected)
+    if problem:
+        return problem
+    if run_training(script)[6]["lanes"] != 0:
+        return "lanes stay on in DOWN at LOWEST_RATE"
+
+    # TRAIN_TIMEOUT at the floor, and a floor of 0 that allows no step at all
+    script = [("lowest_rate", 1), "enable", "timeout", "timeout", "timeout"]
+    expected = [("IDLE", 0, 0), ("TRAIN", 0, 0), ("TRAIN", 1, S), ("DOWN", 1, D), ("DOWN", 1, 0)]
+    problem = compare("time-out with LOWEST_RATE 1", script, expected)
+    if problem:
+        return problem
+    script = [("lowest_rate", 0), "enable", "timeout"]
+    expected = [("IDLE", 0, 0), ("TRAIN", 0, 0), ("DOWN", 0, D)]
+    problem = compare("time-out with LOWEST_RATE 0", script, expected)
+    if problem:
+        return problem
+
+    # 6 and 7 act as 5 and read back as written; 5 written is the default
+    for value in (5, 6, 7):
+        script = [("lowest_rate", value), "enable"] + ["timeout"] * 6
+        expected = [("IDLE", 0, 0), ("TRAIN", 0, 0)] + [("TRAIN", r, S) for r in range(1, 6)]
+        expected.append(("DOWN", 5, D))
+        problem = compare("LOWEST_RATE %d" % value, script, expected)
+        if problem:
+            return problem
+        if run_training(script)[-1]["lowest_rate"] != value:
+            return "LOWEST_RATE %d does not read back as written" % value
+
+    # A value below RATE keeps a running link; the next step cause enters DOWN, and LINK_EN then
+    # restarts from 4x12
+    script = ["enable", "timeout", "timeout", "timeout", 0x0000, ("lowest_rate", 1), 0x0E00,
+              0x0000, 0x000F, "disable", "enable", 0x0000]
+    expected = [("TRAIN", 0, 0), ("TRAIN", 1, S), ("TRAIN", 2, S), ("TRAIN", 3, S), ("RUN", 3, U),
+                ("RUN", 3, 0), ("TRAIN", 3, 0), ("RUN", 3, U), ("DOWN", 3, D), ("IDLE", 3, 0),
+                ("TRAIN", 0, 0), ("RUN", 0, U)]
+    problem = compare("LOWEST_RATE lowered below RATE", script, expected)
+    if problem:
+        return problem
+
+    # LINK_EN with the link slower than LOWEST_RATE restarts from 4x12 without an interrupt
+    script = ["enable", "timeout", "timeout", 0x0000, ("lowest_rate", 1), "disable", "enable",
+              0x000F, 0x000F]
+    expected = [("TRAIN", 0, 0), ("TRAIN", 1, S), ("TRAIN", 2, S), ("RUN", 2, U), ("RUN", 2, 0),
+                ("IDLE", 2, 0), ("TRAIN", 0, 0), ("TRAIN", 1, S), ("DOWN", 1, D)]
+    problem = compare("LINK_EN below LOWEST_RATE", script, expected)
+    if problem:
+        return problem
+
+    # With the default every behaviour is unchanged: the training script gives the same trace
+    # with 5, 6 or 7 written first
+    script = ["enable", 0x0001, 0x00E5, 0x9000, 0x0300, 0x0F00, "timeout", "timeout", "timeout",
+              0xF000, 0x0EEE, 0x000E, 0x000E, 0x000E, "timeout", 0x0001, "disable", "enable"]
+    def without_field(trace):
+        return [{key: value for key, value in record.items() if key != "lowest_rate"}
+                for record in trace]
+
+    reference = without_field(run_training(script))
+    for value in (5, 6, 7):
+        trace = without_field(run_training([("lowest_rate", value)] + script)[1:])
+        if trace != reference:
+            return "LOWEST_RATE %d changes the training trace" % value
+    return ""
+
+
 def check_patterns(corrupt):
     lane = 1
     seed = scrambler_seed(lane)
@@ -782,7 +897,7 @@
 
 
 CHECKS = [check_field, check_generator, check_codewords, check_scrambler, check_bch,
-          check_packer, check_slots, check_link, check_training, check_patterns]
+          check_packer, check_slots, check_link, check_training, check_lowest_rate, check_patterns]
 
 
 def self_test(corrupt):
diff -ru a/model/murphi/rate_change.m b/model/murphi/rate_change.m
--- a/model/murphi/rate_change.m
+++ b/model/murphi/rate_change.m
@@ -20,6 +20,7 @@
 
 type
   rate_t : 0..LAST_RATE;
+  lowest_t : 0..7;                      -- CTRL[6:4], 6 and 7 act as LAST_RATE
   source_t : enum { HI, LO };
   position_t : 0..POSITIONS-1;
   kind_t : enum { UNFRAMED, SR, SRL, SSB, GAP, VIDEO, PARITY };
@@ -87,6 +88,11 @@
   sink_slot : 0..BLOCK_DATA;
   sink_expected : position_t;
 
+  -- checks only
+  step_limit : rate_t;                  -- effective LOWEST_RATE at the decision of the step in
+                                        -- progress, undefined outside a decided step
+  down_rate : rate_t;                   -- RATE at the entry to DOWN, undefined outside DOWN
+
 -- FUNCTIONS
 
 function source(r : rate_t) : source_t;
@@ -129,6 +135,14 @@
   return forall k : 1..LANE_DEPTH do lane[k].kind = UNFRAMED end;
 end;
 
+-- CTRL.LOWEST_RATE is read only where a step is decided. Firmware may write it at any time, so
+-- each decision takes a free value of 0..7 as a rule parameter; the value in force at a decision
+-- is any that was written, and nothing else depends on it.
+function effective_lowest(written : lowest_t) : rate_t;
+begin
+  return written >= LAST_RATE ? LAST_RATE : written;
+end;
+
 function stepping() : boolean;
 begin
   return phase = PARK | phase = RATE | phase = ACKNOWLEDGE | phase = WAIT_LOW | phase = WAIT_HIGH
@@ -288,14 +302,21 @@
   at_rate := false;
 end;
 
+procedure enter_down();
+begin
+  control := DOWN;
+  down_rate := rate;
+end;
+
 procedure end_step(down : boolean);
 begin
   phase := QUIET;
   undefine target;
+  undefine step_limit;
   at_rate := !down;
   if control = STEPPING then
     if down then
-      control := DOWN;
+      enter_down();
     elsif link_enable then
       control := TRAIN;
     else
@@ -304,13 +325,25 @@
   endif;
 end;
 
-procedure fall_back();
-begin
-  if rate = LAST_RATE then
-    control := DOWN;
-    cover "link goes DOWN past 3x3" true;
+-- A step cause (0xF in TRAIN or RUN, TRAIN_TIMEOUT in TRAIN) compares RATE with the LOWEST_RATE
+-- in force now. A step decided runs to its end whatever is written meanwhile.
+procedure decide_step(written : lowest_t);
+begin
+  cover "LOWEST_RATE 6 or 7 at a step decision" written > LAST_RATE;
+  if rate < effective_lowest(written) then
+    step_limit := effective_lowest(written);
+    if control = RUN then
+      control := STOPPING;
+      after_stop := THEN_STEP;
+    else
+      start_step(rate + 1);
+    endif;
   else
-    start_step(rate + 1);
+    cover "link goes DOWN past 3x3" rate = LAST_RATE;
+    cover "step cause goes DOWN at LOWEST_RATE above 3x3" rate < LAST_RATE;
+    cover "step cause goes DOWN above a lowered LOWEST_RATE" rate > effective_lowest(written);
+    cover "step cause in RUN goes DOWN while the scheduler runs" control = RUN;
+    enter_down();
   endif;
 end;
 
@@ -323,6 +356,8 @@
   run_request := false;
   undefine after_stop;
   restart_from_top := false;
+  undefine step_limit;
+  undefine down_rate;
 
   phase := RESTART_HOLD;
   rate := 0;
@@ -573,17 +608,24 @@
   phase := SELECT;
 end;
 
-rule "phy_ready wait times out"
-  phase = WAIT_HIGH & !ready_seen
-==>
-begin
-  cover "phy_ready wait at 4x8 times out" target = 2;
-  if target = LAST_RATE then
-    end_step(true);
-  else
-    target := target + 1;
-    phase := START;
-  endif;
+-- The RTL enters DOWN here. The model keeps the literal reading, a further step that parks only
+-- once phy_ready is seen high and else goes DOWN, which includes the RTL's DOWN; that further
+-- step is a step cause like any other and compares with the LOWEST_RATE in force now.
+ruleset written : lowest_t do
+  rule "phy_ready wait times out"
+    phase = WAIT_HIGH & !ready_seen
+  ==>
+  begin
+    cover "phy_ready wait at 4x8 times out" target = 2;
+    if target >= effective_lowest(written) then
+      cover "phy_ready wait times out at LOWEST_RATE above 3x3" target < LAST_RATE;
+      end_step(true);
+    else
+      step_limit := effective_lowest(written);
+      target := target + 1;
+      phase := START;
+    endif;
+  end;
 end;
 
 rule "new source reported"
@@ -617,6 +659,8 @@
   run_request := false;
   undefine after_stop;
   restart_from_top := false;
+  undefine step_limit;
+  undefine down_rate;
 
   -- lclk domain, phy_rate holds
   link_reset := true;
@@ -695,23 +739,30 @@
   run_request := false;
   undefine after_stop;
   restart_from_top := false;
+  undefine down_rate;
   if !STEP_SURVIVES_ACLK_RESET & (phase = START | stepping()) then
     phase := QUIET;
     undefine target;
+    undefine step_limit;
     at_rate := true;
   endif;
 end;
 
-rule "training starts"
-  control = IDLE & link_enable & phase = QUIET & !busy() & !word_run
-==>
-begin
-  if restart_from_top | !at_rate then
-    start_step(0);
-  else
-    control := TRAIN;
-  endif;
-  restart_from_top := false;
+-- LINK_EN also compares RATE with LOWEST_RATE: a link slower than it starts again from 4x12.
+ruleset written : lowest_t do
+  rule "training starts"
+    control = IDLE & link_enable & phase = QUIET & !busy() & !word_run
+  ==>
+  begin
+    cover "LINK_EN restarts a link slower than LOWEST_RATE" !restart_from_top & at_rate & rate > effective_lowest(written);
+    if restart_from_top | !at_rate | rate > effective_lowest(written) then
+      undefine step_limit;
+      start_step(0);
+    else
+      control := TRAIN;
+    endif;
+    restart_from_top := false;
+  end;
 end;
 
 rule "training passes"
@@ -722,20 +773,23 @@
   run_request := true;
 end;
 
-rule "lower rate requested or training timed out"
-  control = TRAIN & link_enable
-==>
-begin
-  fall_back();
-end;
+ruleset written : lowest_t do
+  rule "lower rate requested or training timed out"
+    control = TRAIN & link_enable
+  ==>
+  begin
+    decide_step(written);
+  end;
 
-rule "lower rate requested while running"
-  control = RUN & link_enable
-==>
-begin
-  control := STOPPING;
-  after_stop := THEN_STEP;
-  run_request := false;
+  -- The decision is taken on the status word, as in the RTL; DOWN stops the scheduler as a step
+  -- does.
+  rule "lower rate requested while running"
+    control = RUN & link_enable
+  ==>
+  begin
+    decide_step(written);
+    run_request := false;
+  end;
 end;
 
 rule "training requested while running"
@@ -770,7 +824,7 @@
   case THEN_TRAIN:
     control := link_enable ? TRAIN : IDLE;
   case THEN_STEP:
-    fall_back();
+    start_step(rate + 1);
   endswitch;
   undefine after_stop;
 end;
@@ -780,6 +834,7 @@
 ==>
 begin
   control := IDLE;
+  undefine down_rate;
   restart_from_top := true;
 end;
 
@@ -800,6 +855,15 @@
 invariant "both switch sides enabled"
   !(enable[HI] & enable[LO]);
 
+invariant "a step never passes the effective LOWEST_RATE at its decision"
+  !isundefined(step_limit) -> (rate <= step_limit & (isundefined(target) | target <= step_limit));
+
+invariant "DOWN keeps the rate"
+  control = DOWN -> rate = down_rate;
+
+invariant "DOWN rate recorded only in DOWN"
+  control != DOWN -> isundefined(down_rate);
+
 liveness "link can always reach RUN at 4x12"
   control = RUN & rate = 0;
 
