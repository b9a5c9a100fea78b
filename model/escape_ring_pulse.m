-- Two bridges on one escape ring, receive paths counted in places, flit by flit

const
  PLACES: 3;
  LEN: 9;
  SKID_DEPTH: 28;
  FIFO_DEPTH: 9;
  ROOM: 4;
  RECORDS: 6;
  HALF_BRIDGES: 0;
  SHORT_HEADS: true;

  -- Stop timing, in transmit cycles of the sender, which are also the rx_clk
  -- cycles of the receive path it feeds. After a head's launch the count and
  -- request take 1 cycle, our synchronizer, so_stop and the far capture 4
  -- receiver cycles, and the far synchronizer 2 cycles, where a first flop that
  -- is not late takes the change at its own edge. So the sender decides blind
  -- 5 times at equal full rates, 7 with both synchronizers late, and 11 with
  -- the receiver at half rate, whose 4 cycles are 8 of ours. A head stays in
  -- the window for 11 cycles, and a request stays high 11 cycles before a
  -- pulse, by when every head sent on the old level is counted. A pulse of 2
  -- cycles is the shortest that a half-rate receiver always samples. Here each
  -- synchronizer is late or not for the whole run, so a pulse is shifted but
  -- never widened; the seam link model widens it at coincident edges, and the
  -- steady level takes 6 low cycles as in the RTL.
  HIGH_CYCLES: 11;
  PULSE_CYCLES: 2;
  WINDOW: 11;
  PULSE_SEEN: 5;

  -- the return counter is Gray coded in the RTL and kept in binary here
  RETURN_MOD: 8;

  -- flits sent of the head packet at the start: none, the head, all but the tail, half
  STARTS: 3;

type
  bridge_t: scalarset(2);
  flits_t: 0..LEN;
  return_t: 0..RETURN_MOD-1;

  slot_t: record
    long: boolean;
    through: boolean;
    written: flits_t;
    read: flits_t;
  end;

  -- a packet in a receive path, from its head in the capture register to its tail taken by the top
  packet_t: record
    long: boolean;
    through: boolean;
    arrived: flits_t;
    taken: flits_t;
  end;

  node_t: record
    half: boolean;
    phase: boolean;
    late: boolean;
    return_late: boolean;
    forward: boolean;
    eject: boolean;
    hold: boolean;
    xbar_valid: boolean;
    xbar_head: boolean;
    xbar_through: boolean;
    xbar_long: boolean;
    slot: array [0..PLACES-1] of slot_t;
    packets: 0..PLACES;
    places: 0..PLACES;
    release: boolean;
    last_head: 0..WINDOW;
    previous_head: 0..WINDOW;
    low_cycles: 0..PULSE_SEEN+1;
    packet: array [0..RECORDS-1] of packet_t;
    records: 0..RECORDS;
    capture: boolean;
    capture_head: boolean;
    skid: 0..SKID_DEPTH;
    fifo: 0..FIFO_DEPTH+1;
    counted: 0..RECORDS;
    returned: return_t;
    return_sample: return_t;
    return_sync1: return_t;
    return_sync2: return_t;
    return_seen: return_t;
    stop_request: boolean;
    high_count: 0..HIGH_CYCLES;
    pulse_count: 0..PULSE_CYCLES-1;
    request_sync1: boolean;
    request_sync2: boolean;
    so_stop: boolean;
    far_stop_capture: boolean;
    far_stop_sync1: boolean;
    far_stop_sync2: boolean;
  end;

var
  node: array [bridge_t] of node_t;

function length(long: boolean): flits_t;
begin
  if long then return LEN; else return 1; endif;
end;

function held_flits(n: node_t): 0..RECORDS*LEN;
var
  total: 0..RECORDS*LEN;
begin
  total := 0;
  for r: 0..RECORDS-1 do
    if r < n.records then
      total := total + n.packet[r].arrived - n.packet[r].taken;
    endif;
  endfor;
  return total;
end;

function started_flits(choice: 0..3): flits_t;
begin
  switch choice
    case 0: return 0;
    case 1: return 1;
    case 2: return LEN - 1;
  else
    return (LEN + 1) / 2;
  endswitch;
end;

function older(age: 0..WINDOW): 0..WINDOW;
begin
  if age < WINDOW then return age + 1; else return WINDOW; endif;
end;

-- The place of a packet comes back at the edge that takes its last flit.
procedure take_flit(var n: node_t);
begin
  n.packet[0].taken := n.packet[0].taken + 1;
  n.fifo := n.fifo - 1;
  if n.packet[0].taken = length(n.packet[0].long) then
    for r: 0..RECORDS-2 do
      n.packet[r] := n.packet[r+1];
    endfor;
    undefine n.packet[RECORDS-1];
    n.records := n.records - 1;
    n.forward := false;
    n.eject := false;
    n.returned := (n.returned + 1) % RETURN_MOD;
  endif;
