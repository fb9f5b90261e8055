-- CONSTANTS

const
  -- readings of the specification, true in the checked model
  STEP_WAITS_FOR_READY : true;          -- a rate step parks lclk only with phy_ready high
  STEP_SURVIVES_ACLK_RESET : true;      -- the link sequencer finishes a step through an aclk reset
  LCLK_RESET_WHILE_LO_STABLE : true;    -- lclk_rst_n is not asserted while the PHY relocks lclk_lo
  STOP_ACKNOWLEDGED_WHEN_DRAINED : true;

  -- design under check
  WAIT_FOR_READY_LOW : true;

  LAST_RATE : 5;                        -- 3x3
  BLOCK_DATA : 2;                       -- data characters per block, 251 in the design
  BLOCKS_PER_SUPER : 4;
  LANE_DEPTH : 5;                       -- lane input register to PHY output register
  POSITIONS : 4;                        -- read position modulo

-- TYPES

type
  rate_t : 0..LAST_RATE;
  source_t : enum { HI, LO };
  position_t : 0..POSITIONS-1;
  kind_t : enum { UNFRAMED, SR, SRL, SSB, GAP, VIDEO, PARITY };
  character_t : record
    kind : kind_t;
    position : position_t;              -- VIDEO only
  end;
  control_t : enum { IDLE, STOPPING, STEPPING, TRAIN, RUN, DOWN };
  after_stop_t : enum { THEN_IDLE, THEN_TRAIN, THEN_STEP };
  phase_t : enum { QUIET, START, PARK, RATE, ACKNOWLEDGE, WAIT_LOW, WAIT_HIGH, SELECT,
                   RESTART_HOLD, RESTART_WAIT, RESTART_READY, RESTART_SELECT };
  scheduler_t : enum { STOPPED, RUNNING, FILLING };

-- STATE

var
  -- training state machine, aclk_rst_n
  control : control_t;
  link_enable : boolean;
  run_request : boolean;
  after_stop : after_stop_t;
  restart_from_top : boolean;

  -- link sequencer, aclk domain reset by lclk_rst_n
  phase : phase_t;
  rate : rate_t;
  target : rate_t;
  select_hi : boolean;
  at_rate : boolean;
  request : boolean;
  word_run : boolean;
  word_rate : rate_t;

  -- synchronizers into aclk
  acknowledge_seen : boolean;
  ready_seen : boolean;
  on_seen : array [source_t] of boolean;
  stopped_seen : boolean;

  -- clock switch
  enable : array [source_t] of boolean;

  -- lclk domain
  lclk_reset : boolean;                 -- lclk_rst_n low
  link_reset : boolean;                 -- l_rst_n low
  link_run : boolean;
  phy_rate : rate_t;
  acknowledge : boolean;
  scheduler : scheduler_t;
  start_due : boolean;
  block : 0..BLOCKS_PER_SUPER-1;
  slot : 0..BLOCK_DATA;                 -- BLOCK_DATA is the parity slot
  position : position_t;
  restart_kind : kind_t;
  lane : array [1..LANE_DEPTH] of character_t;

  -- PHY
  phy_ready : boolean;
  drop_due : boolean;
  relocking : array [source_t] of boolean;

  -- sink
  sink_synced : boolean;
  sink_in_block : boolean;
  sink_slot : 0..BLOCK_DATA;
  sink_expected : position_t;

-- FUNCTIONS

function source(r : rate_t) : source_t;
begin
  return r <= 2 ? HI : LO;
end;

function other(s : source_t) : source_t;
begin
  return s = HI ? LO : HI;
end;

function lclk_running() : boolean;
begin
  return enable[HI] | enable[LO];
end;

function lclk_source() : source_t;
begin
  return enable[HI] ? HI : LO;
end;

function switch_done() : boolean;
begin
  return on_seen[HI] = select_hi & on_seen[LO] = !select_hi;
end;

function busy() : boolean;
begin
  return request != acknowledge_seen;
end;

function phy_takes() : boolean;
begin
  return enable[source(phy_rate)] & phy_ready & !drop_due & !relocking[source(phy_rate)];
