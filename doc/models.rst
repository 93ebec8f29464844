Monal-CQE protocol models
=========================

The queue protocol decides in which order CMD44/45, CMD13, CMD46/47 and CMD48
reach the card, and whether a task that software discards can still run. It
is spread over ``cqe_queue``, the crossing, the command engine in ``cqe_cmd``
and the card itself, and its hazards sit in the gaps between them. We check it
with two Murphi models, ``model/messages.m`` for the messages between host and
card and ``model/pipeline.m`` for the poll-to-execute pipeline cycle by cycle.
Both are checked with rumur. Each model is kept at the smallest size at which
requests collide, and each carries its design rules as boolean constants, so
that ``make model`` can also show what goes wrong without each rule. The rules
are those of the RTL as the Monal-CQE specification states them, in its
sections Slot states, Discards, Contexts and staging, Command order and
Recovery.

Message model
-------------

The message model has four parties. Software rings doorbells, clears
completions and requests discards of one task or the whole queue. The queue
loads CMD44, CMD45, CMD13 and CMD48 into the command channel, which holds one
command until its response is back, commits executes into the execute channel,
stages writes and hands out contexts. The card side picks the next command in
the order of the Monal-CQE specification, section Command order. The card
keeps a state for each task ID (parameters received, queued, ready, executing)
and drives the DAT bus for data phases and R1b busy.

A loaded command or a committed execute may wait in its channel for any number
of steps, which covers every latency of the crossing. Once the card side sends
a command, the card answers it in the same step, and the response reaches the
queue in that step too. A data phase and a CMD48 busy end in steps of their
own.

A CMD44 response may fail. We model it as a response that the card sent for
parameters it took, which is the case that matters for the order, so the card
waits for CMD45 and then holds the task. A data phase ends in one of four
ways: without error, failed with the card done with the task, failed with the
card still in its data phase, or failed with the execute never taken, so that
the card still holds the task as ready. The card leaves a data phase that the
host gave up in a step of its own, or at software's CMD12.

Software's direct commands appear in two places, each taken as one atomic
step while the command channel and the DAT bus are idle. A slot whose CMD44
response failed is not freed until software has discarded its task ID with a
direct CMD48. A failed data phase puts the queue into recovery, and software
then sends CMD12 where the card needs it and a direct CMD48 for the failed
task's ID, and writes ``QUEUE_EN``. Software always completes a recovery,
even after it has stopped acting otherwise.

The queue loads CMD48s by rule 2 under Design decisions, where no execute in
the pipeline means none committed and no task eligible. The execute hold is a
level from the queue to the card side, and the card side takes its value in a
step of its own, any number of steps after it has changed, so it can miss a
short pulse. The execute's toggle passes more synchronizer flops than the hold
(5 against 2), so the card side sees an execute only once the hold as it was
at the commit, or a later value, has reached it. The poll timer is not
modelled, so whenever both a CMD13 and a CMD44 are wanted either may be loaded
first.

One rule about timing is a constant of its own, ``COMMAND_ENDS_WITHIN_PHASE``.
A command that is already in the command channel when a data phase starts
must have ended before that phase ends. The bench's card answers every
command 2 clocks after its end bit, and a CMD44/45 pair then fits inside the
shortest data phase, one read block. A card may take up to 64 clocks (Ncr),
and the pair can then outlast that block (see Results).

Any message that the card does not expect in its state is an error. These
are a CMD44 for a task ID that the card holds, any command between a CMD44
and its CMD45, a CMD45 without its CMD44, an execute for a task that is not
ready or in the other direction, a queue CMD48 for a task that the card does
not hold, and a CMD48 or an execute while the DAT bus is busy or the card is
still in a data phase that the host has ended.

The model has two slots (task IDs 0 and 1) and two contexts, and each slot can
be rung twice, in either direction. With two contexts nothing is staged, so
``make model`` also runs it with three contexts, and once with three slots
and one doorbell a slot.

Pipeline model
--------------

