-- ============================================================================
-- retry_pipeline.m   cycle model of the NB retry pipeline
-- ============================================================================
--
-- One rule is one core cycle. Cycle numbers follow the nack-to-replay table:
-- the SB frame that carries ack and retry count sits in the CRC check
-- register (cycle 2) when a cycle starts, ack free, replay start and bank
-- read happen in cycle 3, the select register is written at the end of
-- cycle 4, and cycles 5 to 8 (ack insertion, send register, quad register,
-- gearbox write) are a fixed delay of four cycles that is added to the loop.
--
-- Scaled: sequence numbers modulo 8 in four banks of two rows (seq[1:0] is
-- the bank), at most 7 frames outstanding, retry count modulo 2. Frame
-- contents are a ghost value modulo 16 (the sequence number plus one
-- generation bit).
--
-- Left out: the host is reduced to its sequence check, sees each frame in
-- the cycle it is selected, and may corrupt any frame and time out at any
-- cycle. Its acks are any value it has reached, never going backwards.
-- Control frames are due at will. The gearbox FIFO is full (tx_space low)
-- and an alignment frame falls due at will, except that each may stall the
-- select at most once while a nack-to-replay loop is measured (one cycle in
-- 17 and one frame in 1,024 at full size). Lane rollback is not modelled.

const
  SEQ_N     : 8;
  VALUE_N   : 16;
  BANKS     : 4;
  STORE     : 7;
  COUNT_N   : 2;
  AHEAD_MAX : 3;
  LOOP_MAX  : 12;
  PIPE_TAIL : 4;

  -- 1 lets the select take a new frame in the cycle of a replay start. Its
  -- write then reloads a bank output that holds replay data, so 0 is used:
  -- a start cycle selects no new frame.
  NEW_IN_START_CYCLE : 0;

type
  seq_t   : 0..SEQ_N-1;
  value_t : 0..VALUE_N-1;
  bank_t  : 0..BANKS-1;
  count_t : 0..COUNT_N-1;
  loop_t  : 0..LOOP_MAX+PIPE_TAIL+2;
  pick_t  : enum { PICK_NONE, PICK_ALIGN, PICK_REPLAY, PICK_CONTROL, PICK_NEW, PICK_IDLE };

var
  -- retry store pointers (RTL, sequence numbers)
  oldest     : seq_t;
  next       : seq_t;
  rp         : seq_t;
  store_full : boolean;
  peer_count : count_t;

  -- replay read data waiting on a bank output
  data_valid : boolean;
  data_bank  : bank_t;
  data_want  : value_t;
  rd_out     : array [bank_t] of value_t;

  -- frame selected last cycle, written to its bank this cycle
  write_valid : boolean;
  write_seq   : seq_t;

  -- ghost: value of the frame numbered next, value wanted by the next replay read
  next_value  : value_t;
  rp_value    : value_t;
  held        : 0..STORE+1;

  -- SB frame in the CRC check register
  sb_valid : boolean;
  sb_ack   : seq_t;
  sb_count : count_t;
  sb_last  : seq_t;

  -- host receiver
  host_expected   : value_t;
  host_count      : count_t;
  host_requesting : boolean;

  -- loop measurement
  loop_armed   : boolean;
  loop_cycles  : loop_t;
  space_stalls : 0..1;
  align_stalls : 0..1;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function seq_distance(a : seq_t; b : seq_t) : seq_t;
begin
  return (a + SEQ_N - b) % SEQ_N;
end;

function value_distance(a : value_t; b : value_t) : value_t;
begin
  return (a + VALUE_N - b) % VALUE_N;
end;

-- Value held by the row of seq s: the newest value with that seq that has
-- been written (the frame selected last cycle is not written yet)
function content(s : seq_t) : value_t;
var written : value_t;
begin
  if write_valid then
    written := (next_value + VALUE_N - 1) % VALUE_N;
  else
    written := next_value;
  endif;
  return (written + VALUE_N - 1 - seq_distance((written + VALUE_N - 1) % SEQ_N, s)) % VALUE_N;
end;

-- Ghost value of seq s in the window that ends at next
function value_of(s : seq_t) : value_t;
begin
  return (next_value + VALUE_N - seq_distance(next, s)) % VALUE_N;
end;

procedure host_receive(v : value_t);
var ahead : seq_t;
begin
  ahead := seq_distance(v % SEQ_N, host_expected % SEQ_N);
  if ahead = 0 then
    assert v = host_expected "host took a wrong frame";
    host_expected   := (host_expected + 1) % VALUE_N;
    host_requesting := false;
  elsif ahead <= AHEAD_MAX then
    if !host_requesting then
      host_requesting := true;
      host_count      := (host_count + 1) % COUNT_N;
    endif;
  endif;
