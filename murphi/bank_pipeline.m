-- ============================================================================
-- bank_pipeline.m : bank counting pipeline and jobs, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and options
-- ----------------------------------------------------------------------------

const
  GROUPS        : 2;
  ROUNDS        : 2;
  EXPECTED      : 2;
  LANES         : 2;
  CREDITS       : 2;
  JOBS          : 2;
  FIFO_DEPTH    : 4;

  NOTIFY_BUDGET : 4;
  DESC_BUDGET   : 1;

  -- B2 also bypasses the word written in the previous cycle.
  PREV_BYPASS   : true;

  -- Ready counts the words in the top's registers as well as the bank's.
  READY_LOOP    : true;

  -- Job tags carry a barrier bit, so multicast accepts charge no job.
  BARRIER_BIT   : true;

  -- The ready set is registered from the next group state.
  READY_NEXT    : true;

type
  group_t  : 0..GROUPS-1;
  round_t  : 0..ROUNDS-1;
  lane_t   : 0..LANES-1;
  job_t    : 0..JOBS-1;
  count_t  : 0..EXPECTED-1;
  held_t   : 0..2;
  fifo_i   : 0..FIFO_DEPTH-1;
  fifo_n   : 0..FIFO_DEPTH;
  credit_i : 0..CREDITS-1;
  credit_n : 0..CREDITS;
  queue_n  : 0..JOBS;

  -- 0 none, then notifications by group and round, then descriptors by group
  input_t  : 0..GROUPS*ROUNDS+GROUPS;
  -- barrier groups, then multicast jobs, then none
  pick_t   : 0..GROUPS+JOBS;

  kind_t   : enum { NOTE, DESC };
  flags_t  : array [round_t] of count_t;
  mask_t   : array [lane_t] of boolean;

  word_t : record
    kind  : kind_t;
    group : group_t;
    round : round_t;
    job   : job_t;
  end;

  slot_t : record
    valid : boolean;
    word  : word_t;
  end;

  stage_t : record
    valid    : boolean;
    word     : word_t;
    flags    : flags_t;
    complete : boolean;
  end;

  written_t : record
    valid : boolean;
    group : group_t;
    flags : flags_t;
  end;

  sched_t : record
    current : round_t;
    held    : array [round_t] of held_t;
    busy    : boolean;
  end;

  job_state_t : enum { FREE, RESERVED, WAITING, QUEUED, DRAINING };

  job_entry_t : record
    state   : job_state_t;
    group   : group_t;
    barrier : boolean;
    unsent  : mask_t;
    pending : 0..LANES;
    owner   : 0..1;
  end;

  tag_t : record
    job     : job_t;
    barrier : boolean;
  end;

  flight_t : record
    job     : job_t;
    owner   : 0..1;
    barrier : boolean;
    aged    : boolean;
  end;

  bank_t : record
    -- top side of the traffic channel
    top_ready    : boolean;
    top_word     : slot_t;
    notes_left   : 0..NOTIFY_BUDGET;
    descs_left   : 0..DESC_BUDGET;

    -- B0
    ready        : boolean;
    input        : slot_t;
    fifo         : array [fifo_i] of word_t;
    fifo_count   : fifo_n;

    -- B1 to B3
    b1           : slot_t;
    b2           : stage_t;
    b3           : stage_t;
    written      : written_t;
    flags        : array [group_t] of flags_t;

    -- scheduler
    sched        : array [group_t] of sched_t;
    ready_set    : array [group_t] of boolean;
    jobs         : array [job_t] of job_entry_t;
    queue        : array [job_t] of job_t;
    queue_count  : queue_n;

    -- lanes
    credits      : array [lane_t] of credit_n;
    tags         : array [lane_t] of array [credit_i] of tag_t;
    flight       : array [lane_t] of array [credit_i] of flight_t;
    flight_count : array [lane_t] of credit_n;

    -- reference
    truth        : array [group_t] of flags_t;
    issued       : array [group_t] of round_t;
    overflow     : boolean;
    drained      : boolean;
  end;

var
  bank : bank_t;

-- ----------------------------------------------------------------------------
-- Tables
-- ----------------------------------------------------------------------------

