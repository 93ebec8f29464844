Monal-CQE unit interfaces
=========================

The top level ``monal_cqe`` instantiates the register file, the queue, the
crossing, the command and data engines, the DMA and the twelve memories. This
document gives the handshakes between those units, so that each unit can be
written and tested on its own. Signal names are those of ``rtl/monal_cqe.sv``.
Every pulse lasts one cycle of its domain's clock. A valid/ready pair
transfers in a cycle where both are high, and valid holds its payload until
then.

Register file and queue
-----------------------

``cqe_regs`` decodes the register port and owns the descriptor and progress
RAM ports. A register write first registers its target, so the pulses to the
queue start from flops. They last one cycle, the cycle in which the write
takes effect: ``doorbell_set`` and ``completion_clear`` (one bit per slot),
``discard_request`` (with ``discard_slot`` and ``discard_whole``, from
registers of their own loaded with the pulse, since the queue's cancel of an
offered execute starts every DMA context in that cycle),
``recovery_clear`` (``CONTROL`` written with ``QUEUE_EN`` set) and
``direct_start`` (with ``direct_index`` and ``direct_response`` held in
registers). ``direct_argument`` is the ``DIRECT_ARGUMENT`` register itself,
which the queue reads when it loads the command. ``queue_enable``,
``poll_interval`` and ``card_address`` are register levels.

The queue answers a discard in the same cycle with ``discard_accepted`` or
``discard_refused``, and later pulses ``discard_done`` and, on a failed
CMD48, ``discard_failed`` together with it. ``discard_busy`` is high from an
accepted discard that needs a CMD48 until that CMD48 has ended.
``recovery_entered`` and ``direct_done`` are pulses, and ``direct_status``
and ``direct_data`` hold the last direct command's results. ``slot_busy``,
``completion`` and ``task_error`` are flop outputs with one bit per slot, and
``slot_status`` is the ``SLOT_STATUS`` word of the slot that ``status_slot``
selects, with no register in between.

The queue reads the descriptor RAM through ``desc_read_req`` and
``desc_read_addr``, held until ``desc_read_grant``. The grant is high in the
cycle the RAM is accessed, and ``desc_read_valid`` follows two cycles later
with ``desc_read_data``. The queue has priority over software. The DMA writes
a 64-bit progress word with ``progress_write_req``, ``progress_write_addr``
and ``progress_write_data``, held until ``progress_write_grant``.

Every RAM output is registered before use: the macro's ``DOUT`` arrives 5.2
to 5.4 ns after the clock at the slow corner, so it goes straight into a flop,
with at most a 2:1 mux in front.

Queue and crossing
------------------

The command channel carries CMD44, CMD45, CMD13, CMD48 and direct commands.
``cmd_valid`` with ``cmd_index``, ``cmd_argument`` and ``cmd_response``
transfers when ``cmd_ready`` is high. ``cmd_ready`` is then low until
``rsp_valid``, a pulse that carries ``rsp_argument`` (the 32-bit argument of
R1, R1b and R3), ``rsp_data`` (bits [127:8] of R2) and ``rsp_status`` (bit 0
CRC, 1 timeout, 2 index or transmission bit, 3 end bit, 4 busy timeout).
``cmd_ready`` is high again in the cycle of ``rsp_valid``. A command without
a response gets its ``rsp_valid`` after the end bit and the 8 clocks that
follow it, and an R1b command after its busy. The queue checks the R1 error
bits [31:19] of CMD44, CMD45 and CMD48 itself.

The queue loads a CMD48 only while its command sequencer is idle and
``recovery`` is clear. A whole-queue CMD48 also needs a data phase that has
just ended or no execute in the pipeline (no data phase, and no task
eligible, chosen or offered). From that cycle until the one after the
transfer no execute is formed, so the whole-queue CMD48 crosses at least 3
core cycles ahead of the next execute. Both channels pass the same
synchronizer stages, so the card side always sees it first. A single-task
CMD48 needs a data phase that has just ended, no data phase, or a held
execute (see below). A context of a discarded staged task that still drains
holds back neither kind.

``execute_hold`` is high while a single-task CMD48 is wanted, and the
crossing passes it to ``cqe_cmd`` through a two-flop synchronizer. It rises
only at a phase end or while no data phase runs, so an execute committed
without the hold is never held afterwards and goes first. An execute
committed while it is high is a held execute (``held_commit``), and the card
side keeps it until the hold falls. The hold falls when the last single-task
CMD48's response has been taken, and then stays low until the held execute's
phase has ended, so the synchronizer never misses a short low and the queue
never waits for a phase end that the card side is holding back. The hold
passes 2 card flops and the execute's toggle 5, and both are launched by the
same core edge at the latest, so an execute committed under the hold always
finds it at the card side.

