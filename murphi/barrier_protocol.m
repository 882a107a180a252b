-- ============================================================================
-- barrier_protocol.m : barrier messages between peers and one bank
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and options
-- ----------------------------------------------------------------------------

const
  PEERS        : 2;
  GROUPS       : 2;
  ROUNDS       : 2;
  EPOCHS       : 4;
  PORT_DEPTH   : 1;
  LANE_DEPTH   : 4;

  -- Notifications of epoch E + 1 are counted while the group is still in E.
  NEXT_EPOCH   : true;

  -- The lane writes its oldest copy only, so accepts return in copy order.
  LANE_IN_ORDER : true;

type
  peer_t   : 0..PEERS-1;
  group_t  : 0..GROUPS-1;
  round_t  : 0..ROUNDS-1;
  epoch_t  : 0..EPOCHS-1;
  arrive_t : 0..PEERS-1;
  held_t   : 0..2;
  lane_i   : 0..LANE_DEPTH-1;
  lane_n   : 0..LANE_DEPTH;
  port_i   : 0..PORT_DEPTH-1;
  port_n   : 0..PORT_DEPTH;

  copy_t : record
    peer    : peer_t;
    group   : group_t;
    release : boolean;
    round   : round_t;
    epoch   : epoch_t;
  end;

  notify_t : record
    valid : boolean;
    round : round_t;
    epoch : epoch_t;
  end;

  group_state_t : record
    arrivals       : array [round_t] of arrive_t;
    held           : array [round_t] of held_t;
    current        : round_t;
    epoch          : epoch_t;
    pending        : 0..PEERS;
    arrival_epoch  : array [round_t] of epoch_t;
    held_epoch     : array [round_t] of array [0..1] of epoch_t;
    issued_round   : round_t;
    issued_epoch   : epoch_t;
  end;

  peer_state_t : record
    round : round_t;
    epoch : epoch_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  engine      : array [group_t] of group_state_t;
  tags        : array [lane_i] of group_t;
  tag_count   : lane_n;

  lane        : array [lane_i] of copy_t;
  lane_count  : lane_n;
  accepts     : array [lane_i] of copy_t;
  accept_count: lane_n;
  queue       : array [peer_t] of array [port_i] of copy_t;
  queue_count : array [peer_t] of port_n;

  peers       : array [peer_t] of array [group_t] of peer_state_t;
  notes       : array [peer_t] of array [group_t] of notify_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function next_epoch(e : epoch_t) : epoch_t;
begin
  return (e + 1) % EPOCHS;
end;

function in_window(e : epoch_t; current : epoch_t) : boolean;
begin
  return e = current | (NEXT_EPOCH & e = next_epoch(current));
end;

procedure send_notify(p : peer_t; g : group_t; r : round_t; e : epoch_t);
begin
  assert !notes[p][g].valid "second notification outstanding from one peer";
  notes[p][g].valid := true;
  notes[p][g].round := r;
  notes[p][g].epoch := e;
end;

function tags_of(g : group_t) : 0..LANE_DEPTH;
var n : 0..LANE_DEPTH;
begin
  n := 0;
  for i : lane_i do
    if i < tag_count then
      if tags[i] = g then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure advance(g : group_t);
begin
  if engine[g].current = ROUNDS - 1 then
    engine[g].current := 0;
    engine[g].epoch := next_epoch(engine[g].epoch);
  else
    engine[g].current := engine[g].current + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for g : group_t do
    for r : round_t do
      engine[g].arrivals[r] := 0;
      engine[g].held[r] := 0;
      undefine engine[g].arrival_epoch[r];
      undefine engine[g].held_epoch[r];
    end;
    engine[g].current := 0;
    engine[g].epoch := 0;
    engine[g].pending := 0;
    engine[g].issued_round := ROUNDS - 1;
    engine[g].issued_epoch := EPOCHS - 1;
  end;

  undefine tags;
  tag_count := 0;
  undefine lane;
  lane_count := 0;
  undefine accepts;
  accept_count := 0;
  undefine queue;

  for p : peer_t do
    queue_count[p] := 0;
    for g : group_t do
      peers[p][g].round := 0;
      peers[p][g].epoch := 0;
      notes[p][g].valid := true;
      notes[p][g].round := 0;
      notes[p][g].epoch := 0;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Bank: count a notification
-- ----------------------------------------------------------------------------

ruleset p : peer_t; g : group_t do
  rule "bank counts notification"
    notes[p][g].valid
  ==>
  var r : round_t;
      e : epoch_t;
  begin
    r := notes[p][g].round;
    e := notes[p][g].epoch;
    notes[p][g].valid := false;
    undefine notes[p][g].round;
    undefine notes[p][g].epoch;

    if !in_window(e, engine[g].epoch) then
      error "notification of a behaving peer dropped (epoch outside window)";
    end;

    -- one epoch per counter
    if engine[g].arrivals[r] != 0 then
      assert engine[g].arrival_epoch[r] = e "arrival counter mixes two epochs";
    end;
    engine[g].arrival_epoch[r] := e;
    cover "next epoch counted before the release is accepted" e != engine[g].epoch;

    if engine[g].arrivals[r] = PEERS - 1 then
      engine[g].arrivals[r] := 0;
      undefine engine[g].arrival_epoch[r];
      if engine[g].held[r] = 2 then
        error "third completion of a round (completion lost)";
      end;
      engine[g].held_epoch[r][engine[g].held[r]] := e;
      cover "round completes while the previous issue is outstanding" engine[g].pending > 0;
      engine[g].held[r] := engine[g].held[r] + 1;
    else
      engine[g].arrivals[r] := engine[g].arrivals[r] + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Bank: issue the current round