function bitmap(g : group_t; r : round_t; l : lane_t) : boolean;
begin
  if g = 0 then
    return r = 0 | l = 0;
  else
    return r = 0 & l = 1;
  end;
end;

function copies(g : group_t; r : round_t) : 0..LANES;
var n : 0..LANES;
begin
  n := 0;
  for l : lane_t do
    if bitmap(g, r, l) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function group_ready(var s : sched_t) : boolean;
begin
  return !s.busy & s.held[s.current] > 0;
end;

function free_job(var b : bank_t; skip : pick_t) : pick_t;
begin
  for j : job_t do
    if b.jobs[j].state = FREE & GROUPS + j != skip then
      return GROUPS + j;
    end;
  end;
  return GROUPS + JOBS;
end;

function candidate(var b : bank_t; k : pick_t) : boolean;
begin
  if k < GROUPS then
    return b.ready_set[k]
         & (copies(k, b.sched[k].current) = 0 | free_job(b, GROUPS + JOBS) != GROUPS + JOBS);
  elsif k < GROUPS + JOBS then
    return b.jobs[k - GROUPS].state = WAITING;
  else
    return true;
  end;
end;

function any_candidate(var b : bank_t) : boolean;
begin
  for k : pick_t do
    if k < GROUPS + JOBS & candidate(b, k) then
      return true;
    end;
  end;
  return false;
end;

function next_round(r : round_t) : round_t;
begin
  return (r + 1) % ROUNDS;
end;

procedure clear_slot(var s : slot_t);
begin
  s.valid := false;
  undefine s.word;
end;

procedure clear_stage(var s : stage_t);
begin
  s.valid := false;
  undefine s.word;
  undefine s.flags;
  undefine s.complete;
end;

procedure free_entry(var e : job_entry_t);
var owner : 0..1;
begin
  owner := e.owner;
  undefine e;
  e.state := FREE;
  e.owner := owner;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine bank;

  bank.top_ready := false;
  clear_slot(bank.top_word);
  bank.notes_left := NOTIFY_BUDGET;
  bank.descs_left := DESC_BUDGET;

  bank.ready := true;
  clear_slot(bank.input);
  bank.fifo_count := 0;

  clear_slot(bank.b1);
  clear_stage(bank.b2);
  clear_stage(bank.b3);
  bank.written.valid := false;

  for g : group_t do
    for r : round_t do
      bank.flags[g][r] := 0;
      bank.truth[g][r] := 0;
      bank.sched[g].held[r] := 0;
    end;
    bank.sched[g].current := 0;
    bank.sched[g].busy := false;
    bank.ready_set[g] := false;
    bank.issued[g] := ROUNDS - 1;
  end;
  bank.overflow := false;
  bank.drained := false;

  for j : job_t do
    bank.jobs[j].state := FREE;
    bank.jobs[j].owner := 0;
  end;
  bank.queue_count := 0;

  for l : lane_t do
    bank.credits[l] := CREDITS;
    bank.flight_count[l] := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