The execute channel carries CMD46 and CMD47. ``exe_valid`` with
``exe_slot``, ``exe_read``, ``exe_context`` and ``exe_blocks`` transfers
when ``exe_ready`` is high, and this transfer is the queue's commit point.
``exe_valid`` is combinational, and it falls without a transfer when a
discard of that slot is accepted in the commit cycle. ``exe_ready`` is high
whenever the crossing is open and no execute is outstanding, and it rises
again in the cycle of ``phase_end``. ``phase_end`` is a pulse with
``phase_error`` (a task error code) when the data phase has ended on the
card: after the last block's end bit for a read, after the release of the
last block's busy for a write, at a data timeout, or at once if the CMD46/47
response failed. The queue enters recovery when it takes a ``phase_end``
with ``phase_error`` 1, 3, 4 or 5, and pulses ``recovery_entered``.

On the card side the command engine takes one command at a time, including
its R1b busy, and picks the next one when it is idle, in this order:

#. a CMD48 in the command channel, once the DAT bus is idle
#. an execute, once the DAT bus is idle, no CMD48 waits in the command
   channel, no CMD44/45 pair is open (CMD44 sent, CMD45 not yet) and
   ``execute_hold`` is low
#. any other command in the command channel

So an execute goes ahead of a CMD44/45 pair or CMD13 that has not started,
and a pair that has started is never split. A pair closes when its CMD45 is
taken, also after a failed CMD44 response, since the queue then still sends
CMD45.

``card_in_reset`` is the core side's closed flag of the crossing. It rises
within two core cycles of the assertion of either reset and falls once both
sides have reopened, so the queue and the DMA see it after a core reset too.
``cmd_busy`` and ``dat_busy`` are levels from the card side, each through a
two-flop synchronizer.

Queue and DMA
-------------

The queue starts a context with a pulse on ``context_start[c]`` and the
common ``context_slot``, ``context_read`` and ``context_blocks``, only where
``context_busy[c]`` is low. ``context_busy[c]`` then stays high until the
context's ``context_done[c]`` pulse, which carries ``context_error[c]``
(0, 6 for an AXI error response, or 7 for a short list), and it falls in the
cycle of that pulse. A read context is done when every block has been
written to memory and every write burst has been answered. A write context
is done when every block has been fetched and the card side has taken every
block. ``context_abort[c]`` stops a context: it issues no new burst, waits
for the bursts already issued and drops their data, flushes its ring, and
then pulses ``context_done[c]``. The queue aborts a context when its staged
task is discarded, when its data phase ends with an error, and in the first
cycle of ``card_in_reset``. It never sends an abort in the context's done
cycle. ``card_in_reset`` also stops every context directly.

A stopped context drops its own burst and fetch requests at the edge that
ends the abort cycle, and its ``stopped[c]`` flop is set at the same edge.
The scatter-gather fetch takes a list read into its own AR request
register, which the AXI master loads only while fewer than four reads are
open, so the read can still be held there when its context stops.
``stopped[c]`` hides that request from the master and drops it, and
``fetch_dropped[c]`` frees the context's fetch slot. The read leaves no
ID order entry, no open-read count and no window write. We use the flop and
not the abort itself because the abort is decoded late in its cycle and the
AR load has no time left for it. A burst or list read that the master takes
in the abort cycle is issued and drained like any other.

``list_open`` with ``list_slot`` and ``list_address`` comes when a slot's
CMD45 has been answered. The scatter-gather fetch parks the address in entry
0 of the slot's window as a ``LINK``, and the context reads it back when it
starts. The context then fetches one entry at a time, each a read of two
beats with ID 8, with at most one outstanding, and never past the task's
length. A window needs no closing, because the next ``list_open`` of the slot
parks a new address.

Block counts
------------

Each context owns a ring of ``RING_BLOCKS`` block buffers, global blocks
``c * RING_BLOCKS`` upwards, where ``RING_BLOCKS`` is 16 / ``NUM_CONTEXTS``
rounded down. Block *g* lies in bank *g*/2 at word addresses 128 (*g* mod 2)
to 128 (*g* mod 2) + 127. With three contexts the rings are blocks 0 to 4, 5
to 9 and 10 to 14, so contexts 0 and 1 share bank 2 and block 15 is unused.

