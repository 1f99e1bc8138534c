-- ======================================================================
-- irlc_slice_pipeline.m   Outbound and inbound slice pipelines by cycle
-- ======================================================================

-- One channel from the fabric of one side to the fabric of the other.
-- Every rule firing is one core cycle. The rule's parameters are the
-- inputs of that cycle, and every register takes its next value from
-- the values at the start of the cycle.

-- ----------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------

const
  ENTRIES    : 4;      -- hold-buffer entries on each side
  MODULUS    : 8;      -- count modulus, twice ENTRIES as in the link
  HALF       : 4;
  BUFFERS    : 2;      -- fabric buffers behind the inbound slice
  ANSWER_PIPE: 2;      -- cycles from an answer to the sender
  ERRORS     : 1;      -- uncorrectable words in a run
  CLOSES     : 1;      -- closes, each followed by a reopen
  MOVES      : 1;      -- moves between two flits
  WINDOW     : 4;      -- cycles a flit is still accepted after close

  -- cycles after the switch before DONE can act at I4. The last word
  -- on the old lane reaches I4 four cycles after the switch.
  DONE_DELAY : 5;

  -- True counts a count exactly HALF from another as ahead of it. False
  -- counts it as behind, which is one reading of the 128 window.
  EDGE_AHEAD : true;

  -- False leaves the sent count behind an ACK that passes it, as
  -- written. True moves it up to the acked count and sends a marker
  -- with the new count before the next flit.
  CLAMP_SENT : false;

-- ----------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------

type
  count_t : 0..MODULUS-1;
  entry_t : 0..ENTRIES-1;
  lane_t  : 0..1;
  kind_t  : enum { W_IDLE, W_FLIT, W_MARKER, W_BAD };
  state_t : enum { R_SYNC, R_DROP };
  phase_t : enum { P_NONE, P_CLOSED, P_FLUSH, P_MOVE_SWITCH, P_MOVE_DONE };

  word_t: record
    kind : kind_t;
    value: count_t;     -- flit number or marker count
    lane : lane_t;
  end;

  answer_t: record
    valid: boolean;
    nak  : boolean;
    value: count_t;
  end;

var
  -- fabric, outbound side
  fabric_credits: 0..ENTRIES;
  fabric_next   : count_t;      -- number of the next flit from the fabric
  credit_wire   : boolean;      -- fab_in_credit
  open          : boolean;      -- fab_in_open
  window        : 0..WINDOW;

  -- outbound slice
  o1_valid: boolean;
  o1_value: count_t;
  written : count_t;
  sent    : count_t;
  acked   : count_t;
  marker  : boolean;
  given   : 0..ENTRIES;         -- credits held by the fabric or in flight
  owed    : 0..ENTRIES;         -- free entries not yet returned as credits
  hold_out: array[entry_t] of count_t;
  lane    : lane_t;             -- lane of the channel at O3

  -- lane path
  o2: word_t;
  o3: word_t;
  o4: word_t;
  wire: word_t;                 -- boundary, capture and elastic buffer
  lane_stages: word_t;          -- I1 to I3
  i4: word_t;

  -- inbound slice
  taken      : array[lane_t] of boolean;
  closed_in  : boolean;
  state      : state_t;
  expected   : count_t;
  incoming   : count_t;
  delivered  : count_t;
  drained    : count_t;         -- next flit to leave the hold buffer
  held       : 0..ENTRIES;
  hold_in    : array[entry_t] of count_t;
  i5_valid   : boolean;
  i5_value   : count_t;
  out_credits: 0..BUFFERS;

  -- fabric, inbound side
  fabric_used : 0..BUFFERS;
  fabric_owed : 0..BUFFERS;
  fabric_wire : boolean;        -- fab_out_credit

  -- answers on the sideband
  answers: array[0..ANSWER_PIPE-1] of answer_t;

  -- changes
  phase    : phase_t;
  countdown: 0..DONE_DELAY;
  closes   : 0..CLOSES;
  moves    : 0..MOVES;
  errors   : 0..ERRORS;