end;

function lanes_quiet() : boolean;
begin
  return forall k : 1..LANE_DEPTH do lane[k].kind = UNFRAMED end;
end;

function stepping() : boolean;
begin
  return phase = PARK | phase = RATE | phase = ACKNOWLEDGE | phase = WAIT_LOW | phase = WAIT_HIGH
       | phase = SELECT;
end;

-- PHY RATE REGISTER

procedure change_phy_rate(new : rate_t);
begin
  if phy_rate != new then
    assert "phy_rate changes only with lclk away from the new clock and any relocking clock"
      lclk_source() != source(new) & !relocking[lclk_source()];

    -- 4x6 to 3x6 keeps lclk_lo at its frequency
    if !(phy_rate = 3 & new = 4) then
      relocking[source(new)] := true;
    endif;
    phy_rate := new;
    drop_due := true;
  endif;
end;

-- SINK

procedure receive(c : character_t);
begin
  if c.kind != UNFRAMED then
    assert "framed character reaches a PHY that cannot take it" phy_takes();

    switch c.kind
    case SR, SSB:
      assert "start character inside a block" !sink_in_block;
      assert "stream continues without SRL after a flush" sink_synced;
    case SRL:
      assert "start character inside a block" !sink_in_block;
      sink_synced := true;
      sink_expected := 0;
    case GAP, VIDEO:
      assert "data character before the first SRL" sink_synced;
      if !sink_in_block then
        sink_in_block := true;
        sink_slot := 0;
      endif;
      assert "block longer than its data" sink_slot < BLOCK_DATA;
      if c.kind = VIDEO then
        cover "video continues after a rate step" rate > 0 & c.position != 0;
        assert "video character dropped, repeated or out of order" c.position = sink_expected;
        sink_expected := (sink_expected + 1) % POSITIONS;
      endif;
      sink_slot := sink_slot + 1;
    case PARITY:
      assert "parity before the end of the block" sink_in_block & sink_slot = BLOCK_DATA;
      sink_in_block := false;
      undefine sink_slot;
    endswitch;
  endif;
end;

-- SCHEDULER

procedure emit(k : kind_t);
begin
  lane[1].kind := k;
  undefine lane[1].position;
end;

procedure end_framing();
begin
  scheduler := STOPPED;
  undefine start_due;
  undefine block;
  undefine slot;
end;

procedure next_slot();
begin
  if slot < BLOCK_DATA then
    slot := slot + 1;
  else
    slot := 0;
    if block = BLOCKS_PER_SUPER - 1 then
      block := 0;
      start_due := true;
    else
      block := block + 1;
    endif;
  endif;
end;

procedure schedule(video_ready : boolean);
begin
  -- stop request
  if scheduler = RUNNING & !link_run then
    if slot = 0 then
      end_framing();
    else
      scheduler := FILLING;
    endif;
  endif;

  switch scheduler
  case STOPPED:
    if link_run then
      emit(restart_kind);
      restart_kind := SR;
      scheduler := RUNNING;
      start_due := false;
      block := 0;
      slot := 0;
    else
      emit(UNFRAMED);
    endif;
  case FILLING:
    if slot < BLOCK_DATA then
      emit(GAP);
      slot := slot + 1;
    else
      emit(PARITY);
      end_framing();
      cover "stop fills an open block" true;
    endif;
  case RUNNING:
    if start_due then
      emit(SSB);
      start_due := false;
    elsif slot < BLOCK_DATA & video_ready then
      lane[1].kind := VIDEO;
      lane[1].position := position;
      position := (position + 1) % POSITIONS;
      next_slot();
    elsif slot < BLOCK_DATA then
      emit(GAP);
      next_slot();
    else
      emit(PARITY);
      next_slot();
    endif;
  endswitch;
end;

-- SEQUENCER STEPS

procedure set_select(hi : boolean);
begin
  if select_hi != hi then
    assert "select changes before the switch reports done" switch_done();
    select_hi := hi;
  endif;
end;

procedure start_step(next : rate_t);
begin
  control := STEPPING;
  target := next;
  phase := START;
  at_rate := false;
