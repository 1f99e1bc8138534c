-- ======================================================================
-- irlc_messages.m   Link messages between two irlc controllers
-- ======================================================================

-- Two sides, each with N outbound and N inbound channels and N lanes
-- per direction. Each direction of the link is one queue that holds
-- lane words and sideband symbols in the order they were sent.

-- ----------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------

const
  N            : 2;       -- channels and lanes per direction
  ENTRIES      : 2;       -- hold-buffer entries per channel
  MODULUS      : 6;       -- count modulus, above twice ENTRIES
  HALF         : 3;       -- half the count range
  DEPTH        : 4;       -- words and symbols in flight per direction
  DROPS        : 1;       -- sideband symbols lost in a run
  ERRORS       : 0;       -- lane words made uncorrectable in a run
  RESETS       : 1;       -- core resets of side 0 in a run
  NOISE_RESTARTS: 0;      -- restarts on four dropped symbols in a run
  DATA_CHANNELS: 1;       -- outbound channels fed by the fabric
  DATA_0       : true;    -- fabric of side 0 sends flits
  DATA_1       : true;    -- fabric of side 1 sends flits
  CHANGES_0    : 2;       -- channel changes started by side 0
  CHANGES_1    : 2;       -- channel changes started by side 1
  EPOCHS       : 4;       -- restarts and resets per side, bound

  -- Sideband symbols never pass lane words sent before them. False
  -- lets a symbol overtake earlier words of its direction.
  ORDERED      : true;

  -- False opens inbound channels two frames after ACTIVE, as written.
  -- True opens them at ACTIVE and only the outbound side waits.
  INBOUND_AT_ACTIVE : false;

  -- True sends all ones in reset, which an ACTIVE mirror drops four
  -- times and restarts on. False sends zero, which decodes as ACK(0).
  RESET_ALL_ONES : true;

  -- False leaves the sent count behind an ACK that passes it, as
  -- written. True moves it up to the acked count and sends a marker
  -- with the new count before the next flit.
  CLAMP_SENT   : true;

  -- False lets a side in training use every symbol, as written. True
  -- makes a side ignore every symbol for a quiet time after its reset
  -- release. The quiet time ends at any point after the last symbol
  -- that the mirror sent before it saw the reset has arrived.
  QUIET_AFTER_RESET : false;

  -- False lets a side use every symbol after a link restart, as
  -- first written. True gives a restart the quiet time of a reset,
  -- which ends at any point after the mirror has received a symbol sent
  -- after the restart and every symbol that the mirror sent before that
  -- has arrived.
  QUIET_AFTER_RESTART : false;

  -- True starts the quiet time of a restart one symbol late: the first
  -- symbol that arrives after the restart still counts as a TRAIN
  -- received, though it cannot make the side ACTIVE, and the side
  -- composes exactly one TRAIN without ready before its ready bit is
  -- set. False starts it at the restart.
  RESTART_LEAK : false;

  -- True ends a quiet time only after the mirror's earlier symbols
  -- have arrived. False lets it end at any point.
  QUIET_COVERS : true;

  -- True counts a count exactly HALF from another as ahead of it. False
  -- counts it as behind.
  EDGE_AHEAD   : true;

  -- A word of the current session that arrives where no inbound
  -- channel takes it is an error when true, and is ignored when false.
  STRICT_WORDS : true;

-- ----------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------

