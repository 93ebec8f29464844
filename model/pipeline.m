-- Monal-CQE queue pipeline, one rule firing per core cycle

const
  SLOT_COUNT : 3;
  CONTEXT_COUNT : 3;
  DOORBELL_LIMIT : 1;
  BOUND : 6;

  -- Design rules. make model clears each one in turn and expects the
  -- counterexample that it prevents.
  CHOICE_EVERY_CYCLE : true;
  COMMIT_SEES_DISCARD : true;
  STAGING_LEAVES_ONE_FREE : true;

type
  Slot : 0..SLOT_COUNT-1;
  Context : 0..CONTEXT_COUNT-1;
  ContextCount : 0..CONTEXT_COUNT;
  -- A slot or a context, so the model needs CONTEXT_COUNT <= SLOT_COUNT
  Index : 0..SLOT_COUNT-1;
  -- No discard, slot 0 to SLOT_COUNT-1 as 1 to SLOT_COUNT, then the whole queue
  Request : 0..SLOT_COUNT+1;
  Cycles : 0..BOUND+1;
  SlotState : enum { FREE, PENDING, QUEUED, READY, STAGED, EXECUTING, DONE };
  Outcome : enum { GOOD, FAILED, DISCARDED };
  CardTask : enum { CARD_EMPTY, CARD_QUEUED, CARD_READY, CARD_EXECUTING };
  Event : enum { NOTHING, STATUS_WORD, PHASE_END, PHASE_FAILED, DOORBELL_READ, DOORBELL_WRITE,
                 COMPLETION_CLEAR, PAIR_DONE, CARD_READY_EVENT, CMD48_SENT,
                 CMD48_DONE, CONTEXT_DONE, FLUSH_DONE, RECOVERY_EXIT, STOP };

  TaskSlot : record
    state : SlotState;
    read : boolean;
    ready : boolean;
    discard : boolean;
    pair_started : boolean;
    phase_over : boolean;
    context : Context;
    outcome : Outcome;
    told_discarded : boolean;
    -- Discarded one by one, not by a whole-queue discard
    single : boolean;
    failed : boolean;
    -- Discarded staged write whose context still drains, and its CMD48 ended
    draining : boolean;
    cmd48_over : boolean;
  end;

  Choice : record
    valid : boolean;
    slot : Slot;
  end;

  Argument : record
    valid : boolean;
    slot : Slot;
    context : Context;
  end;

  Queue : record
    slot : array[Slot] of TaskSlot;
    doorbells : array[Slot] of 0..DOORBELL_LIMIT;
    older : array[Slot] of array[Slot] of boolean;
    context_owner : array[Context] of Slot;
    context_flushing : array[Context] of boolean;
    context_drainer : array[Context] of Slot;
    recovery : boolean;

    -- Poll-to-execute registers
    status_valid : boolean;
    choice : Choice;
    argument : Argument;
    -- Choice requested by a status word or a phase end
    choice_armed : boolean;

    -- Execute, CMD44/45 pair and CMD48 in flight
    executing : boolean;
    execute_slot : Slot;
    pair_active : boolean;
    pair_slot : Slot;
    whole_pending : boolean;
    -- CMD48 in the command channel, and the cycles left of a whole-queue
    -- CMD48's load, in which no argument is formed
    cmd48_loaded : boolean;
    cmd48_hold : 0..3;
    cmd48_running : boolean;
    cmd48_whole : boolean;
    cmd48_slot : Slot;
    -- Execute committed under the hold, and an execute that the card side
    -- keeps behind a CMD48 or the hold
    held_commit : boolean;
    execute_behind : boolean;

    -- Card
    card : array[Slot] of CardTask;
    card_outcome : array[Slot] of Outcome;

    -- Checks
    since : Cycles;
    frozen : boolean;
  end;

var
  q : Queue;

-- Helpers on a register snapshot

function has_context(var state : Queue; s : Slot) : boolean;
begin
  return !isundefined(state.slot[s].context);
end;

function context_free(var state : Queue; c : Context) : boolean;
begin
  return isundefined(state.context_owner[c]) & !state.context_flushing[c];
end;

function free_contexts(var state : Queue) : ContextCount;
var count : ContextCount;
begin
  count := 0;
  for c : Context do
    if context_free(state, c) then
      count := count + 1;
    end;
  end;
  return count;
end;

