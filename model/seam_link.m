-- Seam link from our transmit stage to the far receive path, in 500 ps steps

const
  LONG: 9;
  SKID_DEPTH: 28;
  -- the FIFO's 8 entries and its output register
  FIFO_SPACE: 9;
  PLACES: 4;
  PULSE_LEVEL: 3;
  HIGH_CYCLES: 11;
  WINDOW: 11;
  STEADY_LOW: 6;
  PAUSE_STEPS: 8;
  SEQ: 2;
  -- rates at the start: 0 both full, 1 ours half, 2 the far die's half, 3 both half, 4 any
  START_RATES: 4;
  RATE_SWITCHES: true;

type
  seq_t: 0..SEQ-1;
  phase_t: 0..3;
  mode_t: enum { RUN, FORCE, DISABLE, PAUSE, RESTART };
  left_t: 0..LONG-1;
  age_t: 0..WINDOW;
  low_t: 0..STEADY_LOW;
  pending_t: 0..FIFO_SPACE;

  -- tx_clk of one die and its rate switch
  clock_t: record
    half: boolean;
    phase: phase_t;
    mode: mode_t;
    count: 0..PAUSE_STEPS;
    force: boolean;
  end;

var
  -- our side: tx_clk, transmit stage, si_stop capture and synchronizer
  our: clock_t;
  out_valid: boolean;
  out_head: boolean;
  out_long: boolean;
  out_seq: seq_t;
  next_seq: seq_t;
  tx_left: left_t;
  last_head: age_t;
  previous_head: age_t;
  low_cycles: low_t;
  si_capture: boolean;
  si_sync1: boolean;
  si_sync2: boolean;

  -- far receive path on our forwarded clock: capture, skid, place count, stop request
  far: clock_t;
  cap_valid: boolean;
  cap_head: boolean;
  cap_long: boolean;
  cap_seq: seq_t;
  frame_left: left_t;
  skid: array [0..SKID_DEPTH-1] of seq_t;
  skid_count: 0..SKID_DEPTH;
  counted: 0..PLACES+1;
  stop_req: boolean;
  high_count: 0..HIGH_CYCLES;
  pulse: boolean;
  expect_seq: seq_t;

  -- far core side: FIFO, the top, and returned places on their way to rx_clk
  fifo: 0..FIFO_SPACE;
  path_long: array [0..PLACES] of boolean;
  path_packets: 0..PLACES+1;
  front_taken: left_t;
  returns_new: pending_t;
  returns_sync1: pending_t;
  returns_sync2: pending_t;

  -- far tx_clk: synchronizer and so_stop
  stop_sync1: boolean;
  stop_sync2: boolean;
  so_stop: boolean;

function period(c: clock_t): phase_t;
begin
  if c.half then return 3; else return 1; endif;
end;

function running(c: clock_t): boolean;
begin
  return c.mode != PAUSE;
end;

-- rising edge of the internal tx_clk in this step
function rises(c: clock_t): boolean;
begin
  return running(c) & c.phase = period(c);
end;

-- falling edge of the internal tx_clk, the rising edge of the forwarded clock
function falls(c: clock_t): boolean;
begin
  return running(c) & c.phase = period(c) / 2;
end;

-- A rising edge of core_clk, every second step. The transmit clock's edges
-- are core edges, and the core runs on while the transmit clock pauses.
function core_rises(c: clock_t): boolean;
begin
  if running(c) then
    return c.phase % 2 = 1;
  else
    return c.count % 2 = (c.half ? 1 : 0);
  endif;
end;

function incr(s: seq_t): seq_t;
begin
  return (s + 1) % SEQ;
end;

function older(age: age_t): age_t;
begin
  if age < WINDOW then return age + 1; else return WINDOW; endif;
end;

function length(long: boolean): 1..LONG;
begin
  if long then return LONG; else return 1; endif;
end;

procedure advance(var c: clock_t; start: boolean; late: boolean);
var
  rise: boolean;
  fall: boolean;
begin
  rise := rises(c);
  fall := falls(c);

  -- phase
  if running(c) then
    if c.phase = period(c) then
      c.phase := 0;
    else
      c.phase := c.phase + 1;
    endif;
  endif;

  -- rate switch
  switch c.mode
  case RUN:
    if start then
      c.mode := FORCE;
      c.force := true;
      c.count := 0;
    endif;
  case FORCE:
    if rise then
      c.count := c.count + 1;
      if c.count = 3 then
        c.mode := DISABLE;
        c.count := 0;
      endif;
    endif;
  case DISABLE:
    -- the gate enable changes only while the clock is low
    if fall then
      c.mode := PAUSE;
      c.count := 0;
    endif;
  case PAUSE:
    c.count := c.count + 1;
    if c.count = PAUSE_STEPS then
      c.half := !c.half;
      c.mode := RESTART;
      c.count := 0;
      if c.half then
        if late then c.phase := 3; else c.phase := 2; endif;
      else
        c.phase := 1;
      endif;
    endif;
  case RESTART:
    if rise then
      c.count := c.count + 1;
      if c.count = 3 then
        c.mode := RUN;
        c.force := false;
        c.count := 0;
      endif;
    endif;
  endswitch;
