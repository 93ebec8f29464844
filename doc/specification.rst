Monal-CQE specification
=======================

Monal-CQE is an eMMC 5.1 command-queue host engine for IHP SG13G2. Software
places up to 32 tasks in the block through a register port, and the block
queues them on the card with CMD44 and CMD45, polls the card's queue status
with CMD13, and executes the oldest ready task with CMD46 (read) or CMD47
(write). Data moves between system memory and the card through a
scatter-gather DMA on an AXI4 master, eight two-port block banks and a data
engine that drives DAT7..0 in High Speed DDR at 50 MHz, which is 100 MB/s on
the lines. The block runs on two clocks, ``core_clk`` at 133.3 MHz (the SoC's
SDRAM clock, so the AXI port needs no crossing) and ``card_clk`` at 50 MHz. It
is one flat sign-off level of about 31,000 cells and 12 SRAM macros.

What is seen at the ports and registers is specified in the Monal-CQE
interface, and the handshakes between units in the Monal-CQE unit interfaces.
This document gives the architecture behind them, the floorplan and the
budgets, and the reasons for each.

Data flow
---------

A write task shows most of the block. Software writes the task descriptor of
slot 3 into the descriptor RAM and rings the doorbell. ``cqe_queue`` reads the
descriptor, sends CMD44 and CMD45 through ``cqe_cdc`` to ``cqe_cmd``, and
opens the slot's scatter-gather list, whose start address ``cqe_sg_fetch``
parks in the slot's window. Later CMD13 polls report task 3 ready. The queue
picks it as the oldest ready task, gives it a data context and commits CMD47
into the execute channel. The context reads memory over AXI in bursts of up to
16 beats and fills its ring of 512-byte block buffers through port A of the
banks, while ``cqe_dat`` takes the blocks out through port B and sends them on
the DAT lines with one CRC16 per line and edge. When busy ends after the last
block, the data phase end crosses back to the core, and the slot becomes DONE.

A read is the mirror image. ``cqe_dat`` checks each block's CRCs and writes it
into the ring, and the context drains the ring into memory. The task is done
once its last AXI write burst has been answered.

::

   register port --- cqe_regs --- descriptor RAM, progress RAM
                        |
                    cqe_queue ---- cqe_cdc ---- cqe_cmd ---- CMD
                        |                          |
   AXI4 master ---- cqe_dma ---- banks 0 to 7 ---- cqe_dat ---- DAT
                               (A core, B card)

Only the command and execute words, their responses, block counts and a few
levels cross between the clocks in ``cqe_cdc``. Payload crosses only inside
the banks.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - contents
   * - ``cqe_regs``
     - core
     - register port, descriptor and progress RAM ports (the queue has
       priority over software), interrupt
   * - ``cqe_queue``
     - core
     - 32 slots in flops, a 32 x 32 age matrix, CMD44/45 issue, CMD13 poll
       timer, oldest-ready choice, execute commit, CMD48, direct commands,
       recovery state
   * - ``cqe_dma``
     - core
     - ``cqe_sg_fetch``, ``NUM_CONTEXTS`` copies of ``cqe_dma_context``,
       ``cqe_axi_master`` (bursts, IDs, outstanding count, W skid buffer) and
       ``cqe_bank_core`` (port A write bus, capture registers, 8:1 read mux)
   * - ``cqe_cdc``
     - both
     - held registers and toggles for commands and executes, toggles and
       core capture flops for responses and phase ends, Gray block counts
       with their ring positions, the two 'other domain in reset' flags
   * - ``cqe_cmd``
     - card
     - CMD serializer and deserializer, CRC7, R1, R1b, R2, R3 and no
       response, Ncr and busy timeouts
   * - ``cqe_dat``
     - card
     - 16 CRC16 generators and checkers, start and end clocks, CRC status
       token, busy, read timeout, port B, ``phy_clk_en``, ``phy_rst_n``
   * - wrappers
     -
     - ``cqe_sram_1p``, ``cqe_sram_2p`` (BIST inputs tied off, ``*_DLY``
       tied to 1, bank bit masks tied to ones), ``cqe_clock_gate``
       (sg13g2_slgcp_1 with its test enable on ``scan_en``), ``cqe_sync``
       (two flops), ``cqe_reset_sync``

``cqe_queue`` and its crossing to ``cqe_cmd`` carry the ordering rules, so
they are written first.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - clock
     - content
   * - ``u_desc_ram``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - core
     - task descriptors, two words per slot
   * - ``u_progress_ram``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - core
     - task progress, two words per slot
   * - ``u_sg_ram0``, ``u_sg_ram1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - core
     - scatter-gather windows, 16 entries per slot
   * - ``u_bank0`` to ``u_bank7``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - A core, B card
     - 16 block buffers of 512 bytes, two per bank

Memory map
~~~~~~~~~~

Slot *s* holds words 2\ *s* (word 0) and 2\ *s* + 1 (word 1) in both the
descriptor and the progress RAM. Software sees them at 0x200 + 16\ *s* and
0x400 + 16\ *s* as described in the Monal-CQE interface, section Task
descriptor. The 64 words of each RAM are exactly 32 slots of two words.

The scatter-gather window of slot *s* lies in RAM *s* mod 2 at addresses 16
(*s* div 2) to 16 (*s* div 2) + 15. Sixteen slots of 16 entries fill each
256-word RAM. From the context's start, the window is a ring that the context
keeps filled ahead of its bursts through ``cqe_sg_fetch``, following ``LINK``
entries and reading nothing past the task's length, so a long list needs no
more than 16 entries on chip. Software cannot see these RAMs.

Block *g* (0 to 15) lies in bank *g* div 2 at word addresses 128 (*g* mod 2)
to 128 (*g* mod 2) + 127. Context *c* owns a ring of ``RING_BLOCKS`` blocks
starting at block *c* x ``RING_BLOCKS``, where ``RING_BLOCKS`` is 16 /
``NUM_CONTEXTS`` rounded down.

.. list-table::
   :header-rows: 1

   * - ``NUM_CONTEXTS``
     - ``RING_BLOCKS``
     - ring size
     - blocks unused
   * - 2
     - 8
     - 4 KB
     - 0
   * - 3
     - 5
     - 2.5 KB
     - 1
   * - 4
     - 4
     - 2 KB
     - 0
   * - 5
     - 3
     - 1.5 KB
     - 1
   * - 6, 7, 8
     - 2
     - 1 KB
     - 4, 2, 0

Each side keeps a ring position per context beside its Gray block count. The
position steps with the count, wraps at ``RING_BLOCKS`` and is cleared with
the count, so the ring need not be a power of two. For example, with rings
of five blocks the count 5 names ring position 0 on both sides in the first
lap, and the count 0 names position 1 after 16 blocks. The two sides agree
because both start at 0 after a reset and a count never passes the other. A
write flush steps the card count up to the core count, and a read flush steps
the core count up to the card count (Monal-CQE unit interfaces, section Block
counts). With at most eight blocks in a ring, the four-bit difference of the
counts cannot alias.

The two ports of a bank do not touch the same block buffer at once, because a
side only uses a block that the other side's count has released.

Macro timing
~~~~~~~~~~~~