function on_card(var state : Queue; s : Slot) : boolean;
begin
  return state.slot[s].state = QUEUED | state.slot[s].state = READY | state.slot[s].state = STAGED;
end;

function discardable(var state : Queue; s : Slot) : boolean;
begin
  return state.slot[s].state = PENDING | on_card(state, s);
end;

-- Discard pending and its CMD48 not yet ended
function discard_waiting(var state : Queue; s : Slot) : boolean;
begin
  return on_card(state, s) & state.slot[s].discard & !state.slot[s].cmd48_over;
end;

function cmd48_wanted(var state : Queue) : boolean;
begin
  return state.whole_pending | exists s : Slot do discard_waiting(state, s) endexists;
end;

-- A started pair counts from the acceptance, as the RTL flags it
function single_waiting(var state : Queue; s : Slot) : boolean;
begin
  return (on_card(state, s) | state.slot[s].state = PENDING)
       & state.slot[s].discard & state.slot[s].single & !state.slot[s].cmd48_over;
end;

function single_wanted(var state : Queue) : boolean;
begin
  return exists s : Slot do single_waiting(state, s) endexists;
end;

function ready_task(var state : Queue; s : Slot) : boolean;
begin
  return state.slot[s].state = READY | (state.slot[s].state = STAGED & state.slot[s].ready);
end;

function has_or_finds_context(var state : Queue; s : Slot) : boolean;
begin
  if STAGING_LEAVES_ONE_FREE & has_context(state, s) then
    return true;
  end;
  return free_contexts(state) > 0;
end;

function waits_for_context(var state : Queue; s : Slot) : boolean;
begin
  return state.slot[s].state = READY & !state.slot[s].discard & !has_context(state, s)
       & free_contexts(state) = 0;
end;

-- A task is not eligible while an older ready task waits for a context
function choosable(var state : Queue; s : Slot) : boolean;
begin
  if ready_task(state, s) then
    return !state.slot[s].discard & has_or_finds_context(state, s)
         & !exists t : Slot do t != s & waits_for_context(state, t) & state.older[t][s] endexists;
  end;
  return false;
end;

-- The bound holds only while no execute is outstanding, no CMD48 waits or
-- runs and the queue is not in recovery
function dat_busy(var state : Queue) : boolean;
begin
  return state.executing | state.cmd48_running | cmd48_wanted(state) | state.recovery;
end;

-- Eligible as the bound counts it: nothing but the pipeline stands in the way
function eligible_now(var state : Queue) : boolean;
begin
  return !dat_busy(state) & exists s : Slot do choosable(state, s) endexists;
end;

function oldest_choosable(var state : Queue; s : Slot) : boolean;
begin
  return choosable(state, s)
       & forall t : Slot do t = s | !choosable(state, t) | state.older[s][t] endforall;
end;

function unsent_pending(var state : Queue; s : Slot) : boolean;
begin
  return state.slot[s].state = PENDING & !state.slot[s].pair_started & !state.slot[s].discard;
end;

function stageable(var state : Queue; s : Slot) : boolean;
begin
  return state.slot[s].state = QUEUED & !state.slot[s].read & !state.slot[s].discard & !has_context(state, s);
end;

function staged_count(var state : Queue) : ContextCount;
var count : ContextCount;
begin
  count := 0;
  for s : Slot do
    if state.slot[s].state = STAGED & has_context(state, s) then
      count := count + 1;
    end;
  end;
  return count;
end;

-- The stager borrows the age matrix while no execute needs it, with no
-- execute offered, and takes the highest free context
function may_stage(var state : Queue) : boolean;
begin
  if STAGING_LEAVES_ONE_FREE then
    return free_contexts(state) >= 2 & staged_count(state) < CONTEXT_COUNT - 2
         & !(exists s : Slot do state.slot[s].state = STAGED & state.slot[s].discard endexists)
         & !state.argument.valid
         & (state.executing | !exists s : Slot do choosable(state, s) endexists);
  end;
  return free_contexts(state) >= 1;
end;

function status_allowed(var state : Queue) : boolean;
begin
  return !state.cmd48_running
       & exists s : Slot do state.slot[s].state = QUEUED | (state.slot[s].state = STAGED & !state.slot[s].ready) endexists;
end;