end;

procedure host_error();
begin
  if !host_requesting then
    host_requesting := true;
    host_count      := (host_count + 1) % COUNT_N;
  endif;
end;

-- Shift every sequence number and value so that oldest is 0. Banks are
-- alike, so a shifted state behaves the same.
procedure normalize();
var k    : seq_t;
var copy : array [bank_t] of value_t;
begin
  k := oldest;
  if k != 0 then
    oldest  := 0;
    next    := seq_distance(next, k);
    rp      := seq_distance(rp, k);
    sb_last := seq_distance(sb_last, k);
    if sb_valid then
      sb_ack := seq_distance(sb_ack, k);
    else
      undefine sb_ack;
    endif;
    if write_valid then
      write_seq := seq_distance(write_seq, k);
    endif;
    next_value    := value_distance(next_value, k);
    rp_value      := value_distance(rp_value, k);
    host_expected := value_distance(host_expected, k);
    undefine copy;
    if data_valid then
      copy[(data_bank + BANKS - k % BANKS) % BANKS] := value_distance(rd_out[data_bank], k);
      data_bank := (data_bank + BANKS - k % BANKS) % BANKS;
      data_want := value_distance(data_want, k);
    endif;
    rd_out := copy;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate "reset"
  oldest          := 0;
  next            := 0;
  rp              := 0;
  store_full      := false;
  peer_count      := 0;
  data_valid      := false;
  undefine data_bank;
  undefine data_want;
  undefine rd_out;
  write_valid     := false;
  undefine write_seq;
  next_value      := 0;
  rp_value        := 0;
  held            := 0;
  sb_valid        := false;
  undefine sb_ack;
  undefine sb_count;
  sb_last         := 0;
  host_expected   := 0;
  host_count      := 0;
  host_requesting := false;
  loop_armed      := false;
  loop_cycles     := 0;
  space_stalls    := 0;
  align_stalls    := 0;
