-- ============================================================================
-- link_messages.m   message model of the Kudu-LLR link
-- ============================================================================
--
-- Scaled to the smallest size at which requests collide: sequence numbers
-- modulo 4 with at most 3 frames outstanding (the ratio of 255 to 256), an
-- ahead/behind split at half the number space (1 ahead, 2 and 3 behind),
-- retry request counts modulo 2, two SB credits with cumulative counts
-- modulo 4, two frames in flight per direction, and one data lane plus a
-- spare per direction. Frame payloads are a ghost value modulo 8 that only
-- the checks read.
--
-- Both directions with data, frame errors and lane faults together do not
-- finish in five minutes, so the constants SB_DATA, NB_DATA, FRAME_ERRORS
-- and LANE_FAULTS select cut-down configurations (see the Makefile). A
-- direction without data still carries control and alignment frames.
--
-- Left out: the replay timeout is a free event while requesting (no timer).
-- Alignment frames are sent whenever the transmitter chooses and are never
-- lost or corrupted. A lane failure is seen at once at an alignment row, so
-- the CRC errors before the second missed marker are left to the frame
-- error rules. The link-down bit is taken as seen by both sides at once and
-- a restart (link disable and enable) returns to the start state. Frames are
-- lost without trace only when GENERAL_LOSS is 1. Credits cover only the SB
-- direction, one credit per new SB frame.

const
  SEQ_N         : 4;
  VALUE_N       : 8;
  STORE         : 3;
  AHEAD_MAX     : 1;
  COUNT_N       : 2;
  CREDITS       : 2;
  CREDIT_N      : 4;
  CHANNEL       : 2;
  GENERAL_LOSS  : 0;
  SB_DATA       : 1;
  NB_DATA       : 1;
  MARKER_NOTICE : 1;
  LANE_FAULTS   : 2;
  FRAME_ERRORS  : 2;

type
  direction_t : enum { SB, NB };
  seq_t       : 0..SEQ_N-1;
  value_t     : 0..VALUE_N-1;
  count_t     : 0..COUNT_N-1;
  credit_t    : 0..CREDIT_N-1;
  fill_t      : 0..CHANNEL;
  slot_t      : 0..CHANNEL-1;
  kind_t      : enum { DATA, CONTROL, ALIGNMENT, CORRUPT };
  notice_t    : enum { NONE, DATA_LANE, SPARE_LANE };
  lane_t      : enum { HEALTHY, HOLD, SPARED, NO_SPARE };

  frame_t : record
    kind     : kind_t;
    value    : value_t;
    ack      : seq_t;
    count    : count_t;
    credit   : credit_t;
    notice   : notice_t;
    spared   : boolean;
  end;

  channel_t : record
    fill  : fill_t;
    frame : array [slot_t] of frame_t;
  end;

  transmitter_t : record
    oldest     : value_t;
    next       : value_t;
    replaying  : boolean;
    replay     : value_t;
    peer_count : count_t;
    store      : array [seq_t] of value_t;
    pending    : boolean;
    steered    : boolean;
    no_spare   : boolean;
  end;

  receiver_t : record
    expected   : value_t;
    count      : count_t;
    requesting : boolean;
    lane       : lane_t;
  end;

var
  tx        : array [direction_t] of transmitter_t;
  rx        : array [direction_t] of receiver_t;
  wire      : array [direction_t] of channel_t;
  link_down : boolean;
  faults    : 0..LANE_FAULTS;
  errors    : 0..FRAME_ERRORS;

  -- SB credits: host side and block side
  host_credits  : 0..CREDITS;
  host_last     : credit_t;
  block_held    : 0..CREDITS;
  block_returns : credit_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function opposite(d : direction_t) : direction_t;
begin
  if d = SB then return NB; else return SB; endif;
end;

function distance(a : value_t; b : value_t) : value_t;
begin
  return (a + VALUE_N - b) % VALUE_N;