function event_allowed(var state : Queue; event : Event; index : Index) : boolean;
begin
  switch event
  case NOTHING:
    return index = 0;
  case STATUS_WORD:
    return index = 0 & status_allowed(state);
  case PHASE_END, PHASE_FAILED:
    return index = 0 & state.executing & !state.execute_behind;
  -- Slots are alike except for their age, so they are rung in turn
  case DOORBELL_READ, DOORBELL_WRITE:
    return !state.frozen & state.slot[index].state = FREE & state.doorbells[index] < DOORBELL_LIMIT
         & forall t : Slot do
             (t < index -> state.doorbells[t] = state.doorbells[index] + 1)
             & (t > index -> state.doorbells[t] = state.doorbells[index])
           endforall;
  case COMPLETION_CLEAR:
    return !state.frozen & state.slot[index].state = DONE;
  case PAIR_DONE:
    return index = 0 & state.pair_active;
  case CARD_READY_EVENT:
    return state.card[index] = CARD_QUEUED;
  case CMD48_SENT:
    return index = 0 & state.cmd48_loaded & state.cmd48_hold = 0 & !state.pair_active
         & (!state.executing | state.execute_behind);
  case CMD48_DONE:
    return index = 0 & state.cmd48_running;
  case CONTEXT_DONE:
    if index < CONTEXT_COUNT then
      if !isundefined(state.context_owner[index]) then
        return state.slot[state.context_owner[index]].state = EXECUTING
             & state.slot[state.context_owner[index]].phase_over;
      end;
    end;
    return false;
  case FLUSH_DONE:
    if index < CONTEXT_COUNT then
      return state.context_flushing[index];
    end;
    return false;
  -- Software always completes its recovery, even after it stops
  case RECOVERY_EXIT:
    return index = 0 & state.recovery;
  case STOP:
    return index = 0 & !state.frozen;
  end;
  return false;
end;

function request_allowed(var state : Queue; request : Request) : boolean;
begin
  if request = 0 then
    return true;
  end;
  if state.frozen then
    return false;
  end;
  if request = SLOT_COUNT + 1 then
    return exists s : Slot do discardable(state, s) & !state.slot[s].discard endexists;
  end;
  return discardable(state, request - 1) & !state.slot[request - 1].discard;
end;

-- Register updates

procedure release_slot_fields(s : Slot);
begin
  undefine q.slot[s].read;
  undefine q.slot[s].ready;
  undefine q.slot[s].discard;
  undefine q.slot[s].pair_started;
  undefine q.slot[s].phase_over;
  undefine q.slot[s].context;
  undefine q.slot[s].failed;
  undefine q.slot[s].single;
  undefine q.slot[s].draining;
  undefine q.slot[s].cmd48_over;
end;

procedure finish(s : Slot; outcome : Outcome);
begin
  if isundefined(q.card_outcome[s]) then
    assert outcome = DISCARDED & q.card[s] = CARD_EMPTY "host reports a task that the card never ended";
  else
    assert q.card_outcome[s] = outcome "host completion status differs from the card's";
  end;
  undefine q.card_outcome[s];
  release_slot_fields(s);
  q.slot[s].state := DONE;
  q.slot[s].outcome := outcome;
end;

procedure accept_discard(s : Slot; single : boolean);
var c : Context;
begin
  q.slot[s].told_discarded := true;
  if q.slot[s].state = PENDING & !q.slot[s].pair_started then
    finish(s, DISCARDED);
  else
    q.slot[s].discard := true;
    q.slot[s].single := single;
    if q.slot[s].state = STAGED then
      c := q.slot[s].context;
      undefine q.context_owner[c];
      q.context_flushing[c] := true;
      q.context_drainer[c] := s;
      q.slot[s].draining := true;
      undefine q.slot[s].context;
    end;
  end;
end;

procedure take_context(s : Slot; c : Context);
begin
  assert isundefined(q.context_owner[c]) & !q.context_flushing[c] "context started while busy";
  q.context_owner[c] := s;
  q.slot[s].context := c;
end;

startstate
begin
  for s : Slot do
    q.slot[s].state := FREE;
    q.doorbells[s] := 0;
    q.card[s] := CARD_EMPTY;
  end;
  for c : Context do
    q.context_flushing[c] := false;
  end;
  q.status_valid := false;
  q.choice.valid := false;
  q.argument.valid := false;
  q.choice_armed := false;
  q.executing := false;
  q.pair_active := false;
  q.whole_pending := false;
  q.recovery := false;
  q.cmd48_loaded := false;
  q.cmd48_hold := 0;
  q.cmd48_running := false;
  q.held_commit := false;
  q.execute_behind := false;
  q.since := BOUND + 1;
  q.frozen := false;