end;

procedure deliver(s: seq_t);
begin
  assert s = expect_seq "flit lost, duplicated or out of order";
  expect_seq := incr(expect_seq);
end;

procedure shift_skid();
begin
  for i: 0..SKID_DEPTH-2 do
    if i + 1 < skid_count then
      skid[i] := skid[i+1];
    endif;
  endfor;
  skid_count := skid_count - 1;
  undefine skid[skid_count];
end;

-- The top takes the front flit of the FIFO register and, with a packet's
-- last flit, returns its place. Once it has taken a head it takes the rest of
-- the packet as the flits arrive.
procedure take_flit(var returned: boolean);
begin
  fifo := fifo - 1;
  if front_taken + 1 = length(path_long[0]) then
    for p: 0..PLACES-1 do
      if p + 1 < path_packets then
        path_long[p] := path_long[p+1];
      endif;
    endfor;
    path_packets := path_packets - 1;
    undefine path_long[path_packets];
    front_taken := 0;
    returned := true;
  else
    front_taken := front_taken + 1;
  endif;
end;

-- At most one of the stop synchronizers sees its input change on its own edge
-- in a step. The return synchronizer has a choice of its own.
ruleset offer: boolean; long: boolean; take: boolean; sample_new: boolean; core_new: boolean;
        start: 0..2; late: boolean do
rule "step"
  (offer -> (rises(our) & tx_left = 0))
  & (long -> (offer & tx_left = 0))
  & (take -> (core_rises(far) & fifo > 0 & front_taken = 0))
  & (sample_new -> ((rises(our) & falls(far)) | (rises(far) & falls(our))))
  & (core_new -> (core_rises(far) & fifo > 0 & falls(our)))
  & (start != 0 -> RATE_SWITCHES)
  & (start = 1 -> our.mode = RUN)
  & (start = 2 -> far.mode = RUN)
  & (late -> ((our.mode = PAUSE & our.count = PAUSE_STEPS - 1 & !our.half)
              | (far.mode = PAUSE & far.count = PAUSE_STEPS - 1 & !far.half)))
==>
var
  our_rise: boolean;
  our_fall: boolean;
  far_rise: boolean;
  far_fall: boolean;
  old_out_valid: boolean;
  old_out_head: boolean;
  old_out_long: boolean;
  old_out_seq: seq_t;
  old_cap_valid: boolean;
  old_cap_head: boolean;
  old_cap_long: boolean;
  old_cap_seq: seq_t;
  old_fifo: 0..FIFO_SPACE;
  old_si_capture: boolean;
  old_si_sync1: boolean;
  old_si_sync2: boolean;
  old_stop_req: boolean;
  old_stop_sync1: boolean;
  old_stop_sync2: boolean;
  old_so_stop: boolean;
  returned: boolean;
  keep: boolean;
  room: boolean;
  written: boolean;
  counted_next: 0..PLACES+1;
  stop_seen: boolean;
  low_now: low_t;
  launch: boolean;
  head: boolean;