type
  side_t   : 0..1;
  channel_t: 0..N-1;
  lane_t   : 0..N-1;
  count_t  : 0..MODULUS-1;
  entry_t  : 0..ENTRIES-1;
  epoch_t  : 0..EPOCHS-1;
  slot_t   : 0..DEPTH-1;

  opcode_t : enum { OP_ACK, OP_NAK, OP_MOVE, OP_CLOSE, OP_DONE,
                    OP_GRANT, OP_TRAIN, OP_ZERO, OP_RESERVED };
  kind_t   : enum { K_FLIT, K_MARKER, K_BAD, K_SYMBOL };
  link_t   : enum { L_RESET, L_TRAINING, L_ACTIVE };
  phase_t  : enum { P_NONE, P_MOVE_REQUEST, P_MOVE_SWITCH, P_MOVE_DONE,
                    P_CLOSE_REQUEST, P_OPEN_REQUEST, P_OPEN_FLUSH };
  receive_t: enum { R_SYNC, R_DROP };

  -- word or symbol on the link
  item_t: record
    kind   : kind_t;
    lane   : lane_t;       -- words
    channel: channel_t;    -- slot of a symbol, sending channel of a word
    value  : count_t;      -- flit data, marker count, ACK or NAK count
    epoch  : epoch_t;      -- sender's epoch when sent
    opcode : opcode_t;     -- symbols
    granted: opcode_t;     -- GRANT
    ready  : boolean;      -- TRAIN
    aware  : boolean;      -- sent after the mirror's last reset or restart was seen
  end;

  queue_t: record
    items: array[slot_t] of item_t;
    count: 0..DEPTH;
  end;

  outbound_t: record
    open    : boolean;     -- fab_in_open
    window  : boolean;     -- close window still accepts flits
    mapped  : boolean;
    lane    : lane_t;
    written : count_t;
    sent    : count_t;
    acked   : count_t;
    marker  : boolean;     -- marker due before the next flit
    buffer  : array[entry_t] of count_t;
  end;

  inbound_t: record
    open    : boolean;
    lane    : lane_t;
    moving  : boolean;     -- also taken from second lane
    second  : lane_t;
    state   : receive_t;
    expected: count_t;
    incoming: count_t;
    grant   : boolean;     -- request arrived since last GRANT
    opcode  : opcode_t;
    argument: lane_t;
    last    : epoch_t;     -- sender epoch of the last flit taken
  end;

  change_t: record
    phase  : phase_t;
    channel: channel_t;
    target : lane_t;
  end;

  side_state_t: record
    link      : link_t;
    heard     : boolean;   -- a TRAIN received while training
    opened    : boolean;   -- channels opened after ACTIVE
    slot      : channel_t;
    request   : boolean;   -- transmit frame is a request frame
    waited    : 0..2*N;    -- symbols sent since ACTIVE
    last_ack  : array[channel_t] of count_t;  -- last ACK value queued
    trains    : 0..2;      -- equal TRAIN symbols queued in a row
    last_ready: boolean;
    zeroed    : boolean;   -- reset symbols sent in this reset
    aware     : boolean;   -- mirror's last reset or restart seen
    told      : boolean;   -- a symbol sent after the last restart arrived
    quiet     : boolean;   -- quiet time after a reset release or restart
    leak      : boolean;   -- next symbol still decoded after a restart
    first     : boolean;   -- first TRAIN after a restart not yet sent
    repeats   : 0..2;      -- copies of the current request queued
    last_op   : opcode_t;  -- current request
    last_lane : lane_t;
    epoch     : epoch_t;
    peer_epoch: epoch_t;
    change    : change_t;
    outbound  : array[channel_t] of outbound_t;
    inbound   : array[channel_t] of inbound_t;
  end;

var
  sides  : array[side_t] of side_state_t;
  link   : array[side_t] of queue_t;   -- indexed by sending side
  dropped: 0..DROPS;
  errors : 0..ERRORS;
  started: array[side_t] of 0..2;
  resets : 0..RESETS;
  noise  : 0..NOISE_RESTARTS;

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

function other(i: side_t): side_t;
begin
  return 1 - i;
end;

-- ----------------------------------------------------------------------
-- Queue helpers
-- ----------------------------------------------------------------------

function full(i: side_t): boolean;
begin
  return link[i].count = DEPTH;
end;

procedure push(i: side_t; item: item_t);
begin
  assert link[i].count < DEPTH "push on full link";
  link[i].items[link[i].count] := item;
  link[i].items[link[i].count].aware := sides[i].aware;
  link[i].count := link[i].count + 1;
end;

procedure remove(i: side_t; k: slot_t);
begin
  for m: slot_t do
    if m >= k & m < link[i].count - 1 then
      link[i].items[m] := link[i].items[m + 1];
    end;
  end;
  link[i].count := link[i].count - 1;
  undefine link[i].items[link[i].count];
end;

procedure send_symbol(i: side_t; opcode: opcode_t; channel: channel_t;
                      value: count_t; argument: lane_t);
