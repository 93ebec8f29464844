-- Monal-CQE queue protocol: host and card messages

const
  SLOT_COUNT : 2;
  CONTEXT_COUNT : 2;
  DOORBELL_LIMIT : 2;

  -- Design rules. make model clears each one in turn and expects the
  -- counterexample that it prevents.
  CMD48_AT_PHASE_END : true;
  WHOLE_CMD48_WAITS_FOR_EXECUTE : true;
  STARTED_PAIR_DISCARDED_BY_CMD48 : true;
  PAIR_BACK_TO_BACK : true;
  CMD48_WAITS_FOR_DAT_IDLE : true;
  STAGING_LEAVES_ONE_FREE : true;
  CMD48_GOES_WHILE_DRAINING : true;
  PAIR_AFTER_FAILED_CMD44 : true;
  RECOVERY_AFTER_FAILED_PHASE : true;
  EXECUTE_HOLD : true;
  HOLD_WAITS_FOR_PHASE_END : true;

  -- The interface promises at most one execute ahead of a waiting CMD48 only
  -- while software starts no direct command, so each one starts the count
  -- again. make model also counts from the acceptance alone, across a
  -- recovery.
  DIRECT_COMMAND_RESTARTS_COUNT : true;

  -- Timing that the RTL gives: a command already in the channel when a data
  -- phase starts has ended before the phase ends, since one block (274
  -- clocks) outlasts a CMD44/45 pair with its responses
  COMMAND_ENDS_WITHIN_PHASE : true;

type
  Slot : 0..SLOT_COUNT-1;
  Context : 0..CONTEXT_COUNT-1;
  ContextCount : 0..CONTEXT_COUNT;
  SlotState : enum { FREE, PENDING, QUEUED, READY, STAGED, EXECUTING, DONE };
  Outcome : enum { GOOD, FAILED, DISCARDED };
  -- How a data phase ends: the card ended its task, or after a failure it is
  -- still in its data phase, or it never took the execute and still holds the
  -- task as ready
  PhaseEnd : enum { PHASE_GOOD, PHASE_FAILED, PHASE_FAILED_CARD_BUSY, PHASE_FAILED_NOT_TAKEN };
  Command : enum { CMD13, CMD44, CMD45, CMD48 };
  CardTask : enum { CARD_EMPTY, CARD_PARAMETERS, CARD_QUEUED, CARD_READY, CARD_EXECUTING };
  DatState : enum { DAT_IDLE, DAT_DATA, DAT_BUSY };
  Stage : enum { IDLE, LOADED, RUNNING };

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
    -- Executes sent since the discard was accepted, while its CMD48 waits
    executes_ahead : 0..2;
    -- Discarded staged write whose context still drains, and its CMD48 ended
    draining : boolean;
    cmd48_over : boolean;
    -- CMD44 response failed
    pair_failed : boolean;
    -- Task ID that software must still discard with a direct CMD48
    owed : boolean;
  end;

var
  -- Queue, core side
  slot : array[Slot] of TaskSlot;
  doorbells : array[Slot] of 0..DOORBELL_LIMIT;
  older : array[Slot] of array[Slot] of boolean;
  context_owner : array[Context] of Slot;
  context_flushing : array[Context] of boolean;
  context_drainer : array[Context] of Slot;
  whole_pending : boolean;
  recovery : boolean;
  recovery_slot : Slot;
  -- Execute committed under the hold
  held_commit : boolean;

  -- Command and execute channels into the card side
  command : record
    stage : Stage;
    index : Command;
    target : Slot;
    read : boolean;
    whole : boolean;
    -- In the channel since before the data phase that runs
    before_phase : boolean;
  end;
  execute : record
    stage : Stage;
    target : Slot;
    read : boolean;
    context : Context;
    -- The hold as it was at the commit, or later, has reached the card side
    hold_crossed : boolean;
  end;

  -- Card side and the device
  card_hold : boolean;
  dat : DatState;
  pair_open : boolean;
  card : array[Slot] of CardTask;
  card_read : array[Slot] of boolean;
  card_outcome : array[Slot] of Outcome;
  -- The card still runs a data phase that the host has ended
  card_busy : boolean;

  -- Software stops acting, after which every task must still end
  frozen : boolean;