-- ----------------------------------------------------------------------
-- Count arithmetic
-- ----------------------------------------------------------------------

function plus(a: count_t; b: 0..MODULUS): count_t;
begin
  return (a + b) % MODULUS;
end;

function distance(a: count_t; b: count_t): count_t;
begin
  return (b + MODULUS - a) % MODULUS;
end;

-- a lies behind b within the window
function behind(a: count_t; b: count_t): boolean;
begin
  if EDGE_AHEAD then
    return distance(a, b) >= 1 & distance(a, b) < HALF;
  else
    return distance(a, b) >= 1 & distance(a, b) <= HALF;
  end;
end;

function ahead(a: count_t; b: count_t): boolean;
begin
  if EDGE_AHEAD then
    return distance(b, a) >= 1 & distance(b, a) <= HALF;
  else
    return distance(b, a) >= 1 & distance(b, a) < HALF;
  end;
end;

function between(low: count_t; x: count_t; high: count_t): boolean;
begin
  return distance(low, x) <= distance(low, high);
end;

function idle_word(): word_t;
var w: word_t;
begin
  undefine w;
  w.kind := W_IDLE;
  return w;
end;

-- ----------------------------------------------------------------------
-- Start state, after training with every entry free
-- ----------------------------------------------------------------------

startstate "link open"
begin
  fabric_credits := 0;
  fabric_next    := 0;
  credit_wire    := false;
  open           := true;
  window         := 0;

  o1_valid := false;
  undefine o1_value;
  written  := 0;
  sent     := 0;
  acked    := 0;
  marker   := false;
  given    := 0;
  owed     := ENTRIES;
  undefine hold_out;
  lane     := 0;

  o2          := idle_word();
  o3          := idle_word();
  o4          := idle_word();
  wire        := idle_word();
  lane_stages := idle_word();
  i4          := idle_word();

  taken[0]    := true;
  taken[1]    := false;
  closed_in   := false;
  state       := R_SYNC;
  expected    := 0;
  incoming    := 0;
  delivered   := 0;
  drained     := 0;
  held        := 0;
  undefine hold_in;
  i5_valid    := false;
  undefine i5_value;
  out_credits := 0;

  fabric_used := 0;
  fabric_owed := BUFFERS;
  fabric_wire := false;

  for k: 0..ANSWER_PIPE-1 do
    undefine answers[k];
    answers[k].valid := false;
  end;

  phase := P_NONE;
  countdown := 0;
  closes  := 0;
  moves   := 0;
  errors  := 0;
end;

-- ----------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------

ruleset send: boolean; free: boolean; answer: boolean; corrupt: boolean;
        switch_now: boolean do

rule "cycle"
  (!corrupt | (errors < ERRORS & wire.kind != W_IDLE))
  & (!switch_now | phase = P_MOVE_SWITCH)
==>
var
  next_o1_valid: boolean;
  next_o1_value: count_t;
  next_o2      : word_t;
  next_i5_valid: boolean;
  next_i5_value: count_t;
  arriving     : answer_t;
  word         : word_t;
  old_written  : count_t;
  take         : boolean;