end;

function seq_of(v : value_t) : seq_t;
begin
  return v % SEQ_N;
end;

function outstanding(d : direction_t) : value_t;
begin
  return distance(tx[d].next, tx[d].oldest);
end;

function notice_of(d : direction_t) : notice_t;
begin
  switch rx[d].lane
    case HEALTHY  : return NONE;
    case NO_SPARE : return SPARE_LANE;
    else            return DATA_LANE;
  endswitch;
end;

procedure push(d : direction_t; f : frame_t);
begin
  assert wire[d].fill < CHANNEL "channel overflow";
  wire[d].frame[wire[d].fill] := f;
  wire[d].fill := wire[d].fill + 1;
end;

procedure remove(d : direction_t; i : slot_t);
begin
  for j : slot_t do
    if j >= i & j + 1 < wire[d].fill then
      wire[d].frame[j] := wire[d].frame[j + 1];
    endif;
  endfor;
  wire[d].fill := wire[d].fill - 1;
  undefine wire[d].frame[wire[d].fill];
end;

-- Ack and retry count of direction d ride in frames of the opposite direction
procedure stamp(d : direction_t; var f : frame_t);
var o : direction_t;
begin
  o := opposite(d);
  f.ack   := seq_of(rx[o].expected);
  f.count := rx[o].count;
end;

procedure start_replay(d : direction_t; start : value_t);
begin
  if start = tx[d].next then
    tx[d].replaying := false;
    undefine tx[d].replay;
  else
    tx[d].replaying := true;
    tx[d].replay    := start;
  endif;
end;

-- Peer frame seen by transmitter d: free acked entries, replay on a count change.
-- Acks only grow and frames keep their order, so an ack outside the window
-- is an unexpected message. The model moves a replay that an ack overtakes
-- up to the oldest entry instead of reading freed entries.
procedure peer_ack(d : direction_t; ack : seq_t; count : count_t);
var step : value_t;
begin
  step := (ack + SEQ_N - seq_of(tx[d].oldest)) % SEQ_N;
  if step > outstanding(d) then
    error "ack outside the window of outstanding frames";
  endif;
  for i : 0..STORE do
    if i < step then
      undefine tx[d].store[seq_of(tx[d].oldest)];
      tx[d].oldest := (tx[d].oldest + 1) % VALUE_N;
    endif;
  endfor;
  if tx[d].replaying & distance(tx[d].replay, tx[d].oldest) > outstanding(d) then
    start_replay(d, tx[d].oldest);
  endif;
  if count != tx[d].peer_count then
    tx[d].peer_count := count;
    start_replay(d, tx[d].oldest);
  endif;
end;

procedure request(d : direction_t);
begin
  if !rx[d].requesting then
    rx[d].requesting := true;
    rx[d].count      := (rx[d].count + 1) % COUNT_N;
  endif;
end;

-- Lane notice about direction d, seen by its transmitter
procedure take_notice(d : direction_t; n : notice_t);
begin
  switch n
    case NONE:
      if tx[d].pending | tx[d].steered | tx[d].no_spare then
        error "notice withdrawn";
      endif;
    case DATA_LANE:
      if tx[d].no_spare then
        error "data lane notice after spare failure";
      endif;
      if !tx[d].steered then
        tx[d].pending := true;
      endif;
    case SPARE_LANE:
      if tx[d].steered | tx[d].pending then
        error "spare notice while the spare is in use";
      endif;
      tx[d].no_spare := true;
  endswitch;
end;

-- Spare marker at an alignment frame of direction d
procedure alignment(d : direction_t; f : frame_t);
begin
  switch rx[d].lane
    case HEALTHY:
      if f.spared then error "spare steering without a failure"; endif;
    case HOLD:
      if f.spared then rx[d].lane := SPARED; endif;
    case SPARED:
      if !f.spared then error "spare steering withdrawn"; endif;
    case NO_SPARE:
      if f.spared then error "spare steering onto a failed spare"; endif;
  endswitch;