-- Helpers

function context_free(c : Context) : boolean;
begin
  return isundefined(context_owner[c]) & !context_flushing[c];
end;

function free_contexts() : ContextCount;
var count : ContextCount;
begin
  count := 0;
  for c : Context do
    if context_free(c) then
      count := count + 1;
    end;
  end;
  return count;
end;

function on_card(s : Slot) : boolean;
begin
  return slot[s].state = QUEUED | slot[s].state = READY | slot[s].state = STAGED;
end;

function discardable(s : Slot) : boolean;
begin
  return slot[s].state = PENDING | on_card(s);
end;

-- Discard pending and its CMD48 not yet ended
function discard_waiting(s : Slot) : boolean;
begin
  return on_card(s) & slot[s].discard & !slot[s].cmd48_over;
end;

function cmd48_wanted() : boolean;
begin
  return whole_pending | exists s : Slot do discard_waiting(s) endexists;
end;

function cmd48_sent_for(s : Slot) : boolean;
begin
  return command.stage = RUNNING & command.index = CMD48 & (command.whole | command.target = s);
end;

function cmd48_unsent() : boolean;
begin
  return exists s : Slot do discard_waiting(s) & !cmd48_sent_for(s) endexists;
end;

function has_context(s : Slot) : boolean;
begin
  return !isundefined(slot[s].context);
end;

function staged_count() : ContextCount;
var count : ContextCount;
begin
  count := 0;
  for s : Slot do
    if slot[s].state = STAGED & has_context(s) then
      count := count + 1;
    end;
  end;
  return count;
end;

function flushing() : boolean;
begin
  return exists c : Context do context_flushing[c] endexists;
end;

function waits_for_context(s : Slot) : boolean;
begin
  return slot[s].state = READY & !slot[s].discard & !has_context(s) & free_contexts() = 0;
end;

-- A task is not eligible while an older ready task waits for a context
function eligible(s : Slot) : boolean;
begin
  if slot[s].state = READY | (slot[s].state = STAGED & slot[s].ready) then
    if slot[s].discard | recovery then
      return false;
    end;
    if exists t : Slot do t != s & waits_for_context(t) & older[t][s] endexists then
      return false;
    end;
    if STAGING_LEAVES_ONE_FREE & has_context(s) then
      return true;
    end;
    return free_contexts() > 0;
  end;
  return false;
end;

function eligible_any() : boolean;
begin
  return exists s : Slot do eligible(s) endexists;
end;

-- A started pair counts from the acceptance, as the RTL flags it
function single_waiting(s : Slot) : boolean;
begin
  return (on_card(s) | slot[s].state = PENDING) & slot[s].discard & slot[s].single & !slot[s].cmd48_over;
end;

function single_wanted() : boolean;
begin
  return exists s : Slot do single_waiting(s) endexists;
end;

-- The hold rises only with no execute outstanding, so it never catches an
-- execute committed without it, and after it falls it stays low until the
-- held execute's phase has ended
function execute_hold() : boolean;
begin
  return EXECUTE_HOLD & single_wanted()
       & (!HOLD_WAITS_FOR_PHASE_END | held_commit | execute.stage = IDLE);
end;

-- Every CMD48 also loads at a phase end (see "data phase ends")
function cmd48_may_load() : boolean;
begin
  return command.stage = IDLE & !recovery & (CMD48_GOES_WHILE_DRAINING | !flushing());
end;

function whole_may_load() : boolean;
begin
  return whole_pending & cmd48_may_load()
       & ((execute.stage = IDLE & !eligible_any()) | !WHOLE_CMD48_WAITS_FOR_EXECUTE);
end;

-- Single-task CMD48s go ahead of a whole-queue CMD48 that has to wait
function single_may_load() : boolean;
begin
  return cmd48_may_load() & (execute.stage = IDLE | held_commit) & !whole_may_load();
end;

function stageable(s : Slot) : boolean;
begin
  return slot[s].state = QUEUED & !slot[s].read & !slot[s].discard;
end;