Read data leaves ``DOUT`` 5.15 to 5.57 ns after the clock at the slow corner
(kit Liberty, over the table's slews and loads). That leaves about 1.7 ns of a
7.5 ns core cycle after the setup uncertainty, so every ``DOUT`` goes straight
into a flop in the macro's channel with at most a 2:1 mux in front. ``DOUT``
is limited to 0.064 pF, about 350 um of wire, so these flops must sit next to
their pins.

Address, data and mask inputs need about 1.0 ns of hold at the slow corner (up
to 1.4 ns at the table's extremes) and about 0.5 ns at the fast corner. Macro
clock pins are placed up to 0.3 ns ahead of the surrounding leaves and the
rest is hold buffering. Some 1,100 macro inputs carry it, so the cell estimate
includes it.

The AXI write data path is bank ``DOUT``, capture flop, 4:1 mux of the
channel's four banks at the channel's mouth in the gap, flop at the band's
south edge, 2:1 mux of the two channels, W skid buffer and the ``axi_wdata``
flop.

Queue
-----

Slot states
~~~~~~~~~~~

The states and their codes are listed in the Monal-CQE interface, section Slot
states. A slot also carries a ready bit, a discard-pending flag, its context
and an error code. A slot moves as follows.

.. list-table::
   :header-rows: 1

   * - from
     - event
     - to
   * - FREE
     - doorbell with ``QUEUE_EN`` set and ``RECOVERY`` clear
     - PENDING
   * - PENDING
     - CMD44 and CMD45 answered without error
     - QUEUED
   * - PENDING
     - block count 0 in the descriptor
     - DONE, error 7, no CMD44
   * - PENDING
     - CMD44 or CMD45 failed (after a failed CMD44, once CMD45 has been sent)
     - DONE, error 1, also with discard pending
   * - QUEUED
     - CMD13 queue status names the task
     - READY
   * - QUEUED, not yet reported ready
     - write staged into a context
     - STAGED
   * - STAGED
     - CMD13 queue status names the task
     - STAGED with the ready bit
   * - READY, or STAGED with the ready bit
     - execute committed
     - EXECUTING
   * - EXECUTING
     - data phase ended, and the context done (for a read, every AXI write
       answered)
     - DONE, error from the phase, else from the context. Errors 1, 3, 4
       and 5 of the phase also set recovery.
   * - PENDING, pair not started
     - discard accepted
     - DONE, error 8
   * - PENDING with its pair started, QUEUED, READY, STAGED
     - discard accepted
     - same state, discard pending set
   * - any state with discard pending
     - CMD48 ended or failed, and for a STAGED slot its context free
     - DONE, error 8
   * - any state but FREE or DONE
     - ``card_in_reset`` rises
     - DONE, error 9, unless the task ends in that same cycle
   * - DONE
     - ``COMPLETION`` bit cleared
     - FREE

A slot whose pair has started may be known to the card, so a discard can no
longer close it at once. The pair starts when the queue asks for the CMD44
descriptor word, before CMD44 is loaded. The pair finishes and the CMD48
removes the task, as the whole-queue rule does for a pair in flight. If the
pair fails, the slot ends with error 1 and no CMD48 is sent for it, and
software discards the task ID (Monal-CQE interface, section Rules for
software). After a failed CMD44 response the sequencer still fetches the
address and sends CMD45, and ``cqe_cmd`` keeps the pair open until CMD45 has
gone, because the card rejects any command between the two. A slot with
discard pending is neither staged nor chosen for execution.

A failed data phase aborts its context, since the DMA would otherwise wait
for blocks that never come. A task that completes in the first cycle of
``card_in_reset`` had already ended, so it keeps its own result.

A phase end with error 1, 3, 4 or 5 puts the queue into recovery. The card
can still be in its data phase (a failed CMD46 or CMD47 response, a read
timeout), waiting for CMD12 in the receive state (a refused write block) or
programming (a missing token, a busy timeout), and an execute sent then
would meet it. The failed slot goes to DONE with its error, and every other
slot keeps its state, ready bit and context until software has brought the
card back and left recovery (section Recovery). Error 2 needs no recovery,
since the engine receives the rest of the task's blocks and the card then
returns to the transfer state by itself.

Poll-to-execute pipeline
~~~~~~~~~~~~~~~~~~~~~~~~

The queue status word has one bit for each task that the card is ready to
execute. The pipeline turns it into an execute in four stages, and the commit
is the only point at which a task becomes EXECUTING.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - the CMD13 queue status word is registered in the core domain
   * - 1
     - ready bits are set for the QUEUED and STAGED slots that it names, and
       the eligible set is registered, eligible meaning ready, not discard
       pending, STAGED or QUEUED with a free context, and with no older
       ready task that is not discard pending waiting for a context
   * - 2
     - the oldest slot of the eligible set is chosen from the age matrix in
       one cycle
   * - 3
     - the execute word is formed (slot, direction, context, block count, all
       from flops) if the slot is still eligible, no execute is outstanding
       or offered, no data phase runs, no CMD48 is being loaded and the
       queue is not in recovery
   * - 4
     - commit: ``exe_valid`` transfers with ``exe_ready``, the crossing loads
       the word into its held register and toggles, the slot becomes
       EXECUTING and its context starts if it holds none, unless discard
       pending is set or a discard of that slot is accepted in this same
       cycle

The eligible set and the choice are made again in every cycle from the held
ready bits, not only after a status word or a phase end. A task reported
ready during a long read is then committed right after the read rather than
at the next poll, and a pass that is dropped in cycle 3 is simply made again.

The bound is given once, in the Monal-CQE interface, section Queue protocol:
at most 6 core cycles from the edge that registers the status word to the
edge that loads the execute word into its held register, so the commit comes
in cycle 5 at the latest (cycle 4 in the table above). An outstanding execute
moves the count to the end of its data phase, a task without a free context
counts from the edge at which one comes free, a discard of an eligible task
restarts the count, and a card reset ends it. Recovery ends every count and
holds it until ``RECOVERY`` is registered clear, from which edge a task that
is then eligible counts. The Monal-CQE design review gives the reason for the
cases other than recovery (DR-23 to DR-30). The RTL holds the commit for a
CMD48 only while the CMD48 is being loaded, which is 3 cycles, so a CMD48
that waits or runs does not hold the count.

Because the commit reads the flag and the discard accepted in the same cycle
(the flag's next state), a task discarded at any point up to and including its
commit cycle is never issued. A discard after the commit finds the slot
EXECUTING and is refused.

One execute is outstanding at a time, from the commit until the data phase
end. The age is the order of the doorbells.

The SVA properties in ``cqe_queue`` are checked in every bench run.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ``execute_bound``
     - a task eligible one cycle after a status word, a phase end, an
       accepted discard or the exit from recovery, with no data phase
       running, is committed within 6 cycles. A cycle in which the crossing
       holds the queue back, a CMD48 waits for ``cmd_ready``, a card reset,
       recovery or a new discard excuses it.
   * - ``execute_alone``
     - no commit while a data phase runs
   * - ``discard_with_idle_bus``
     - no CMD48 leaves the queue while a data phase runs or in a commit cycle
   * - ``discarded_never_executes``
     - no commit of a slot with discard pending or a discard accepted in that
       cycle

The bench also binds ``execute_turnaround`` (``tb/cqe_bind.sv``), which
checks exactly the bound as the interface states it, with none of the RTL
property's excuses. It holds in every run of ``make context-sweep`` at 2 to 8
contexts (84 of 84 at commit a96fc20), with a longest count of 6, and a copy
of the RTL that commits one cycle later fails it (``make bind-faults``). The
pipeline model still checks the older form of the bound, from the four events
of that form and the exit from recovery.

Contexts and staging
~~~~~~~~~~~~~~~~~~~~

A context is given to a task at its commit, or earlier if the task is a staged
write. Staging fetches a write's first blocks into a context before its
execute, so the card gets the first block as soon as the CMD47 response has
ended. Reads are not staged.

The queue stages the oldest QUEUED write that the card has not yet reported
ready and that has no discard pending. It stages only while at least two
contexts are free, fewer than ``NUM_CONTEXTS`` - 2 contexts hold staged tasks
and no staged task waits for its discard. A staged task keeps its context and
needs no free one to execute, and one context always stays free for the
oldest ready task that holds none. So at most ``NUM_CONTEXTS`` - 2 tasks are
staged, and with two contexts nothing is staged. The stager borrows the age
matrix only in cycles in which no execute needs it (no task is eligible, or a
data phase runs), and it takes the highest free context while the execute
takes the lowest. A READY write is not staged, because its commit could take
the same context in the same cycle.

A task is eligible only while no older ready task that is not discard
pending waits for a context. Without this clause a younger staged write,
which needs no free context, would execute ahead of an older ready read
whose context is still held by reads waiting for their AXI write responses.
The older task counts from the edge at which a context is registered free.

A read context stays busy after its data phase until each AXI write burst has
been answered, so a read followed by a read needs two contexts.

A context is stopped by a card reset, by the discard of its staged task, by
a failed data phase or by the queue's abort. A list-entry fetch or data burst
that it has requested and that the AXI master has not yet taken is withdrawn,
so no AR or AW of that context goes out after the stop, apart from an address
that the master took in the cycle of the stop, which appears in the cycle
after. Software may already have released that memory. Bursts already issued
are waited for and their data is dropped.

Discards
~~~~~~~~

A discard is accepted or refused in the cycle that its register write takes
effect. The states that accept it and the status bits are in the Monal-CQE
interface, section Discards. An accepted discard that needs the card (any
state but a PENDING slot whose pair has not started) sets discard pending, and
``cqe_queue`` sends CMD48 through the command channel. The card side sends it
once the DAT bus is idle, because its R1b busy uses DAT0. When its busy ends,
every slot that it covers goes to DONE with error 8, except a discarded
STAGED slot whose context still drains, which follows when the context is
free.

A CMD48 waits for the DAT bus, and also for the end of a data phase that
could still fail and put the queue into recovery. A single-task CMD48 is
loaded, lowest slot first, at the end of a data phase, while no data phase
runs, or while the only execute in the pipeline is held back at the card
side. From the acceptance of a single-task discard until its CMD48 has gone,
an execute that the queue commits is held back at the card side, so every
pending single-task CMD48 goes ahead of it. The commit itself is not held,
so the turnaround bound, which ends at the crossing's execute register, is
met as before. Only an execute committed before the acceptance can go first.
The Monal-CQE unit interfaces, section Queue and crossing, give the hold
and why it cannot deadlock. A context of a discarded staged task that still
drains holds back neither the CMD48 nor the execute, since its slot needs no
further CMD48.

A whole-queue CMD48 must not overtake a committed execute, since the card
would drop that task too. It is loaded when a data phase has just ended or no
execute is in the pipeline, and the commit is held while it loads, so that it
leaves the core three cycles ahead of the next execute. A task already eligible while
the DAT bus is idle, or a CMD44/45 pair, CMD13 or direct command that started
earlier and still runs at a phase end, lets one execute go ahead of it.
Pending single-task CMD48s go first while the whole-queue CMD48 waits, and it
takes over those not yet sent once it can go. While a CMD48 is wanted, no
CMD13 and no new CMD44/45 pair starts, so it cannot starve, and at most one
execute goes ahead of it unless software starts direct commands, which still
run. The bench runs ``discard_load``, ``two_discards``,
``discard_behind_pair`` and ``three_discards`` discard tasks under load and
fail if more than one execute reaches the card between a discard and its
CMD48.

A discard of a STAGED task stops its context's DMA when it is accepted. The
context waits for the bursts already issued and drops their data. It is then
flushed, which for a write means that ``flush_request`` makes the card side
step its block count one Gray step a card cycle until it equals the core
count, and only then is the context freed. Without the flush, the blocks of
the discarded task would go to the card as the next task's data with good
CRCs. The slot goes to DONE with error 8 once both its CMD48's busy has ended
and its context is free, whichever comes later. A slot that is freed and rung
again therefore never meets its old context still draining.

An EXECUTING task is never discarded. It completes and is reported.

A whole-queue discard covers every slot that is PENDING, QUEUED, READY or
STAGED when it is accepted. From its acceptance until its CMD48 has ended, no
new CMD44/45 pair starts. A pair that has already started finishes, and its
slot is covered too. Doorbells rung in the meantime stay PENDING and are sent
after the CMD48. Without this rule a doorbell rung while the CMD48 waits for
the DAT bus would queue a task that the card then drops with the rest of the
queue, and software would poll for it forever. Because no execute can be
committed for a slot with discard pending, nothing committed after the
acceptance can name a task that the whole-queue CMD48 removes.

Command order
~~~~~~~~~~~~~

The queue's command sequencer fills the command channel one command at a
time, in this order:

#. the rest of a started CMD44/45 pair (the sequencer runs a pair to its end,
   and sends CMD45 also after a failed CMD44 response)
#. a CMD48, whole queue before one task, and single tasks lowest slot first
#. a direct command
#. a CMD13, once ``POLL_INTERVAL`` has passed since the last CMD13 response
   and a QUEUED or STAGED slot has no ready bit, unless a PENDING slot waits
   and no pair has started since the last CMD13
#. the CMD44 of the oldest PENDING slot

In recovery the sequencer starts nothing but the rest of a started pair and
direct commands, and no write is staged. The CMD13 rule keeps the poll from shutting out the pairs.
With a poll due in the first idle cycle after each response, as with
``POLL_INTERVAL`` 0, CMD13s would otherwise go back to back while a task
stays unreported, and no CMD44 would ever start. With the rule, CMD13s and
pairs alternate.

``cqe_cmd`` takes one command at a time, including its R1b busy, and picks the
next one in this order:

#. a CMD48, once the DAT bus is idle
#. an execute, once the DAT bus is idle, no CMD48 waits in the command
   channel and no CMD44/45 pair is open (from CMD44 until its CMD45 has been
   sent, whatever the CMD44 response)
#. any other command (CMD44, CMD45, CMD13, direct commands)

An execute therefore goes before any CMD44/45 pair or CMD13 that has not
started, and the two halves of a pair are never split, because the card
rejects any command between them. CMD44/45 and CMD13 may run during another
task's data phase. Executes have their own channel and held register at the
crossing, so a command on the CMD line never holds up the commit.

Protocol models
~~~~~~~~~~~~~~~

The queue protocol is model-checked with rumur, with one model of the host
and card messages and one of the pipeline above, cycle by cycle. They check
that a discarded task never executes, that no two data phases overlap, that
every task ends and that the completion status matches the card's. Their
scope and what they leave out are in the Monal-CQE protocol models.

The models take the RTL's rules. A whole-queue CMD48 is loaded at a data
phase end, or with nothing in the pipeline, and the commit is held while it
loads. A single-task CMD48 is loaded at a phase end, with no data phase
outstanding or behind a held execute, and an execute committed while one is
wanted is held at the card side. No CMD48 waits for a discarded staged
context, whose slot ends at the later of the CMD48 and the drain. A QUEUED
write that is not yet ready is staged whenever two contexts are free and
fewer than ``NUM_CONTEXTS`` - 2 are staged, with no execute offered in that
cycle. CMD48s go lowest slot first, and a due CMD13 or a new CMD44 goes
first as the poll timer decides. A failed data phase puts the queue into
recovery, a failed CMD44 response is still followed by CMD45, and no task is
eligible while an older ready task waits for a context. They check that at
most one execute goes ahead of a waiting CMD48, counted from the acceptance
or from software's last direct command. Counted from the acceptance alone,
the message model at three slots finds no case either, also through a
recovery. The results of
``make model`` are in the Monal-CQE protocol models, section Results.
Without the hold the message model finds two executes ahead of a waiting
single-task CMD48, the case of the bench run ``discard_behind_pair``.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - shift
     - sinks
   * - ``core_clk``
     - 7.5 ns (133.3 MHz)
     - 40 ns
     - core flops, bank port A, the four 1P macros
   * - ``card_clk``
     - 20 ns (50 MHz)
     - 40 ns
     - card flops, bank port B

The two clocks are asynchronous. Every crossing uses one of three forms.

.. list-table::
   :header-rows: 1

   * - what crosses
     - direction
     - form
   * - command word, execute word, timeout settings
     - core to card
     - held register, loaded before its request toggles
   * - response, data phase end and its error code
     - card to core
     - held in ``cqe_cmd`` and ``cqe_dat`` until the next one, captured
       into core flops when the toggle arrives
   * - block count per context (four bits)
     - each way
     - Gray register in the sender, synchronized in the receiver
   * - ``flush_request``, ``ident_mode``, ``phy_reset``
     - core to card
     - level
   * - ``cmd_busy``, ``dat_busy``
     - card to core
     - level

Levels pass ``cqe_sync`` (two flops). Toggles and Gray counts pass ``cqe_sync``
and three more flops, five stages in all, for the reason given below. A held
word (the command, execute and timeout words, the response fields of
``cqe_cmd`` and the ``phase_error`` of ``cqe_dat``) has no reset and is loaded
only with its own event, so it changes only when the sender loads the next
event's word. It is taken only after its toggle has come through, so it has
been stable for several receiver cycles when it is sampled, even when a reset
of the sender follows the toggle. The response needs no card-side copy, because
``cqe_cmd`` keeps its response fields from the toggle until its next response
starts, at least a whole command later. The timeout settings are reloaded
whenever the card side has taken the previous copy, so the card follows
register writes and recovers from either reset within one round trip.

'Other domain in reset' flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each side of the crossing is either open or closed. The core side is closed
while ``card_in_reset`` is set, and the card side while ``core_in_reset`` is
set. Either reset closes both sides, because both break the crossing. A reset
of the card alone clears the card's last-seen copy of the core's request
toggle, and without the flag the card would replay the last command. It also
clears the card's block count, so the core would see blocks that did not
exist.

In each domain the flag starts from a ``cqe_reset_sync`` whose reset is the
AND of both synchronized resets, so its first stage drops at once on either
reset and rises again on the domain's own clock. A ``cqe_sync`` follows it,
and the logic only uses the synchronized value, so the flag changes on a clock
edge like any other signal. A closed side takes no toggle event and no block
count from the other side, launches nothing new (``cmd_ready`` and
``exe_ready`` are low), re-bases its last-seen toggles to the synchronized
values every cycle, and holds its own block counts and ring positions at 0.
After any reset both rings therefore start empty together, and the contexts
are aborted while ``card_in_reset`` is set so that bursts in flight drain.

When a reset asserts, the other side's flag takes at most three of its cycles
to close it, while a toggle or count changed by the reset needs at least five,
so the flag leads them by two cycles. A Gray count that jumps to 0 is never
seen half way. The reset does not change a toggle that the sender launched
just before it, and such a toggle can still arrive before the flag closes the
receiver. It is then taken with the word that it was launched with, because
the reset leaves held words alone. For example, a write whose only block is
refused and a card reset just after its phase end give error 4 (the phase end
was taken first) or error 9, never error 0.

The two sides reopen in a fixed order. The card side opens when its own flag
is up, it sees the core's flag up, and three more cycles have passed, so its
five-stage chains hold the core's current values when it re-bases for the last
time. The core side opens only when it sees the card side open. From the
release of its reset synchronizer the card side stays closed for at least
seven card cycles, and the core side reopens after it.

Resets
------

``core_rst_n`` and ``card_rst_n`` are asserted asynchronously and released
through ``cqe_reset_sync`` (two flops) in their own domains.

.. list-table::
   :header-rows: 1

   * - reset
     - core domain
     - card domain
   * - ``core_rst_n`` alone
     - every register, slot and context returns to its reset value,
       ``RECOVERY`` is set
     - the side closes within 3 card cycles, drops any command or data phase
       without a phase end and releases CMD and DAT, and stays closed until
       the crossing reopens. The card clock keeps running, so the card is
       never stopped inside a block, and ``phy_rst_n`` stays high.
   * - ``card_rst_n`` alone
     - in the first cycle of ``card_in_reset`` the contexts are aborted and
       every slot that is not FREE or DONE goes to DONE with error 9, unless
       its task ends in that cycle. A phase end or response launched just
       before the reset is taken with its own status, or not at all.
       ``RECOVERY`` and ``RECOVERY_ENTERED`` are set.
     - returns to idle, with ``phy_rst_n`` high
   * - both
     - as at power-up
     - as at power-up

No port accepts a transfer while the logic behind it is in reset. The register
port keeps ``reg_ack`` low and the AXI outputs are low while ``core_rst_n`` is
asserted, and the PHY drive enables are low while ``card_rst_n`` is asserted.
Note that ``card_in_reset`` and ``STATUS.CARD_IN_RESET`` are the core side's
closed flag, so they are set after either reset. From the later release the
card side opens after about 8 card cycles and the core side follows within 3
core cycles, about 25 core cycles in all. The queue therefore sees
``card_in_reset`` after a core reset too, and a direct command written in
that time waits for it.

Neither reset waits for the card to stop driving CMD or DAT. After a reset in
the middle of a response or a read block, the card can still drive the lines
for a while, and software waits before its first direct command (Monal-CQE
interface, section Rules for software).

Recovery
~~~~~~~~

A reset of either domain alone is treated as loss of the device's queue.
``card_rst_n`` does not reset the device, which may still owe blocks of a task
or hold queued tasks that the block has lost track of. After a core reset the
device may still hold tasks whose IDs the block will reuse. So both leave the
engine in the recovery state, in which only direct commands run and no task is
queued. Software restores the device queue with direct commands, as the
Monal-CQE interface gives in its section Resets, or with ``PHY_RESET`` and a
new initialization, and then writes ``CONTROL`` with ``QUEUE_EN`` set.

A data phase that fails with error 1, 3, 4 or 5 also leaves the engine in
recovery, but the queue keeps its other tasks. Software reads the card's
state with a direct CMD13, stops a data or receive state with CMD12, waits
out programming, discards the failed task's ID with a direct CMD48 and writes
``CONTROL`` with ``QUEUE_EN`` set, and the queue goes on with the tasks it
holds (Monal-CQE interface, section Rules for software). Until then nothing
that the queue starts can meet the card in the wrong state.

The AXI fabric port must be reset together with ``core_rst_n``. The DMA cannot
abandon bursts that are outstanding, and after a core reset alone
``axi_rready`` would be high while the fabric still returned old beats.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Most of what a reset must clear is covered by the opening order, not by the
reset's length. Late events that the other side launched before it closed, and
the counts it cleared on closing, reach a side that is still closed and are
re-based or held at 0. The one race is a short core reset. The core reopens
four core cycles after its reset synchronizer lets go if it then sees the card
side open, so by then the card side must have closed. Otherwise the core
reopens on a stale indication while the card side is still closing, and the
card's count jump to 0 reaches an open core.

We count the worst case with one cycle lost to metastability in every
synchronizer. The card side sees the core's flag fall within three card cycles
and drops its open indication one cycle later, 4 *T*\ :sub:`card` after the
assertion. The core's reset synchronizer lets go at least one core cycle after
the release, and the indication must be low two core cycles after that, so it
cannot be captured on its way down.

.. list-table::
   :header-rows: 1

   * - reset
     - bound
     - minimum
   * - ``core_rst_n``
     - 4 *T*\ :sub:`card` - 3 *T*\ :sub:`core`
     - 57.5 ns (7.7 core, 2.9 card cycles)
   * - ``card_rst_n``
     - none from the crossing, since its own reset clears the card side's
       open indication
     - the flops' reset pulse width
   * - both together
     - none, since neither side is open when the other reopens
     - the flops' reset pulse width

The figure of 80 ns, which is 4 ``card_clk`` cycles and, rounded up, 11
``core_clk`` cycles, covers every case with 22.5 ns to spare on a core reset.
Both clocks must run while a reset is asserted. The bound rests on the
structure of ``cqe_cdc`` described above, and it must be derived again if that
structure changes.

Card clock and identification
-----------------------------

``cqe_dat`` drives ``phy_clk_en``, and the card receives a clock in each
``card_clk`` cycle in which it is 1. Normally it is 1 except while a read has
no free block buffer, and it is then held low at a block boundary so the card
does not stop inside a block. The stop is decided two samples before a
block's end bit reaches the engine and takes effect on the clock after the
end bit. This is safe because the card waits two clocks before its next
block. The first block of a read always finds the ring empty.

With ``IDENT_MODE`` set, ``phy_clk_en`` is 1 in one cycle of every 128, which
gives the card 390.6 kHz for identification. The division applies only while
no data phase runs, so a write block always gets a clock every cycle and its
bank reads keep a fixed schedule. Only ``cqe_dat`` sees ``IDENT_MODE``, and it
keeps ``dat_idle`` low in that mode, so executes and CMD48 wait until the mode
is cleared. ``cqe_cmd`` shifts out on ``clock_tick`` and samples on
``sample_tick``, two cycles later, which matches the PHY's one-cycle return
and the input flop. Its Ncr, response and busy timeouts count only those
cycles. So the CMD line stays correct whether the clock is stopped for a full
buffer or slowed for identification, and a stopped clock cannot look like a
timeout. Card initialization uses direct commands with no response (CMD0) and
R3 (CMD1), as listed in the Monal-CQE interface, section Direct commands.

Scan and test
-------------

Full scan uses eight chains, each in one clock domain. Every flop is replaced
by its scan twin before the power grid is built, and the chains are stitched
after placement by location. The design has 4,391 core flops and 975 card
flops. The split between the domains is the one whose longest chain is
shortest, six core chains of 731 or 732 flops and two card chains of 487 and
488, and shift takes 732 cycles. Within a domain the flops are cut into
vertical stripes of equal count, one chain a stripe. A chain climbs the west
half of its stripe in rows that alternate direction and comes down the east
half, so it starts and ends at the south edge, near the test pins.

No chain ends on the first stage of a synchronizer. The first stage must drive
only its second stage, so the chain passes through the two in order and adds
no load where a metastable value has to settle. In test mode (``test_mode`` =
1) the reset synchronizers are bypassed, so the reset pins control the flops
directly. ``scan_en`` opens all clock gates. In shift mode both clock ports
carry the 25 MHz shift clock.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - 7.5 ns and 20 ns
   * - ``shift``
     - 1
     - 1
     - 40 ns on both

Floorplan
---------

Core size
~~~~~~~~~

The core is a rectangle of width to height 1 to 1.2 at 52% utilization,
counting cells and macros over the core area. The macro sizes come from the
kit's LEFs.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (mm\ :sup:`2`)
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 8
     - 0.770
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 2
     - 0.186
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 2
     - 0.101

With 1.057 mm\ :sup:`2` of macros and an estimated 0.54 mm\ :sup:`2` of cells,
the core is 1.597 / 0.52 = 3.07 mm\ :sup:`2`, which is 1600 x 1920 um. The
cell area is an estimate and the outline is set again from the synthesis.
The first synthesis, with four contexts, gave 0.447 mm\ :sup:`2` of cells
and a core of 1552.80 x 1863.54 um. With three contexts (see Sizing) the
cells take 0.413 mm\ :sup:`2`, and a core at 52% would be 1535.52 um wide,
10 um narrower than the bank band. The floorplan then widens the core to the
smallest 1:1.2 rectangle that holds the band, 1546.08 x 1855.98 um, which
starts at 51.4% (run 03 of the run records). Cells then fill about 30% of
the area that is left for them, which leaves room for hold buffers and the
revision B changes.

Macro placement
~~~~~~~~~~~~~~~

Macros are placed in R0 or MX only, so their Metal4 supply stripes stay
vertical under the horizontal Metal5 straps. All signal pins of these macros
lie on one long edge (the south edge in R0), and each pin edge faces logic.
Halos are 10 um on pin edges and 40 um on the others. Where two pin edges face
each other the channel is 90 um wide, which leaves 70 um, 18 rows of 3.78 um,
for capture flops, muxes, hold buffers, tie cells and macro clock buffers.

The eight banks form the north band, two columns of four, flush with the north
and west core edges. In each column, rows 1 and 2 face each other across one
channel and rows 3 and 4 across another (R0 above, MX below). Rows 2 and 3
stand back to back 20 um apart under a hard placement blockage. Banks 2\ *k*
and 2\ *k* + 1 share one port B capture register behind a 2:1 mux, so each
such pair faces the other across one channel. Bank *b* stands in column
*b*\ [2] and channel *b*\ [1], so a channel holds banks of both columns.

.. list-table::
   :header-rows: 1

   * - band
     - derivation
     - size
   * - height
     - 4 x 136.97 + 2 x 90 + 20
     - 748 um
   * - width
     - 2 x 702.83 + 60 (gap) + 80 (corridor)
     - 1,546 um

The gap of at least 60 um between the columns carries port A traffic south to
the DMA. The corridor of at least 80 um east of the band carries port B
traffic to the card logic, and it reaches the north edge, where revision B
puts the PHY pins, because Metal1 to Metal4 cannot cross the banks. A 1600 um
core leaves the corridor 134 um wide. If the first synthesis gives a core
narrower than the band, the floorplan is planned again before placement.

Card-domain logic sits east under the band next to the PHY pins. The queue,
register file and descriptor RAM sit west next to the register port. The DMA,
AXI master, progress RAM and scatter-gather RAMs sit south next to the AXI
pins. The four 1P macros are stacked against the west edge as two facing
pairs, 218.7 um (64x64 pair) and 327.6 um (256x64 pair) tall with 90 um
channels, back to back 20 um apart, 566 um in all, and clear of the corner
where the clocks enter.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - south
     - AXI4 master
     - 176
   * - west
     - register port and ``irq``
     - 78
   * - west, south end
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 18
   * - southwest corner
     - clocks and resets
     - 4
   * - east (revision B north, above the corridor)
     - PHY bus
     - 38

Every data port goes straight to or from a flop placed at its edge, except
``axi_awready``, ``axi_wready`` and ``axi_arready``, which drive their
channel's output flop enables directly. A ready that is high for one cycle
must advance its channel in that cycle, and registering it would write a beat
twice or lose it. The AR and AW registers reload only while their VALID is
low, so ``axi_awready`` and ``axi_arready`` drive nothing but their VALID
flop, at the cost of at most one address every two cycles on each channel.
``axi_wready`` drives the ``axi_w*`` register, the W skid buffer's pointers
and entry clock-gate enables, and the hold of the last bank read stage in
``cqe_bank_core``, two gates deep. The four skid entries and that held stage
give six credits, enough for one word a cycle.

Channels and passages
~~~~~~~~~~~~~~~~~~~~~

The macros block Metal1 to Metal4 and Metal5 runs east to west, so nothing
can be routed north or south across a macro row. Across the bank band the
only passages are Metal2 and Metal4 in the 60 um gap between the columns, the
east corridor and the west margin of the die. A bank row's channel runs
through both columns, joined across the gap, and Metal3 and Metal5 carry nets
east and west along it. Each channel is arranged so that few nets leave it:

- Port A (core domain) leaves through the gap. The four banks of a channel,
  two of each column, are read through one 4:1 word mux of ``sg13g2_mux4_1``
  cells that stands in the gap at the channel's height, so 32 read bits leave
  each channel, with the shared address, write data, write and enables coming
  in.
- Port B (card domain) leaves through the corridor. The two pair capture
  flops of a channel meet in a 2:1 word mux of ``sg13g2_mux2_1`` cells in the
  corridor at the channel's height, so again 32 read bits leave each channel.
  The west column's port B nets run east along the channel to the corridor.

Each bank channel then sends 46 nets through the gap and 47 through the
corridor (run 10), plus clock taps and scan nets. With global route
adjustments of 0.25 on Metal2 and 0.1 on Metal4 the passages route without
overflow. The corridor must keep room for the 38 PHY nets of revision B. The word muxes are kept as blocks of
their own through synthesis (``cqe_word_mux``), so their cells carry the
instance's name and the flow places them at their mouths before global
placement.

The channels between facing macros hold only what must stand next to the
pins: the capture flops, the tie cells of the macros' unused inputs, hold
buffers and the mouth buffers below. Soft placement blockages keep other logic
out, and the ties of macro pins stay where the tie repair puts them, in front
of their pins.

A net whose pins line up across a macro row, such as one write-data bit of
the four banks of a channel, would otherwise get a global route straight over
the macros, which the detailed router cannot follow. So every net that enters
or leaves a channel gets a buffer at the channel's mouth for its domain: the
gap for port A and other core-domain nets of a bank row, the corridor for
port B and other card-domain nets, and the open area east of the RAM stack
for its channels. A net's domain is that of its pins inside the channel (a
bank's port A or B pin, or the clock of a register). The part of the net
inside the channel then stays there, and the rest starts in the passage. The
buffers go in after global placement, where an incremental placement pass
moves the logic that talks to a channel toward its mouth, and again after
stitching for the chains and the scan enable tree.

Clock trees
-----------

Both clocks enter at the southwest corner, and the far sinks (port B pins of
the east column and the card logic) are about 3.3 mm away. Each clock gets a
buffered trunk on Metal4 and Metal5 with double width and double spacing, from
its pin to tap points at its sink clusters, and the tree is built below the
taps.

The trunk has four levels of ``sg13g2_buf_16``: a root buffer next to the pin,
a hub at the weighted centre of the domain's clusters, branch buffers (at most
eight on the hub, each serving the nearest clusters) and the taps. The sinks
of a domain (register clock pins, SRAM clock pins and clock gate inputs) in a
bank channel form a cluster of their own, tapped in the passage at the
channel's mouth, so that no tree below a tap crosses a bank row. The other
sinks are cut into clusters of equal count by repeated halving at the median
of the longer side, for 14 taps on ``core_clk`` and 8 on ``card_clk`` in all.
Equal clusters give trees of equal depth below the taps. A cluster that wraps
round a macro block is split by the side of the block that its sinks stand
on, so that its tree does not straddle the block. The southwest RAMs, for
example, can leave a cluster in the shape of an L, with sinks north and east
of them. The tree builder puts the inner buffers of such a tree on the
macros, legalization moves them into the block's channels, and every wire
from there detours round the macro rows. A cluster is split when its box
covers a tenth of a block or more, and each side with at least 64 sinks gets
a tap of its own. A tree buffer below an open cluster's tap that still stands
inside a block moves to the nearest point outside it. Branch buffers share
clusters only while their taps stay within the fanout limit. A spine or branch
longer than 1 mm gets a repeater. Each cluster has two taps on its branch
buffer: one for its registers and SRAMs, and one for its clock gates. A gated
branch then starts one tree earlier than the registers beside it and ends
near their latency, since the gate and the tree behind it come on top.

The tree builder works only below the taps, on the taps' nets and on every
clock gate's output, with ``sg13g2_buf_8`` and ``sg13g2_buf_16``, clusters of
at most eight sinks (the kit's fanout limit) and 100 um across. It balances
each net on its own, so a balancing pass follows. It measures the mean
latency at the slow corner of each group (the registers of a tap, the
registers behind a clock gate, and each SRAM clock pin) and puts
``sg13g2_buf_4`` buffers in front of the early groups, at a tap's output, a
gate's clock pin or an SRAM clock pin, until each group is within 0.1 ns of
the latest. SRAM clock pins are aimed 0.15 ns ahead of the latest group, for
the hold of their address and data inputs.

The estimates that this balancing reads are not good enough for the SRAM clock
pins. They read the trunk's wide wires about 0.1 ns a stage slow, and the
trees below the taps fast, and an SRAM clock pin hangs right below its tap
with little tree of its own. On run 13's routed layout the SRAM clock pins
came out 0.51 to 0.81 ns ahead of the latest register, against 0.15 ns aimed.
So each ECO round reads the lead on the extraction, and a pin more than 0.3 ns
ahead gets ``sg13g2_buf_4`` buffers in front of it (0.12 to 0.13 ns each at
the slow corner) to bring it to 0.2 ns. Each round also reads each clock's
spread on the extraction, as the project's clock tree check does, and a
register more than 0.55 ns ahead of its clock's latest register gets such
buffers in front of its clock pin, as many as bring it within 0.55 ns and as
the paths that it launches and its hold allow. The spread is one of each
round's figures and counts in the choice of the ECO's result.

A gated branch can also come out of the route far behind the rest of its
clock, since the balancing read it on estimates. In run 23 the 41 registers
behind ``u_queue.u_command_gate`` came at 2.65 to 2.69 ns at the slow corner,
against 1.95 to 2.25 ns for most ``core_clk`` registers: that gate and two
others hung on one leaf of their gate tap's tree, which reached them over up
to 400 um of wire. Lifting the other registers to such a group takes thousands
of buffers and did not bring the spread under 0.6 ns. So before the lifts,
each round takes every clock gate whose registers all arrive more than 0.3 ns
after the median register of its clock, latest first and at most eight, and
moves the gate's clock pin from its leaf buffer's output to that buffer's
input net, which takes one buffer and its wire out of the branch. A gate
moves only where the net keeps within the fanout limit and its enable and the
inputs of its registers keep at least -0.05 ns of setup slack once the gain
is taken off; the round's setup repair closes the rest. The lifts and trims
of that round then count the moved registers at their arrival less the gain.

Before the clock gates move to their registers, a gate whose registers stand
in groups far apart is copied. Its loads are cut at the widest gap along the
longer side of their box, and while that gap is over 250 um with at least
four loads on each side, the side away from the gate gets a copy of the gate,
with the same clock, enable and test enable inputs; each part is cut again
the same way. In run 19, ``u_dma.u_sg_fetch.u_low_gate`` drove 24 registers
and, 400 um away, nine ``fetch_entry`` registers, which once routed were the
latest ``core_clk`` sinks (2.544 ns at the slow corner, 0.08 ns after any
other register) and set a spread of 0.699 ns. At the placement of runs 19
and 20 the rule copies three gates: that one, ``u_dat.u_word_gate`` and
``u_regs.u_direct_argument``'s gate. After those cuts, each gate's loads are
joined into groups in which every load has another within 200 um, and every
group but the largest gets a copy of the gate at its centre. The cut alone
left stray registers on long leaf nets: a slot's direction register 500 to
700 um from its 16 block count registers in run 21 (172.78 ps of clock slew
at the typical corner, against 150 ps), and in run 22's first route five
``fetch_entry`` registers 250 to 650 um apart on one leaf (0.46 ns at the
slow corner). At run 22's placement the two rules make 47 copies. Sign-off's
equivalence check proves clock gates as enables, copies included.

Before the taps are placed, a register with fewer than eight of its cluster's
sinks within 200 um moves to the cluster's centre, so that no leaf net of the
tree crosses the die. The reset synchronizers are such registers: they stand
by their reset pins in the southwest corner, far from the card domain. The
port B capture registers have a clock gate per bank pair, which stands in
the pair's channel, as each port A capture register has one per bank.

Parasitic estimates before routing use per-layer wire resistance and
capacitance fitted by least squares to an extracted layout
(``flow/rc_fit.py``, written to ``flow/layer_rc.tcl``), since the platform's
correlation gave Metal5 half its extracted capacitance and every layer about
five times its resistance.

.. list-table::
   :header-rows: 1

   * - item
     - slow corner
   * - trunk, pin to taps
     - 1.6 ns (estimate)
   * - tree below the taps
     - 1.2 ns (estimate)
   * - margin
     - 0.2 ns
   * - insertion delay limit
     - 3.0 ns
   * - skew limit in each domain
     - 0.6 ns

The insertion limit matches the SoC fabric, and most of it is spent on
distance. Macro clock pins may be up to 0.3 ns early, within the skew limit.
Port budgets are referred to the mean arrival at the block's flops, so a port
flop can lose up to half the skew, 0.3 ns. The far port flops (PHY on the
east, AXI at the southeast) are checked for it.

Power grid
----------

The grid has Metal1 rails along the rows, horizontal Metal5 straps over the
macros, vertical TopMetal1 straps over the whole core and a ring on Metal5 and
TopMetal1. Supply pins are on TopMetal1. Nothing is drawn on TopMetal2, which
belongs to the chip. Signals route on Metal1 to Metal5.

Each macro has VDD stripes only over the periphery strip at its pin edge (39
um tall on the 1P macros, 47 um on the banks) and VDDARRAY stripes over the
rest, both on Metal4. Metal5 straps over the macros therefore come in VDD and
VSS pairs at a 30 um pitch, so at least one VDD strap crosses the periphery
strip of every macro and others cross its array. VDDARRAY is tied to VDD.
TopMetal1 pairs about 100 um apart drop via stacks onto the Metal1 rails and
the Metal5 straps.

Static IR drop must stay within 2% of the supply on each rail, 24 mV at 1.2 V.
Since the chip's own grid drops further before our pins and the drops add, the
2% is the block's share, measured from its supply pins.

The chip feeds the block from its TopMetal2 mesh, which runs east to west over
the block with one VDD and one VSS strap every 150 um, VSS half a pitch above
VDD. Each chip strap meets every TopMetal1 strap and ring side of its own net
in a via array, and those crossings are the only points where current enters.
The sign-off drop analysis takes them as its sources: 264 points on each rail
(22 TopMetal1 straps and ring sides, 12 chip straps), written into
``signoff/monal_cqe.power.toml`` by ``make power-sources`` from the power
grid. A source on every point of every TopMetal1 strap would hide the drop
along the straps between the chip's straps, which is most of the block's own
drop.

.. list-table::
   :header-rows: 1

   * - path
     - drop (estimate)
   * - TopMetal1 strap (5 um, 1,920 um, 0.021 ohm/sq, fed at both ends,
       3 mA)
     - 3 mV
   * - via stacks from TopMetal1 to Metal1
     - 0.5 mV
   * - Metal1 rail between straps (0.44 um, 0.135 ohm/sq)
     - 0.2 mV
   * - total against 24 mV
     - about 4 mV

These figures rest on a supply current below 50 mA, estimated from the kit's
typical flop clock energy and the planned flop count. The workload run gives
the activity for the real figure. The strap pitch is therefore set by the
macro stripes and the via stacks, not by IR drop.

Port budgets
------------

External delays are referred to the mean clock arrival at the block's flops,
so the insertion delay does not eat them. The time left is the period less the
external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - in / out (ns)
     - left in / out (ns)
   * - AXI4 master
     - 7.5
     - 3.0 / 3.4
     - 4.28 / 3.88
   * - AXI4 master, revision B
     - 7.5
     - 3.75 / 4.1
     - 3.53 / 3.18
   * - register port and ``irq``
     - 7.5
     - 2.7 / 2.7
     - 4.58 / 4.58
   * - PHY bus
     - 20
     - 8 / 8
     - 11.4 / 11.4

A registered input needs only its wire, and a registered output its
clock-to-output delay and the wire to its pin. The AXI ready inputs carry
about 1 ns of enable logic, which leaves about 3 ns at revision A and 2.4 ns
at revision B after setup.

Closure after routing
---------------------

Every stage times the cells with the flow platform's Liberty (revision 0.1.3),
which sign-off reads. The kit's own copy (revision 0.1.4) read run 13's layout
0.147 ns worse at the slow corner on the same extraction, and that was the
whole gap between the flow's final report and sign-off.

The routed block then goes through ECO rounds. Each round extracts its input,
reads setup, hold, slew, load and fanout against the sign-off limits and the
SRAM clock leads (section Clock trees), and stops when nothing needs repair or
when the round before gained nothing. Otherwise it trims the SRAM clock pins,
repairs slew, setup and hold, legalizes the new and resized cells with every
other cell locked, and routes the whole block again from the kept global route,
at most three rounds. New nets have no wire estimate in such a round, so its
buffers are ``sg13g2_buf_4`` or larger. Run 13's one round used
``sg13g2_buf_1`` wire buffers on nets of about 400 um, which gave the
descriptor RAM's address and write enable pins 0.94 ns of slew against their
0.595 ns limit.

The full detailed route costs 25 to 35 minutes a round. An incremental route
that keeps the unchanged wires broke clock trunk nets in a trial on run 11
(eight trunk nets open, one with the trunk rule held off while it routed),
since the router also rips up neighbouring wires, clock trunks included. Holding
them would take a separate session from the DEF in which the held nets become
special nets and the changed nets' wiring is spliced back, which we have not
tried.

Throughput
----------

The testbench's card model fixes the card's timing so that the throughput goal
means one thing.

.. list-table::
   :header-rows: 1

   * - testbench model
     - value
   * - response start (Ncr)
     - 2 clocks after the command's end bit
   * - first read block (Nac)
     - 8 clocks after the end bit of CMD46
   * - later read blocks
     - 2 clocks after the previous end bit
   * - CRC status token
     - 2 clocks after a write block's end bit, 5 clocks long
   * - busy after each write block
     - 16 clocks
   * - task ready in the queue status
     - 32 clocks after its CMD45 response
   * - AXI memory read latency
     - 16 core cycles after the address

The sustained workload moves at least 64 tasks of 4 KB, half reads and half
writes, and prints ``FIGURE dat_mbps``, the payload bytes over the simulated
time from the first to the last data phase, in MB/s. The goal is at least 80
MB/s.

A block is 274 clocks (start, 256 data, 16 CRC, end). With a deep queue the
next task is ready when a phase ends, and the time per 4 KB task (eight
blocks) is:

.. list-table::
   :header-rows: 1

   * - part
     - read (clocks)
     - write (clocks)
   * - phase end to execute on the CMD line (estimate)
     - 10
     - 10
   * - CMD46, Nac / CMD47, Ncr, R1, start gap
     - 48 + 8
     - 48 + 2 + 48 + 5
   * - 8 blocks of 274
     - 2,192
     - 2,192
   * - gaps between blocks (read 2, write 6 after busy)
     - 14
     - 42
   * - token gap, token and busy, 23 per block
     -
     - 184
   * - total
     - 2,272 (90.1 MB/s)
     - 2,531 (80.9 MB/s)

Gaps count clocks without a bit, as in the Monal-CQE interface, section PHY
bus and card timing. The write start gap and the gap after busy are set by
the data engine, 5 and 6 clocks with the block already in the ring. An
even mix gives 8,192 bytes in 96.1 us, about 85 MB/s (estimate). Block
framing and the gaps between blocks take about 7% of the time, and the
commands, token and busy about 8%. The 80 MB/s goal keeps the rest for waits
that the table leaves out. The main one is the CMD line. An execute must wait
for a command already on it (106 clocks with its response and gap), and for
both halves of a started CMD44/45 pair. Polls run only while a QUEUED or
STAGED slot has not been reported ready, so in steady state about one pair
and one poll share each task's 2,400 clocks.

The workload run measured 84.93 MB/s (``bench_dat_mbps``, commit 1916527,
``signoff run --only lock,design,bench``), against the goal of 80 MB/s and
the estimate of about 85 MB/s above.

The DAT lines set the limit. The DMA moves one word per core cycle (533 MB/s)
and is not the bottleneck. What costs time is the block framing, the write
token and busy, and the idle lines between tasks, because only one execute is
outstanding and none may be sent during a data phase. For that reason the
6-cycle bound and the choice in every cycle from the held ready bits matter.
A task that waited for the next poll after a phase end would lose a poll
interval and a CMD13 exchange, over 100 card clocks a task, and bring the
workload to about 79 MB/s (estimate).

Sizing
------

``NUM_CONTEXTS`` in ``cqe_pkg`` (2 to 8, planned 4) is the size lever. Each
context adds its DMA state and ring bookkeeping, and the ring size follows
from it as shown in the memory map. Cells are counted at the first synthesis
with 4 contexts, and the parameter is then set within 2 to 8 to come nearest
31,000 cells as placed. Below 3 contexts nothing is staged, so on a slow
fabric a write's first block waits for its fetch and back-to-back tasks leave
the DAT lines idle. Any value chosen must still meet the 80 MB/s goal.

.. list-table::
   :header-rows: 1

   * - ``NUM_CONTEXTS``
     - cells at synthesis
     - cells placed
     - workload
   * - 4
     - 25,463
     - 33,485
     - 84.93 MB/s
   * - 3
     - 23,121
     - 30,364
     - 84.93 MB/s

Synthesis counts leave out ABC's buffers and include the 12 macros. Three
contexts come nearest 31,000 cells, so the design uses three, with rings of
five blocks and 15 of the 16 block buffers in use. The workload figure does
not change, because it is bound by the card side. All counts are from
the sizing study of run 02, on one RTL, and the workload figures from the
bench at commit b06f722. That RTL still had rings of four blocks at three
contexts. The rings of five blocks, with their position registers and the
read flush, take synthesis at three contexts from 23,121 to 23,387 cells and
placement from 30,364 to 30,722 cells (run 03), and the workload stays at
84.93 MB/s.

Revision B
----------

Revision B is an ECO script on revision A's routed database. It moves the 38
PHY pins to the north edge above the east corridor and tightens the AXI
budgets to 3.75 ns in and 4.1 ns out. The RTL is unchanged, and revision B is
proved equivalent to it.

.. list-table::
   :header-rows: 1

   * - item
     - revision B
   * - clock tree, macro placement, outline, other pins
     - frozen
   * - instances added or moved
     - at most 3% of revision A's cells (1,083 of run 13's 36,127)
   * - new flops
     - join existing clock leaves and scan chains
   * - sign-off
     - own configuration with the same limits, a frozen table and the new
       budgets

Revision A is built so that the ECO needs no timing repair. Every AXI port
path keeps at least 0.8 ns of setup slack at the slow corner, which covers the
0.75 ns tightening on inputs and 0.7 ns on outputs with a little left for the
ECO's own routing. The east corridor keeps free Metal2 to Metal4 tracks for
the 38 PHY nets. At 0.48 um pitch an 80 um corridor has about 160 vertical
tracks per layer, against roughly 80 port B nets (estimate) and the 38 PHY
nets. The PHY flops can stay where they are, since 8 ns of a 20 ns cycle
leaves ample time for the longer wire.

The ECO is a sequence of make stages in ``$(FLOW_DIR)/revb``, each with its
own script in ``flow/revb`` and its own database, and it reads revision A's
``final.odb`` and SPEF without rebuilding them.

.. list-table::
   :header-rows: 1

   * - stage
     - what it does
   * - ``revb-pins``
     - moves the PHY pins, adds repeaters and legalizes them alone
   * - ``revb-axi``
     - times the AXI port paths at the new budgets on revision A's
       extraction, and repairs them only if one has less than 0.05 ns
   * - ``revb-route``
     - routes every signal net again from the kept global route, then
       repairs antennas
   * - ``revb-final``
     - writes the database, DEF, netlist and SPEF per corner
   * - ``revb-gds``
     - streams the GDS as for revision A

The pins are spread evenly on Metal2 tracks between the east column's right
edge and the core's right edge, 2 um in from each, in revision A's order
continued round the northeast corner: the pin that was northernmost on the
east edge is easternmost on the north edge. On run 13's layout that puts
them 2.06 um apart from 1487.90 to 1564.22 um. Each PHY net gets an
``sg13g2_buf_4`` repeater for every 1000 um of its length, the clock trees'
repeater spacing. The kit's slew and the budgets would need none (the
longest net is 1,364 um with a slew of 0.44 ns at the slow corner), but the
rule keeps each segment near 1 mm or less, where the extracted slew stays
under 0.5 ns. While the repeaters are legalized every other cell is locked.
On run 13's layout the AXI stage finds no path to repair, since revision A's
repairs already aim at 3.8 and 4.2 ns.