var item: item_t;
begin
  undefine item;
  item.kind    := K_SYMBOL;
  item.opcode  := opcode;
  item.channel := channel;
  item.epoch   := sides[i].epoch;
  switch opcode
  case OP_ACK, OP_NAK:
    item.value := value;
  case OP_MOVE, OP_DONE:
    item.lane := argument;
  case OP_TRAIN:
    item.ready := (sides[i].link = L_ACTIVE | sides[i].heard) & !sides[i].first;
  else
  end;

  -- a repeat of an ACK carries nothing new, and a third TRAIN or
  -- request in flight adds no behaviour
  switch opcode
  case OP_ACK:
    if !isundefined(sides[i].last_ack[channel])
       & sides[i].last_ack[channel] = value then
      return;
    end;
    sides[i].last_ack[channel] := value;
  case OP_NAK:
    undefine sides[i].last_ack[channel];
  case OP_MOVE, OP_DONE, OP_CLOSE:
    if sides[i].repeats > 0 & sides[i].last_op = opcode
       & sides[i].last_lane = argument then
      if sides[i].repeats = 2 then
        return;
      end;
      sides[i].repeats := sides[i].repeats + 1;
    else
      sides[i].repeats   := 1;
      sides[i].last_op   := opcode;
      sides[i].last_lane := argument;
    end;
  case OP_TRAIN:
    -- every TRAIN of the two-frame wait is queued
    item.channel := 0;
    if sides[i].link = L_ACTIVE then
    elsif sides[i].trains > 0 & sides[i].last_ready = item.ready then
      if sides[i].trains = 2 then
        return;
      end;
      sides[i].trains := sides[i].trains + 1;
    else
      sides[i].trains := 1;
      sides[i].last_ready := item.ready;
    end;
    sides[i].first := false;
  else
  end;
  push(i, item);
end;

procedure next_slot(i: side_t);
begin
  if sides[i].slot = N - 1 then
    sides[i].slot    := 0;
    sides[i].request := !sides[i].request;
  else
    sides[i].slot := sides[i].slot + 1;
  end;
end;

-- A TRAIN or a request leaves the link, so its sender may queue
-- another copy. Symbols are sent in every slot, and at most two equal
-- copies in flight show every effect of the repetition.
procedure retire(i: side_t; item: item_t);
begin
  if item.kind != K_SYMBOL | item.epoch != sides[i].epoch then
    return;
  end;
  if item.opcode = OP_TRAIN & sides[i].trains > 0
     & sides[i].last_ready = item.ready then
    sides[i].trains := sides[i].trains - 1;
  elsif (item.opcode = OP_MOVE | item.opcode = OP_DONE | item.opcode = OP_CLOSE)
        & sides[i].repeats > 0 & sides[i].last_op = item.opcode
        & (item.opcode = OP_CLOSE | sides[i].last_lane = item.lane) then
    sides[i].repeats := sides[i].repeats - 1;
  end;
end;

-- ----------------------------------------------------------------------
-- Side state helpers
-- ----------------------------------------------------------------------

procedure clear_side(i: side_t);
begin
  undefine sides[i].change;
  sides[i].change.phase := P_NONE;
  sides[i].opened := false;
  sides[i].heard  := false;
  sides[i].waited := 0;
  undefine sides[i].last_ack;
  sides[i].trains := 0;
  sides[i].last_ready := false;
  sides[i].zeroed := false;
  sides[i].repeats := 0;
  undefine sides[i].last_op;
  undefine sides[i].last_lane;
  undefine sides[i].peer_epoch;
  for c: channel_t do
    undefine sides[i].outbound[c];
    sides[i].outbound[c].open   := false;
    sides[i].outbound[c].window := false;
    sides[i].outbound[c].mapped := false;
    sides[i].outbound[c].marker := false;
    undefine sides[i].inbound[c];
    sides[i].inbound[c].open   := false;
    sides[i].inbound[c].moving := false;
    sides[i].inbound[c].grant  := false;
  end;
end;

procedure next_epoch(i: side_t);
begin
  assert sides[i].epoch < EPOCHS - 1 "epoch bound of the model";
  sides[i].epoch := sides[i].epoch + 1;
end;

procedure open_inbound(i: side_t);
begin
  for c: channel_t do
    alias b: sides[i].inbound[c] do
      b.open     := true;
      b.lane     := c;
      b.moving   := false;
      undefine b.second;
      b.state    := R_SYNC;
      b.expected := 0;
      b.incoming := 0;
    end;
  end;
end;

procedure open_outbound(i: side_t);
begin
  for c: channel_t do
    alias o: sides[i].outbound[c] do
      o.open    := true;
      o.window  := false;
      o.mapped  := true;
      o.lane    := c;
      o.written := 0;
      o.sent    := 0;
      o.acked   := 0;
      o.marker  := false;
      undefine o.buffer;
    end;
  end;
end;