ruleset send : input_t; table : boolean; accept0 : boolean; accept1 : boolean; pick : pick_t do
  rule "cycle"
    -- top sends only against its registered ready
    (send = 0 | bank.top_ready)
    & (send = 0 | send > GROUPS*ROUNDS | bank.notes_left > 0)
    & (send <= GROUPS*ROUNDS | bank.descs_left > 0)
    & (!accept0 | (bank.flight_count[0] > 0 & bank.flight[0][0].aged))
    & (!accept1 | (LANES > 1 & bank.flight_count[LANES-1] > 0 & bank.flight[LANES-1][0].aged))
    & candidate(bank, pick)
    & (pick = GROUPS + JOBS -> !any_candidate(bank))
  ==>
  var o       : bank_t;
      w       : word_t;
      g       : group_t;
      r       : round_t;
      j       : job_t;
      h       : job_t;
      c       : round_t;
      newest  : flags_t;
      count   : 0..EXPECTED;
      accept  : mask_t;
      t       : tag_t;
      f       : flight_t;
      busy    : boolean;
      done    : array [group_t] of boolean;
      reserve : pick_t;
      taken   : pick_t;
  begin
    o := bank;
    accept[0] := accept0;
    accept[LANES-1] := accept1;
    for x : group_t do
      done[x] := false;
    end;

    -- top side
    bank.top_ready := o.ready;
    if send = 0 then
      clear_slot(bank.top_word);
    else
      bank.top_word.valid := true;
      if send <= GROUPS*ROUNDS then
        bank.top_word.word.kind := NOTE;
        bank.top_word.word.group := (send - 1) / ROUNDS;
        bank.top_word.word.round := (send - 1) % ROUNDS;
        bank.notes_left := o.notes_left - 1;
      else
        bank.top_word.word.kind := DESC;
        bank.top_word.word.group := send - GROUPS*ROUNDS - 1;
        bank.descs_left := o.descs_left - 1;
      end;
    end;

    -- accepts, oldest copy of each lane
    for l : lane_t do
      if accept[l] then
        t := o.tags[l][0];
        f := o.flight[l][0];
        for i : credit_i do
          if i + 1 < o.flight_count[l] then
            bank.tags[l][i] := o.tags[l][i + 1];
            bank.flight[l][i] := o.flight[l][i + 1];
          end;
        end;
        undefine bank.tags[l][o.flight_count[l] - 1];
        undefine bank.flight[l][o.flight_count[l] - 1];
        bank.flight_count[l] := o.flight_count[l] - 1;
        bank.credits[l] := bank.credits[l] + 1;

        assert t.job = f.job "tag FIFO out of step with the lane";
        if t.barrier then
          j := t.job;
          assert f.barrier "multicast accept charged to a job";
          assert (bank.jobs[j].state = QUEUED | bank.jobs[j].state = DRAINING)
                 & bank.jobs[j].barrier & bank.jobs[j].owner = f.owner
                 "accept charged to a reused job entry";
          bank.jobs[j].pending := bank.jobs[j].pending - 1;
          if bank.jobs[j].pending = 0 then
            cover "two accepts of one job in a cycle"
              accept0 & accept1 & o.tags[0][0].job = o.tags[LANES-1][0].job
              & o.tags[0][0].barrier & o.tags[LANES-1][0].barrier;
            done[bank.jobs[j].group] := true;
            free_entry(bank.jobs[j]);
          end;
        else
          assert !f.barrier "barrier accept not charged";
          cover "multicast accept after its entry went to a barrier job"
            (o.jobs[t.job].state = QUEUED | o.jobs[t.job].state = DRAINING) & o.jobs[t.job].barrier;
        end;
      end;
    end;
    for l : lane_t do
      for i : credit_i do
        if i < bank.flight_count[l] then
          bank.flight[l][i].aged := true;
        end;
      end;
    end;

    -- emission, oldest queued job, one copy per lane
    if o.queue_count > 0 then
      h := o.queue[0];
      for l : lane_t do
        if o.jobs[h].unsent[l] & o.credits[l] > 0 then
          bank.credits[l] := bank.credits[l] - 1;
          bank.tags[l][bank.flight_count[l]].job := h;
          bank.tags[l][bank.flight_count[l]].barrier := o.jobs[h].barrier | !BARRIER_BIT;
          bank.flight[l][bank.flight_count[l]].job := h;
          bank.flight[l][bank.flight_count[l]].owner := o.jobs[h].owner;
          bank.flight[l][bank.flight_count[l]].barrier := o.jobs[h].barrier;
          bank.flight[l][bank.flight_count[l]].aged := false;
          bank.flight_count[l] := bank.flight_count[l] + 1;
          bank.jobs[h].unsent[l] := false;
        end;
      end;
      busy := false;
      for l : lane_t do
        busy := busy | bank.jobs[h].unsent[l];
      end;
      if !busy then
        for i : job_t do
          if i + 1 < o.queue_count then
            bank.queue[i] := o.queue[i + 1];
          end;
        end;
        undefine bank.queue[o.queue_count - 1];
        bank.queue_count := o.queue_count - 1;
        if bank.jobs[h].barrier then
          bank.jobs[h].state := DRAINING;
          undefine bank.jobs[h].unsent;
        else
          free_entry(bank.jobs[h]);
        end;
      end;
    end;

    -- picker, ahead of the B0 reservation for a free entry
    taken := GROUPS + JOBS;
    if pick < GROUPS then
      g := pick;
      c := o.sched[g].current;
      assert o.sched[g].held[c] > 0 & !o.sched[g].busy "round issued without a recorded completion";
      assert c = next_round(o.issued[g]) "rounds issued out of order";
      bank.issued[g] := c;
      bank.sched[g].held[c] := o.sched[g].held[c] - 1;
      if copies(g, c) = 0 then
        cover "issue with an empty bitmap" true;
        bank.sched[g].current := next_round(c);
      else
        taken := free_job(o, GROUPS + JOBS);
        j := taken - GROUPS;
        bank.jobs[j].state := QUEUED;
        bank.jobs[j].group := g;
        bank.jobs[j].barrier := true;
        for l : lane_t do
          bank.jobs[j].unsent[l] := bitmap(g, c, l);
        end;
        bank.jobs[j].pending := copies(g, c);
        bank.jobs[j].owner := 1 - o.jobs[j].owner;
        bank.queue[bank.queue_count] := j;
        bank.queue_count := bank.queue_count + 1;
        bank.sched[g].busy := true;
      end;
    elsif pick < GROUPS + JOBS then
      j := pick - GROUPS;
      bank.jobs[j].state := QUEUED;
      for l : lane_t do
        bank.jobs[j].unsent[l] := true;
      end;
      bank.queue[bank.queue_count] := j;
      bank.queue_count := bank.queue_count + 1;
    end;

    -- B3: flags write and completion event
    if o.b3.valid & o.b3.word.kind = NOTE then
      g := o.b3.word.group;
      r := o.b3.word.round;
      count := o.truth[g][r] + 1;
      for x : round_t do
        if x = r then
          assert o.b3.complete = (count = EXPECTED) "completion test on a stale count";
          assert o.b3.flags[x] = count % EXPECTED "notification lost or counted twice";
        else
          assert o.b3.flags[x] = o.truth[g][x] "count of another round overwritten";
        end;
      end;
      bank.truth[g][r] := count % EXPECTED;

      bank.flags[g] := o.b3.flags;
      bank.written.valid := true;
      bank.written.group := g;
      bank.written.flags := o.b3.flags;

      if o.b3.complete then
        if bank.sched[g].held[r] = 2 then
          bank.overflow := true;
        else
          bank.sched[g].held[r] := bank.sched[g].held[r] + 1;
          cover "two completions held" bank.sched[g].held[r] = 2;
          cover "pick and completion of one group in a cycle" pick = g;
        end;
      end;
    else
      bank.written.valid := false;
      undefine bank.written.group;
      undefine bank.written.flags;
      if o.b3.valid then
        j := o.b3.word.job;
        assert o.jobs[j].state = RESERVED "descriptor lost its job entry";
        bank.jobs[j].state := WAITING;
      end;
    end;

    -- job done, merged with the pick and the completion of this cycle
    for x : group_t do
      if done[x] then
        assert o.sched[x].busy "job done for an idle group";
        cover "job done and completion of one group in a cycle"
          o.b3.valid & o.b3.word.kind = NOTE & o.b3.word.group = x & o.b3.complete;
        bank.sched[x].busy := false;
        bank.sched[x].current := next_round(o.sched[x].current);
      end;
    end;

    -- B2: bypass, increment, completion test
    if o.b2.valid & o.b2.word.kind = NOTE then
      g := o.b2.word.group;
      r := o.b2.word.round;
      if o.b3.valid & o.b3.word.kind = NOTE & o.b3.word.group = g then
        newest := o.b3.flags;
      elsif PREV_BYPASS & o.written.valid & o.written.group = g then
        cover "previous write bypass differs from the SRAM word" o.written.flags != o.b2.flags;
        newest := o.written.flags;
      else
        newest := o.b2.flags;
      end;
      count := newest[r] + 1;
      bank.b3.valid := true;
      bank.b3.word := o.b2.word;
      bank.b3.complete := (count = EXPECTED);
      bank.b3.flags := newest;
      bank.b3.flags[r] := count % EXPECTED;
    elsif o.b2.valid then
      bank.b3.valid := true;
      bank.b3.word := o.b2.word;
      undefine bank.b3.flags;
      undefine bank.b3.complete;
    else
      clear_stage(bank.b3);
    end;

    -- B1: flags read returns the word before this cycle's write
    if o.b1.valid then
      bank.b2.valid := true;
      bank.b2.word := o.b1.word;
      if o.b1.word.kind = NOTE then
        bank.b2.flags := o.flags[o.b1.word.group];
      else
        undefine bank.b2.flags;
      end;
      undefine bank.b2.complete;
    else
      clear_stage(bank.b2);
    end;

    -- B0: issue the FIFO head unless a table access takes the slot
    clear_slot(bank.b1);
    if o.fifo_count > 0 & !table then
      w := o.fifo[0];
      reserve := free_job(o, taken);
      cover "descriptor loses the last entry to a pick"
        w.kind = DESC & reserve = GROUPS + JOBS & taken != GROUPS + JOBS;
      if w.kind = NOTE | reserve != GROUPS + JOBS then
        if w.kind = DESC then
          j := reserve - GROUPS;
          w.job := j;
          bank.jobs[j].state := RESERVED;
          bank.jobs[j].group := w.group;
          bank.jobs[j].barrier := false;
          bank.jobs[j].owner := 1 - o.jobs[j].owner;
        end;
        bank.b1.valid := true;
        bank.b1.word := w;
        for i : fifo_i do
          if i + 1 < o.fifo_count then
            bank.fifo[i] := o.fifo[i + 1];
          end;
        end;
        undefine bank.fifo[o.fifo_count - 1];
        bank.fifo_count := o.fifo_count - 1;
      end;
    end;

    -- B0: input register and FIFO write
    if o.input.valid then
      assert bank.fifo_count < FIFO_DEPTH "input FIFO overflow";
      bank.fifo[bank.fifo_count] := o.input.word;
      bank.fifo_count := bank.fifo_count + 1;
      cover "input FIFO full" bank.fifo_count = FIFO_DEPTH;
    end;
    bank.input := o.top_word;

    -- registered ready, counting every word already on its way
    if READY_LOOP then
      bank.ready := bank.fifo_count
                  + (bank.input.valid ? 1 : 0)
                  + (bank.top_word.valid ? 1 : 0)
                  + (bank.top_ready ? 1 : 0) < FIFO_DEPTH;
    else
      bank.ready := bank.fifo_count + (bank.input.valid ? 1 : 0) < FIFO_DEPTH;
    end;

    -- ready set for the next cycle
    for x : group_t do
      if READY_NEXT then
        bank.ready_set[x] := group_ready(bank.sched[x]);
      else
        bank.ready_set[x] := group_ready(o.sched[x]);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "flags hold every counted notification"
  forall g : group_t do bank.flags[g] = bank.truth[g] end;

invariant "no completion overflow within the budget"
  !bank.overflow;

invariant "one barrier job per group"
  forall g : group_t do
    bank.sched[g].busy
      = exists j : job_t do
          bank.jobs[j].state != FREE & bank.jobs[j].barrier & bank.jobs[j].group = g
        end
  end;

invariant "credits match copies in flight"
  forall l : lane_t do bank.credits[l] + bank.flight_count[l] = CREDITS end;

function drained() : boolean;
begin
  return !bank.top_word.valid & !bank.input.valid & bank.fifo_count = 0
       & !bank.b1.valid & !bank.b2.valid & !bank.b3.valid
       & bank.queue_count = 0
       & (forall j : job_t do bank.jobs[j].state = FREE end)
       & (forall l : lane_t do bank.flight_count[l] = 0 end)
       & (forall g : group_t do !bank.sched[g].busy & bank.sched[g].held[bank.sched[g].current] = 0 end);
end;

-- A state that no cycle can change is a deadlock unless the bank has drained.
rule "drained"
  drained() & bank.notes_left = 0 & bank.descs_left = 0
==>
begin
  bank.drained := !bank.drained;
end;