In the pipeline model one rule firing is one core clock. The state holds the
registers of ``cqe_queue``: the slot table, the age matrix, the status word
register, the choice register, the argument register, the context table and
the execute outstanding flag. Every firing computes the next value of each
register from the present ones, so two stages never see each other's update
within a cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - register written at the end of the cycle
   * - 0
     - the status word register
   * - 1
     - the ready bits of the QUEUED and STAGED slots that the card reports
       ready
   * - 2
     - the choice register, with the oldest slot that is ready, not discard
       pending, holds a context or finds one free, and has no older ready
       task waiting for a context
   * - 3
     - the argument register, with slot and context, if the DAT bus is idle
   * - 4
     - the commit, which makes the slot EXECUTING, takes its context and sets
       execute outstanding, unless discard pending is set or a discard of the
       slot is accepted in this cycle

In each cycle the environment may request a discard of any slot or of the
whole queue, together with one other event. The other events are a status
word, the end of the data phase, a doorbell, a completion clear, the answer to
the CMD44/45 pair, the card making a task ready, the CMD48 being sent, the
end of its busy, a context done, a context flushed, a data phase that fails,
software leaving recovery, and software stopping.
No argument is formed while an execute is outstanding or in the cycle of a
whole-queue CMD48 load and the 3 cycles after it. CMD48s are loaded as in the
message model, where no execute in the pipeline means no execute outstanding,
no argument, no choice and no task eligible. The card side sees the hold in
the cycle in which it changes. An execute committed while a CMD48 is in the
command channel or on the card, or under the hold, waits on the card side
until no CMD48 is in its way and the hold has fallen. The choice skips a task
that has no context and finds none free, and staging follows the rule given
under Design decisions. A data phase that fails puts the queue into recovery
in the cycle of its end, and until software leaves it no argument is formed
and no CMD48 or pair starts.

The model has three slots and three contexts, and each slot is rung once.
The slots are alike except for their age, so they are rung in turn (0, 1, 2).
``make model`` also runs it with two contexts, where a ready task can wait for
a context, and with two doorbells per slot, where a slot is reused.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - check
     - messages
     - pipeline
   * - a discarded task never executes
     - assertion at the execute, after software was told that the discard
       was accepted
     - yes
     - yes
   * - no two data phases overlap
     - assertion at the card that the DAT bus is idle when an execute arrives
     - yes
     - no
   * - no CMD48 meets a data phase
     - assertion at the card that the DAT bus is idle when a CMD48 arrives
     - yes
     - no
   * - no command between CMD44 and CMD45
     - assertion at the card at each command and execute
     - yes
     - no
   * - no execute or CMD48 meets a data phase that the host gave up
     - assertion at the card that it is not still in a data phase when an
       execute or CMD48 arrives
     - yes
     - no
   * - at most one execute goes ahead of a waiting CMD48
     - assertion at each execute sent that no task whose CMD48 has not yet
       been sent has already seen an execute since its discard was accepted
       or since software's last direct command, whichever is later
     - yes
     - no
   * - every task ends
     - liveness, see below
     - yes
     - yes
   * - the completion status matches the card's
     - assertion when a slot reaches DONE that the card ended the task the
       same way (good, data error or discarded), or never heard of it,
       except where software has still to discard the task ID
     - yes
     - yes
   * - a FREE or DONE slot has no task on the card
     - invariant, except for a DONE slot whose task ID software has still to
       discard after a failed pair or data phase
     - yes
     - yes
   * - each context serves one task
     - invariant and assertion when a context is taken
     - yes
     - yes
   * - execute within 6 cycles
     - invariant on a cycle counter, see Design decisions
     - no
     - yes

For "every task ends", software may stop at any point, after which only the
queue, the card, the DMA and software's recovery act. From every state that
software has stopped in, a state must be reachable in which every slot is FREE
or DONE and nothing is in flight. So a hang is found even where a later discard
from software would have cleared it. Note that this is reachability, not
fairness. A loop that the card could leave (polling a task that it never makes
ready) is not reported.

Each model also has cover properties for the cases that matter most, such as a
doorbell rung while a whole-queue discard waits, a discard of a slot whose
CMD44 has gone out, a discard that meets the slot in the argument register, a
discarded staged write, a staged write's CMD48 that ends while its context
still drains, a CMD45 after a failed CMD44 response, a task that is ready in
recovery, a held execute with a second single-task CMD48 ahead of it, a
single-task CMD48 while a whole-queue one waits for a held execute, and a task
that is still eligible 4 cycles after the event that starts the bound. The
verifier counts a cover property that is never reached as an error, so these
cases are known to be explored.