begin
  old_written := written;
  arriving    := answers[ANSWER_PIPE - 1];

  -- fabric sends a flit with a credit
  next_o1_valid := false;
  undefine next_o1_value;
  if send & fabric_credits > 0 & (open | window > 0) then
    next_o1_valid  := true;
    next_o1_value  := fabric_next;
    fabric_next    := plus(fabric_next, 1);
    fabric_credits := fabric_credits - 1;
  end;
  if credit_wire then
    fabric_credits := fabric_credits + 1;
  end;

  -- O1 writes the hold buffer
  if o1_valid then
    assert distance(acked, written) < ENTRIES "outbound hold buffer overflow";
    assert isundefined(hold_out[written % ENTRIES]) "outbound entry still in use";
    assert o1_value = written "fabric flit numbered wrongly";
    hold_out[written % ENTRIES] := o1_value;
    written := plus(written, 1);
    given   := given - 1;
  end;

  -- O2 chooses marker, bypass or replay
  next_o2 := idle_word();
  if phase != P_CLOSED then
    if marker then
      next_o2.kind  := W_MARKER;
      next_o2.value := sent;
      marker := false;
    elsif sent = old_written & o1_valid then
      next_o2.kind  := W_FLIT;
      next_o2.value := o1_value;
      sent := plus(sent, 1);
    elsif sent != old_written then
      assert !(o1_valid & sent % ENTRIES = old_written % ENTRIES)
        "hold buffer read and written at one address";
      assert !isundefined(hold_out[sent % ENTRIES]) "replay of a free entry";
      assert hold_out[sent % ENTRIES] = sent "replay of the wrong flit";
      next_o2.kind  := W_FLIT;
      next_o2.value := hold_out[sent % ENTRIES];
      sent := plus(sent, 1);
    end;
  end;

  -- I4 takes or discards the word of the lane path
  word := i4;
  next_i5_valid := false;
  undefine next_i5_value;
  if word.kind != W_IDLE then
    assert taken[word.lane] & !closed_in "word on a lane the channel is not taken from";
  end;
  take := false;
  if word.kind = W_BAD then
    state := R_DROP;
  elsif word.kind = W_MARKER then
    if ahead(word.value, expected) then
      state := R_DROP;
    else
      incoming := word.value;
      state    := R_SYNC;
    end;
  elsif word.kind = W_FLIT & state = R_SYNC then
    if incoming = expected then
      assert word.value = expected "flit taken under the wrong number";
      take := true;
      expected := plus(expected, 1);
      incoming := plus(incoming, 1);
    elsif behind(incoming, expected) then
      incoming := plus(incoming, 1);
    else
      state := R_DROP;
    end;
  end;

  -- I5 from the hold buffer first, else the taken flit
  if held > 0 & out_credits > 0 then
    next_i5_valid := true;
    next_i5_value := hold_in[drained % ENTRIES];
    undefine hold_in[drained % ENTRIES];
    drained := plus(drained, 1);
    held := held - 1;
    out_credits := out_credits - 1;
  end;
  if take then
    if held = 0 & !next_i5_valid & out_credits > 0 then
      next_i5_valid := true;
      next_i5_value := word.value;
      drained := plus(drained, 1);
      out_credits := out_credits - 1;
    else
      assert held < ENTRIES "inbound hold buffer overflow";
      assert isundefined(hold_in[word.value % ENTRIES]) "inbound entry still in use";
      hold_in[word.value % ENTRIES] := word.value;
      held := held + 1;
    end;
  end;
  if fabric_wire then
    out_credits := out_credits + 1;
  end;

  -- fabric takes I5 and frees buffers
  if i5_valid then
    assert i5_value = delivered "flit delivered out of order";
    assert fabric_used < BUFFERS "fabric buffer overflow";
    delivered := plus(delivered, 1);
    fabric_used := fabric_used + 1;
  end;
  if free & fabric_used > 0 then
    fabric_used := fabric_used - 1;
    fabric_owed := fabric_owed + 1;
  end;
  fabric_wire := false;
  if fabric_owed > 0 then
    fabric_wire := true;
    fabric_owed := fabric_owed - 1;
  end;

  -- answers travel back; the arriving one acts at the sender
  for k: 0..ANSWER_PIPE-1 do
    if k > 0 then
      answers[ANSWER_PIPE - k] := answers[ANSWER_PIPE - k - 1];
    end;
  end;
  undefine answers[0];
  answers[0].valid := answer;
  if answer then
    answers[0].nak := state = R_DROP;
    if state = R_DROP then
      answers[0].value := expected;
    else
      answers[0].value := delivered;
    end;
  end;
  if arriving.valid then
    if between(acked, arriving.value, written) then
      if arriving.nak then
        sent   := arriving.value;
        marker := true;
      else
        while acked != arriving.value do
          undefine hold_out[acked % ENTRIES];
          if CLAMP_SENT & sent = acked then
            sent   := plus(sent, 1);
            marker := true;
          end;
          acked := plus(acked, 1);
          owed  := owed + 1;
        end;
      end;
    end;
  end;

  -- credit return, only while open
  credit_wire := false;
  if open & owed > 0 then
    credit_wire := true;
    owed  := owed - 1;
    given := given + 1;
  end;

  -- close window, then the fabric drops its credits
  if !open & window > 0 then
    window := window - 1;
    if window = 0 then
      given := given - fabric_credits;
      owed  := owed + fabric_credits;
      fabric_credits := 0;
    end;
  end;

  -- moves switch between two flits
  if switch_now then
    lane  := 1 - lane;
    phase := P_MOVE_DONE;
    countdown := DONE_DELAY;
  elsif phase = P_MOVE_DONE & countdown > 0 then
    countdown := countdown - 1;
  end;

  -- pipeline registers
  o1_valid := next_o1_valid;
  if next_o1_valid then
    o1_value := next_o1_value;
  else
    undefine o1_value;
  end;
  i4 := lane_stages;
  lane_stages := wire;
  if corrupt then
    lane_stages.kind := W_BAD;
    undefine lane_stages.value;
    errors := errors + 1;
  end;
  wire := o4;
  o4 := o3;
  o3 := o2;
  if o3.kind != W_IDLE then
    o3.lane := lane;
  end;
  o2 := next_o2;
  i5_valid := next_i5_valid;
  if next_i5_valid then
    i5_value := next_i5_value;
  else
    undefine i5_value;
  end;