function staging_room() : boolean;
begin
  if STAGING_LEAVES_ONE_FREE then
    return free_contexts() >= 2 & staged_count() < CONTEXT_COUNT - 2
         & !exists t : Slot do slot[t].state = STAGED & slot[t].discard endexists;
  end;
  return free_contexts() >= 1;
end;

function lowest_single(s : Slot) : boolean;
begin
  return single_waiting(s)
       & forall t : Slot do t >= s | !single_waiting(t) endforall;
end;

procedure hold_falls();
begin
  if !single_wanted() then
    held_commit := false;
  end;
end;

procedure load_cmd48(whole : boolean; s : Slot);
begin
  command.stage := LOADED;
  command.index := CMD48;
  command.whole := whole;
  command.before_phase := false;
  if whole then
    undefine command.target;
  else
    command.target := s;
  end;
end;

-- The promise of at most one execute ahead of a CMD48 holds while software
-- starts no direct command, so a direct command starts the count again
procedure restart_executes_ahead();
begin
  for t : Slot do
    if DIRECT_COMMAND_RESTARTS_COUNT & !isundefined(slot[t].executes_ahead) then
      slot[t].executes_ahead := 0;
    end;
  end;
end;

function unsent_pending(s : Slot) : boolean;
begin
  return slot[s].state = PENDING & !slot[s].pair_started & !slot[s].discard;
end;

function execute_can_go() : boolean;
begin
  return execute.stage = LOADED
       & execute.hold_crossed & !card_hold
       & dat = DAT_IDLE
       & !(command.stage = LOADED & command.index = CMD48)
       & !(PAIR_BACK_TO_BACK & pair_open);
end;

procedure release_slot_fields(s : Slot);
begin
  undefine slot[s].read;
  undefine slot[s].ready;
  undefine slot[s].discard;
  undefine slot[s].pair_started;
  undefine slot[s].phase_over;
  undefine slot[s].context;
  undefine slot[s].executes_ahead;
  undefine slot[s].draining;
  undefine slot[s].cmd48_over;
  undefine slot[s].pair_failed;
  undefine slot[s].single;
end;

-- A slot ends here, and the card must agree on how
procedure finish(s : Slot; outcome : Outcome);
begin
  if slot[s].owed then
    -- The card may still hold the task until software discards it
    undefine card_outcome[s];
  elsif isundefined(card_outcome[s]) then
    assert outcome = DISCARDED & card[s] = CARD_EMPTY "host reports a task that the card never ended";
  else
    assert card_outcome[s] = outcome "host completion status differs from the card's";
  end;
  undefine card_outcome[s];
  release_slot_fields(s);
  slot[s].state := DONE;
  slot[s].outcome := outcome;
end;

procedure mark_discard(s : Slot; single : boolean);
var c : Context;
begin
  slot[s].discard := true;
  slot[s].single := single;
  slot[s].executes_ahead := 0;
  if slot[s].state = STAGED then
    c := slot[s].context;
    undefine context_owner[c];
    context_flushing[c] := true;
    context_drainer[c] := s;
    slot[s].draining := true;
    undefine slot[s].context;
  end;
end;

procedure discard_slot(s : Slot; single : boolean);
begin
  slot[s].told_discarded := true;
  if slot[s].state = PENDING & !(slot[s].pair_started & STARTED_PAIR_DISCARDED_BY_CMD48) then
    finish(s, DISCARDED);
  else
    mark_discard(s, single);
  end;
end;

procedure take_context(s : Slot);
var chosen : boolean;
begin
  chosen := false;
  for c : Context do
    if !chosen & context_free(c) then
      context_owner[c] := s;
      slot[s].context := c;
      chosen := true;
    end;
  end;
  assert chosen "no free context";
end;

startstate
begin
  for s : Slot do
    slot[s].state := FREE;
    doorbells[s] := 0;
    card[s] := CARD_EMPTY;
  end;
  for c : Context do
    context_flushing[c] := false;
  end;
  whole_pending := false;
  recovery := false;
  held_commit := false;
  command.stage := IDLE;
  execute.stage := IDLE;
  card_hold := false;
  dat := DAT_IDLE;
  card_busy := false;
  pair_open := false;
  frozen := false;
end;

-- Software