procedure become_active(i: side_t; peer: epoch_t);
begin
  sides[i].link       := L_ACTIVE;
  sides[i].opened     := false;
  sides[i].heard      := false;
  sides[i].waited     := 0;
  sides[i].peer_epoch := peer;
  if INBOUND_AT_ACTIVE then
    open_inbound(i);
  end;
end;

-- mirror's symbols in flight predate what side i does now
procedure mark_unaware(i: side_t);
begin
  sides[other(i)].aware := false;
  for k: slot_t do
    if k < link[other(i)].count then
      link[other(i)].items[k].aware := false;
    end;
  end;
end;

-- link restart of section 7.8
procedure restart(i: side_t);
begin
  clear_side(i);
  sides[i].link := L_TRAINING;
  next_epoch(i);
  if QUIET_AFTER_RESTART then
    sides[i].quiet := true;
    sides[i].told  := false;
    mark_unaware(i);
  end;
  sides[i].leak  := RESTART_LEAK;
  sides[i].first := RESTART_LEAK;
end;

-- channel whose inbound path takes lane l, or N
function taker(i: side_t; l: lane_t): 0..N;
begin
  for c: channel_t do
    alias b: sides[i].inbound[c] do
      if b.open & (b.lane = l | (b.moving & b.second = l)) then
        return c;
      end;
    end;
  end;
  return N;
end;

-- lane free for a new change at the sender
function free_lane(i: side_t; l: lane_t): boolean;
begin
  for c: channel_t do
    if sides[i].outbound[c].mapped & sides[i].outbound[c].lane = l then
      return false;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------
-- Receive a lane word (section 7.3)
-- ----------------------------------------------------------------------

-- a word is live while neither side restarted since its sender paired
function live(j: side_t; item: item_t): boolean;
begin
  return item.epoch = sides[other(j)].epoch
         & sides[other(j)].link = L_ACTIVE
         & sides[other(j)].peer_epoch = sides[j].epoch;
end;

procedure receive_word(j: side_t; item: item_t);
var s: 0..N;
begin
  if sides[j].link != L_ACTIVE then
    s := N;
  else
    s := taker(j, item.lane);
  end;

  if s = N then
    if STRICT_WORDS & live(j, item) then
      error "word of the current session on a lane that no channel takes";
    end;
    return;
  end;

  -- ownership
  assert item.channel = s "word taken for another channel";

  alias b: sides[j].inbound[s] do
    if item.kind = K_BAD then
      b.state := R_DROP;
    elsif item.kind = K_MARKER then
      if ahead(item.value, b.expected) then
        b.state := R_DROP;
      else
        b.incoming := item.value;
        b.state    := R_SYNC;
      end;
    elsif b.state = R_SYNC then
      if b.incoming = b.expected then
        -- data and order
        assert isundefined(b.last) | item.epoch = b.last
          "flit of a restarted sender taken without a restart";
        assert item.value = b.expected "flit taken under the wrong number";
        b.last := item.epoch;
        b.expected := plus(b.expected, 1);
        b.incoming := plus(b.incoming, 1);
      elsif behind(b.incoming, b.expected) then
        b.incoming := plus(b.incoming, 1);
      else
        b.state := R_DROP;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Receive a request (section 7.6)
-- ----------------------------------------------------------------------

procedure receive_request(j: side_t; item: item_t);
var s: channel_t;
    q: lane_t;
    t: 0..N;
begin
  s := item.channel;

  alias b: sides[j].inbound[s] do
    switch item.opcode
    case OP_MOVE:
      q := item.lane;
      t := taker(j, q);
      if b.open & b.lane = q & !b.moving then
        -- already on q
      elsif b.open & b.moving & b.second = q then
        -- repeated MOVE during a move
      elsif b.open & !b.moving then
        assert t = N "MOVE onto a lane that another channel takes";
        b.moving := true;
        b.second := q;
      elsif !b.open then
        assert t = N "open onto a lane that another channel takes";
        b.open := true;
        b.lane := q;
      else
        error "MOVE to a third lane during a move";
      end;
      b.argument := q;
    case OP_DONE:
      q := item.lane;
      if b.open & b.moving & b.second = q then
        b.lane   := q;
        b.moving := false;
        undefine b.second;
      elsif b.open & !b.moving & b.lane = q then
        -- already done
      else
        error "DONE for a channel that is not moving to that lane";
      end;
      b.argument := q;
    case OP_CLOSE:
      if b.open & !b.moving then
        b.open := false;
        undefine b.lane;
      elsif !b.open then
        -- already closed
      else
        error "CLOSE during a move";
      end;
      b.argument := 0;
    end;
    b.opcode := item.opcode;
    b.grant  := true;
  end;
