-- CONSTANTS

const
  -- design under check
  COMMITTED_STAGES : 3;                 -- in-flight slots subtracted from the registered level
  RETURN_SENT_WORDS : true;             -- rd_words counts words whose last character is sent

  -- plan statement under check
  ONE_SLICE_AT_FOUR_LANES : false;

  CHARACTERS_PER_SLICE : 4;
  SLICES_PER_WORD : 4;
  MACROS : 8;                           -- 16 in the design
  WORDS : 4;                            -- 512 in the design
  ISLAND_SLOTS : 2;                     -- 5 at 4 lanes, 6 at 3 lanes in the design

  CHARACTERS_PER_WORD : CHARACTERS_PER_SLICE * SLICES_PER_WORD;
  SLICES : WORDS * SLICES_PER_WORD;
  ADDRESSES : SLICES / MACROS;
  RING : WORDS * CHARACTERS_PER_WORD;

-- TYPES

-- Pointers count modulo twice the ring, like the Gray pointers.
type
  word_count_t : 0..2*WORDS-1;
  character_index_t : 0..2*RING-1;
  slice_index_t : 0..2*SLICES-1;
  macro_t : 0..MACROS-1;
  level_t : 0..RING;
  lanes_t : 3..4;
  count_t : 0..4;
  slot_t : record
    count : count_t;
    first : character_index_t;          -- undefined for an empty slot
  end;

-- STATE

var
  -- write side, vclk
  written : word_count_t;
  written_this_cycle : boolean;         -- a word written since the last lclk edge
  returned_seen : word_count_t;
  holds : array [0..WORDS-1] of word_count_t;

  -- read side, lclk
  written_sync : array [1..2] of word_count_t;
  level : level_t;
  read_position : character_index_t;
  sent : character_index_t;
  returned : word_count_t;              -- rd_words
  stage : array [1..3] of slot_t;       -- cycle 1, cycle 2, sent but not yet in the level
  slice_register : array [macro_t] of slice_index_t;
  running : boolean;
  lanes : lanes_t;
  island_left : 0..ISLAND_SLOTS;

  -- lanes
  expected : character_index_t;

-- FUNCTIONS

function word_of(c : character_index_t) : word_count_t;
begin
  return c / CHARACTERS_PER_WORD;
end;

function slice_of(c : character_index_t) : slice_index_t;
begin
  return c / CHARACTERS_PER_SLICE;
end;

function macro_of(c : character_index_t) : macro_t;
begin
  return slice_of(c) % MACROS;
end;

function address_of(c : character_index_t) : 0..ADDRESSES-1;
begin
  return (slice_of(c) / MACROS) % ADDRESSES;
end;

function plus(c : character_index_t; n : 0..RING) : character_index_t;
begin
  return (c + n) % (2 * RING);
end;

function characters_from(a : character_index_t; b : character_index_t) : character_index_t;
begin
  return (b + 2 * RING - a) % (2 * RING);
end;

function words_from(a : word_count_t; b : word_count_t) : word_count_t;
begin
  return (b + 2 * WORDS - a) % (2 * WORDS);
end;

function committed() : 0..12;
var
  total : 0..12;
begin
  total := 0;
  for k := 1 to COMMITTED_STAGES do
    total := total + stage[k].count;
  end;
  return total;
end;

procedure clear_slot(var s : slot_t);
begin
  s.count := 0;
  undefine s.first;
end;

-- START STATE

startstate "reset"
begin
  written := 0;
  written_this_cycle := false;
  returned_seen := 0;
  for k := 0 to WORDS - 1 do
    undefine holds[k];
  end;

  written_sync[1] := 0;
  written_sync[2] := 0;
  level := 0;
  read_position := 0;
  sent := 0;
  returned := 0;
  for k := 1 to 3 do
    clear_slot(stage[k]);
  end;
  for m := 0 to MACROS - 1 do
    undefine slice_register[m];
  end;
  running := true;
  lanes := 4;
  island_left := 0;

  expected := 0;
end;

-- WRITE SIDE

rule "word written"
  !written_this_cycle & words_from(returned_seen, written) < WORDS
==>
var
  old : word_count_t;
begin
  -- word that the write replaces
  if !isundefined(holds[written % WORDS]) then
    old := holds[written % WORDS];
    assert "word written over unread characters"
      characters_from(old * CHARACTERS_PER_WORD, read_position) >= CHARACTERS_PER_WORD;
    assert "word written in the cycle after its read"
      stage[1].count = 0 | (word_of(stage[1].first) != old & word_of(plus(stage[1].first, stage[1].count - 1)) != old);
  endif;

  cover "write fills the ring" words_from(returned_seen, written) = WORDS - 1;
  holds[written % WORDS] := written;
  written := (written + 1) % (2 * WORDS);
  written_this_cycle := true;