Design decisions
----------------

The models carry rules that the plan left open or stated in a way that fails.
Rules 1 to 6 and 10 to 12 are constants in the models. Results lists the
counterexample that each one prevents, or the search that no longer finds one.
Rules 2, 6 and 8 are now those of the RTL. The plan's stricter forms, which
the models carried up to commit 1916527, are not what the RTL does (Monal-CQE
specification, section Protocol models). Two more constants,
``COMMIT_SEES_DISCARD`` and ``CMD48_WAITS_FOR_DAT_IDLE``, hold the fixes of
DR-1 and DR-6 of the Monal-CQE design review, which the plan already has.

#. The choice in cycle 2 runs in every cycle from the held ready bits, not
   only after a status word or a phase end. A pass that is dropped in cycle 3
   because a whole-queue CMD48 is being loaded, the queue is in recovery or no
   context is free is otherwise never retried when no slot is QUEUED, and the
   task misses its bound or hangs. The commit needs ``exe_ready`` high, which
   drops the second pass of the same slot.

#. A single-task CMD48 is loaded, lowest slot first, while no execute is
   outstanding or behind a held execute. While one is wanted, the queue
   raises the execute hold, and the card side sends no execute while it sees
   the hold (``EXECUTE_HOLD``). An execute committed under the hold is a held
   execute, and it follows every single-task CMD48 still pending. The hold
   rises only while no execute is outstanding, and once it has fallen it
   stays low until the held execute's phase has ended
   (``HOLD_WAITS_FOR_PHASE_END``). Otherwise it can catch an execute committed
   without it, or rise again before the card side has seen it low, and the
   queue then waits for a phase end that the card side holds back. A
   whole-queue CMD48 is loaded only while no execute is in the pipeline, and
   single-task CMD48s go ahead of one that has to wait. Either kind is also
   loaded in the step in which a data phase ends, if the sequencer is idle
   (``CMD48_AT_PHASE_END``). No CMD48 is loaded in recovery, and the commit
   never waits for a CMD48 that has not been loaded.

#. A whole-queue CMD48 enters the command channel only while no execute is
   outstanding. Otherwise it can overtake an execute that was committed just
   before the discard was accepted, and the card drops that task although the
   host reports it as executing.

#. The card side sends CMD44 and CMD45 back to back. An execute, a CMD13 or a
   CMD48 waits until the CMD45 has been sent. We assume that the card rejects
   any command between the two.

#. A PENDING slot whose CMD44 has been loaded is discarded like a QUEUED one.
   Its pair finishes, discard pending is set, and it goes to DONE with error 8
   when its CMD48 ends. Only a slot whose CMD44 has not been loaded goes to
   DONE at once.

#. The oldest QUEUED write that the card has not reported ready is staged
   while at least two contexts are free, fewer than ``CONTEXT_COUNT`` - 2
   contexts hold staged writes and no staged write waits for its discard. A
   READY write is not staged. In the pipeline model the stager also needs a
   cycle with no execute offered and none needing the age matrix, and it
   takes the highest free context while the execute takes the lowest.

#. The 6-cycle bound is counted from the latest of five events registered in
   the core domain: the status word, the end of the previous data phase, the
   end of a CMD48 busy, a context becoming free and the exit from recovery. An
   eligible task must also have no execute outstanding, no CMD48 waiting or
   running, and the queue out of recovery. The model shows that the commit then
   follows within 4 cycles, and a check with a bound of 3 fails. Without the
   last event the two-context run fails, with reads 0 and 1 still draining
   their contexts when read 2 is ready. The Monal-CQE interface now states the
   bound without the CMD48 event and exception (Monal-CQE design review, DR-26
   and DR-27), which the bench checks with ``execute_turnaround``. The model
   still checks the form above, which is the looser one where a CMD48 is
   pending, and it has not been run with the interface's form.

#. The command channel is filled in this order: the CMD45 of a started pair, a
   CMD48 (see rule 2), then a CMD13 or the CMD44 of the oldest unsent
   doorbell, as the poll timer decides. CMD13 polls run while a slot is QUEUED
   or a STAGED slot has no ready bit, and neither a CMD13 nor a CMD44 is
   loaded while a CMD48 is wanted or in recovery. Since either may go first,
   the models also take every order that the alternation of CMD13s and pairs
   allows.