``cqe_cdc`` holds two four-bit counts per context, each a Gray register in
its own domain with a two-flop synchronizer in the other. The core side
pulses ``core_block_done[c]`` when it has filled a block from memory (write)
or drained one to memory (read). The card side pulses
``card_block_done[c]`` when it has received a block from the card (read) or
taken a block out of the bank for the card (write). Each side sees its own
count and the other's synchronized count in binary. For a read the ring
holds ``card_count - core_count`` blocks, and for a write ``core_count -
card_count``, modulo 16 and never above ``RING_BLOCKS``.

Because ``RING_BLOCKS`` need not divide 16, the ring position cannot be
taken from the count bits. Beside each count ``cqe_cdc`` keeps a ring
position in the same domain, ``core_position[c]`` and ``card_position[c]``.
A position steps with its count, wraps from ``RING_BLOCKS`` - 1 to 0 and is
cleared with the count, and it never crosses to the other domain. Both sides
start at 0 after any reset and step once per block, and neither count ever
passes the other, so equal counts always name the same block. A unit loads
the position with the count when a task starts and then keeps its own copy,
``cqe_dma_context`` for its issue and receive sides and ``cqe_dat`` for the
data phase.

A stopped context is flushed until the two counts are equal again. A write
context has the card count behind. ``flush_request[c]`` makes the card side
step its count and position by one a card cycle until the count equals the
core count that it sees, so the Gray code never changes two bits at once.
``flush_done[c]`` is a level, high while ``flush_request[c]`` is high and the
core side sees the card count equal to its own. A read context has the card
count ahead by the blocks the ring still holds. It raises no
``flush_request`` and drops those blocks itself with one ``core_block_done[c]``
pulse each, waiting for every step to show in ``core_count`` before the next,
until the core count equals the card count. Stepping the card count round
the 16 values instead would leave the card position 16 mod ``RING_BLOCKS``
blocks ahead of the core's.

Card side
---------

``cqe_cmd`` takes the command channel (``card_cmd_valid``,
``card_cmd_accept`` when it starts sending) and the execute channel
(``card_exe_valid``, ``card_exe_accept``), and returns ``card_rsp_valid``
with the response fields. For CMD46 and CMD47 it pulses ``phase_start`` with
``phase_read``, ``phase_context`` and ``phase_blocks`` at the command's end
bit, and ``phase_command_done`` with ``phase_command_error`` when the
response has been checked. ``cqe_dat`` ends the phase with ``phase_end`` and
``phase_error``, which the crossing returns to the core. ``cqe_cmd`` keeps its
response fields unchanged from ``card_rsp_valid`` until its next response
starts, and ``cqe_dat`` keeps ``phase_error`` until the next phase end. The
card-domain reset clears neither, so the crossing takes both straight into
core flops when the toggle arrives, also when the reset follows the toggle.
``rsp_valid`` and ``phase_end`` follow one core cycle later. While the core
side is closed, ``cqe_dat`` drops a running phase without ``phase_end`` and
keeps ``phy_clk_en`` running.

``cqe_dat`` drives ``phy_clk_en``. ``clock_tick`` is the value of
``phy_clk_en`` in this cycle, and ``sample_tick`` is ``clock_tick`` two
cycles later: in a cycle with ``sample_tick`` high, the registered
``phy_cmd_i`` and ``phy_dat_i`` hold the card's response to the clock two
cycles earlier. The command engine advances only on ``clock_tick`` when it
drives and on ``sample_tick`` when it samples, and its timeouts count only
those cycles. ``dat0_level`` is the registered DAT0 input, for R1b busy,
which ``cqe_cmd`` follows itself. ``dat_idle`` is high when no data phase
runs and ``IDENT_MODE`` is clear. Only ``cqe_dat`` sees ``IDENT_MODE``, so a
low ``dat_idle`` is what holds executes and CMD48 in that mode.

The data engine uses port B of the banks: ``bank_enable`` is one-hot, and
read data is taken from ``bank_rdata`` one cycle after the access. Banks 2\ *k*
and 2\ *k* + 1 share one capture register behind a 2:1 mux. Bank words hold
the block little-endian, as the AXI side writes them, so byte 4\ *w* + *i*
of a block lies in bits [8\ *i* + 7:8\ *i*] of word *w*.