endstartstate;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------
-- Inputs chosen each cycle: a new SB frame in the CRC check register for the
-- next cycle (ack step past the last SB ack, host corrupts it), tx_space,
-- alignment due, control due, a read-data frame ready, host corruption of
-- the frame selected, host replay timeout.
ruleset sb_next : boolean; ack_step : 0..STORE; space : boolean; align_due : boolean;
        control_due : boolean; read_ready : boolean; corrupt : boolean; timeout : boolean do

  rule "core cycle"
    (!sb_next -> ack_step = 0)
    & (sb_next -> ack_step <= seq_distance(host_expected % SEQ_N, sb_last))
    & (space | !loop_armed | space_stalls = 0)
    & (!align_due | !loop_armed | align_stalls = 0)
    & (!timeout | host_requesting)
    & (!corrupt | read_ready | data_valid | control_due)
  ==>
  var start_request : boolean;
  var start         : seq_t;
  var start_value   : value_t;
  var target        : seq_t;
  var target_value  : value_t;
  var read_wanted   : boolean;
  var read_issued   : boolean;
  var busy          : boolean;
  var pick          : pick_t;
  var frees         : seq_t;
  var oldest_before : seq_t;
  var next_after    : seq_t;
  var new_write     : boolean;
  var sent_value    : value_t;
  begin
    -- replay state as registered at the start of the cycle
    busy := rp != next | data_valid;
    oldest_before := oldest;

    -- ack free
    if sb_valid & seq_distance(sb_ack, oldest) <= seq_distance(next, oldest) then
      frees := seq_distance(sb_ack, oldest);
    else
      frees := 0;
    endif;

    -- replay start on a retry count change
    start_request := sb_valid & sb_count != peer_count;
    if start_request then
      peer_count := sb_count;
      if seq_distance(sb_ack, oldest) <= seq_distance(next, oldest) then
        start := sb_ack;
      else
        start := oldest;
      endif;
      start_value  := value_of(start);
      loop_armed   := start != next;
      loop_cycles  := 3;
      space_stalls := 0;
      align_stalls := 0;
    endif;
    if loop_armed then
      if !space then space_stalls := space_stalls + 1; endif;
      if align_due then align_stalls := align_stalls + 1; endif;
    endif;

    -- select
    pick := PICK_NONE;
    if space then
      if align_due then
        pick := PICK_ALIGN;
      elsif data_valid then
        pick := PICK_REPLAY;
      elsif busy | (start_request & NEW_IN_START_CYCLE = 0) then
        if control_due then pick := PICK_CONTROL; else pick := PICK_IDLE; endif;
      elsif control_due then
        pick := PICK_CONTROL;
      elsif read_ready & !store_full then
        pick := PICK_NEW;
      else
        pick := PICK_IDLE;
      endif;
    endif;

    -- replayed frame leaves the bank output
    if pick = PICK_REPLAY then
      assert rd_out[data_bank] = data_want "replay took a wrong or overwritten frame";
      sent_value := data_want;
      data_valid := false;
      undefine data_bank;
      undefine data_want;
      if loop_armed & !start_request then
        assert loop_cycles + 1 + PIPE_TAIL <= LOOP_MAX "nack-to-replay loop above 12 cycles";
        loop_armed := false;
      endif;
    endif;

    -- new frame gets seq next and is written next cycle
    new_write := pick = PICK_NEW;
    if new_write then
      sent_value := next_value;
    endif;

    -- read choice
    if start_request then
      if data_valid then
        data_valid := false;
        undefine data_bank;
        undefine data_want;
      endif;
      target       := start;
      target_value := start_value;
      read_wanted  := start != next;
    else
      target       := rp;
      target_value := rp_value;
      read_wanted  := rp != next & !data_valid;
    endif;

    -- bank conflict with the write of last cycle's frame: the write wins
    read_issued := read_wanted & !(write_valid & write_seq % BANKS = target % BANKS);

    -- bank accesses
    if write_valid & data_valid & data_bank = write_seq % BANKS then
      -- a write cycle also loads the bank output, with the old row
      rd_out[data_bank] := content(write_seq);
    endif;
    if read_issued then
      assert !(write_valid & write_seq = target) "replay read before the frame was written";
      rd_out[target % BANKS] := content(target);
      data_valid := true;
      data_bank  := target % BANKS;
      data_want  := target_value;
    endif;

    -- pointers
    next_after := next;
    if new_write then
      next_after := (next + 1) % SEQ_N;
      next_value := (next_value + 1) % VALUE_N;
      held       := held + 1;
    endif;
    if read_issued then
      rp       := (target + 1) % SEQ_N;
      rp_value := (target_value + 1) % VALUE_N;
    elsif start_request then
      rp       := start;
      rp_value := start_value;
    endif;
    if rp = next & new_write & (start_request | !busy) then
      -- no replay pending: the replay pointer follows next, so the new frame is not sent twice
      rp       := next_after;
      rp_value := next_value;
    endif;
    oldest := (oldest + frees) % SEQ_N;
    next   := next_after;
    held   := held - frees;
    assert held <= STORE "retry store overrun";
    store_full := seq_distance(next_after, oldest_before) = STORE;

    write_valid := new_write;
    if new_write then
      write_seq := (next_after + SEQ_N - 1) % SEQ_N;
    else
      undefine write_seq;
    endif;

    -- every bank output other than the one holding replay data is dead
    for b : bank_t do
      if !data_valid | b != data_bank then
        undefine rd_out[b];
      endif;
    endfor;

    -- host sees the selected frame
    if pick = PICK_REPLAY | pick = PICK_NEW then
      if corrupt then
        host_error();
      else
        host_receive(sent_value);
      endif;
    elsif pick = PICK_CONTROL & corrupt then
      host_error();
    endif;
    if timeout then
      host_count := (host_count + 1) % COUNT_N;
    endif;

    -- SB frame for the next cycle
    sb_valid := sb_next;
    if sb_next then
      sb_ack   := (sb_last + ack_step) % SEQ_N;
      sb_count := host_count;
      sb_last  := sb_ack;
    else
      undefine sb_ack;
      undefine sb_count;
    endif;

    -- loop measurement
    if loop_armed then
      loop_cycles := loop_cycles + 1;
      assert loop_cycles + 1 + PIPE_TAIL <= LOOP_MAX "nack-to-replay loop above 12 cycles";
    else
      loop_cycles  := 0;
      space_stalls := 0;
      align_stalls := 0;
    endif;

    normalize();
  endrule;

endruleset;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------
invariant "host never ahead of the frames sent"
  value_distance(next_value, host_expected) <= held;

invariant "store pointers agree with the frames held"
  seq_distance(next, oldest) = held % SEQ_N;

invariant "replay pointer value matches its sequence number"
  rp_value % SEQ_N = rp;

invariant "next value matches its sequence number"
  next_value % SEQ_N = next;

liveness "host can reach the newest frame"
  host_expected = next_value & !host_requesting;