#. A whole-queue CMD48 takes over the single-task CMD48s that have not been
   sent when it is loaded. One that is already in the command channel ends
   first. If every slot that it covers was PENDING without a started pair, no
   CMD48 is sent.

#. A CMD48 for a discarded staged write does not wait for the write's context
   to drain (``CMD48_GOES_WHILE_DRAINING``). The slot goes to DONE when both
   the CMD48 has ended and the context has drained. With the rule cleared,
   the message model finds no second execute ahead of the CMD48 (see
   Results).

#. After a failed CMD44 response the queue still sends CMD45
   (``PAIR_AFTER_FAILED_CMD44``), and the slot ends with error 1 after it.
   Software's direct CMD48 for the task ID then follows CMD45.

#. A data phase that ends with an error puts the queue into recovery
   (``RECOVERY_AFTER_FAILED_PHASE``). Nothing is committed and no CMD13,
   CMD44 or CMD48 is loaded until software has recovered, while a CMD45 of a
   started pair still goes.

#. A task is not eligible while an older ready task that is not discard
   pending waits for a context. Both models carry this rule, but no run can
   show its case, which needs four live tasks at three contexts: two reads
   whose contexts wait for their AXI write responses, an older ready read
   and a younger staged write. The bench run ``context_order`` covers it on
   the RTL.

Results
-------

All runs use rumur 2025.02.02 on the build machine, on the models of commit
97fbb74, with 4 threads for a passing run. The times are those of the verifier
alone. The whole ``make model`` at 97fbb74 took 35 minutes 36 seconds, 15
minutes of it in three runs that then reached the 5-minute limit and now run
at one doorbell a slot (below). Two runs are cut down to
stay within that limit. ``pipeline-reuse`` runs with two contexts, because
with three its liveness check ran past the limit after 3.7 million states.
``messages-3-slots`` runs with one doorbell a slot, because with two its
search found no error in 51.2 million states (183 s) but its liveness check
did not end within the limit. Both of these figures are from the models of
commit 2dff439. ``messages-without-dat-idle`` passes, since a CMD48 is loaded
only at a phase end, with no execute outstanding, or behind an execute that
the card side holds, so the card side never finds the DAT bus busy when it
sends one.

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - rules fired
     - time
     - result
   * - ``messages``
     - 2 slots, 2 contexts, 2 doorbells a slot
     - 300,454
     - 946,189
     - 2 s
     - passed
   * - ``messages-3-contexts``
     - 2 slots, 3 contexts
     - 713,886
     - 2,393,311
     - 6 s
     - passed
   * - ``messages-3-slots``
     - 3 slots, 2 contexts, 1 doorbell a slot
     - 5,901,220
     - 21,858,289
     - 75 s
     - passed
   * - ``messages-without-dat-idle``
     - 2 slots, 2 contexts, ``CMD48_WAITS_FOR_DAT_IDLE`` cleared
     - 300,454
     - 946,189
     - 2 s
     - passed
   * - ``pipeline``
     - 3 slots, 3 contexts, 1 doorbell a slot
     - 1,016,971
     - 6,070,046
     - 93 s
     - passed
   * - ``pipeline-2-contexts``
     - 3 slots, 2 contexts
     - 495,278
     - 2,946,167
     - 44 s
     - passed
   * - ``pipeline-reuse``
     - 3 slots, 2 contexts, 2 doorbells a slot
     - 2,258,628
     - 13,756,159
     - 205 s
     - passed

The counterexample runs use one thread, so the search is breadth first and
the trace in the log is the shortest one. A liveness trace is not the
shortest, and it can start with steps that play no part. Where a bench run
repeats the case on the RTL, the table names it. The slowest runs are
``pipeline-without-staging-rule`` (251 s) and ``pipeline-without-every-cycle``
(147 s).

