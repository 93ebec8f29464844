Monal-CQE interface
===================

Monal-CQE has four interfaces: a register port and interrupt for software, an
AXI4 master into system memory, the PHY bus towards the eMMC pads, and the
clock, reset and scan pins. This document gives what is seen at each of them,
in enough detail to verify the block from its ports alone. The architecture
and the reasons behind it are in the Monal-CQE specification.

Ports
-----

Every output is driven from a flop, and every input except ``axi_awready``,
``axi_wready`` and ``axi_arready`` goes straight into a flop.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - system clock, 133.3 MHz (7.5 ns)
   * - ``card_clk``
     - in
     - 1
     -
     - card clock, 50 MHz (20 ns), asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - core
     - active low, asserted asynchronously, released through a synchronizer
   * - ``card_rst_n``
     - in
     - 1
     - card
     - active low, asserted asynchronously, released through a synchronizer
   * - ``reg_req``
     - in
     - 1
     - core
     - register request, four-phase handshake
   * - ``reg_we``
     - in
     - 1
     - core
     - 1 for a write
   * - ``reg_addr``
     - in
     - [11:2]
     - core
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - core
     - write data
   * - ``reg_ack``
     - out
     - 1
     - core
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - core
     - read data, valid while ``reg_ack`` is high
   * - ``irq``
     - out
     - 1
     - core
     - interrupt, level, active high
   * - ``axi_aw*``
     - out/in
     -
     - core
     - ``axi_awid[3:0]``, ``axi_awaddr[31:0]``, ``axi_awlen[7:0]``,
       ``axi_awvalid``, ``axi_awready`` (in)
   * - ``axi_w*``
     - out/in
     -
     - core
     - ``axi_wdata[31:0]``, ``axi_wlast``, ``axi_wvalid``, ``axi_wready`` (in)
   * - ``axi_b*``
     - in/out
     -
     - core
     - ``axi_bid[3:0]``, ``axi_bresp[1:0]``, ``axi_bvalid`` (in),
       ``axi_bready`` (out)
   * - ``axi_ar*``
     - out/in
     -
     - core
     - ``axi_arid[3:0]``, ``axi_araddr[31:0]``, ``axi_arlen[7:0]``,
       ``axi_arvalid``, ``axi_arready`` (in)
   * - ``axi_r*``
     - in/out
     -
     - core
     - ``axi_rid[3:0]``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``,
       ``axi_rlast``, ``axi_rvalid`` (in), ``axi_rready`` (out)
   * - ``phy_cmd_o``, ``phy_cmd_oe``
     - out
     - 1, 1
     - card
     - CMD line value and drive enable
   * - ``phy_cmd_i``
     - in
     - 1
     - card
     - CMD line as returned by the PHY
   * - ``phy_dat_o``, ``phy_dat_oe``
     - out
     - 16, 1
     - card
     - DAT7..0 on the rising edge in [7:0], on the falling edge in [15:8];
       one drive enable for all eight lines
   * - ``phy_dat_i``
     - in
     - 16
     - card
     - DAT7..0 as returned by the PHY, same bit order
   * - ``phy_clk_en``
     - out
     - 1
     - card
     - 1 when the card receives this cycle's clock
   * - ``phy_rst_n``
     - out
     - 1
     - card
     - eMMC hardware reset, active low, low while ``PHY_RESET`` is set,
       except while ``card_rst_n`` is asserted and for about 5 card cycles
       after (neither reset of the block drives it low)
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional mode; 1 bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; also opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - eight scan chains (``scan_out`` is tied low until scan insertion)

The AXI4 signals that the block leaves out take their AMBA defaults: every
burst is INCR, every beat is 4 bytes and every write strobe is set. Lock, cache,
protection, QoS and region are left to the interconnect.

Register port
-------------