ruleset s : Slot; read : boolean do
  rule "doorbell"
    !frozen & slot[s].state = FREE & doorbells[s] < DOORBELL_LIMIT
  ==>
  begin
    doorbells[s] := doorbells[s] + 1;
    slot[s].state := PENDING;
    slot[s].read := read;
    slot[s].ready := false;
    slot[s].discard := false;
    slot[s].pair_started := false;
    slot[s].phase_over := false;
    slot[s].told_discarded := false;
    slot[s].single := false;
    slot[s].draining := false;
    slot[s].cmd48_over := false;
    slot[s].pair_failed := false;
    slot[s].owed := false;
    undefine slot[s].outcome;
    for t : Slot do
      if t != s & slot[t].state != FREE then
        older[t][s] := true;
        older[s][t] := false;
      end;
    end;
  end;
end;

ruleset s : Slot do
  rule "clear completion"
    !frozen & slot[s].state = DONE & !slot[s].owed
  ==>
  begin
    slot[s].state := FREE;
    undefine slot[s].outcome;
    undefine slot[s].told_discarded;
    undefine slot[s].owed;
    for t : Slot do
      undefine older[s][t];
      undefine older[t][s];
    end;
  end;
end;

ruleset s : Slot do
  rule "discard one task"
    !frozen & discardable(s) & !slot[s].discard
  ==>
  begin
    discard_slot(s, true);
  end;
end;

rule "discard whole queue"
  !frozen & exists s : Slot do discardable(s) & !slot[s].discard endexists
==>
begin
  for s : Slot do
    if discardable(s) then
      if !slot[s].discard then
        discard_slot(s, false);
      end;
      if slot[s].state != DONE then
        whole_pending := true;
      end;
    end;
  end;
end;

rule "software stops"
  !frozen
==>
begin
  frozen := true;
end;

-- A direct CMD48 for the task ID of a slot whose CMD44 response failed, before
-- the slot is rung again. Direct commands are taken as atomic, since they hold
-- no queue command back in this model.
ruleset s : Slot do
  rule "software discards a failed pair's task"
    slot[s].state = DONE & slot[s].owed & !(recovery & recovery_slot = s)
    & command.stage = IDLE & dat = DAT_IDLE & !card_busy
  ==>
  begin
    assert !exists t : Slot do card[t] = CARD_PARAMETERS endexists "command between CMD44 and CMD45";
    if card[s] = CARD_QUEUED | card[s] = CARD_READY then
      card[s] := CARD_EMPTY;
      undefine card_read[s];
    end;
    slot[s].owed := false;
    restart_executes_ahead();
  end;
end;

-- Recovery after a failed data phase: direct CMD13 and CMD12 until the card is
-- in the transfer state, a direct CMD48 for the failed task's ID, then CONTROL
-- with QUEUE_EN set. Software always completes it, even after it stops.
rule "software recovers"
  recovery & slot[recovery_slot].state = DONE & command.stage = IDLE & dat = DAT_IDLE
==>
var s : Slot;
begin
  s := recovery_slot;
  assert !exists t : Slot do card[t] = CARD_PARAMETERS endexists "command between CMD44 and CMD45";
  card_busy := false;
  if card[s] = CARD_QUEUED | card[s] = CARD_READY then
    card[s] := CARD_EMPTY;
    undefine card_read[s];
  end;
  slot[s].owed := false;
  restart_executes_ahead();
  recovery := false;
  undefine recovery_slot;
end;

-- Queue

ruleset s : Slot do
  rule "queue loads CMD44"
    command.stage = IDLE & !recovery & !whole_pending & !cmd48_wanted() & unsent_pending(s)
    & forall t : Slot do t = s | !unsent_pending(t) | older[s][t] endforall
  ==>
  begin
    slot[s].pair_started := true;
    command.stage := LOADED;
    command.index := CMD44;
    command.target := s;
    command.read := slot[s].read;
    command.whole := false;
    command.before_phase := false;
  end;
end;

-- The poll timer decides between a CMD13 and a CMD44, so either may go first
rule "queue loads CMD13"
  command.stage = IDLE & !recovery & !cmd48_wanted()
  & exists s : Slot do (slot[s].state = QUEUED | (slot[s].state = STAGED & !slot[s].ready)) & !slot[s].discard endexists