end;

-- ----------------------------------------------------------------------
-- Receive an answer (sections 7.2, 7.3, 7.5)
-- ----------------------------------------------------------------------

procedure receive_grant(j: side_t; item: item_t);
var matched: boolean;
begin
  alias g: sides[j].change do
    if g.phase = P_NONE | g.channel != item.channel then
      return;
    end;
    switch g.phase
    case P_MOVE_REQUEST, P_OPEN_REQUEST:
      matched := item.granted = OP_MOVE & item.lane = g.target;
    case P_MOVE_DONE:
      matched := item.granted = OP_DONE & item.lane = g.target;
    case P_CLOSE_REQUEST:
      matched := item.granted = OP_CLOSE;
    else
      matched := false;
    end;
    if !matched then
      return;
    end;

    sides[j].repeats := 0;
    undefine sides[j].last_op;
    undefine sides[j].last_lane;

    alias o: sides[j].outbound[g.channel] do
      switch g.phase
      case P_MOVE_REQUEST:
        g.phase := P_MOVE_SWITCH;
      case P_OPEN_REQUEST:
        o.mapped := true;
        o.lane   := g.target;
        o.marker := true;
        g.phase  := P_OPEN_FLUSH;
      case P_MOVE_DONE:
        undefine g;
        g.phase := P_NONE;
      case P_CLOSE_REQUEST:
        o.window := false;
        undefine g;
        g.phase := P_NONE;
      end;
    end;
  end;
end;

procedure receive_answer(j: side_t; item: item_t);
begin
  alias o: sides[j].outbound[item.channel] do
    switch item.opcode
    case OP_ACK:
      if between(o.acked, item.value, o.written) then
        while o.acked != item.value do
          undefine o.buffer[o.acked % ENTRIES];
          if CLAMP_SENT & o.sent = o.acked then
            o.sent   := plus(o.sent, 1);
            o.marker := true;
          end;
          o.acked := plus(o.acked, 1);
        end;
      end;
    case OP_NAK:
      if between(o.acked, item.value, o.written) then
        o.sent   := item.value;
        o.marker := true;
      end;
    case OP_GRANT:
      receive_grant(j, item);
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Receive a symbol (sections 7.1, 7.8)
-- ----------------------------------------------------------------------

procedure receive_symbol(j: side_t; item: item_t);
begin
  if item.opcode = OP_RESERVED then
    sides[j].aware := true;
  end;
  if sides[j].leak then
    -- link_clear keeps the side from becoming ACTIVE on it
    sides[j].leak := false;
    if sides[j].link = L_TRAINING & item.opcode = OP_TRAIN then
      sides[j].heard := true;
    end;
    return;
  end;
  if sides[j].quiet then
    return;
  end;

  switch sides[j].link
  case L_RESET:
    -- discarded
  case L_TRAINING:
    if item.opcode = OP_TRAIN then
      if sides[j].heard & item.ready then
        become_active(j, item.epoch);
      else
        sides[j].heard := true;
      end;
    elsif sides[j].heard & item.opcode != OP_RESERVED then
      become_active(j, item.epoch);
    end;
  case L_ACTIVE:
    if item.opcode = OP_TRAIN then
      if !item.ready then
        restart(j);
      end;
    elsif item.opcode = OP_RESERVED then
      -- stands for four consecutive dropped symbols
      restart(j);
    elsif !sides[j].opened then
      -- requests stay unanswered until the open, answers are ignored
    elsif item.opcode = OP_MOVE | item.opcode = OP_CLOSE
          | item.opcode = OP_DONE then
      receive_request(j, item);
    else
      receive_answer(j, item);
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------

startstate "both sides training"
begin
  for i: side_t do
    clear_side(i);
    sides[i].link    := L_TRAINING;
    sides[i].slot    := 0;
    sides[i].request := true;
    sides[i].epoch   := 0;
    sides[i].aware   := true;
    sides[i].told    := true;
    sides[i].quiet   := false;
    sides[i].leak    := false;
    sides[i].first   := false;
    undefine link[i].items;
    link[i].count := 0;
    started[i] := 0;
  end;
  dropped := 0;
  errors  := 0;
  resets  := 0;
  noise   := 0;
end;

-- ----------------------------------------------------------------------
-- Fabric and slices
-- ----------------------------------------------------------------------