end;

procedure end_step(down : boolean);
begin
  phase := QUIET;
  undefine target;
  at_rate := !down;
  if control = STEPPING then
    if down then
      control := DOWN;
    elsif link_enable then
      control := TRAIN;
    else
      control := IDLE;
    endif;
  endif;
end;

procedure fall_back();
begin
  if rate = LAST_RATE then
    control := DOWN;
    cover "link goes DOWN past 3x3" true;
  else
    start_step(rate + 1);
  endif;
end;

-- START STATE

startstate "power up"
begin
  control := STEPPING;
  link_enable := false;
  run_request := false;
  undefine after_stop;
  restart_from_top := false;

  phase := RESTART_HOLD;
  rate := 0;
  undefine target;
  select_hi := false;
  at_rate := false;
  request := false;
  word_run := false;
  word_rate := 0;

  acknowledge_seen := false;
  ready_seen := false;
  on_seen[HI] := false;
  on_seen[LO] := false;
  if STOP_ACKNOWLEDGED_WHEN_DRAINED then
    undefine stopped_seen;
  else
    stopped_seen := true;
  endif;

  enable[HI] := false;
  enable[LO] := false;

  lclk_reset := true;
  link_reset := true;
  link_run := false;
  phy_rate := 0;
  acknowledge := false;
  scheduler := STOPPED;
  undefine start_due;
  undefine block;
  undefine slot;
  position := 0;
  restart_kind := SRL;
  for k := 1 to LANE_DEPTH do
    lane[k].kind := UNFRAMED;
    undefine lane[k].position;
  end;

  -- every clock runs at power-up, the PHY still locks lclk_hi for 4x12
  phy_ready := false;
  drop_due := false;
  relocking[HI] := true;
  relocking[LO] := false;

  sink_synced := false;
  sink_in_block := false;
  undefine sink_slot;
  undefine sink_expected;
end;

-- LCLK DOMAIN

ruleset video_ready : boolean do
  rule "lclk edge"
    lclk_running()
  ==>
  begin
    -- PHY samples the output register
    receive(lane[LANE_DEPTH]);
    for k := LANE_DEPTH to 2 by -1 do
      lane[k] := lane[k-1];
    end;

    if link_reset then
      emit(UNFRAMED);
      if enable[LO] then
        change_phy_rate(0);
        if !lclk_reset then
          link_reset := false;
        endif;
      endif;
    else
      -- request word
      if request != acknowledge then
        if word_rate != phy_rate then
          assert "phy_rate word arrives while the lanes carry framing" scheduler = STOPPED & lanes_quiet();
        endif;
        link_run := word_run;
        change_phy_rate(word_rate);
      endif;

      schedule(video_ready);

      -- acknowledge
      if request != acknowledge then
        if word_run | !STOP_ACKNOWLEDGED_WHEN_DRAINED | (scheduler = STOPPED & lanes_quiet()) then
          acknowledge := request;
        endif;
      endif;
    endif;
  end;
end;

-- CROSSINGS INTO ACLK

rule "acknowledge synchronized"
  acknowledge_seen != acknowledge
==>
begin
  assert "acknowledge arrives with no request outstanding" request != acknowledge_seen;
  acknowledge_seen := acknowledge;
end;

rule "phy_ready synchronized"
  ready_seen != phy_ready
==>
begin
  if !phy_ready then
    assert "phy_ready falls while no phy_rate change is awaited"
      phase = ACKNOWLEDGE | phase = WAIT_LOW | phase = RESTART_HOLD | phase = RESTART_WAIT;
  endif;
  ready_seen := phy_ready;
end;

ruleset s : source_t do
  rule "switch status synchronized"
    on_seen[s] != enable[s]
  ==>
  begin
    on_seen[s] := enable[s];
  end;
end;

rule "stopped synchronized"
  !STOP_ACKNOWLEDGED_WHEN_DRAINED & stopped_seen != (scheduler = STOPPED)
==>
begin
  stopped_seen := scheduler = STOPPED;
end;

-- CLOCK SWITCH