.. list-table::
   :header-rows: 1

   * - run (rule cleared)
     - prevents
     - counterexample
   * - ``pipeline-without-commit-check`` (``COMMIT_SEES_DISCARD``)
     - DR-1
     - Read task 0 is reported ready, chosen in cycle 2 and formed in cycle
       3. Its discard is accepted in cycle 4 and the commit still loads the
       execute.
   * - ``messages-without-staging-rule`` (``STAGING_LEAVES_ONE_FREE``)
     - DR-2
     - Writes 1 and 0 are queued and staged into both contexts while nothing
       executes. Once the card reports them ready neither can execute,
       because no context is free.
   * - ``pipeline-without-staging-rule`` (``STAGING_LEAVES_ONE_FREE``)
     - DR-2
     - Writes 0, 1 and 2 are staged into the three contexts as their pairs
       end. Once the card reports them ready none can execute, because no
       context is free.
   * - ``pipeline-without-every-cycle`` (``CHOICE_EVERY_CYCLE``)
     - decision 1
     - Read 0 executes, and a status word during its phase reports read 1
       ready. The phase fails, and the pass of read 1 is dropped in cycle 3
       because the queue is in recovery. No status word or phase end follows
       the exit, so read 1 is never chosen again and misses its bound.
   * - ``messages-without-execute-hold`` (``EXECUTE_HOLD`` and
       ``COMMAND_ENDS_WITHIN_PHASE``, 3 slots, 1 doorbell a slot)
     - decision 2
     - Writes 0 and 1 are ready and the CMD44 of task 2 is in the command
       channel when task 2 is discarded. The execute of 0 is committed and
       goes ahead of the pair, its data phase ends while the pair still holds
       the channel, so no CMD48 is loaded at the phase end, and 1 goes as a
       second execute ahead of it. The bench run ``discard_behind_pair``
       repeats the case on the RTL with a CMD45 response 60 clocks after its
       end bit.
   * - ``messages-without-hold-phase-rule`` (``HOLD_WAITS_FOR_PHASE_END``)
     - decision 2
     - Read 1 is reported ready and its execute is committed while no
       discard is pending. Task 0 is then discarded, and the hold rises at
       once. The card side takes it before the execute, so it keeps the
       execute, while the queue waits for the end of that execute's phase
       before it loads the CMD48, and nothing moves after software stops.
   * - ``messages-without-whole-wait`` (``WHOLE_CMD48_WAITS_FOR_EXECUTE``)
     - decision 3
     - CMD47 for task 0 is committed. Before the card side sends it, a whole-
       queue discard is accepted (task 1 QUEUED). The CMD48 goes first and
       the card drops task 0, so the CMD47 names a task that the card no
       longer holds.
   * - ``messages-without-back-to-back`` (``PAIR_BACK_TO_BACK``)
     - decision 4
     - Task 0 is ready and task 1 is rung. After the response to the CMD44 of
       task 1, the committed CMD47 for task 0 goes out before the CMD45.
   * - ``messages-without-started-pair`` (``STARTED_PAIR_DISCARDED_BY_CMD48``)
     - decision 5
     - Task 0 is rung and its CMD44 is loaded. It is discarded and goes to
       DONE at once, then the CMD44 and CMD45 reach the card, which now holds
       a task that the host has ended.
   * - ``messages-without-failed-pair-rule`` (``PAIR_AFTER_FAILED_CMD44``)
     - DR-19, decision 11
     - The CMD44 response of task 0 fails, and the pair is closed at once
       with the slot DONE. Software's direct CMD48 for task 0 is then the
       next command after CMD44, which the card rejects. The bench runs are
       ``pair_response`` and the failed-CMD44 runs of ``make
       software-rules``.
   * - ``messages-without-recovery`` (``RECOVERY_AFTER_FAILED_PHASE``)
     - DR-18, decision 12
     - Writes 0 and 1 are queued and a CMD13 is in the command channel.
       Write 0 is reported ready and its execute is committed, and then 1 is
       discarded. The data phase of 0 fails with the card still in it.
       Without recovery the CMD48 for 1 is loaded at that phase end and meets
       the card's data phase. The bench runs are ``execute_response_read``,
       ``execute_response_write``, test=errors and test=data_error_states.

Four runs gave a counterexample before the execute hold and now pass. While
a single-task CMD48 is wanted, the hold is up from every phase end, so the
next execute is held whether or not the CMD48 is loaded at that phase end, a
command still holds the channel, a context still drains or the queue has been
through a recovery. Only an execute committed before the acceptance can go
first, and a whole-queue discard leaves no task eligible. With the models of
97fbb74 these runs reached the 5-minute limit at two doorbells a slot, or
ended with no error where a counterexample was expected, so ``make model``
now runs them as passing runs at one doorbell a slot. The figures are from
those four targets alone, run at the commit that changed their size, on the
same model sources.