end;

rule "rd_words synchronized into vclk"
  returned_seen != returned
==>
begin
  returned_seen := returned;
end;

-- READ SIDE

ruleset island_ready : boolean; framing_slot : boolean do
  rule "lclk edge"
    true
  ==>
  var
    available : 0..RING;
    count : count_t;
    c : character_index_t;
    distance : word_count_t;
    ring_slice : 0..SLICES-1;
    next_level : character_index_t;
  begin
    -- CYCLE 0: slot decision
    assert "committed characters exceed the registered level" committed() <= level;
    available := level - committed();
    count := 0;
    if running & !framing_slot then
      if island_left > 0 then
        island_left := island_left - 1;
      elsif available >= lanes then
        count := lanes;
      elsif island_ready then
        cover "island packet goes ahead of a partial video slot" available > 0;
        island_left := ISLAND_SLOTS - 1;
      else
        cover "partial video slot with GAP" available > 0;
        count := available;
      endif;
    endif;

    -- CYCLE 2: character select
    for i := 0 to 3 do
      if i < stage[2].count then
        c := plus(stage[2].first, i);
        assert "slice register does not hold the character at select"
          !isundefined(slice_register[macro_of(c)]) & slice_register[macro_of(c)] = slice_of(c);
        assert "character sent out of order" c = expected;
        expected := plus(expected, 1);
      endif;
    end;

    -- CYCLE 1: macro data into the slice registers
    for m := 0 to MACROS - 1 do
      undefine slice_register[m];
    end;
    for i := 0 to 3 do
      if i < stage[1].count then
        c := plus(stage[1].first, i);
        ring_slice := address_of(c) * MACROS + macro_of(c);
        if isundefined(holds[ring_slice / SLICES_PER_WORD]) then
          undefine slice_register[macro_of(c)];
        else
          slice_register[macro_of(c)] :=
            holds[ring_slice / SLICES_PER_WORD] * SLICES_PER_WORD + ring_slice % SLICES_PER_WORD;
        endif;
      endif;
    end;

    -- registered level from the previous sent count
    next_level := characters_from(sent, written_sync[2] * CHARACTERS_PER_WORD);
    assert "level register out of range" next_level <= RING;
    level := next_level;

    -- sent pointer and rd_words
    sent := plus(sent, stage[2].count);
    if RETURN_SENT_WORDS then
      returned := word_of(sent);
    else
      returned := word_of(plus(read_position, CHARACTERS_PER_WORD - 1));
    endif;

    -- Gray write pointer through two flops
    written_sync[2] := written_sync[1];
    written_sync[1] := written;

    -- pipeline
    stage[3].count := stage[2].count;
    undefine stage[3].first;
    stage[2] := stage[1];
    stage[1].count := count;
    if count = 0 then
      undefine stage[1].first;
    else
      stage[1].first := read_position;
    endif;

    -- CYCLE 0: macros sample the read addresses
    for i := 0 to 3 do
      if i < count then
        c := plus(read_position, i);
        distance := words_from(word_of(c), written);
        assert "character read before its word is written" distance >= 1 & distance <= WORDS;
        assert "character read in the cycle its word is written" !(distance = 1 & written_this_cycle);
      endif;
    end;
    if count > 0 then
      c := plus(read_position, count - 1);
      cover "slot reads two slices at four lanes" lanes = 4 & slice_of(c) != slice_of(read_position);
      cover "slot reads two words at three lanes" lanes = 3 & word_of(c) != word_of(read_position);
      cover "slot reads across the end of the ring" c < read_position;
      cover "three slots in flight" stage[2].count > 0 & stage[3].count > 0;
      if ONE_SLICE_AT_FOUR_LANES & lanes = 4 then
        assert "slot at four lanes reads two slices" slice_of(c) = slice_of(read_position);
      endif;
    endif;
    read_position := plus(read_position, count);

    written_this_cycle := false;
  end;
end;

-- LINK CONTROL

rule "scheduler stopped"
  running
==>
begin
  cover "stop with characters in flight" stage[1].count > 0 | stage[2].count > 0;
  running := false;
end;

rule "scheduler restarted"
  !running
==>
begin
  running := true;
end;

-- Lane count changes only at a rate step, after the pipeline has drained.
rule "lane count changed"
  !running & stage[1].count = 0 & stage[2].count = 0
==>
begin
  lanes := lanes = 4 ? 3 : 4;
  island_left := 0;
end;

-- INVARIANTS

invariant "read position outside the written ring"
  characters_from(read_position, written * CHARACTERS_PER_WORD) <= RING;

invariant "rd_words counts a word that is not fully read"
  characters_from(returned * CHARACTERS_PER_WORD, read_position) <= RING;

liveness "every written character can be sent"
  sent = (written * CHARACTERS_PER_WORD) % (2 * RING);