end;

ruleset request : Request; event : Event; index : Index do
  rule "core cycle"
    event_allowed(q, event, index) & request_allowed(q, request)
  ==>
  var
    before : Queue;
    accepted : array[Slot] of boolean;
    restart : boolean;
    hold : boolean;
    committed : boolean;
    whole_load : boolean;
    single_load : boolean;
    s : Slot;
    c : Context;
    found : boolean;
  begin
    before := q;
    restart := false;
    committed := false;

    -- Discard request, accepted or refused in this cycle
    for t : Slot do
      accepted[t] := false;
    end;
    if request = SLOT_COUNT + 1 then
      for t : Slot do
        if discardable(before, t) then
          accepted[t] := !before.slot[t].discard;
          if accepted[t] then
            accept_discard(t, false);
          end;
          if q.slot[t].state != DONE then
            q.whole_pending := true;
          end;
        end;
      end;
    elsif request != 0 then
      accepted[request - 1] := true;
      accept_discard(request - 1, true);
    end;

    -- The hold rises only with no execute outstanding or at a phase end, and
    -- stays over a held execute
    hold := single_wanted(before)
          & (before.held_commit | !before.executing | event = PHASE_END | event = PHASE_FAILED);

    -- Cycle 4: commit
    if before.argument.valid then
      s := before.argument.slot;
      if !before.executing
         & (!COMMIT_SEES_DISCARD | (!before.slot[s].discard & !accepted[s])) then
        assert !q.slot[s].told_discarded "a discarded task executes";
        assert ready_task(before, s) "commit of a slot that is not ready";
        assert q.card[s] = CARD_READY "execute for a task that the card has not made ready";
        if !has_context(before, s) then
          take_context(s, before.argument.context);
        end;
        assert q.slot[s].context = before.argument.context "execute names another context";
        q.slot[s].state := EXECUTING;
        q.executing := true;
        q.execute_slot := s;
        q.execute_behind := before.cmd48_loaded | before.cmd48_running | hold;
        q.card[s] := CARD_EXECUTING;
        committed := true;
      end;
    end;
    q.held_commit := (committed & hold) | (before.held_commit & hold & before.executing);

    -- CMD48 load, with the sequencer idle and out of recovery. A discarded
    -- staged context may still drain. A whole-queue CMD48 loads at a phase end
    -- or with no execute in the pipeline, and no execute is formed from that
    -- cycle until it has crossed. Single-task CMD48s load at a phase end, with
    -- no execute outstanding or behind a held execute, and go ahead of a
    -- whole-queue CMD48 that has to wait.
    whole_load := before.whole_pending & !before.cmd48_loaded & !before.cmd48_running & !before.pair_active
                & !before.recovery & event != PHASE_FAILED
                & (event = PHASE_END
                   | (!before.executing & !before.argument.valid & !before.choice.valid
                      & !exists t : Slot do choosable(before, t) endexists));
    single_load := !whole_load & single_wanted(before)
                 & !before.cmd48_loaded & !before.cmd48_running & !before.pair_active
                 & !before.recovery & event != PHASE_FAILED
                 & (event = PHASE_END | !before.executing | before.held_commit);
    if whole_load then
      q.cmd48_loaded := true;
      q.cmd48_whole := true;
      q.cmd48_hold := 3;
    elsif single_load then
      q.cmd48_loaded := true;
      q.cmd48_whole := false;
      found := false;
      for t : Slot do
        if !found & single_waiting(before, t) then
          q.cmd48_slot := t;
          found := true;
        end;
      end;
    end;
    if !whole_load & before.cmd48_hold > 0 then
      q.cmd48_hold := before.cmd48_hold - 1;
    end;

    -- Cycle 3: argument, if no execute is outstanding, no CMD48 is being
    -- loaded, the queue is not in recovery and a context is there
    q.argument.valid := false;
    undefine q.argument.slot;
    undefine q.argument.context;
    if before.choice.valid then
      s := before.choice.slot;
      if !before.executing & !before.recovery & !whole_load & before.cmd48_hold = 0
         & has_or_finds_context(before, s) then
        q.argument.valid := true;
        q.argument.slot := s;
        if has_context(before, s) then
          q.argument.context := before.slot[s].context;
        else
          found := false;
          for k : Context do
            if !found & context_free(before, k) then
              q.argument.context := k;
              found := true;
            end;
          end;
        end;
      end;
    end;

    -- Cycle 2: oldest eligible slot
    q.choice.valid := false;
    undefine q.choice.slot;
    if CHOICE_EVERY_CYCLE | before.choice_armed then
      for t : Slot do
        if oldest_choosable(before, t) then
          q.choice.valid := true;
          q.choice.slot := t;
        end;
      end;
      q.choice_armed := false;
    end;

    -- Cycle 1: ready bits
    if before.status_valid then
      for t : Slot do
        if before.card[t] = CARD_READY then
          if q.slot[t].state = QUEUED then
            q.slot[t].state := READY;
          elsif q.slot[t].state = STAGED then
            q.slot[t].ready := true;
          end;
        end;
      end;
      if !CHOICE_EVERY_CYCLE then
        q.choice_armed := true;
      end;
    end;

    -- Cycle 0: status word
    q.status_valid := event = STATUS_WORD;
    if event = STATUS_WORD then
      restart := true;
    end;

    -- End of the data phase. A failed one puts the queue into recovery, which
    -- ends every count.
    if event = PHASE_END | event = PHASE_FAILED then
      s := before.execute_slot;
      q.executing := false;
      undefine q.execute_slot;
      q.slot[s].phase_over := true;
      q.card[s] := CARD_EMPTY;
      if event = PHASE_FAILED then
        q.card_outcome[s] := FAILED;
        q.slot[s].failed := true;
        q.recovery := true;
      else
        q.card_outcome[s] := GOOD;
        restart := true;
      end;
      if !CHOICE_EVERY_CYCLE then
        q.choice_armed := true;
      end;
    end;

    -- CMD44/45 pair for the oldest unsent doorbell
    if !before.pair_active & !before.whole_pending & !cmd48_wanted(before) & !before.recovery then
      for t : Slot do
        if unsent_pending(before, t)
           & forall u : Slot do u = t | !unsent_pending(before, u) | before.older[t][u] endforall then
          if q.slot[t].state = PENDING then
            q.slot[t].pair_started := true;
            q.pair_active := true;
            q.pair_slot := t;
          end;
        end;
      end;
    end;

    -- Staging of the oldest QUEUED write, into the highest free context
    if may_stage(before) & request = 0 then
      for t : Slot do
        if stageable(before, t) & stageable(q, t)
           & forall u : Slot do u = t | !stageable(before, u) | before.older[t][u] endforall then
          found := false;
          for k : Context do
            if context_free(before, k) then
              c := k;
              found := true;
            end;
          end;
          if found then
            take_context(t, c);
            q.slot[t].ready := false;
            q.slot[t].state := STAGED;
          end;
        end;
      end;
    end;

    -- Software, card and DMA events
    switch event
    case DOORBELL_READ, DOORBELL_WRITE:
      q.doorbells[index] := q.doorbells[index] + 1;
      q.slot[index].state := PENDING;
      q.slot[index].read := event = DOORBELL_READ;
      q.slot[index].ready := false;
      q.slot[index].discard := false;
      q.slot[index].pair_started := false;
      q.slot[index].phase_over := false;
      q.slot[index].told_discarded := false;
      q.slot[index].single := false;
      q.slot[index].failed := false;
      q.slot[index].draining := false;
      q.slot[index].cmd48_over := false;
      undefine q.slot[index].outcome;
      for t : Slot do
        if t != index & q.slot[t].state != FREE then
          q.older[t][index] := true;
          q.older[index][t] := false;
        end;
      end;
    case COMPLETION_CLEAR:
      q.slot[index].state := FREE;
      undefine q.slot[index].outcome;
      undefine q.slot[index].told_discarded;
      for t : Slot do
        undefine q.older[index][t];
        undefine q.older[t][index];
      end;
    case PAIR_DONE:
      s := before.pair_slot;
      assert q.card[s] = CARD_EMPTY "CMD44 for a task ID that the card holds";
      q.card[s] := CARD_QUEUED;
      if q.slot[s].state = PENDING then
        q.slot[s].state := QUEUED;
        q.slot[s].pair_started := false;
      end;
      q.pair_active := false;
      undefine q.pair_slot;
    case CARD_READY_EVENT:
      q.card[index] := CARD_READY;
    case CMD48_SENT:
      q.cmd48_loaded := false;
      q.cmd48_running := true;
    case CMD48_DONE:
      for t : Slot do
        if before.cmd48_whole | before.cmd48_slot = t then
          if q.card[t] = CARD_QUEUED | q.card[t] = CARD_READY then
            q.card[t] := CARD_EMPTY;
            q.card_outcome[t] := DISCARDED;
          end;
          -- A staged write's slot ends once its context has drained too
          if discard_waiting(q, t) then
            if q.slot[t].draining then
              q.slot[t].cmd48_over := true;
            else
              finish(t, DISCARDED);
            end;
          end;
        end;
      end;
      if before.cmd48_whole then
        q.whole_pending := false;
      end;
      q.cmd48_running := false;
      undefine q.cmd48_whole;
      undefine q.cmd48_slot;
      restart := true;
    case CONTEXT_DONE:
      s := before.context_owner[index];
      undefine q.context_owner[index];
      if q.slot[s].failed then
        finish(s, FAILED);
      else
        finish(s, GOOD);
      end;
      restart := true;
    case FLUSH_DONE:
      q.context_flushing[index] := false;
      s := before.context_drainer[index];
      undefine q.context_drainer[index];
      q.slot[s].draining := false;
      if q.slot[s].cmd48_over then
        finish(s, DISCARDED);
      end;
      restart := true;
    case RECOVERY_EXIT:
      q.recovery := false;
      restart := true;
    case STOP:
      q.frozen := true;
    end;

    -- The card side sends the execute once no CMD48 is in its way and the
    -- hold has fallen
    if q.execute_behind & !q.cmd48_loaded & !q.cmd48_running & !q.held_commit then
      q.execute_behind := false;
    end;

    -- Cycles since the last event that can make a task eligible
    if restart then
      q.since := 1;
    elsif q.since <= BOUND then
      q.since := q.since + 1;
    end;

    -- Nothing can become eligible without a restart, so forget the count
    if !q.status_valid & !eligible_now(q) then
      q.since := BOUND + 1;
    end;
  end;