ruleset i: side_t; c: channel_t do

  rule "fabric writes a flit"
    c < DATA_CHANNELS & (i = 0 ? DATA_0 : DATA_1) & sides[i].opened
    & (sides[i].outbound[c].open | sides[i].outbound[c].window)
    & distance(sides[i].outbound[c].acked, sides[i].outbound[c].written) < ENTRIES
  ==>
  begin
    alias o: sides[i].outbound[c] do
      o.buffer[o.written % ENTRIES] := o.written;
      o.written := plus(o.written, 1);
    end;
  end;

  rule "close window ends"
    sides[i].outbound[c].window
  ==>
  begin
    sides[i].outbound[c].window := false;
  end;

  rule "slice sends a marker"
    sides[i].outbound[c].mapped & sides[i].outbound[c].marker & !full(i)
  ==>
  var item: item_t;
  begin
    alias o: sides[i].outbound[c] do
      undefine item;
      item.kind    := K_MARKER;
      item.lane    := o.lane;
      item.channel := c;
      item.value   := o.sent;
      item.epoch   := sides[i].epoch;
      push(i, item);
      o.marker := false;
    end;
  end;

  rule "slice sends a flit"
    sides[i].outbound[c].mapped & !sides[i].outbound[c].marker
    & sides[i].outbound[c].sent != sides[i].outbound[c].written & !full(i)
  ==>
  var item: item_t;
  begin
    alias o: sides[i].outbound[c] do
      assert between(o.acked, o.sent, o.written) "send outside the hold buffer";
      assert !isundefined(o.buffer[o.sent % ENTRIES]) "send of a free entry";
      undefine item;
      item.kind    := K_FLIT;
      item.lane    := o.lane;
      item.channel := c;
      item.value   := o.buffer[o.sent % ENTRIES];
      item.epoch   := sides[i].epoch;
      push(i, item);
      o.sent := plus(o.sent, 1);
    end;
  end;

end;

-- ----------------------------------------------------------------------
-- Sideband slots (section 7.4)
-- ----------------------------------------------------------------------

ruleset i: side_t do

  -- one slot of the transmit frame
  rule "slot"
    sides[i].link != L_RESET & !full(i)
    & (sides[i].link != L_ACTIVE | sides[i].opened)
  ==>
  var s: channel_t;
      item: item_t;
  begin
    s := sides[i].slot;
    alias g: sides[i].change do
    alias b: sides[i].inbound[s] do
      if sides[i].link = L_TRAINING then
        send_symbol(i, OP_TRAIN, s, 0, 0);
      elsif b.grant then
        undefine item;
        item.kind    := K_SYMBOL;
        item.opcode  := OP_GRANT;
        item.channel := s;
        item.granted := b.opcode;
        item.lane    := b.argument;
        item.epoch   := sides[i].epoch;
        push(i, item);
        b.grant := false;
        undefine b.opcode;
        undefine b.argument;
      elsif sides[i].request & g.phase != P_NONE & g.channel = s
            & (g.phase = P_MOVE_REQUEST | g.phase = P_OPEN_REQUEST) then
        send_symbol(i, OP_MOVE, s, 0, g.target);
      elsif sides[i].request & g.phase = P_MOVE_DONE & g.channel = s then
        send_symbol(i, OP_DONE, s, 0, g.target);
      elsif sides[i].request & g.phase = P_CLOSE_REQUEST & g.channel = s then
        send_symbol(i, OP_CLOSE, s, 0, 0);
      elsif !isundefined(b.state) & b.state = R_DROP then
        send_symbol(i, OP_NAK, s, b.expected, 0);
      else
        send_symbol(i, OP_ACK, s, b.expected, 0);
      end;
    end;
    end;
    next_slot(i);
  end;

  rule "slot while waiting to open"
    sides[i].link = L_ACTIVE & !sides[i].opened & !full(i)
    & sides[i].waited < 2 * N
  ==>
  begin
    sides[i].waited := sides[i].waited + 1;
    send_symbol(i, OP_TRAIN, sides[i].slot, 0, 0);
    next_slot(i);
  end;

  rule "channels open two frames after ACTIVE"
    sides[i].link = L_ACTIVE & !sides[i].opened & sides[i].waited = 2 * N
  ==>
  begin
    sides[i].opened := true;
    sides[i].waited := 0;
    sides[i].trains := 0;
    sides[i].last_ready := false;
    if !INBOUND_AT_ACTIVE then
      open_inbound(i);
    end;
    open_outbound(i);
  end;