==>
begin
  command.stage := LOADED;
  command.index := CMD13;
  undefine command.target;
  command.whole := false;
  command.before_phase := false;
end;

rule "queue loads CMD48 for the whole queue"
  whole_may_load()
==>
begin
  load_cmd48(true, 0);
end;

ruleset s : Slot do
  rule "queue loads CMD48 for one task"
    lowest_single(s) & single_may_load()
  ==>
  begin
    load_cmd48(false, s);
  end;
end;

ruleset s : Slot do
  rule "queue commits execute"
    execute.stage = IDLE & eligible(s)
    & forall t : Slot do t = s | !eligible(t) | older[s][t] endforall
  ==>
  var hold : boolean;
  begin
    if !has_context(s) then
      take_context(s);
    end;
    hold := execute_hold();
    held_commit := hold;
    execute.hold_crossed := card_hold = hold;
    slot[s].state := EXECUTING;
    execute.stage := LOADED;
    execute.target := s;
    execute.read := slot[s].read;
    execute.context := slot[s].context;
  end;
end;

-- The oldest QUEUED write that the card has not reported ready is staged
-- while two contexts are free, fewer than CONTEXT_COUNT - 2 hold staged
-- writes and no staged write waits for its discard. So with two contexts
-- nothing is staged.
ruleset s : Slot do
  rule "queue stages a write"
    stageable(s) & staging_room()
    & forall t : Slot do t = s | !stageable(t) | older[s][t] endforall
  ==>
  begin
    take_context(s);
    slot[s].ready := slot[s].state = READY;
    slot[s].state := STAGED;
  end;
end;

ruleset s : Slot do
  rule "context done"
    slot[s].state = EXECUTING & slot[s].phase_over
  ==>
  begin
    undefine context_owner[slot[s].context];
    finish(s, slot[s].outcome);
  end;
end;

ruleset c : Context do
  rule "context flushed"
    context_flushing[c]
  ==>
  var s : Slot;
  begin
    context_flushing[c] := false;
    s := context_drainer[c];
    undefine context_drainer[c];
    slot[s].draining := false;
    if slot[s].cmd48_over then
      finish(s, DISCARDED);
    end;
  end;
end;

-- Card side: command engine and device

rule "send CMD48"
  command.stage = LOADED & command.index = CMD48
  & (!CMD48_WAITS_FOR_DAT_IDLE | dat = DAT_IDLE)
  & !(PAIR_BACK_TO_BACK & pair_open)
==>
begin
  assert dat = DAT_IDLE "CMD48 sent while the DAT bus is busy";
  assert !card_busy "CMD48 while the card is still in a data phase";
  assert !exists t : Slot do card[t] = CARD_PARAMETERS endexists "command between CMD44 and CMD45";
  for s : Slot do
    if command.whole | command.target = s then
      if !command.whole then
        assert card[s] = CARD_QUEUED | card[s] = CARD_READY "CMD48 for a task the card does not hold";
      end;
      if card[s] = CARD_QUEUED | card[s] = CARD_READY then
        card[s] := CARD_EMPTY;
        undefine card_read[s];
        card_outcome[s] := DISCARDED;
      end;
    end;
  end;
  command.stage := RUNNING;
  dat := DAT_BUSY;
end;

rule "CMD48 busy ends"
  command.stage = RUNNING & command.index = CMD48 & dat = DAT_BUSY
==>
begin
  dat := DAT_IDLE;
  -- A staged write's slot ends once its context has drained too
  for s : Slot do
    if discard_waiting(s) & (command.whole | command.target = s) then
      if slot[s].draining then
        slot[s].cmd48_over := true;
        undefine slot[s].executes_ahead;
      else
        finish(s, DISCARDED);
      end;
    end;
  end;
  if command.whole then
    whole_pending := false;
  end;
  hold_falls();
  command.stage := IDLE;
  undefine command.index;
  undefine command.target;
  undefine command.whole;
  undefine command.before_phase;
end;

rule "send execute"
  execute_can_go()