end;

-- One step is one core_clk cycle on both dies. A bridge at half rate runs its
-- transmit domain, and so the receive domain of the bridge it sends to, on every
-- second step.
rule "cycle"
  true
==>
var
  old: array [bridge_t] of node_t;
  tick: array [bridge_t] of boolean;
  launched: array [bridge_t] of boolean;
  launched_head: array [bridge_t] of boolean;
  launched_through: array [bridge_t] of boolean;
  launched_long: array [bridge_t] of boolean;
  rx_head: boolean;
  tail_read: boolean;
  head_written: boolean;
  room: boolean;
  push: boolean;
  pop: boolean;
  bypass: boolean;
  stop_seen: boolean;
  low_now: 0..PULSE_SEEN+1;
  taken: 0..RECORDS+1;
  returns: return_t;
begin
  old := node;
  for k: bridge_t do
    tick[k] := !old[k].half | old[k].phase;
    if old[k].half then
      node[k].phase := !old[k].phase;
    endif;
  endfor;

  -- core side: receive input, transmit arbiter, crossbar, ejection, escape stage write
  for k: bridge_t do
    rx_head := old[k].fifo > 0 & old[k].packet[0].taken = 0 & !old[k].forward & !old[k].eject;
    if rx_head & !old[k].packet[0].through then
      node[k].eject := true;
    endif;
    if rx_head & old[k].packet[0].through
       & PLACES - old[k].places - ((old[k].xbar_valid & old[k].xbar_head) ? 1 : 0) >= 1 then
      node[k].forward := true;
    endif;
    node[k].hold := rx_head & old[k].packet[0].through & !node[k].forward;

    -- A packet that goes through here leaves the ring at the next bridge.
    node[k].xbar_valid := false;
    node[k].xbar_head := false;
    node[k].xbar_through := false;
    node[k].xbar_long := false;
    if node[k].forward & old[k].fifo > 0 then
      node[k].xbar_valid := true;
      node[k].xbar_head := old[k].packet[0].taken = 0;
      node[k].xbar_long := old[k].packet[0].long;
      take_flit(node[k]);
    elsif node[k].eject & old[k].fifo > 0 then
      take_flit(node[k]);
    endif;
  endfor;

  -- transmit stage
  for k: bridge_t do
    launched[k] := false;
    launched_head[k] := false;
    launched_through[k] := false;
    launched_long[k] := false;
    tail_read := false;
    if tick[k] then
      stop_seen := old[k].far_stop_sync2;
      if stop_seen then
        low_now := 0;
      elsif old[k].low_cycles <= PULSE_SEEN then
        low_now := old[k].low_cycles + 1;
      else
        low_now := old[k].low_cycles;
      endif;
      node[k].low_cycles := low_now;

      -- The stop is read only ahead of a head. A head may follow one other
      -- within the window only on a low that no pulse can give.
      if old[k].packets > 0 & old[k].slot[0].read < old[k].slot[0].written then
        if old[k].slot[0].read > 0 then
          launched[k] := true;
        else
          launched[k] := !stop_seen
                         & (old[k].last_head = WINDOW
                            | (old[k].previous_head = WINDOW & low_now > PULSE_SEEN));
        endif;
      endif;

      -- head ages
      if launched[k] & old[k].slot[0].read = 0 then
        node[k].previous_head := older(old[k].last_head);
        node[k].last_head := 0;
      else
        node[k].previous_head := older(old[k].previous_head);
        node[k].last_head := older(old[k].last_head);
      endif;
    endif;

    if launched[k] then
      launched_head[k] := old[k].slot[0].read = 0;
      launched_through[k] := old[k].slot[0].through;
      launched_long[k] := old[k].slot[0].long;
      node[k].slot[0].read := old[k].slot[0].read + 1;
      if node[k].slot[0].read = length(old[k].slot[0].long) then
        tail_read := true;
        for s: 0..PLACES-2 do
          node[k].slot[s] := node[k].slot[s+1];
        endfor;
        undefine node[k].slot[PLACES-1];
        node[k].packets := node[k].packets - 1;
      endif;
    endif;

    head_written := false;
    if old[k].xbar_valid then
      if old[k].xbar_head then
        assert node[k].packets < PLACES "escape stage written beyond three places";
        head_written := true;
        node[k].slot[node[k].packets].long := old[k].xbar_long;
        node[k].slot[node[k].packets].through := old[k].xbar_through;
        node[k].slot[node[k].packets].written := 1;
        node[k].slot[node[k].packets].read := 0;
        node[k].packets := node[k].packets + 1;
      else
        node[k].slot[node[k].packets - 1].written := node[k].slot[node[k].packets - 1].written + 1;
      endif;
    endif;
    assert old[k].places + (head_written ? 1 : 0) - (old[k].release ? 1 : 0) <= PLACES "place overflow";
    node[k].places := old[k].places + (head_written ? 1 : 0) - (old[k].release ? 1 : 0);
    node[k].release := tail_read;
  endfor;

  -- receive path of k, clocked by the transmit clock of p
  for k: bridge_t do
    for p: bridge_t do
      if p != k & tick[p] then
        room := old[k].fifo < FIFO_DEPTH + (old[k].hold ? 1 : 0);
        bypass := old[k].capture & old[k].skid = 0 & room;
        pop := old[k].skid > 0 & room;
        push := old[k].capture & !bypass;
        assert !(push & !pop & old[k].skid = SKID_DEPTH) "skid overflow";
        node[k].skid := old[k].skid + (push ? 1 : 0) - (pop ? 1 : 0);
        node[k].fifo := node[k].fifo + ((pop | bypass) ? 1 : 0);

        -- Returned places: the top's rxf_done register and then the counter,
        -- both on core_clk, and a two-flop synchronizer whose first flop, if
        -- not late, takes the counter's change in the same step.
        node[k].return_sample := old[k].returned;
        node[k].return_sync1 := old[k].return_late ? old[k].return_sample : old[k].returned;
        node[k].return_sync2 := old[k].return_sync1;
        node[k].return_seen := old[k].return_sync2;
        returns := (old[k].return_sync2 + RETURN_MOD - old[k].return_seen) % RETURN_MOD;

        -- place count
        taken := old[k].counted + ((old[k].capture & old[k].capture_head) ? 1 : 0);
        assert taken >= returns "more places returned than taken";
        node[k].counted := taken - returns;

        node[k].capture := launched[p];
        node[k].capture_head := launched_head[p];
        if launched[p] then
          if launched_head[p] then
            assert node[k].records < RECORDS "more packets in a receive path than the model keeps";
            node[k].packet[node[k].records].long := launched_long[p];
            node[k].packet[node[k].records].through := launched_through[p];
            node[k].packet[node[k].records].arrived := 1;
            node[k].packet[node[k].records].taken := 0;
            node[k].records := node[k].records + 1;
          else
            node[k].packet[node[k].records - 1].arrived := node[k].packet[node[k].records - 1].arrived + 1;
          endif;
        endif;

        -- stop request: low with two places free, high with none, a pulse with one
        if node[k].counted <= ROOM - 2 then
          node[k].stop_request := false;
          node[k].high_count := 0;
          node[k].pulse_count := 0;
        elsif node[k].counted = ROOM - 1 & old[k].pulse_count != 0 then
          node[k].stop_request := false;
          node[k].high_count := 0;
          node[k].pulse_count := old[k].pulse_count - 1;
        elsif node[k].counted = ROOM - 1 & old[k].stop_request & old[k].high_count = HIGH_CYCLES then
          node[k].stop_request := false;
          node[k].high_count := 0;
          node[k].pulse_count := PULSE_CYCLES - 1;
        else
          node[k].stop_request := true;
          node[k].pulse_count := 0;
          if old[k].stop_request then
            node[k].high_count := (old[k].high_count < HIGH_CYCLES) ? old[k].high_count + 1 : HIGH_CYCLES;
          else
            node[k].high_count := 1;
          endif;
        endif;

        -- our so_stop is captured by p's receive side half a cycle after we launch it
        node[k].far_stop_capture := old[p].so_stop;
      endif;
    endfor;
  endfor;

  -- stop synchronizers on our transmit clock; a late one takes a change one cycle after it
  for k: bridge_t do
    if tick[k] then
      node[k].request_sync1 := old[k].late ? old[k].stop_request : node[k].stop_request;
      node[k].request_sync2 := old[k].request_sync1;
      node[k].so_stop := old[k].request_sync2;
      node[k].far_stop_sync1 := old[k].late ? old[k].far_stop_capture : node[k].far_stop_capture;
      node[k].far_stop_sync2 := old[k].far_stop_sync1;
    endif;
  endfor;