end;

-- sideband in reset. All ones lasts at least four symbols, since rst_n
-- is low for 8 cycles and is released through four more stages.
ruleset i: side_t; s: channel_t do
  rule "sideband symbols in reset"
    sides[i].link = L_RESET & !full(i) & !sides[i].zeroed
  ==>
  begin
    sides[i].zeroed := true;
    if RESET_ALL_ONES then
      send_symbol(i, OP_RESERVED, s, 0, 0);
    else
      send_symbol(i, OP_ZERO, s, 0, 0);
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Link delivery, drops and reset
-- ----------------------------------------------------------------------

ruleset i: side_t; k: slot_t do

  rule "arrive"
    k < link[i].count
    & (k = 0 | (!ORDERED & link[i].items[k].kind = K_SYMBOL
                & link[i].items[0].kind != K_SYMBOL
                & link[i].items[k].epoch = link[i].items[0].epoch
                & forall m: slot_t do
                    m >= k | link[i].items[m].kind != K_SYMBOL
                  endforall))
  ==>
  var item: item_t;
  begin
    item := link[i].items[k];
    retire(i, item);
    remove(i, k);

    -- the mirror has now seen the restart of side i
    if item.kind = K_SYMBOL & !sides[i].told & item.epoch = sides[i].epoch then
      sides[i].told := true;
      sides[other(i)].aware := true;
    end;

    if item.kind = K_SYMBOL then
      if item.opcode = OP_ZERO then
        item.opcode := OP_ACK;
        item.value  := 0;
      end;
      receive_symbol(other(i), item);
    else
      receive_word(other(i), item);
    end;
  end;

  rule "sideband drops a symbol"
    k < link[i].count & link[i].items[k].kind = K_SYMBOL & dropped < DROPS
    & link[i].items[k].opcode != OP_RESERVED
  ==>
  begin
    -- the sender queues the dropped content again
    alias item: link[i].items[k] do
      if item.opcode = OP_ACK & item.epoch = sides[i].epoch
         & !isundefined(sides[i].last_ack[item.channel])
         & sides[i].last_ack[item.channel] = item.value then
        undefine sides[i].last_ack[item.channel];
      end;
      retire(i, item);
    end;
    remove(i, k);
    sides[other(i)].leak := false;
    dropped := dropped + 1;
  end;

end;

-- an uncorrectable lane word, received as neither flit nor marker
ruleset i: side_t; k: slot_t do
  rule "lane word made uncorrectable"
    k < link[i].count & errors < ERRORS
    & (link[i].items[k].kind = K_FLIT | link[i].items[k].kind = K_MARKER)
  ==>
  begin
    link[i].items[k].kind := K_BAD;
    undefine link[i].items[k].value;
    errors := errors + 1;
  end;
end;

-- four symbols in a row dropped by noise at an ACTIVE side, while the
-- mirror stays ACTIVE
ruleset i: side_t do
  rule "four dropped symbols restart a side"
    noise < NOISE_RESTARTS & sides[i].link = L_ACTIVE
  ==>
  begin
    restart(i);
    noise := noise + 1;
  end;
end;

rule "core reset of side 0"
  resets < RESETS & sides[0].link != L_RESET
==>
begin
  mark_unaware(0);
  clear_side(0);
  sides[0].leak  := false;
  sides[0].first := false;
  sides[0].link := L_RESET;
  next_epoch(0);
  resets := resets + 1;
end;

rule "reset release of side 0"
  sides[0].link = L_RESET & sides[0].zeroed
==>
begin
  sides[0].link    := L_TRAINING;
  sides[0].zeroed  := false;
  sides[0].slot    := 0;
  sides[0].request := true;
  sides[0].quiet   := QUIET_AFTER_RESET;
end;

-- The quiet time is a fixed number of cycles that covers the mirror's
-- restart and the flight of its last earlier symbol.
ruleset i: side_t do
  rule "quiet time ends"
    sides[i].quiet
    & (!QUIET_COVERS
       | (sides[other(i)].aware
          & forall k: slot_t do
              k >= link[other(i)].count | link[other(i)].items[k].aware
            endforall))
  ==>
  begin
    sides[i].quiet := false;
  end;
end;

-- ----------------------------------------------------------------------
-- Changes (section 7.5), any legal choice of the policy
-- ----------------------------------------------------------------------