We route the whole block again rather than hold the unchanged wires. Holding
them would take a scratch session from the DEF in which every held net is
made special, a route of the changed nets, and a splice of their wires back
into the database. The full route is what revision A's ECO stage already
does, and it gives the clock trunks their rule back. It costs as much as the
route stage: 74 minutes on 4 threads in revision B's trial 2, of which the
detailed route took 43 and the three antenna rounds 24. No cell moves, so the clock tree keeps its cells, places and
sinks, although its wires are routed again.

Open items
----------

These points of the RTL as it stands, and of the layouts of runs 20 to 22
of the run records, differ from the
requirements, the plan or the models, or leave a hazard to software. Each
needs a decision. A failed CMD44 or CMD45 response and a reset in the middle
of a response are settled as rules for software (Monal-CQE interface,
section Rules for software), with the bench runs of ``make software-rules``.
So is a direct command left waiting across a card reset alone, which
software avoids by asserting ``card_rst_n`` only while ``DIRECT_BUSY`` is
clear.

.. list-table::
   :header-rows: 1

   * - item
     - reason it is open
   * - Setup at the slow corner is met by 0.053 ns in run 20, by 0.033 ns
       in run 22 (``completion[29]`` to ``u_queue.eligible_any``) and by
       0.052 ns in run 24 (``u_queue.state[3]`` to
       ``u_queue.chosen_slot[0]``, sign-off's slack check); in run 20 the
       one-cycle oldest-ready choice, ``u_queue.chosen_slot`` from
       ``discard_request``, was met by 0.057 ns. In run 24 the route's
       extraction read -0.445 ns before the ECO's rounds closed it.
     - That path runs from ``borrow_stage`` through the 32-way request
       select, west to the age matrix and back east to ``chosen_slot``,
       about 1.2 mm of wire. The ECO closes it with useful-skew buffers at
       ``chosen_slot``, whose own launched paths then keep little room. Any
       change to the RTL or the placement ahead of the ECO can open it
       again. Shortening the path needs placement of the queue's logic, or a
       pipeline stage that the interface allows.
   * - Revision B's route stage can leave an antenna net, as it did on run
       13's layout (``net28090``, ratio 314 against 200). On runs 16 to 20
       and 22 its antenna rounds left none.
     - Every cell of revision A is locked while diodes go in, so a diode for
       a gate in a full channel lands in the nearest free sites, about
       100 um away on another branch of the net. A fix needs diodes or
       jumpers at the gate itself.