end;

-- Shift the values of direction d so that its oldest entry is 0. Every rule
-- reads values only through differences, so shifted states are equivalent,
-- and this folds the eight rotations of each direction into one state.
procedure normalize(d : direction_t);
var k     : value_t;
var o     : direction_t;
var store : array [seq_t] of value_t;
begin
  k := tx[d].oldest;
  if k != 0 then
    o := opposite(d);
    tx[d].oldest := 0;
    tx[d].next   := (tx[d].next + VALUE_N - k) % VALUE_N;
    if tx[d].replaying then
      tx[d].replay := (tx[d].replay + VALUE_N - k) % VALUE_N;
    endif;
    undefine store;
    for s : seq_t do
      if !isundefined(tx[d].store[s]) then
        store[(s + SEQ_N - seq_of(k)) % SEQ_N] := (tx[d].store[s] + VALUE_N - k) % VALUE_N;
      endif;
    endfor;
    tx[d].store := store;
    rx[d].expected := (rx[d].expected + VALUE_N - k) % VALUE_N;
    for i : slot_t do
      if i < wire[d].fill & wire[d].frame[i].kind = DATA then
        wire[d].frame[i].value := (wire[d].frame[i].value + VALUE_N - k) % VALUE_N;
      endif;
      if i < wire[o].fill & (wire[o].frame[i].kind = DATA | wire[o].frame[i].kind = CONTROL) then
        wire[o].frame[i].ack := (wire[o].frame[i].ack + SEQ_N - seq_of(k)) % SEQ_N;
      endif;
    endfor;
  endif;
end;

-- Retry counts and credit counts are compared only for change or
-- difference, so they are shifted the same way: the transmitter's last seen
-- count and the host's last credit count become 0.
procedure normalize_counts(d : direction_t);
var k : count_t;
var o : direction_t;
begin
  k := tx[d].peer_count;
  if k != 0 then
    o := opposite(d);
    tx[d].peer_count := 0;
    rx[d].count      := (rx[d].count + COUNT_N - k) % COUNT_N;
    for i : slot_t do
      if i < wire[o].fill & (wire[o].frame[i].kind = DATA | wire[o].frame[i].kind = CONTROL) then
        wire[o].frame[i].count := (wire[o].frame[i].count + COUNT_N - k) % COUNT_N;
      endif;
    endfor;
  endif;
end;

procedure normalize_credits();
var k : credit_t;
begin
  k := host_last;
  if k != 0 then
    host_last     := 0;
    block_returns := (block_returns + CREDIT_N - k) % CREDIT_N;
    for i : slot_t do
      if i < wire[NB].fill & wire[NB].frame[i].kind = CONTROL then
        wire[NB].frame[i].credit := (wire[NB].frame[i].credit + CREDIT_N - k) % CREDIT_N;
      endif;
    endfor;
  endif;
end;

procedure canonical();
begin
  for d : direction_t do
    normalize(d);
    normalize_counts(d);
  endfor;
  normalize_credits();
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
procedure reset_link();
begin
  for d : direction_t do
    tx[d].oldest     := 0;
    tx[d].next       := 0;
    tx[d].replaying  := false;
    undefine tx[d].replay;
    tx[d].peer_count := 0;
    undefine tx[d].store;
    tx[d].pending    := false;
    tx[d].steered    := false;
    tx[d].no_spare   := false;
    rx[d].expected   := 0;
    rx[d].count      := 0;
    rx[d].requesting := false;
    rx[d].lane       := HEALTHY;
    wire[d].fill     := 0;
    undefine wire[d].frame;
  endfor;
  link_down     := false;
  faults        := 0;
  errors        := 0;
  host_credits  := CREDITS;
  host_last     := 0;
  block_held    := 0;
  block_returns := 0;
end;