The register port is a four-phase handshake. Software raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` held, the block raises ``reg_ack``
when the access is done, software lowers ``reg_req``, and the block lowers
``reg_ack``. A written value reads back from the edge at which ``reg_ack``
rises, and ``irq`` follows one cycle later. For a read, ``reg_rdata`` is valid
while ``reg_ack`` is high and is zero otherwise.
A new request is taken only after ``reg_ack`` has fallen. Accesses to an
unused address complete normally: reads return zero and writes are dropped.

Register writes pass a registered target stage, so they are acknowledged one
cycle later than reads. With ``reg_req`` driven from a ``core_clk`` flop,
``reg_ack`` rises this many cycles after ``reg_req``:

.. list-table::
   :header-rows: 1

   * - access
     - cycles
   * - read at 0x000 to 0x1FC or at an unused address
     - 2
   * - write at 0x000 to 0x1FC
     - 3
   * - descriptor write, or a write to the progress RAM or an unused address
       above 0x5FC
     - 2, more while the queue reads the descriptor RAM
   * - descriptor or progress read
     - 4, more while the queue or the DMA uses that RAM

While ``core_rst_n`` is low, ``reg_ack`` is low and no request is taken. A
request that is raised in the first cycle after the reset synchronizer
releases is served normally.

The interrupt ``irq`` is high while any bit of ``IRQ_STATUS`` and the same bit
of ``IRQ_ENABLE`` are both set. It comes from a flop, so it follows them one
cycle later.

Registers
---------

Addresses are byte offsets. RW1C bits are cleared by writing 1, RW1S bits are
set by writing 1, and writing 0 to either has no effect.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D51_0100
     - block identifier and revision
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x2
     - [0] ``QUEUE_EN``, [1] ``IDENT_MODE``, [2] ``PHY_RESET``
   * - 0x008
     - ``STATUS``
     - RO
     - 0x1
     - [0] ``RECOVERY``, [1] ``CARD_IN_RESET``, [2] ``CMD_BUSY``,
       [3] ``DAT_BUSY``, [4] ``DISCARD_BUSY``, [5] ``DIRECT_BUSY``.
       ``CMD_BUSY`` is set while the command engine runs a command, its
       response, R1b busy or the 8-clock gap after them, and ``DAT_BUSY``
       while the data engine runs a data phase (both synchronized from the
       card side). ``DISCARD_BUSY`` is set from an accepted discard that
       needs a CMD48 until that CMD48 ends.
   * - 0x00C
     - ``IRQ_STATUS``
     - RO, RW1C
     - 0x8
     - [0] ``TASK_DONE`` (RO, any ``COMPLETION`` bit set),
       [1] ``DIRECT_DONE``, [2] ``DISCARD_DONE``, [3] ``RECOVERY_ENTERED``.
       ``DISCARD_DONE`` is set with ``DISCARD_STATUS.DONE``.
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x014
     - ``DOORBELL``
     - RW1S
     - 0
     - bit *s* queues slot *s*; reads 1 for every slot that is not FREE
   * - 0x018
     - ``COMPLETION``
     - RW1C
     - 0
     - bit *s* is set when slot *s* reaches DONE; clearing it frees the slot
   * - 0x01C
     - ``TASK_ERROR``
     - RO
     - 0
     - bit *s* is set when slot *s* ended with an error, and cleared when
       the slot is freed
   * - 0x020
     - ``DISCARD``
     - WO
     -
     - [4:0] ``TASK``, [8] ``WHOLE_QUEUE``; a write requests a discard
   * - 0x024
     - ``DISCARD_STATUS``
     - RO, RW1C
     - 0
     - [0] ``ACCEPTED``, [1] ``REFUSED``, [2] ``DONE``, [3] ``FAILED``
   * - 0x028
     - ``POLL_INTERVAL``
     - RW
     - 0x100
     - [15:0] core cycles from one CMD13 response to the next CMD13,
       loaded at each CMD13 response, so a write applies from the next one
   * - 0x02C
     - ``CARD_ADDRESS``
     - RW
     - 0x1
     - [15:0] relative card address, sent in CMD13 [31:16]
   * - 0x030
     - ``READ_TIMEOUT``
     - RW
     - 0xFFFF
     - [23:0] received card clocks allowed before a read block's start bit
   * - 0x034
     - ``BUSY_TIMEOUT``
     - RW
     - 0xFFFF
     - [23:0] received card clocks allowed for busy on DAT0
   * - 0x040
     - ``DIRECT_COMMAND``
     - RW
     - 0
     - [5:0] ``INDEX``, [10:8] ``RESPONSE`` (0 none, 1 R1, 2 R1b, 3 R2,
       4 R3); a write starts the command
   * - 0x044
     - ``DIRECT_ARGUMENT``
     - RW
     - 0
     - command argument
   * - 0x048
     - ``DIRECT_STATUS``
     - RO
     - 0
     - [0] ``BUSY``, [1] ``CRC_ERROR``, [2] ``TIMEOUT``, [3] ``INDEX_ERROR``,
       [4] ``END_ERROR``, [5] ``BUSY_TIMEOUT``
   * - 0x050 to 0x05C
     - ``DIRECT_RESPONSE0`` to ``3``
     - RO
     - 0
     - response content (see Direct commands)
   * - 0x100 + 4\ *s*
     - ``SLOT_STATUS``\ [*s*]
     - RO
     - 0
     - [2:0] ``STATE``, [4] ``READY``, [5] ``DISCARD_PENDING``,
       [10:8] ``CONTEXT``, [11] ``CONTEXT_VALID``, [15:12] ``ERROR``
   * - 0x200 to 0x3FC
     - ``DESCRIPTOR``
     - RW
     -
     - task descriptor RAM, 16 bytes a slot. Every bit reads back as
       written, including bits that no field defines.
   * - 0x400 to 0x5FC
     - ``PROGRESS``
     - RO
     -
     - task progress RAM, 16 bytes a slot

``CARD_IN_RESET`` is set within two core cycles of the assertion of either
reset and stays set until the crossing has reopened, about 25 core cycles (8
``card_clk`` and 3 ``core_clk`` cycles) after the later release. So it also
reads 1 for a while after a core reset. ``RECOVERY`` is set by a core reset,
while ``CARD_IN_RESET`` is set, and when the queue registers the end of a data
phase with error 1, 3, 4 or 5. While it is set, no execute is committed and
no CMD13, CMD44/45 pair or CMD48 starts, although a pair or CMD13 that has
already started finishes. Direct commands run, a doorbell is ignored (the
slot stays FREE), and every other slot keeps its state, ``READY`` bit and
context. Software leaves recovery by writing ``CONTROL`` with ``QUEUE_EN`` set
once ``CARD_IN_RESET`` has cleared. A write with ``QUEUE_EN`` clear, or one
made while ``CARD_IN_RESET`` is set, leaves ``RECOVERY`` set.
``RECOVERY_ENTERED`` is set when ``CARD_IN_RESET`` rises or a failed data
phase sets ``RECOVERY``, and it is also set at reset.

``PHY_RESET`` drives ``phy_rst_n`` as given in its row of the port table.
``IDENT_MODE`` slows
the card clock for identification (see Card clock). It is set at reset, so a
card that has just powered up never sees a clock above 400 kHz.

Slot states
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``STATE``
     - name
     - meaning
   * - 0
     - FREE
     - the slot holds no task
   * - 1
     - PENDING
     - the doorbell was rung, CMD44/45 not yet answered
   * - 2
     - QUEUED
     - CMD44 and CMD45 were answered without error
   * - 3
     - READY
     - a CMD13 queue status reported the task ready
   * - 4
     - STAGED
     - write data is being fetched into a context ahead of the execute
   * - 5
     - EXECUTING
     - CMD46 or CMD47 was committed
   * - 6
     - DONE
     - the task ended; ``ERROR`` says how

A STAGED task gets ``READY`` when a later CMD13 reports it. ``READY`` stays
set from the report until the slot is rung again, so DONE and FREE slots can
show it. ``ERROR`` codes
are 0 none, 1 command (CRC, timeout, index, end bit or an error bit in the R1
status), 2 data CRC, 3 data timeout, 4 write CRC status, 5 busy timeout, 6 AXI
error response, 7 scatter-gather list too short or a zero length, 8 discarded,
9 reset. A task with any error has its ``TASK_ERROR`` bit set. When a task
meets more than one error, a data phase error (1 to 5) outranks the DMA's
error (6 or 7), and of the DMA's errors the first one is kept.

Task descriptor
~~~~~~~~~~~~~~~

Slot *s* has two 64-bit words in the descriptor RAM, at register offsets
0x200 + 16\ *s* (word 0 bits [31:0]), +4 (word 0 bits [63:32]), +8 (word 1
bits [31:0]) and +12 (word 1 bits [63:32]). Software writes them while the
slot is FREE.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - [15:0]
     - block count of 512 bytes, 1 to 65535 (0 ends the task with error 7,
       and no CMD44 is sent)
   * - 0
     - [16]
     - direction: 1 reads from the card (CMD46), 0 writes to it (CMD47)
   * - 0
     - [17]
     - reliable write, sent in CMD44 [31]
   * - 0
     - [63:32]
     - system address of the first scatter-gather entry, 8-byte aligned
   * - 1
     - [31:0]
     - card block address, sent as the CMD45 argument

The progress RAM has the same layout. Word 0 holds [15:0] the number of
blocks whose last burst the DMA has issued and [31:16] the index of the
scatter-gather entry in use, counted from 0 over every entry of the list,
``LINK`` entries included. Word 1 holds [15:0] the byte offset into that
entry. After a burst that ends an entry, the words name that entry, with an
offset equal to its length. A slot's progress words are undefined until a
context first writes them. After that, all other bits read 0. The context
writes both words when it issues the last burst of a block, not when the
burst completes, so software reads them for diagnosis only.

Scatter-gather list
~~~~~~~~~~~~~~~~~~~

Each entry is 64 bits, stored little-endian in memory (bits [31:0] at the
lower address).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - ``END``: the last entry of the list
   * - [1]
     - ``LINK``: the address points to the next entry; length is ignored
   * - [31:16]
     - length in bytes, a multiple of 4, 4 to 65532
   * - [63:32]
     - system address, 4-byte aligned (8-byte aligned for a ``LINK``)

The entries of a task cover its block count times 512 bytes. The last entry
may be longer, and the DMA takes only what the task needs. Entries beyond it
are not read. A list that ends first, or an entry of zero length that is not a
link, ends the task with error 7. For a read the rest of the card's data is
dropped, so memory receives exactly the listed words, and for a write the rest
of the blocks carry zeros. A list read that gets SLVERR or DECERR ends the
task with error 6, and the rest of the task runs as for a short list.

AXI4 master
-----------

The DMA reads memory for card writes and writes memory for card reads. Every
burst is INCR with 4-byte beats, 1 to 16 beats, and never crosses a 4 KB
boundary. Up to four read and four write bursts are outstanding, and IDs
([3:0]) carry the context number, or 8 for a scatter-gather list read.
Responses of one ID return in order, as AXI4 requires. A read is issued only
when its destination has room for every beat, so ``axi_rready`` and
``axi_bready`` are 1 whenever ``core_rst_n`` is released and the synchronizer
has let go. Write data never precedes its address by more than the W skid
buffer (four beats). ``axi_*valid`` stays high with its payload unchanged
until the matching ready is sampled high. ``axi_awvalid`` and
``axi_arvalid`` are low for at least one cycle after each accepted address,
so each address channel carries at most one address every two cycles.

A context reads its task's list once it is given the task, at the commit or
when a write is staged. Each entry is one read of two beats with ID 8, a
context has at most one list read outstanding, and list reads count among the
four outstanding reads.

A context that is stopped (by a card reset, a discard of its staged task or a
failed data phase) issues no further address on AR or AW, including a list read
that it had asked for and that was waiting for a free read. Only an address
loaded in the cycle of the stop can still appear, in the cycle after it.
Bursts already issued are waited for, and the data of those reads is
dropped.

A response of SLVERR or DECERR ends the task with error 6 at completion. It
never changes the card protocol: a write task still sends every block, and a
read task still receives them. All outputs are low while ``core_rst_n`` is
asserted, and the fabric port must be reset together with ``core_rst_n``.

PHY bus and card timing
-----------------------

The card logic runs on ``card_clk``. The PHY gates the card's clock with
``phy_clk_en``: in each ``card_clk`` cycle in which ``phy_clk_en`` is 1, the
card receives one clock. At that clock the card samples ``phy_cmd_o`` and
``phy_dat_o`` where their enables are set, and it updates the values that it
drives, which the PHY returns on ``phy_cmd_i`` and ``phy_dat_i`` from the next
``card_clk`` cycle on, held until the card's next clock. Times below are
counted in clocks that the card receives, and N clocks after an end bit means
N clocks without a bit between the end bit and the next start bit. Where the
card drives nothing, the PHY returns 1 (pull-ups).

Commands and responses use the CMD line at one bit a clock, most significant
bit first. A command is 48 bits: start bit 0, transmission bit 1, six-bit
index, 32-bit argument, CRC7 and end bit 1. The block checks these responses:

.. list-table::
   :header-rows: 1

   * - type
     - length
     - checked
   * - R1
     - 48
     - start 0, transmission 0, index equal to the command's, CRC7, end 1,
       no error bit in status [31:19]
   * - R1b
     - 48
     - as R1, then DAT0 busy (0) until released, within ``BUSY_TIMEOUT``,
       sampled once 2 clocks have passed after the end bit
   * - R2
     - 136
     - start 0, transmission 0, index 111111, CRC7 over bits [127:1], end 1
   * - R3
     - 48
     - start 0, transmission 0, index and CRC field all ones, end 1

A response must start at most 64 clocks after the command's end bit. The card
model of the testbench starts it 2 clocks after the end bit (Ncr). The next
command starts at least 8 clocks after the end bit of a response, of a
command without one, or of an R1b busy. A wrong transmission bit in a
response is reported as an index error.

Data blocks are 512 bytes in High Speed DDR on eight lines. A block takes 274
clocks: a start clock with all 16 bits 0, 256 clocks of data, 16 clocks of
CRC, and an end clock with all 16 bits 1. Byte *n* of the block goes out in
data clock *n*/2, on the rising edge ([7:0]) for even *n* and the falling
edge ([15:8]) for odd *n*, bit 7 of the byte on DAT7. Each of the 16 bit
streams (a line and an edge) has its own CRC16 (CCITT, x^16 + x^12 + x^5 +
1, seed 0), sent most significant bit first in the CRC clocks on the same
line and edge.

A read task's first block starts 8 clocks after the end bit of CMD46, and
each later block 2 clocks after the previous end bit. When no block buffer
will be free for the next block, the block holds ``phy_clk_en`` low from the
clock after a block's end bit until one is, so the card never stops inside a
block. The first block always has room. For a write, the first block starts 5
clocks after the end bit of the CMD47 response, or later if its data is not
yet in the ring, and each later block 6 clocks after the last clock of the
previous block's busy. The card answers 2 clocks after a block's end bit with
a CRC status token on DAT0 (start 0, three status bits, end 1, with 010 for
accepted and 101 for a CRC error), then holds DAT0 at 0 for busy. The block
samples busy once 2 clocks have passed after the token's end bit, so busy
must start at most 2 clocks after it. The wait for the token and the busy
share one ``BUSY_TIMEOUT`` count, and a token that never comes ends the task
with error 5. The card model keeps busy for 16 clocks. A read that sees a CRC
or end-bit error receives and drops the rest of the task's blocks and ends
the task with error 2. Memory then receives at most the blocks before the
failing one. A write whose token is not 010 sends no further block and ends
the task with error 4 after busy. A failed CMD46 or CMD47 response ends the
data phase at once with error 1, even though the card may still send or wait
for data, and the engine enters recovery (section Registers).

The CMD line advances only on clocks that the card receives, so a clock stop
or identification mode never corrupts a command or response, and the Ncr and
busy timeouts count received clocks.

Card clock
~~~~~~~~~~

In normal operation ``phy_clk_en`` is 1 except while a read waits for buffer
room. With ``IDENT_MODE`` set, it is 1 in one cycle of every 128 (390.6 kHz at
50 MHz), for card identification. ``IDENT_MODE`` is set at reset. The division
applies only while no data phase runs, so ``IDENT_MODE`` set during a data
phase slows the clock only once the phase has ended. No data phase and no
CMD48 starts while ``IDENT_MODE`` is set. An execute or CMD48 that the queue
has already issued waits until the mode is cleared, and a waiting CMD48 also
holds back every later command, so software sets ``IDENT_MODE`` only while no
task is queued.

Queue protocol
--------------

A doorbell on a FREE slot with ``QUEUE_EN`` set and ``RECOVERY`` clear moves
it to PENDING. Otherwise the doorbell is ignored, and a FREE slot stays FREE.
The engine sends CMD44 (argument [31] reliable write, [30] direction, 1 for a
read, [20:16] task ID equal to the slot, [15:0] block count) and then CMD45
(the card block address) for the oldest PENDING slot. While a QUEUED or STAGED
slot has not yet been reported ready, the engine sends CMD13 ([31:16]
``CARD_ADDRESS``, [15] 1 to ask for the queue status) ``POLL_INTERVAL`` core
cycles after the previous CMD13 response, and the response argument carries
one ready bit per task ID. A due CMD13 never goes twice in a row while a
PENDING slot waits for its pair, because after a CMD13 the waiting pair goes
first. With ``POLL_INTERVAL`` 0, CMD13s and pairs therefore alternate, and at
any interval the CMD44 of the oldest PENDING slot starts within one CMD13 and
any command that already holds the command channel (a direct command or a
CMD48). The engine then executes the oldest READY task with CMD46 (read) or
CMD47 (write), argument [20:16] task ID. Age is the order of the doorbells.
Slots rung in one write are older the lower their number. One execute is
outstanding at a time, from its commit until its data phase ends.

CMD44/45 and CMD13 can run during a data phase. An execute is never sent
during a data phase, and it goes ahead of a CMD44/45 pair that has not
started. A pair that has started is never split: after CMD44 the next command
on the CMD line is its CMD45, even when the CMD44 response failed. The slot
then ends with error 1 whatever the CMD45 response. The engine takes one
command at a time, including its R1b busy.

The poll-to-execute turnaround is at most 6 core cycles. It runs from the
clock edge that loads a CMD13 queue status word into its register in the core
domain to the edge that loads an execute word into its held register at the
core side of the crossing. The cycle that ends with this second edge is the
commit. For example, if the status word is held from cycle 0 and a task is
eligible in cycle 1, an execute is committed in one of cycles 1 to 5, and the
word is held from cycle 6 at the latest. Eligible means READY (or STAGED with
``READY``), not discard pending, and holding a context or with one free, with
no older task that is READY and not discard pending waiting for a context. A
younger staged write therefore waits for an older ready read that has no
context. A CMD13 response that fails its checks carries no status word.

The count starts later, or is dropped, only in these cases:

- No execute is committed while another is outstanding, from its commit until
  the end of its data phase is registered in the core domain. The count then
  runs from that edge.
- A QUEUED task is not eligible while no context is free, and no younger task
  is eligible while it waits. Its count runs from the edge at which a context
  is registered free.
- A discard accepted for an eligible task ends every count, and a new one runs
  from the edge that ends the cycle of the acceptance.
- A reset of the card domain ends every count, because the crossing accepts no
  execute while the card side is in reset and the reset ends every task.
- Entering recovery ends every count, and no count runs while ``RECOVERY`` is
  set. A task that is eligible when ``RECOVERY`` is registered clear has a
  count that runs from that edge.

A CMD48 that waits or runs does not hold the count. The execute word then
waits in its held register until the CMD48's busy has ended. The CMD46 or
CMD47 reaches the CMD line after the crossing and after any command already on
the line. The choice of the oldest eligible task is made again in every cycle
from the held ready bits, so a task reported ready during a data phase needs
no further CMD13.

A write task can be STAGED: its data is fetched into a context before its
execute, so its first block is ready when the CMD47 response ends. The engine
stages the oldest QUEUED write that the card has not yet reported ready and
that has no discard pending. It stages only while at least two contexts are
free and fewer than ``NUM_CONTEXTS`` - 2 (3 contexts in this design, so one) hold
staged tasks, so one context always stays free for the execute, and with two
contexts nothing is staged. A READY write is not staged.

A task ends when its data phase has ended on the card and, for a read, every
AXI write burst has been answered. Its slot then becomes DONE, and its
``COMPLETION`` bit is set. A failed data phase stops the task's DMA at once.
With error 1, 3, 4 or 5 it also puts the engine into recovery, and software
brings the card back as section Rules for software gives. After error 2 the
engine has received the rest of the task's blocks, the card returns to the
transfer state by itself, and the queue goes on.

Discards
~~~~~~~~

A write to ``DISCARD`` is accepted or refused in the cycle that it takes
effect. Accepted: the slot is PENDING, QUEUED, READY or STAGED (for a whole
queue, at least one slot is). Refused: the slot is FREE, DONE or EXECUTING,
and ``DISCARD_STATUS.REFUSED`` is set. A discard of a slot that already has
discard pending is accepted and changes nothing, except that a single-task
discard of a slot that only a whole-queue discard covers also gets a
single-task CMD48 (see below).

A PENDING slot whose CMD44/45 pair has not started goes to DONE at once with
error 8, since the card never heard of it. The pair starts when the engine
reads the slot's descriptor for CMD44, a few cycles before CMD44 reaches the
CMD line. So a PENDING slot whose CMD44 is on the line has always started, and
for a discard just before that the outcome is free. Every other accepted slot
gets discard pending and is removed from the card by a CMD48 (argument [20:16]
task ID, [3:0] 2 for one task or 1 for the whole queue). A started pair
finishes first. When the CMD48's R1b busy ends, ``DISCARD_STATUS.DONE`` is set
and every slot that it covers goes to DONE with error 8, a STAGED slot once
its context is free as well (see below). A CMD48 that fails sets ``FAILED`` as
well, and the slots still go to DONE with error 8, since their state on the
card is then unknown and software must recover. If the pair of a discarded
PENDING slot fails, the slot ends with error 1 and no CMD48 is sent for it.
``DISCARD_STATUS.DONE`` is set only by a CMD48.

Single-task CMD48s go one at a time, lowest slot first. A whole-queue discard
takes over the single-task CMD48s that have not been sent yet, once its own
CMD48 can go. If every slot that it covers is a PENDING slot without a
started pair, those slots go to DONE at once and no CMD48 is sent.

A CMD48 goes out only while the DAT bus is idle and ``RECOVERY`` is clear. A
discard accepted in recovery keeps discard pending, and its CMD48 goes after
recovery. For a slot that is EXECUTING when the discard is accepted, the
CMD48 follows the end of that data phase. A single-task CMD48 goes at the end
of a data phase or as soon as the command channel is free while no data
phase runs. From the acceptance of a single-task discard until its CMD48 has
been sent, an execute that the engine commits waits at the card side, so that
it follows that CMD48 and any other single-task CMD48 still pending. The
engine still commits it within the turnaround bound, since the bound ends at
the execute register of the card-clock crossing. Only an execute that is
already committed when the discard is accepted can go first.

A whole-queue CMD48 never overtakes a committed execute, because the card
would then drop a task that the engine reports as EXECUTING. It goes at the
end of a data phase, ahead of the next commit, or as soon as the command
channel is free while no data phase runs and no task is eligible. The
whole-queue discard covers every task that could become eligible, so only an
execute already committed at its acceptance can go first. A single-task
CMD48 that is pending goes ahead of a whole-queue CMD48 that has to wait. A
single-task discard of a slot that a whole-queue discard already covers gets
a single-task CMD48 of its own on that rule, which can go ahead of the
whole-queue CMD48.

While a CMD48 is pending, no CMD13 and no new CMD44/45 pair starts. So at
most one execute goes out on the CMD line between the acceptance of a discard
and its CMD48, as long as software starts no direct command in that time.

A discard of a STAGED task stops its context's DMA at once, waits for the
bursts already issued and drops their data, and flushes the context so that
none of its blocks reach a later task. Its CMD48 does not wait for that
context. The slot goes to DONE with error 8 once both the CMD48's busy has
ended and the context is free, whichever comes later.

A whole-queue discard covers every slot that is PENDING, QUEUED, READY or
STAGED when it is accepted. From its acceptance until its CMD48 ends, no new
CMD44/45 pair starts. A pair already started finishes, and its slot is then
covered too. Doorbells rung meanwhile stay PENDING and are sent after the
CMD48.

The order of two requests on one resource:

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - discard and execute commit of one slot in the same cycle
     - the discard wins: the slot is not executed
   * - discard after the execute commit
     - refused, the task completes normally
   * - register write to ``COMPLETION`` and a completion of another slot
     - both take effect
   * - clearing a ``COMPLETION`` bit that is being set in the same cycle
     - the bit stays set
   * - ``IRQ_STATUS`` or ``DISCARD_STATUS`` write 1 and a new event on the
       same bit
     - the bit stays set
   * - CMD13 poll and an execute, both waiting for the CMD line
     - the execute goes first
   * - pending CMD48 and an execute committed before it
     - the CMD48 follows the end of that execute's data phase
   * - pending CMD48 and the next execute, at the end of a data phase
     - the CMD48 goes first and the execute follows its busy, unless a
       command started before the discard still holds the command channel
   * - discard and a task that is already eligible, with the DAT bus idle
     - the order of that task's execute and the CMD48 is free
   * - direct command and CMD44/45 or CMD13
     - a direct command waits until the command channel is free and is then
       sent before any CMD44/45 pair or CMD13 that has not started
   * - direct command and a pending CMD48
     - the CMD48 goes first if it can go out, otherwise the direct command
   * - ``DIRECT_ARGUMENT`` write while a direct command waits
     - free: the command carries the value held when it enters the command
       channel
   * - the two ports of one bank
     - never access the same block buffer at once; the order is free
   * - a doorbell on a slot that is not FREE
     - ignored

Direct commands
~~~~~~~~~~~~~~~

A write to ``DIRECT_COMMAND`` while ``DIRECT_BUSY`` is clear sends that
command and sets ``DIRECT_BUSY`` until the response (and busy, for R1b) has
ended. ``IRQ_STATUS.DIRECT_DONE`` is then set. A write while ``DIRECT_BUSY``
is set is dropped. The argument is the value of ``DIRECT_ARGUMENT`` when the
command enters the command channel, so software writes ``DIRECT_ARGUMENT``
first and leaves it alone while ``DIRECT_BUSY`` is set. No data phase goes
with a direct command. A direct command that is in flight when the card
domain is reset ends at once with ``DIRECT_STATUS.TIMEOUT`` and
``DIRECT_DONE``. One that has not yet entered the command channel waits and
is sent once the crossing has reopened.

For R1, R1b and R3, ``DIRECT_RESPONSE0`` holds the 32-bit argument field of
the response, and ``DIRECT_RESPONSE1`` to ``3`` hold no defined value. An
error bit in an R1 status sets no ``DIRECT_STATUS`` bit, and software reads
it in ``DIRECT_RESPONSE0``. For
R2, ``DIRECT_RESPONSE3`` [23:0] to ``DIRECT_RESPONSE0`` hold bits [127:8] of
the 136-bit response. After a command without a response, a timeout or a
reset, none of the four holds a defined value. The status bits describe the
last direct command.

Card initialization uses direct commands in ``IDENT_MODE``: CMD0 with no
response, CMD1 (R3) until the card reports ready, CMD2 (R2), CMD3 (R1), then
CMD7 and CMD6 (R1b) to select the card and switch it to High Speed DDR and
command queuing, after which ``IDENT_MODE`` is cleared.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Each must be held low for at least 80 ns
with both clocks running (4 ``card_clk`` and 11 ``core_clk`` cycles), and
the same holds when both are asserted together.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n`` alone
     - every register, slot and context returns to its reset value, and
       ``RECOVERY`` is set. Within 4 ``card_clk`` cycles of the assertion
       the card side drops any command or data phase in progress and
       releases CMD and DAT, so a frame that starts in that time can be
       cut. ``phy_clk_en`` keeps running (divided, since ``IDENT_MODE`` is
       set again) and ``phy_rst_n`` stays high. The card side stays idle
       until the crossing has reopened.
   * - ``card_rst_n`` alone
     - the card side returns to idle with ``phy_rst_n`` high. In the core
       domain every slot that is not FREE or DONE goes to DONE with error 9.
       A task that completes in the first cycle of ``CARD_IN_RESET`` keeps
       its own result. A phase end or response that the card side sent
       just before the reset is taken with its own status or not at all, so
       such a task ends with its own error code or with error 9, never with
       error 0. The contexts are stopped and flushed, and
       ``RECOVERY`` and ``IRQ_STATUS.RECOVERY_ENTERED`` are set.
   * - both
     - as at power-up
   * - ``PHY_RESET``
     - the card loses its queue; software is expected to be in recovery

No command, event or block count of the other domain is taken while either
reset is asserted or within the synchronizers' refill time after it, so a
reset never looks like a transfer. Neither reset waits for the card to stop
driving CMD or DAT. A reset can come between a CMD44 and its CMD45, and the
card then waits for CMD45 and rejects any other command. To restore the
device queue, software therefore sends a direct CMD45 first, then CMD12 and a
whole-queue CMD48, or resets the card with ``PHY_RESET``, and then writes
``CONTROL`` with ``QUEUE_EN`` set. A card that waits for no CMD45 rejects it,
and the direct command ends with ``TIMEOUT``. A card that was waiting takes it
as the end of the pair, and the whole-queue CMD48 removes that task.

Rules for software
------------------

Four hazards are left to the driver:

- A slot whose CMD44 or CMD45 response failed ends with error 1, and the card
  may still hold its task. Before that slot is rung again, software must
  discard its task ID with a direct single-task CMD48. The engine sends CMD45
  even after a failed CMD44 response, so this CMD48 follows CMD45.
- After either reset, the card may still be driving the rest of a response on
  CMD. Software must wait 208 card clocks before its first direct command.
  That is Ncr of at most 64 clocks, a 136-bit R2 and the 8 clocks that must
  pass between a response's end bit and the next start bit (section PHY bus
  and card timing). While ``IDENT_MODE`` is set the wait is 533 us, which
  holds after every core reset and after a card reset alone during
  identification. After a card reset alone in command-queue mode it is
  4.2 us. Since the reset may have come between a CMD44 and its CMD45,
  software then sends a direct CMD45, CMD12 and a whole-queue CMD48, in that
  order, or resets the card with ``PHY_RESET`` (section Resets).
- A direct command that has not yet entered the command channel when
  ``card_rst_n`` is asserted alone is kept, and it goes out about 16 card
  clocks after the release, whatever the card is doing. If the reset cut a
  response, the card may still be driving CMD. If it cut a command frame, the
  card is still counting the clocks of that frame and misreads the new
  command. Software must assert ``card_rst_n`` only while
  ``STATUS.DIRECT_BUSY`` is clear, and it writes no ``DIRECT_COMMAND`` from
  that read until the wait of the second rule has passed. Software cannot
  tell a waiting command from one already on the line, which the reset ends
  with ``TIMEOUT``, so ``DIRECT_BUSY`` is the bit to read. A core reset drops
  a waiting direct command and needs no such care.
- A data phase that ends with error 1, 3, 4 or 5 leaves the engine in
  recovery and the card in one of the states listed below. Before it writes
  ``CONTROL`` with ``QUEUE_EN`` set, software sends a direct CMD13 with
  ``CARD_ADDRESS`` in [31:16] and [15] clear (SEND_STATUS) and reads
  CURRENT_STATE in ``DIRECT_RESPONSE0`` [12:9] (4 tran, 5 data, 6 rcv, 7
  prg). In data or rcv it sends a direct CMD12 (R1b), and while the card is
  in prg it repeats CMD13 until tran. It then discards the failed task's ID
  with a direct single-task CMD48, since the card may still hold the task.
  Doorbells are ignored in recovery, so the slot is never rung again before
  this CMD48.

The card states after a failed data phase are those of eMMC 5.1:

.. list-table::
   :header-rows: 1

   * - error
     - failure
     - card state
     - software sends before it leaves recovery
   * - 1
     - CMD46 or CMD47 response
     - data (read) or rcv (write) if the card took the execute, otherwise
       it still holds the task as ready
     - CMD13, CMD12 in data or rcv, CMD48
   * - 3
     - read timeout
     - may still be in data
     - CMD13, CMD12 in data, CMD48
   * - 4
     - write block refused by its CRC status token
     - ignores further blocks and waits in rcv for CMD12
     - CMD13, CMD12, CMD13 until tran, CMD48
   * - 5
     - no CRC status token
     - rcv or prg
     - CMD13, CMD12 in rcv, CMD13 until tran, CMD48
   * - 5
     - busy timeout
     - prg, then rcv if blocks remain, else tran
     - CMD13 until the card leaves prg, CMD12 in rcv, CMD48

Error 2 (a read block's CRC or end bit) needs none of this. The engine has
received the rest of the task's blocks, the card is back in tran, and the
queue does not enter recovery.

The bench runs of ``make software-rules`` cover a failed CMD44 and a failed
CMD45 response, and for each reset one inside an R1 in command-queue mode and
one right after the end bit of CMD2 with the R2 starting 64 clocks late,
which is the bound. For the third rule, a direct CMD13 is written while a
queue poll holds the command channel, and a card reset alone comes either 10
clocks after the poll's end bit, inside its R1, or at clock 12 of the poll's
own frame. In the runs that follow it, software first waits for
``DIRECT_BUSY`` to clear, and the reset then cuts the next poll at the same
place. Where software follows a rule the runs pass, and where it breaks one
the card model flags it. A wait of 200 clocks, as the rule first stated, is
flagged at the bound, and so is a wait of 4 us after a card reset alone
during identification. When the third rule is broken, the waiting CMD13
starts about 16 card clocks after the release. In the bench, one sent into
the rest of the R1 ends with no error bit in ``DIRECT_STATUS``, so software
cannot see the collision afterwards, and one sent into the cut frame ends
with ``TIMEOUT``.

For the first rule the discard follows the CMD45 that the engine sends after
a failed CMD44 response, so a card that rejects any command between CMD44 and
CMD45 sees none. The fourth rule is run in the bench (test=errors,
test=data_error_states and the bench runs ``execute_response_read`` and
``execute_response_write``), with the card model following the card states in
the table above.