end;

-- The full ring: bridge j's stage has one free place and the other's is full.
-- Each receive path counts 3 or 4 packets, whole but for the last, which has
-- the flits that its sender has read of its head packet. The front is a through
-- head in the hold register and every stop is high. A request that is due has
-- been high long enough for a pulse. With short heads, the front and the
-- packets of a stage that its sender has not started may have one flit.
ruleset j: bridge_t; counted_j: 3..4; counted_n: 3..4; start_j: 0..STARTS-1; start_n: 0..STARTS-1;
        late_j: boolean; late_n: boolean; return_late_j: boolean; return_late_n: boolean;
        half_j: boolean; half_n: boolean; phase_j: boolean; phase_n: boolean;
        short_j: boolean; short_n: boolean; short_stage_j: boolean; short_stage_n: boolean;
        due_j: boolean; due_n: boolean do
startstate "full ring"
var
  behind: 0..RECORDS*LEN;
  started: array [bridge_t] of flits_t;
begin
  assume (half_j ? 1 : 0) + (half_n ? 1 : 0) = HALF_BRIDGES;
  assume half_j | !phase_j;
  assume half_n | !phase_n;
  assume SHORT_HEADS | (!short_j & !short_n & !short_stage_j & !short_stage_n);
  for k: bridge_t do
    node[k].half := (k = j) ? half_j : half_n;
    node[k].phase := (k = j) ? phase_j : phase_n;
    node[k].late := (k = j) ? late_j : late_n;
    node[k].return_late := (k = j) ? return_late_j : return_late_n;
    node[k].forward := false;
    node[k].eject := false;
    node[k].hold := true;
    node[k].xbar_valid := false;
    node[k].xbar_head := false;
    node[k].xbar_through := false;
    node[k].xbar_long := false;
    node[k].release := false;
    node[k].capture := false;
    node[k].capture_head := false;
    node[k].returned := 0;
    node[k].return_sample := 0;
    node[k].return_sync1 := 0;
    node[k].return_sync2 := 0;
    node[k].return_seen := 0;
    node[k].stop_request := true;
    node[k].high_count := ((k = j) ? due_j : due_n) ? HIGH_CYCLES : 1;
    node[k].pulse_count := 0;
    node[k].request_sync1 := true;
    node[k].request_sync2 := true;
    node[k].so_stop := true;
    node[k].far_stop_capture := true;
    node[k].far_stop_sync1 := true;
    node[k].far_stop_sync2 := true;
    node[k].low_cycles := 0;

    undefine node[k].packet;
    node[k].counted := (k = j) ? counted_j : counted_n;
    node[k].records := node[k].counted;
    started[k] := started_flits((k = j) ? start_j : start_n);
    node[k].packet[0].long := !((k = j) ? short_j : short_n);
    node[k].packet[0].through := true;
    node[k].packet[0].arrived := length(node[k].packet[0].long);
    node[k].packet[0].taken := 0;
    behind := 0;
    for r: 1..RECORDS-1 do
      if r < node[k].records then
        node[k].packet[r].long := true;
        node[k].packet[r].through := true;
        node[k].packet[r].arrived := (r = node[k].records - 1 & started[k] > 0) ? started[k] : LEN;
        node[k].packet[r].taken := 0;
        behind := behind + node[k].packet[r].arrived;
      endif;
    endfor;
    node[k].fifo := FIFO_DEPTH + 1;
    node[k].skid := node[k].packet[0].arrived + behind - (FIFO_DEPTH + 1);
  endfor;

  -- the stage of each bridge feeds the other's receive path
  for k: bridge_t do
    for p: bridge_t do
      if p != k then
        undefine node[p].slot;
        node[p].packets := (p = j) ? PLACES - 1 : PLACES;
        node[p].places := node[p].packets;
        for s: 0..PLACES-1 do
          if s < node[p].packets then
            node[p].slot[s].long := (s = 0 & started[k] > 0) | !((p = j) ? short_stage_j : short_stage_n);
            node[p].slot[s].through := true;
            node[p].slot[s].written := length(node[p].slot[s].long);
            node[p].slot[s].read := 0;
          endif;
        endfor;
        node[p].slot[0].read := started[k];
        node[p].last_head := (started[k] > 0 & started[k] <= WINDOW) ? started[k] - 1 : WINDOW;
        node[p].previous_head := WINDOW;
      endif;
    endfor;
  endfor;
end;
end;

invariant "esc_free matches the packets held"
  forall k: bridge_t do
    node[k].places = node[k].packets + (node[k].release ? 1 : 0)
  endforall;

invariant "flits in a receive path match its packets"
  forall k: bridge_t do
    node[k].fifo + node[k].skid + (node[k].capture ? 1 : 0) = held_flits(node[k])
  endforall;

invariant "receive path within its places"
  forall k: bridge_t do
    node[k].counted <= ROOM
  endforall;

invariant "every packet held is counted"
  forall k: bridge_t do
    node[k].records <= node[k].counted + ((node[k].capture & node[k].capture_head) ? 1 : 0)
  endforall;

liveness "ring drains"
  forall k: bridge_t do
    node[k].packets = 0 & node[k].records = 0 & !node[k].xbar_valid & !node[k].capture
  endforall;