end;

end;

-- ----------------------------------------------------------------------
-- Changes, each taken at the end of a cycle
-- ----------------------------------------------------------------------

rule "close"
  phase = P_NONE & open & closes < CLOSES
==>
begin
  open   := false;
  window := WINDOW;
  phase  := P_CLOSED;

  -- the credit pulse of the first closed cycle is withheld
  if credit_wire then
    credit_wire := false;
    given := given - 1;
    owed  := owed + 1;
  end;
  closes := closes + 1;
end;

-- CLOSE acts after the last word has passed I4
rule "receiver applies CLOSE"
  phase = P_CLOSED & !closed_in & o2.kind = W_IDLE & o3.kind = W_IDLE
  & o4.kind = W_IDLE & wire.kind = W_IDLE & lane_stages.kind = W_IDLE
  & i4.kind = W_IDLE
==>
begin
  closed_in := true;
  taken[lane] := false;
end;

-- reopen on the other lane after MOVE and its GRANT
rule "reopen"
  phase = P_CLOSED & closed_in & window = 0
==>
begin
  lane := 1 - lane;
  taken[lane] := true;
  closed_in := false;
  marker := true;
  phase  := P_FLUSH;
end;

rule "open rises after the parked flits"
  phase = P_FLUSH & !marker & sent = written & o2.kind = W_IDLE
==>
begin
  assert given = 0 "fabric still holds credits at reopen";
  assert owed = ENTRIES - distance(acked, written) "credits owed differ from free entries";
  open  := true;
  phase := P_NONE;
end;

rule "move"
  phase = P_NONE & open & moves < MOVES
==>
begin
  taken[1 - lane] := true;
  phase := P_MOVE_SWITCH;
  moves := moves + 1;
end;

rule "receiver applies DONE"
  phase = P_MOVE_DONE & countdown = 0
==>
begin
  taken[1 - lane] := false;
  phase := P_NONE;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "outbound credits add up to the hold buffer"
  given + owed + distance(acked, written) = ENTRIES;

invariant "fabric credits match the slice's count"
  given = fabric_credits + (credit_wire ? 1 : 0) + (o1_valid ? 1 : 0);

invariant "no credit is returned while closed"
  open | !credit_wire;

invariant "inbound credits add up to the fabric buffers"
  out_credits + fabric_used + fabric_owed + (fabric_wire ? 1 : 0)
  + (i5_valid ? 1 : 0) = BUFFERS;

invariant "acknowledged flits were delivered"
  between(acked, delivered, written) & between(delivered, expected, written);

invariant "sent lies between acknowledged and written"
  between(acked, sent, written);

liveness "every flit is delivered and acknowledged"
  acked = written & delivered = written & phase = P_NONE;
