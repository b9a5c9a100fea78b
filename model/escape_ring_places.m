-- Escape ring counted in places, with one stop wire and no credits on each seam

const
  N: 2;
  PLACES: 3;
  ROOM: 4;
  -- packets each bridge may inject; 0 leaves injection unlimited
  BUDGET: 0;
  HOPS: 2;
  STOP_RULE: 3;
  RELEASE_LATE: false;

  -- most heads a rule lets a sender have unaccounted
  AHEAD: 2;

-- A packet takes one place in a stage and one in a receive path whatever its
-- length, and it crosses a seam whole, so lengths are left out.
type
  bridge_t: 0..N-1;
  left_t: 0..HOPS;
  level_t: enum { OPEN, SINGLE, CLOSED };

  -- a packet is kept as the seams it has still to cross
  node_t: record
    stage: array [0..PLACES-1] of left_t;
    staged: 0..PLACES;
    seen_level: level_t;
    ahead: 0..AHEAD;
    wire: array [0..AHEAD-1] of left_t;
    flying: 0..AHEAD;
    rx: array [0..ROOM+AHEAD-1] of left_t;
    held: 0..ROOM+AHEAD;
    pending: boolean;
    budget: 0..BUDGET;
  end;

var
  node: array [bridge_t] of node_t;

function counted(n: node_t): 0..ROOM+AHEAD+1;
begin
  return n.held + (n.pending ? 1 : 0);
end;

function stop_level(c: 0..ROOM+AHEAD+1): level_t;
begin
  if STOP_RULE = 2 then
    if c <= 3 then return OPEN; else return CLOSED; endif;
  endif;
  if c <= 2 then
    return OPEN;
  elsif STOP_RULE = 3 & c = 3 then
    return SINGLE;
  else
    return CLOSED;
  endif;
end;

function may_launch(n: node_t): boolean;
begin
  if STOP_RULE = 1 then
    return n.seen_level = OPEN & n.ahead < 2;
  elsif STOP_RULE = 2 then
    return n.seen_level = OPEN & n.ahead = 0;
  else
    return (n.seen_level = OPEN & n.ahead < 2)
           | (n.seen_level = SINGLE & n.ahead = 0);
  endif;
end;

procedure take_rx(var n: node_t);
begin
  for i: 0..ROOM+AHEAD-2 do
    if i + 1 < n.held then
      n.rx[i] := n.rx[i+1];
    endif;
  endfor;
  n.held := n.held - 1;
  undefine n.rx[n.held];

  -- With late release the place of the packet before this one comes back now,
  -- and this packet's place stays counted until the next one leaves.
  n.pending := RELEASE_LATE;
end;

-- injection takes two free places
ruleset k: bridge_t; hops: 1..HOPS do
rule "inject"
  (BUDGET = 0 | node[k].budget > 0) & PLACES - node[k].staged >= 2
==>
begin
  node[k].stage[node[k].staged] := hops;
  node[k].staged := node[k].staged + 1;
  if BUDGET > 0 then
    node[k].budget := node[k].budget - 1;
  endif;
end;
end;

ruleset k: bridge_t do

-- whole packet onto the seam toward bridge k+1
rule "launch"
  node[k].staged > 0 & may_launch(node[k])
==>
var
  nk: bridge_t;
begin
  nk := (k + 1) % N;
  assert node[nk].flying < AHEAD "more heads on the wire than the model keeps";
  node[nk].wire[node[nk].flying] := node[k].stage[0] - 1;
  node[nk].flying := node[nk].flying + 1;
  node[k].ahead := node[k].ahead + 1;
  for s: 0..PLACES-2 do
    if s + 1 < node[k].staged then
      node[k].stage[s] := node[k].stage[s+1];
    endif;
  endfor;
  node[k].staged := node[k].staged - 1;
  undefine node[k].stage[node[k].staged];
end;

-- head reaches the receive path and is counted
rule "arrive"
  node[k].flying > 0
==>
begin
  node[k].rx[node[k].held] := node[k].wire[0];
  node[k].held := node[k].held + 1;
  for i: 0..AHEAD-2 do
    if i + 1 < node[k].flying then
      node[k].wire[i] := node[k].wire[i+1];
    endif;
  endfor;
  node[k].flying := node[k].flying - 1;
  undefine node[k].wire[node[k].flying];
end;

rule "eject"
  node[k].held > 0 & node[k].rx[0] = 0
==>
begin
  take_rx(node[k]);
end;

-- staying takes one free place
rule "stay"
  node[k].held > 0 & node[k].rx[0] > 0 & node[k].staged < PLACES
==>
begin
  node[k].stage[node[k].staged] := node[k].rx[0];
  node[k].staged := node[k].staged + 1;
  take_rx(node[k]);
end;

rule "release while empty"
  node[k].pending & node[k].held = 0
==>
begin
  node[k].pending := false;
end;

-- The sender takes the stop output and the receiver's count of heads at one step
-- and keeps them until the next sample, which stands for the round trip. It keeps
-- the heads sent beyond that count as ahead, so a sample sets ahead to the heads
-- still on the wire.
rule "sample stop"
  node[k].seen_level != stop_level(counted(node[(k + 1) % N]))
  | node[k].ahead != node[(k + 1) % N].flying
==>
var
  nk: bridge_t;
begin
  nk := (k + 1) % N;
  node[k].seen_level := stop_level(counted(node[nk]));
  node[k].ahead := node[nk].flying;
end;

end;

startstate "empty ring"
  for k: bridge_t do
    undefine node[k].stage;
    node[k].staged := 0;
    node[k].seen_level := OPEN;
    node[k].ahead := 0;
    undefine node[k].wire;
    node[k].flying := 0;
    undefine node[k].rx;
    node[k].held := 0;
    node[k].pending := false;
    node[k].budget := BUDGET;
  endfor;
end;

invariant "receive path within its room"
  forall k: bridge_t do
    counted(node[k]) <= ROOM
  endforall;

invariant "heads on the wire are unaccounted"
  forall k: bridge_t do
    node[(k + 1) % N].flying <= node[k].ahead
  endforall;

liveness "ring drains"
  forall k: bridge_t do
    node[k].staged = 0 & node[k].flying = 0 & node[k].held = 0
  endforall;