==>
var s : Slot;
begin
  s := execute.target;
  assert !slot[s].told_discarded "a discarded task executes";
  for t : Slot do
    if !isundefined(slot[t].executes_ahead) & !cmd48_sent_for(t) then
      assert slot[t].executes_ahead = 0 "two executes ahead of a waiting CMD48";
      slot[t].executes_ahead := 1;
    end;
  end;
  assert dat = DAT_IDLE "two data phases overlap";
  assert !card_busy "execute while the card is still in a data phase";
  assert !exists t : Slot do card[t] = CARD_PARAMETERS endexists "command between CMD44 and CMD45";
  assert card[s] = CARD_READY "execute for a task that the card has not made ready";
  assert card_read[s] = execute.read "execute in the wrong direction";
  card[s] := CARD_EXECUTING;
  dat := DAT_DATA;
  execute.stage := RUNNING;
  undefine execute.hold_crossed;
  if command.stage != IDLE then
    command.before_phase := true;
  end;
end;

ruleset how : PhaseEnd do
  rule "data phase ends"
    execute.stage = RUNNING & dat = DAT_DATA
    & !(COMMAND_ENDS_WITHIN_PHASE & command.stage != IDLE & command.before_phase)
  ==>
  var s : Slot;
  begin
    s := execute.target;
    if how = PHASE_FAILED_NOT_TAKEN then
      card[s] := CARD_READY;
    else
      card[s] := CARD_EMPTY;
      undefine card_read[s];
    end;
    if how = PHASE_GOOD then
      card_outcome[s] := GOOD;
      slot[s].outcome := GOOD;
    else
      card_outcome[s] := FAILED;
      slot[s].outcome := FAILED;
      card_busy := how = PHASE_FAILED_CARD_BUSY;
      -- The card may still hold the task, so software discards its ID
      slot[s].owed := true;
      if RECOVERY_AFTER_FAILED_PHASE then
        recovery := true;
        recovery_slot := s;
      end;
    end;
    dat := DAT_IDLE;
    slot[s].phase_over := true;
    held_commit := false;
    execute.stage := IDLE;
    undefine execute.target;
    undefine execute.read;
    undefine execute.context;
    -- At the phase end a waiting CMD48 goes ahead of the next execute, if the
    -- sequencer is idle
    if CMD48_AT_PHASE_END & command.stage = IDLE & !recovery
       & (CMD48_GOES_WHILE_DRAINING | !flushing()) then
      if whole_pending then
        load_cmd48(true, 0);
      else
        for t : Slot do
          if lowest_single(t) then
            load_cmd48(false, t);
          end;
        end;
      end;
    end;
  end;
end;

-- A failed CMD44 response is one that the card sent for parameters it took
ruleset failed : boolean do
rule "send CMD44, CMD45 or CMD13"
  command.stage = LOADED & command.index != CMD48 & !execute_can_go()
  & (!failed | command.index = CMD44)
==>
var s : Slot;
begin
  assert !exists t : Slot do card[t] = CARD_PARAMETERS endexists | command.index = CMD45 "command between CMD44 and CMD45";
  switch command.index
  -- The queue loads CMD45 as soon as the CMD44 response is in, and also after
  -- a failed one
  case CMD44:
    s := command.target;
    assert card[s] = CARD_EMPTY "CMD44 for a task ID that the card holds";
    card[s] := CARD_PARAMETERS;
    card_read[s] := command.read;
    slot[s].pair_failed := failed;
    if failed & !PAIR_AFTER_FAILED_CMD44 then
      pair_open := false;
      command.stage := IDLE;
      slot[s].owed := true;
      finish(s, FAILED);
    else
      pair_open := true;
      command.index := CMD45;
      command.stage := LOADED;
    end;
  case CMD45:
    s := command.target;
    assert pair_open & card[s] = CARD_PARAMETERS "CMD45 without its CMD44";
    card[s] := CARD_QUEUED;
    pair_open := false;
    if slot[s].pair_failed then
      -- The card holds the task until software discards it
      slot[s].owed := true;
      finish(s, FAILED);
    elsif slot[s].state = PENDING then
      slot[s].state := QUEUED;
      slot[s].pair_started := false;
    end;
    command.stage := IDLE;
  case CMD13:
    for t : Slot do
      if card[t] = CARD_READY then
        assert slot[t].state != FREE & slot[t].state != PENDING & (slot[t].state != DONE | slot[t].owed) "ready bit for a task that the host does not hold";
        if slot[t].state = QUEUED then
          slot[t].state := READY;
        elsif slot[t].state = STAGED then
          slot[t].ready := true;
        end;
      end;
    end;
    command.stage := IDLE;
  end;
  hold_falls();
  if command.stage = IDLE then
    undefine command.index;
    undefine command.target;
    undefine command.read;
    undefine command.whole;
    undefine command.before_phase;
  end;