begin
  our_rise := rises(our);
  our_fall := falls(our);
  far_rise := rises(far);
  far_fall := falls(far);
  old_out_valid := out_valid;
  old_out_head := out_head;
  old_out_long := out_long;
  if out_valid then
    old_out_seq := out_seq;
  endif;
  old_cap_valid := cap_valid;
  old_cap_head := cap_head;
  old_cap_long := cap_long;
  if cap_valid then
    old_cap_seq := cap_seq;
  endif;
  old_fifo := fifo;
  old_si_capture := si_capture;
  old_si_sync1 := si_sync1;
  old_si_sync2 := si_sync2;
  old_stop_req := stop_req;
  old_stop_sync1 := stop_sync1;
  old_stop_sync2 := stop_sync2;
  old_so_stop := so_stop;

  -- far core_clk: the top
  returned := false;
  if take | (core_rises(far) & fifo > 0 & front_taken > 0) then
    take_flit(returned);
  endif;

  -- far receive side on the forwarded clock (our falling edge)
  if our_fall then
    -- returned places through the two-flop synchronizer
    counted_next := counted + ((old_cap_valid & old_cap_head) ? 1 : 0) - returns_sync2;
    room := old_fifo < FIFO_SPACE;
    returns_sync2 := returns_sync1;
    returns_sync1 := returns_new + ((returned & core_new) ? 1 : 0);
    returns_new := (returned & !core_new) ? 1 : 0;

    -- capture framing
    keep := old_cap_valid & (old_cap_head | frame_left > 0);
    assert keep = old_cap_valid "flit outside a packet";
    if keep then
      if old_cap_head then
        frame_left := old_cap_long ? LONG - 1 : 0;
        assert path_packets <= PLACES "more packets in the receive path than places";
        path_long[path_packets] := old_cap_long;
        path_packets := path_packets + 1;
      else
        frame_left := frame_left - 1;
      endif;
    endif;

    -- skid with bypass
    written := false;
    if skid_count > 0 & room then
      deliver(skid[0]);
      written := true;
      shift_skid();
      if keep then
        skid[skid_count] := old_cap_seq;
        skid_count := skid_count + 1;
      endif;
    elsif keep then
      if skid_count = 0 & room then
        deliver(old_cap_seq);
        written := true;
      else
        assert skid_count < SKID_DEPTH "skid overflow";
        skid[skid_count] := old_cap_seq;
        skid_count := skid_count + 1;
      endif;
    endif;
    if written then
      assert fifo < FIFO_SPACE "FIFO overflow";
      fifo := fifo + 1;
    endif;

    cap_valid := old_out_valid;
    cap_head := old_out_head;
    cap_long := old_out_long;
    if old_out_valid then
      cap_seq := old_out_seq;
    else
      undefine cap_seq;
    endif;

    -- stop request
    counted := counted_next;
    if counted_next <= PLACES - 2 then
      stop_req := false;
      high_count := 0;
      pulse := false;
    elsif counted_next = PULSE_LEVEL & (pulse | (old_stop_req & high_count = HIGH_CYCLES)) then
      stop_req := false;
      high_count := 0;
      pulse := !pulse;
    else
      stop_req := true;
      pulse := false;
      if !old_stop_req then
        high_count := 1;
      elsif high_count < HIGH_CYCLES then
        high_count := high_count + 1;
      endif;
    endif;
  else
    returns_new := returns_new + (returned ? 1 : 0);
  endif;

  -- far tx_clk: synchronizer and so_stop flop
  if far_rise then
    if old_stop_req != stop_req & sample_new then
      stop_sync1 := stop_req;
    else
      stop_sync1 := old_stop_req;
    endif;
    stop_sync2 := old_stop_sync1;
    so_stop := old_stop_sync2 | far.force;
  endif;

  -- our si_stop capture on the far forwarded clock
  if far_fall then
    si_capture := old_so_stop;
  endif;

  -- our tx_clk: synchronizer and transmit stage
  if our_rise then
    if old_si_capture != si_capture & sample_new then
      si_sync1 := si_capture;
    else
      si_sync1 := old_si_capture;
    endif;
    si_sync2 := old_si_sync1;

    -- The stop is read only ahead of a head, and a second head within the
    -- window needs a low that no pulse gives. A started packet goes out one
    -- flit a cycle.
    stop_seen := old_si_sync2;
    if stop_seen then
      low_now := 0;
    elsif low_cycles < STEADY_LOW then
      low_now := low_cycles + 1;
    else
      low_now := STEADY_LOW;
    endif;
    low_cycles := low_now;
    head := offer & tx_left = 0
            & !stop_seen & (last_head = WINDOW | (previous_head = WINDOW & low_now = STEADY_LOW));
    launch := head | tx_left > 0;

    out_valid := launch;
    out_head := head;
    out_long := head & long;
    if launch then
      out_seq := next_seq;
      next_seq := incr(next_seq);
    else
      undefine out_seq;
    endif;
    if head then
      tx_left := long ? LONG - 1 : 0;
      previous_head := older(last_head);
      last_head := 0;
    else
      if launch then
        tx_left := tx_left - 1;
      endif;
      previous_head := older(previous_head);
      last_head := older(last_head);
    endif;
  endif;

  advance(our, start = 1, late);
  advance(far, start = 2, late);
end;
end;

ruleset our_half: boolean; our_phase: phase_t; far_half: boolean; far_phase: phase_t do
startstate "idle link"
  assume START_RATES = 4 | (our_half ? 1 : 0) + (far_half ? 2 : 0) = START_RATES;
  our.half := our_half;
  our.phase := our_phase;
  our.mode := RUN;
  our.count := 0;
  our.force := false;
  far.half := far_half;
  far.phase := far_phase;
  far.mode := RUN;
  far.count := 0;
  far.force := false;
  if our.phase > period(our) then
    our.phase := 0;
  endif;
  if far.phase > period(far) then
    far.phase := 0;
  endif;
  out_valid := false;
  out_head := false;
  out_long := false;
  undefine out_seq;
  next_seq := 0;
  tx_left := 0;
  last_head := WINDOW;
  previous_head := WINDOW;
  low_cycles := 0;
  si_capture := false;
  si_sync1 := false;
  si_sync2 := false;
  cap_valid := false;
  cap_head := false;
  cap_long := false;
  undefine cap_seq;
  frame_left := 0;
  undefine skid;
  skid_count := 0;
  counted := 0;
  stop_req := false;
  high_count := 0;
  pulse := false;
  expect_seq := 0;
  fifo := 0;
  undefine path_long;
  path_packets := 0;
  front_taken := 0;
  returns_new := 0;
  returns_sync1 := 0;
  returns_sync2 := 0;
  stop_sync1 := false;
  stop_sync2 := false;
  so_stop := false;
end;
end;

invariant "no more than 4 places counted"
  counted <= PLACES;

invariant "every packet in the receive path is counted"
  path_packets + returns_new + returns_sync1 + returns_sync2 = counted;

liveness "link drains and reopens"
  skid_count = 0 & fifo = 0 & counted = 0 & !stop_req & !so_stop & !si_sync2;