-- ----------------------------------------------------------------------------

ruleset g : group_t do
  rule "bank issues round"
    engine[g].held[engine[g].current] > 0 & engine[g].pending = 0
  ==>
  var c : round_t;
      e : epoch_t;
  begin
    c := engine[g].current;
    e := engine[g].epoch;

    -- issue order and ownership of the completion
    assert (engine[g].issued_round = ROUNDS - 1 & c = 0 & e = next_epoch(engine[g].issued_epoch))
         | (engine[g].issued_round != ROUNDS - 1 & c = engine[g].issued_round + 1 & e = engine[g].issued_epoch)
         "rounds issued out of order";
    assert engine[g].held_epoch[c][0] = e "issue consumes a completion of another epoch";
    engine[g].issued_round := c;
    engine[g].issued_epoch := e;

    if engine[g].held[c] = 2 then
      engine[g].held_epoch[c][0] := engine[g].held_epoch[c][1];
    else
      undefine engine[g].held_epoch[c][0];
    end;
    undefine engine[g].held_epoch[c][1];
    engine[g].held[c] := engine[g].held[c] - 1;

    -- one copy per peer
    for p : peer_t do
      assert lane_count < LANE_DEPTH "lane overflow";
      lane[lane_count].peer := p;
      lane[lane_count].group := g;
      lane[lane_count].release := (c = ROUNDS - 1);
      if c = ROUNDS - 1 then
        lane[lane_count].round := 0;
      else
        lane[lane_count].round := c + 1;
      end;
      lane[lane_count].epoch := e;
      lane_count := lane_count + 1;
      tags[tag_count] := g;
      tag_count := tag_count + 1;
    end;
    engine[g].pending := PEERS;
  end;
end;

-- ----------------------------------------------------------------------------
-- Replication: write a copy into its port queue
-- ----------------------------------------------------------------------------

ruleset i : lane_i do
  rule "lane writes copy"
    i < lane_count
    & (LANE_IN_ORDER -> i = 0)
    & queue_count[lane[i].peer] < PORT_DEPTH
  ==>
  var c : copy_t;
  begin
    c := lane[i];
    cover "lane holds copies of both groups"
      exists k : lane_i do k < lane_count & lane[k].group != lane[0].group end;
    for k : lane_i do
      if k >= i & k < LANE_DEPTH - 1 then
        lane[k] := lane[k + 1];
      end;
    end;
    undefine lane[LANE_DEPTH - 1];
    lane_count := lane_count - 1;

    queue[c.peer][queue_count[c.peer]] := c;
    queue_count[c.peer] := queue_count[c.peer] + 1;

    accepts[accept_count] := c;
    accept_count := accept_count + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Bank: charge an accept
-- ----------------------------------------------------------------------------

rule "bank charges accept"
  accept_count > 0
==>
var c : copy_t;
    g : group_t;
begin
  c := accepts[0];
  for k : lane_i do
    if k < LANE_DEPTH - 1 then
      accepts[k] := accepts[k + 1];
    end;
  end;
  undefine accepts[LANE_DEPTH - 1];
  accept_count := accept_count - 1;

  if tag_count = 0 then
    error "accept without an outstanding copy";
  end;
  g := tags[0];
  for k : lane_i do
    if k < LANE_DEPTH - 1 & k + 1 < tag_count then
      tags[k] := tags[k + 1];
    end;
  end;
  undefine tags[LANE_DEPTH - 1];
  tag_count := tag_count - 1;

  -- ownership of the accept
  assert c.group = g "accept charged to another group's issue";
  assert engine[g].pending > 0 "accept for a group with no issue outstanding";
  assert c.epoch = engine[g].epoch & c.release = (engine[g].current = ROUNDS - 1)
         "accept charged to another issue of the group";

  engine[g].pending := engine[g].pending - 1;
  if engine[g].pending = 0 then
    advance(g);
  end;
end;

-- ----------------------------------------------------------------------------
-- Peer: take a copy and answer
-- ----------------------------------------------------------------------------

ruleset p : peer_t do
  rule "peer takes copy"
    queue_count[p] > 0
  ==>
  var c : copy_t;
  begin
    c := queue[p][0];
    for k : port_i do
      if k < PORT_DEPTH - 1 then
        queue[p][k] := queue[p][k + 1];
      end;
    end;
    undefine queue[p][PORT_DEPTH - 1];
    queue_count[p] := queue_count[p] - 1;

    if c.epoch != peers[p][c.group].epoch then
      error "copy of an unexpected epoch";
    end;

    if c.release then
      if peers[p][c.group].round != ROUNDS - 1 then
        error "release before the last round";
      end;
      peers[p][c.group].epoch := next_epoch(peers[p][c.group].epoch);
      peers[p][c.group].round := 0;
    else
      if c.round != peers[p][c.group].round + 1 then
        error "round notify out of order";
      end;
      peers[p][c.group].round := c.round;
    end;

    send_notify(p, c.group, peers[p][c.group].round, peers[p][c.group].epoch);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "tags match copies in flight"
  tag_count = lane_count + accept_count;

ruleset g : group_t do
  invariant "pending matches tags"
    engine[g].pending = tags_of(g);

  invariant "one completion held per round"
    forall r : round_t do engine[g].held[r] <= 1 end;

  liveness "group reaches epoch 2"
    engine[g].epoch = 2;

  liveness "group returns to epoch 0"
    engine[g].epoch = 0 & engine[g].current = 0 & engine[g].pending = 0;
end;