ruleset i: side_t; c: channel_t; q: lane_t do

  rule "start move"
    started[i] < (i = 0 ? CHANGES_0 : CHANGES_1) & sides[i].opened & sides[i].change.phase = P_NONE
    & sides[i].outbound[c].open & sides[i].outbound[c].mapped
    & free_lane(i, q)
  ==>
  begin
    started[i] := started[i] + 1;
    alias g: sides[i].change do
      g.phase   := P_MOVE_REQUEST;
      g.channel := c;
      g.target  := q;
    end;
  end;

  rule "start open"
    started[i] < (i = 0 ? CHANGES_0 : CHANGES_1) & sides[i].opened & sides[i].change.phase = P_NONE
    & !sides[i].outbound[c].open & !sides[i].outbound[c].mapped
    & !sides[i].outbound[c].window & free_lane(i, q)
  ==>
  begin
    started[i] := started[i] + 1;
    alias g: sides[i].change do
      g.phase   := P_OPEN_REQUEST;
      g.channel := c;
      g.target  := q;
    end;
  end;

end;

ruleset i: side_t; c: channel_t do

  rule "start close"
    started[i] < (i = 0 ? CHANGES_0 : CHANGES_1) & sides[i].opened & sides[i].change.phase = P_NONE
    & sides[i].outbound[c].open & sides[i].outbound[c].mapped
  ==>
  begin
    started[i] := started[i] + 1;
    alias g: sides[i].change do
      g.phase   := P_CLOSE_REQUEST;
      g.channel := c;
      undefine g.target;
    end;

    -- stop sending and unmap once the last word has left
    alias o: sides[i].outbound[c] do
      o.open   := false;
      o.window := true;
      o.mapped := false;
      undefine o.lane;
    end;
  end;

end;

ruleset i: side_t do

  -- make before break, between two flits
  rule "move switches lanes"
    sides[i].change.phase = P_MOVE_SWITCH
  ==>
  begin
    alias g: sides[i].change do
      sides[i].outbound[g.channel].lane := g.target;
      g.phase := P_MOVE_DONE;
    end;
  end;

  rule "open raises fab_in_open"
    sides[i].change.phase = P_OPEN_FLUSH
    & !sides[i].outbound[sides[i].change.channel].marker
    & sides[i].outbound[sides[i].change.channel].sent
      = sides[i].outbound[sides[i].change.channel].written
  ==>
  begin
    sides[i].outbound[sides[i].change.channel].open := true;
    undefine sides[i].change;
    sides[i].change.phase := P_NONE;
  end;

end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "a lane carries at most one outbound channel"
  forall i: side_t do forall a: channel_t do forall b: channel_t do
    a = b | !sides[i].outbound[a].mapped | !sides[i].outbound[b].mapped
    | sides[i].outbound[a].lane != sides[i].outbound[b].lane
  endforall endforall endforall;

invariant "a lane is taken by at most one inbound channel"
  forall i: side_t do forall a: channel_t do forall b: channel_t do forall l: lane_t do
    a = b
    | !(sides[i].inbound[a].open
        & (sides[i].inbound[a].lane = l
           | (sides[i].inbound[a].moving & sides[i].inbound[a].second = l)))
    | !(sides[i].inbound[b].open
        & (sides[i].inbound[b].lane = l
           | (sides[i].inbound[b].moving & sides[i].inbound[b].second = l)))
  endforall endforall endforall endforall;

-- within one session, a driven lane is taken for the same channel
invariant "the receiver takes a driven lane for its channel"
  forall i: side_t do forall c: channel_t do
    !(sides[i].opened & sides[other(i)].opened
      & sides[other(i)].peer_epoch = sides[i].epoch
      & sides[i].peer_epoch = sides[other(i)].epoch
      & sides[i].outbound[c].mapped)
    | taker(other(i), sides[i].outbound[c].lane) = c
  endforall endforall;

invariant "no more than ENTRIES flits outstanding"
  forall i: side_t do forall c: channel_t do
    !sides[i].opened
    | (distance(sides[i].outbound[c].acked, sides[i].outbound[c].written) <= ENTRIES
       & between(sides[i].outbound[c].acked, sides[i].outbound[c].sent,
                 sides[i].outbound[c].written))
  endforall endforall;

-- every change ends and every sent flit is acknowledged
liveness "link settles"
  forall i: side_t do
    sides[i].link = L_ACTIVE & sides[i].opened
    & sides[i].change.phase = P_NONE
    & forall c: channel_t do
        sides[i].outbound[c].acked = sides[i].outbound[c].sent
      endforall
  endforall;