startstate "reset"
  reset_link();
endstartstate;

-- ----------------------------------------------------------------------------
-- Transmitters
-- ----------------------------------------------------------------------------
ruleset d : direction_t do

  rule "send new frame"
    !link_down & !tx[d].replaying & outstanding(d) < STORE & wire[d].fill < CHANNEL
    & (d = NB & NB_DATA = 1 | d = SB & SB_DATA = 1 & host_credits > 0)
  ==>
  var f : frame_t;
  begin
    undefine f;
    f.kind  := DATA;
    f.value := tx[d].next;
    stamp(d, f);
    tx[d].store[seq_of(tx[d].next)] := tx[d].next;
    tx[d].next := (tx[d].next + 1) % VALUE_N;
    if d = SB then
      host_credits := host_credits - 1;
    endif;
    push(d, f);
  endrule;

  rule "send replay frame"
    !link_down & tx[d].replaying & wire[d].fill < CHANNEL
  ==>
  var f : frame_t;
  begin
    assert !isundefined(tx[d].store[seq_of(tx[d].replay)]) "replay reads a freed entry";
    assert tx[d].store[seq_of(tx[d].replay)] = tx[d].replay "replay reads an overwritten entry";
    undefine f;
    f.kind  := DATA;
    f.value := tx[d].store[seq_of(tx[d].replay)];
    stamp(d, f);
    start_replay(d, (tx[d].replay + 1) % VALUE_N);
    push(d, f);
  endrule;

  rule "send control frame"
    !link_down & wire[d].fill < CHANNEL
  ==>
  var f : frame_t;
  begin
    undefine f;
    f.kind   := CONTROL;
    f.notice := notice_of(opposite(d));
    stamp(d, f);
    if d = NB then
      f.credit := block_returns;
    endif;
    push(d, f);
  endrule;

  rule "send alignment frame"
    !link_down & wire[d].fill < CHANNEL
  ==>
  var f : frame_t;
  var rollback : boolean;
  begin
    rollback := tx[d].pending;
    if tx[d].pending then
      tx[d].pending := false;
      tx[d].steered := true;
    endif;
    undefine f;
    f.kind     := ALIGNMENT;
    f.spared   := tx[d].steered;
    if MARKER_NOTICE = 1 then
      f.notice := notice_of(opposite(d));
    else
      f.notice := NONE;
    endif;
    push(d, f);
    if rollback then
      start_replay(d, tx[d].oldest);
    endif;
  endrule;

endruleset;

-- ----------------------------------------------------------------------------
-- Receivers
-- ----------------------------------------------------------------------------
ruleset d : direction_t do

  rule "receive frame"
    !link_down & wire[d].fill > 0
  ==>
  var f : frame_t;
  var o : direction_t;
  var ahead : value_t;
  begin
    f := wire[d].frame[0];
    remove(d, 0);
    o := opposite(d);

    -- a failed lane garbles every other frame until the spare carries it
    if rx[d].lane = HOLD & f.kind != ALIGNMENT then
      f.kind := CORRUPT;
    endif;

    switch f.kind
      case ALIGNMENT:
        alignment(d, f);
        if MARKER_NOTICE = 1 & !link_down then
          take_notice(o, f.notice);
        endif;

      case CORRUPT:
        if rx[d].lane != HOLD then
          request(d);
        endif;

      case CONTROL:
        peer_ack(o, f.ack, f.count);
        take_notice(o, f.notice);
        if d = NB then
          host_credits := host_credits + (f.credit + CREDIT_N - host_last) % CREDIT_N;
          assert host_credits <= CREDITS "host credits above the limit";
          host_last := f.credit;
        endif;

      case DATA:
        peer_ack(o, f.ack, f.count);
        ahead := (seq_of(f.value) + SEQ_N - seq_of(rx[d].expected)) % SEQ_N;
        if ahead = 0 then
          assert f.value = rx[d].expected "frame delivered out of order or twice";
          rx[d].expected   := (rx[d].expected + 1) % VALUE_N;
          rx[d].requesting := false;
          if d = SB then
            assert block_held < CREDITS "SB frame without a credit";
            block_held := block_held + 1;
          endif;
        elsif ahead <= AHEAD_MAX then
          request(d);
        endif;
    endswitch;
    canonical();
  endrule;

  rule "replay timeout"
    !link_down & rx[d].requesting & rx[d].lane != HOLD
  ==>
  begin
    rx[d].count := (rx[d].count + 1) % COUNT_N;
  endrule;