end;

-- Properties

invariant "execute committed within the bound"
  eligible_now(q) -> q.since <= BOUND;

invariant "a free or done slot has no task on the card"
  forall s : Slot do
    (q.slot[s].state = FREE | q.slot[s].state = DONE) -> q.card[s] = CARD_EMPTY
  endforall;

invariant "one context per task"
  forall c : Context do
    !isundefined(q.context_owner[c])
    -> (has_context(q, q.context_owner[c]) & q.slot[q.context_owner[c]].context = c)
  endforall;

liveness "every task ends"
  !q.frozen
  | (forall s : Slot do q.slot[s].state = FREE | q.slot[s].state = DONE endforall
     & !q.executing & !q.cmd48_loaded & !q.cmd48_running);

cover "discard pending on the slot in the argument register"
  q.argument.valid & q.slot[q.argument.slot].discard;

cover "doorbell during a whole-queue discard"
  q.whole_pending & exists s : Slot do unsent_pending(q, s) endexists;

cover "execute waits for a CMD48"
  !q.executing & q.cmd48_running & exists s : Slot do choosable(q, s) endexists;

cover "a second single-task CMD48 ahead of a held execute"
  q.held_commit & q.execute_behind & q.cmd48_running & !q.cmd48_whole
  & exists s : Slot do s != q.cmd48_slot & single_waiting(q, s) endexists;

cover "single-task CMD48 while a whole-queue CMD48 waits for a held execute"
  q.whole_pending & q.held_commit & q.cmd48_running & !q.cmd48_whole;

-- Three slots cannot use up three contexts, and two contexts stage nothing
cover "a ready task waits for a context"
  CONTEXT_COUNT > 2 | exists s : Slot do
    ready_task(q, s) & !q.slot[s].discard & !has_context(q, s) & free_contexts(q) = 0
  endexists;

cover "a write is staged"
  CONTEXT_COUNT = 2 | exists s : Slot do q.slot[s].state = STAGED endexists;

cover "a staged write is discarded"
  CONTEXT_COUNT = 2 | exists c : Context do q.context_flushing[c] endexists;

cover "execute commits at the end of the bound"
  eligible_now(q) & q.since = 4;

cover "a task is ready in recovery"
  q.recovery & exists s : Slot do ready_task(q, s) & !q.slot[s].discard endexists;

-- Two contexts stage nothing
cover "a staged write's CMD48 ends while its context drains"
  CONTEXT_COUNT = 2 | exists s : Slot do q.slot[s].state = STAGED & q.slot[s].cmd48_over endexists;