ruleset s : source_t do
  rule "switch disables source"
    enable[s] & select_hi != (s = HI)
  ==>
  begin
    enable[s] := false;
  end;

  -- the other side must have fallen first
  rule "switch enables source"
    !enable[s] & select_hi = (s = HI) & !enable[other(s)]
  ==>
  begin
    enable[s] := true;
  end;
end;

-- PHY

rule "phy_ready falls"
  drop_due
==>
begin
  phy_ready := false;
  drop_due := false;
end;

-- Rise only after aclk has sampled the low level, which the 10 ns minimum low time guarantees.
rule "phy_ready rises"
  !drop_due & !phy_ready & !ready_seen
==>
begin
  phy_ready := true;
  relocking[HI] := false;
  relocking[LO] := false;
end;

-- HANDSHAKE SOURCE

rule "run word sent"
  !lclk_reset & phase != RESTART_HOLD & !busy() & word_run != run_request
==>
begin
  word_run := run_request;
  request := !request;
end;

-- RATE STEP

rule "step parks lclk"
  phase = START & !busy() & switch_done() & (ready_seen | !STEP_WAITS_FOR_READY)
==>
begin
  set_select(other(source(target)) = HI);
  phase := PARK;
end;

rule "step times out before phy_ready"
  phase = START & STEP_WAITS_FOR_READY & !ready_seen
==>
begin
  cover "step goes DOWN while the PHY is still locking" true;
  end_step(true);
end;

rule "lclk parked"
  phase = PARK & switch_done()
==>
begin
  phase := RATE;
end;

rule "phy_rate word sent"
  phase = RATE & !busy() & word_rate != target
==>
begin
  assert "phy_rate changes before the switch reports done" switch_done();
  assert "rates taken out of order" target = 0 | target = rate + 1;
  cover "step from 4x6 to 3x6" target = 4;
  rate := target;
  word_rate := target;
  request := !request;
  phase := ACKNOWLEDGE;
end;

-- A restart to the rate already in phy_rate gets no phy_ready pulse.
rule "phy_rate already set"
  phase = RATE & !busy() & word_rate = target
==>
begin
  cover "restart to the rate already in phy_rate" true;
  rate := target;
  phase := WAIT_HIGH;
end;

rule "phy_rate acknowledged"
  phase = ACKNOWLEDGE & !busy()
==>
begin
  phase := WAIT_FOR_READY_LOW ? WAIT_LOW : WAIT_HIGH;
end;

rule "phy_ready seen low"
  phase = WAIT_LOW & !ready_seen
==>
begin
  phase := WAIT_HIGH;
end;

rule "phy_ready seen high"
  phase = WAIT_HIGH & ready_seen
==>
begin
  set_select(source(target) = HI);
  phase := SELECT;
end;

rule "phy_ready wait times out"
  phase = WAIT_HIGH & !ready_seen
==>
begin
  cover "phy_ready wait at 4x8 times out" target = 2;
  if target = LAST_RATE then
    end_step(true);
  else
    target := target + 1;
    phase := START;
  endif;
end;

rule "new source reported"
  phase = SELECT & switch_done()
==>
begin
  end_step(false);
end;

-- LCLK RESET

rule "lclk reset asserted"
  !lclk_reset & (!LCLK_RESET_WHILE_LO_STABLE | !relocking[LO])
==>
begin
  cover "lclk reset during a rate step" stepping();
  lclk_reset := true;

  -- sequencer
  phase := RESTART_HOLD;
  rate := 0;
  undefine target;
  select_hi := false;
  at_rate := false;
  request := false;
  word_run := false;
  word_rate := 0;

  -- training state machine waits for RESTART
  control := STEPPING;
  run_request := false;
  undefine after_stop;
  restart_from_top := false;

  -- lclk domain, phy_rate holds
  link_reset := true;
  link_run := false;
  acknowledge := false;
  end_framing();
  position := 0;
  restart_kind := SRL;
  for k := 1 to LANE_DEPTH do
    lane[k].kind := UNFRAMED;
    undefine lane[k].position;
  end;

  -- the sink drops the open block with the flushed FIFO
  sink_synced := false;
  sink_in_block := false;
  undefine sink_slot;
  undefine sink_expected;