endruleset;

-- ----------------------------------------------------------------------------
-- Medium faults
-- ----------------------------------------------------------------------------
ruleset d : direction_t; i : slot_t do

  rule "corrupt frame"
    !link_down & errors < FRAME_ERRORS & i < wire[d].fill & wire[d].frame[i].kind != ALIGNMENT & wire[d].frame[i].kind != CORRUPT
  ==>
  begin
    errors := errors + 1;
    undefine wire[d].frame[i];
    wire[d].frame[i].kind := CORRUPT;
  endrule;

  rule "lose frame"
    !link_down & GENERAL_LOSS = 1 & errors < FRAME_ERRORS & i < wire[d].fill
    & wire[d].frame[i].kind != ALIGNMENT
  ==>
  begin
    errors := errors + 1;
    remove(d, i);
  endrule;

endruleset;

-- A lane is taken to fail at an alignment row, so its receiver drops every
-- later frame of that direction until the spare carries it. The CRC errors
-- that come before the second missed marker are plain frame errors.
ruleset d : direction_t do

  rule "data lane fails"
    !link_down & faults < LANE_FAULTS & (rx[d].lane = HEALTHY | rx[d].lane = NO_SPARE)
  ==>
  begin
    faults := faults + 1;
    if rx[d].lane = HEALTHY then
      rx[d].lane := HOLD;
    else
      link_down := true;
    endif;
  endrule;

  rule "spare lane fails"
    !link_down & faults < LANE_FAULTS & rx[d].lane != NO_SPARE
  ==>
  begin
    faults := faults + 1;
    if rx[d].lane = HEALTHY then
      rx[d].lane := NO_SPARE;
    else
      link_down := true;
    endif;
  endrule;

endruleset;

-- ----------------------------------------------------------------------------
-- Block side of the SB credits, link restart
-- ----------------------------------------------------------------------------
rule "block frees an SB entry"
  !link_down & block_held > 0
==>
begin
  block_held    := block_held - 1;
  block_returns := (block_returns + 1) % CREDIT_N;
endrule;

rule "link restart after link down"
  link_down
==>
begin
  reset_link();
endrule;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------
invariant "entry freed only after delivery"
  forall d : direction_t do
    link_down | distance(rx[d].expected, tx[d].oldest) <= outstanding(d)
  endforall;

invariant "store holds exactly the outstanding frames"
  forall d : direction_t do
    forall i : 0..SEQ_N-1 do
      (i < outstanding(d))
        -> (!isundefined(tx[d].store[seq_of((tx[d].oldest + i) % VALUE_N)])
            & tx[d].store[seq_of((tx[d].oldest + i) % VALUE_N)] = (tx[d].oldest + i) % VALUE_N)
    endforall
  endforall;

invariant "outstanding within the store"
  forall d : direction_t do
    outstanding(d) <= STORE
  endforall;

invariant "SB credits conserved"
  link_down
  | host_credits + distance(tx[SB].next, rx[SB].expected) + block_held + (block_returns - host_last + CREDIT_N) % CREDIT_N
    = CREDITS;

liveness "link can drain once errors stop"
  forall d : direction_t do
    tx[d].oldest = tx[d].next & rx[d].lane != HOLD
  endforall
  & host_credits = CREDITS & block_held = 0;