end;
end;

ruleset s : Slot do
  rule "card makes a task ready"
    card[s] = CARD_QUEUED
  ==>
  begin
    card[s] := CARD_READY;
  end;
end;

-- The hold crosses in any number of steps. The execute's toggle passes more
-- synchronizer stages, so the card side takes the hold as it was at the
-- commit, or a later one, before it sees the execute.
rule "card side takes the hold"
  card_hold != execute_hold() | (execute.stage = LOADED & !execute.hold_crossed)
==>
begin
  card_hold := execute_hold();
  if execute.stage = LOADED then
    execute.hold_crossed := true;
  end;
end;

rule "card ends a data phase that the host gave up"
  card_busy
==>
begin
  card_busy := false;
end;

-- Properties

-- Until software has discarded the task ID of a failed pair or data phase
invariant "a free or done slot has no task on the card"
  forall s : Slot do
    (slot[s].state = FREE | (slot[s].state = DONE & !slot[s].owed)) -> card[s] = CARD_EMPTY
  endforall;

invariant "the executing task keeps its context"
  execute.stage != IDLE -> context_owner[execute.context] = execute.target;

invariant "one context per task"
  forall c : Context do
    !isundefined(context_owner[c]) -> (has_context(context_owner[c]) & slot[context_owner[c]].context = c)
  endforall;

liveness "every task ends"
  !frozen
  | (forall s : Slot do slot[s].state = FREE | slot[s].state = DONE endforall
     & command.stage = IDLE & execute.stage = IDLE);

cover "doorbell during a whole-queue discard"
  whole_pending & exists s : Slot do unsent_pending(s) endexists;

cover "discard of a task whose CMD44 is out"
  exists s : Slot do slot[s].state = PENDING & slot[s].pair_started & slot[s].discard endexists;

cover "CMD48 for one task and an execute wait together"
  execute.stage = LOADED & command.stage = LOADED & command.index = CMD48 & !command.whole;

cover "the card side keeps a held execute"
  !EXECUTE_HOLD | (execute.stage = LOADED & held_commit & card_hold & execute.hold_crossed);

-- Both need three slots
cover "a second single-task CMD48 ahead of a held execute"
  SLOT_COUNT = 2 | !EXECUTE_HOLD | (held_commit & command.stage = RUNNING & command.index = CMD48 & !command.whole
                    & exists s : Slot do s != command.target & single_waiting(s) endexists);

cover "single-task CMD48 while a whole-queue CMD48 waits for a held execute"
  SLOT_COUNT = 2 | !EXECUTE_HOLD
  | (whole_pending & held_commit & command.stage != IDLE & command.index = CMD48 & !command.whole);

cover "whole-queue CMD48 waits for an execute"
  whole_pending & execute.stage != IDLE;

cover "data phase ends with an error"
  exists s : Slot do slot[s].state = EXECUTING & slot[s].phase_over & slot[s].outcome = FAILED endexists;

cover "recovery while another task is ready"
  !RECOVERY_AFTER_FAILED_PHASE | (recovery & exists s : Slot do slot[s].state = READY endexists);

cover "CMD45 after a failed CMD44 response"
  !PAIR_AFTER_FAILED_CMD44 | (command.stage = LOADED & command.index = CMD45 & slot[command.target].pair_failed);

-- Two contexts stage nothing
cover "a staged write's CMD48 ends while its context drains"
  CONTEXT_COUNT = 2 | !CMD48_GOES_WHILE_DRAINING | exists s : Slot do slot[s].state = STAGED & slot[s].cmd48_over endexists;

-- Two contexts stage nothing
cover "a staged write is discarded"
  CONTEXT_COUNT = 2 | exists c : Context do context_flushing[c] endexists;