.. list-table::
   :header-rows: 1

   * - run (rule cleared, size)
     - case it used to show
     - states
     - time
     - result
   * - ``messages-count-through-recovery``
       (``DIRECT_COMMAND_RESTARTS_COUNT``, 3 slots, 1 doorbell a slot)
     - one execute before a failed phase and one after the exit
     - 6,048,856
     - 75 s
     - passed
   * - ``messages-without-phase-end-cmd48`` (``CMD48_AT_PHASE_END``, 3
       slots, 1 doorbell a slot)
     - no CMD48 loaded at a phase end (``discard_load``)
     - 6,065,584
     - 77 s
     - passed
   * - ``messages-without-command-timing`` (``COMMAND_ENDS_WITHIN_PHASE``, 3
       slots, 1 doorbell a slot)
     - a pair that outlasts a data phase (``discard_behind_pair``)
     - 7,480,756
     - 105 s
     - passed
   * - ``messages-without-drain-rule`` (``CMD48_GOES_WHILE_DRAINING``, 3
       slots, 3 contexts, 1 doorbell a slot)
     - a CMD48 that waits for a drain, DR-20 (``discard_drain``)
     - 16,447,088
     - 282 s
     - passed

What the models leave out
-------------------------

The models have at most three slots and three contexts, against 32 slots and 2
to 8 contexts in the design. Both leave out resets, AXI errors, the data
itself and the block counts of the contexts. A context flush is one event.
Ready bits come only from the card's ready tasks, and the card makes a task
ready at any time after its CMD45. Of the failed responses only a CMD44
response and the end of a data phase fail, so ``DISCARD_STATUS.FAILED`` is
not reached, and a card that rejected CMD44 and answers CMD45 with an error
is not modelled. The causes of a failed data phase (a failed execute
response, a timeout, a refused block) are not told apart, only the four ways
in which the card can be left. Direct commands are software's discards and
recoveries, each one atomic step, so the models cannot show the further
executes that a direct command holding the command channel lets pass a
waiting CMD48, which the interface allows, and they do not check the card's
states during a recovery (CURRENT_STATE, CMD12 against each state), which
the bench's card model does. The models let the stager run in recovery,
which the RTL does not, so they check more orders than the RTL can take.

The message model gives card-to-core events no latency of their own, so it does
not check an order that depends on two crossings racing. It does not model the
poll timer, the 3-cycle hold of the commit while a whole-queue CMD48 is
loaded, or the stager's wait for a cycle with no execute offered. Its runs
with the design's rules keep ``COMMAND_ENDS_WITHIN_PHASE``, which the bench's
card meets but a card with a slow response need not. No run has four slots,
which the case of two single-task CMD48s each letting one execute pass needs
under that rule. Without the hold, a breadth-first search at four slots, one
doorbell a slot and two contexts explored 94.3 million states in 25 minutes
without reaching it. The bench run ``two_discards`` shows that case on the
RTL, with the bench's card timing.

The pipeline model does not model the card side beyond holding an execute
behind a CMD48 or the hold, which it sees without delay, and its recovery ends
at any cycle after it was entered. Its DAT bus is busy from the commit to the
phase end and while a CMD48 runs, so it cannot check the card side's command
order, the executes that go ahead of a CMD48, or a CMD48 against a data phase,
which the message model covers. ``pipeline-reuse`` runs with two contexts, so
the reuse of a slot is not checked together with staging. A data phase may end
in the cycle after its commit. Only one event besides a discard happens in a
cycle, so a status word and a phase end are never registered in the same
cycle.

Running the models
------------------

``make model`` runs every row of the tables under Results and fails if a
passing run finds an error, if a counterexample run does not find its
counterexample, or if a run takes more than 5 minutes. It needs the Debian
package ``rumur``. Each run writes the edited model, the generated C, the
verifier and its log to ``build/model``. The log of a counterexample run holds
the full trace, one rule firing a step. The whole target takes about 36
minutes, most of it in the runs that reach the limit, the pipeline runs and
the C compiler.