end;

rule "lclk reset released"
  lclk_reset
==>
begin
  lclk_reset := false;
  phase := RESTART_WAIT;
end;

-- The 64 aclk cycles cover the switch to lclk_lo, the phy_rate load, the PHY's 20 ns and the l_rst_n release.
rule "restart wait ends"
  phase = RESTART_WAIT & !link_reset & phy_rate = 0 & !drop_due & (phy_ready | !ready_seen) & switch_done()
==>
begin
  phase := RESTART_READY;
end;

rule "restart sees phy_ready"
  phase = RESTART_READY & ready_seen
==>
begin
  set_select(true);
  phase := RESTART_SELECT;
end;

rule "restart done"
  phase = RESTART_SELECT & switch_done()
==>
begin
  end_step(false);
end;

-- TRAINING STATE MACHINE

rule "LINK_EN set"
  !link_enable
==>
begin
  link_enable := true;
end;

rule "LINK_EN cleared"
  link_enable
==>
begin
  link_enable := false;
end;

rule "aclk reset"
  true
==>
begin
  cover "aclk reset during a rate step" stepping();
  cover "aclk reset while video runs" scheduler = RUNNING;
  control := IDLE;
  link_enable := false;
  run_request := false;
  undefine after_stop;
  restart_from_top := false;
  if !STEP_SURVIVES_ACLK_RESET & (phase = START | stepping()) then
    phase := QUIET;
    undefine target;
    at_rate := true;
  endif;
end;

rule "training starts"
  control = IDLE & link_enable & phase = QUIET & !busy() & !word_run
==>
begin
  if restart_from_top | !at_rate then
    start_step(0);
  else
    control := TRAIN;
  endif;
  restart_from_top := false;
end;

rule "training passes"
  control = TRAIN & link_enable
==>
begin
  control := RUN;
  run_request := true;
end;

rule "lower rate requested or training timed out"
  control = TRAIN & link_enable
==>
begin
  fall_back();
end;

rule "lower rate requested while running"
  control = RUN & link_enable
==>
begin
  control := STOPPING;
  after_stop := THEN_STEP;
  run_request := false;
end;

rule "training requested while running"
  control = RUN & link_enable
==>
begin
  control := STOPPING;
  after_stop := THEN_TRAIN;
  run_request := false;
end;

rule "link disabled"
  (control = TRAIN | control = RUN) & !link_enable
==>
begin
  if control = RUN then
    control := STOPPING;
    after_stop := THEN_IDLE;
    run_request := false;
  else
    control := IDLE;
  endif;
end;

rule "scheduler reported stopped"
  control = STOPPING & !busy() & !word_run & (STOP_ACKNOWLEDGED_WHEN_DRAINED | stopped_seen)
==>
begin
  switch after_stop
  case THEN_IDLE:
    control := IDLE;
  case THEN_TRAIN:
    control := link_enable ? TRAIN : IDLE;
  case THEN_STEP:
    fall_back();
  endswitch;
  undefine after_stop;
end;

rule "link disabled while down"
  control = DOWN & !link_enable
==>
begin
  control := IDLE;
  restart_from_top := true;
end;

-- INVARIANTS

invariant "lclk never runs from a clock that the PHY relocks"
  forall s : source_t do
    (enable[s] & !link_reset) -> !relocking[s]
  end;

invariant "lanes train or carry data only from the clock of their rate"
  (control = TRAIN | control = RUN) ->
    (!link_reset & phy_rate = rate & enable[source(rate)] & phy_ready & !relocking[source(rate)]);

invariant "scheduler stopped and lanes drained through a rate step"
  stepping() -> (link_reset | (scheduler = STOPPED & lanes_quiet()));

invariant "both switch sides enabled"
  !(enable[HI] & enable[LO]);

liveness "link can always reach RUN at 4x12"
  control = RUN & rate = 0;

liveness "link can always reach RUN at 3x3"
  control = RUN & rate = LAST_RATE;

liveness "link can always reach DOWN"
  control = DOWN;
