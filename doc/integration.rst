Monal-CQE integration notes
===========================

Monal-CQE is delivered as one hard block of about 1,600 x 1,920 um (the
outline is fixed at RTL freeze) with its pins on three edges. It is the SoC's
only storage port. Software drives it through a 32-bit register port, it
reaches system memory through an AXI4 master, and it drives the eMMC pads
through a PHY that the chip provides. Port behaviour and registers are in the
Monal-CQE interface. This note covers what the chip must provide around the
block.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - south
     - AXI4 master
   * - west
     - register port, ``irq``, and at the south end the scan ports
   * - southwest corner
     - ``core_clk``, ``card_clk``, ``core_rst_n``, ``card_rst_n``
   * - east (revision B north)
     - PHY bus, 38 nets

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - functional
     - shift
   * - ``core_clk``
     - the SoC's SDRAM clock, also the AXI fabric clock
     - 133.3 MHz
     - 25 MHz
   * - ``card_clk``
     - any 50 MHz source, asynchronous to ``core_clk``
     - 50 MHz
     - 25 MHz

The AXI port has no crossing, so the fabric port must run on the same clock as
``core_clk``, balanced to it. The block's insertion delay is at most 3.0 ns at
the slow corner for both clocks, which matches the SoC fabric, and its skew is
at most 0.6 ns per domain. All crossings between the two clocks are inside the
block, and the chip needs no constraint between them beyond declaring them
asynchronous.

Measured insertion delay from the clock port to the register and SRAM clock
pins, with extracted parasitics and without derates, is given below for
revision A (run 24, the project's clock tree check). The chip should balance
its fabric to the mean, 2.084 ns for ``core_clk`` at the slow corner (mean of
the register clock pins' latencies that sign-off's timing run of run 24
wrote).
Revision B keeps revision A's tree, and its figures differ by a few
picoseconds.

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` earliest / latest
     - ``card_clk`` earliest / latest
   * - slow (1.08 V, 125 C)
     - 1.931 / 2.405 ns
     - 1.779 / 2.078 ns
   * - typical (1.20 V, 25 C)
     - 1.266 / 1.601 ns
     - 1.157 / 1.398 ns
   * - fast (1.32 V, -40 C)
     - 0.865 / 1.095 ns
     - 0.793 / 0.948 ns

The spread of ``core_clk`` at the slow corner is 0.474 ns and that of
``card_clk`` 0.299 ns, SRAM clock pins included (the project's clock tree
check on run 24's revision A, both modes).

The block gates its own clocks with sg13g2_slgcp_1 cells. The card's clock is
gated in the PHY (see below).

Resets
------

``core_rst_n`` and ``card_rst_n`` are active low and may be asserted and
released at any time, together or apart, because the block releases each
through its own synchronizer. Each must be held low for at least 80 ns with
both clocks running, which is 4 ``card_clk`` and 11 ``core_clk`` cycles. The
Monal-CQE specification, section Resets, derives this figure.

Two things must be reset together with ``core_rst_n``:

- The AXI fabric port. The block cannot abandon outstanding bursts, and after
  its reset it has ``axi_rready`` and ``axi_bready`` high while a fabric that
  was not reset could still return old beats.
- The register port master, or at least its ``reg_req``. A request that is
  still high when the reset ends is served as a new access.

After either reset the engine is in its recovery state, and software must
initialize or restore the card before it queues tasks. ``IRQ_STATUS`` then has
``RECOVERY_ENTERED`` set, but ``irq`` stays low until software enables it.
``STATUS.CARD_IN_RESET`` stays set for about 25 core cycles after the later
release, and recovery can be left only once it has cleared.

Rules for software
------------------

The Monal-CQE interface, section Rules for software, states four rules that
the block leaves to its driver. Software must discard the task ID of a slot
whose CMD44 or CMD45 response failed with a direct single-task CMD48 before
it rings that slot again, and after either reset it must wait 208 card
clocks (533 us while ``IDENT_MODE`` is set, 4.2 us otherwise) before its
first direct command. It asserts ``card_rst_n`` alone only while
``STATUS.DIRECT_BUSY`` is clear, because a direct command that waits across
a card reset goes out soon after the release. After a data phase that failed
with error 1, 3, 4 or 5 the engine is in recovery, and software brings the
card back to the transfer state with direct CMD13 and CMD12, discards the
failed task's ID with a direct CMD48, and only then writes ``CONTROL`` with
``QUEUE_EN`` set. ``make software-rules`` (``tb/software_rules.sh``) runs each
of the first three rules once as software follows it and once as software
breaks it.

Register port and interrupt
---------------------------

The register port is synchronous to ``core_clk`` and uses a four-phase
handshake (``reg_req`` up, ``reg_ack`` up, ``reg_req`` down, ``reg_ack``
down). ``reg_we``, ``reg_addr`` and ``reg_wdata`` must be held while
``reg_req`` is high. Inputs go straight into flops and outputs come straight
from flops.

``irq`` is a level, active high, driven from a flop on ``core_clk``. It stays
high while any enabled status bit is set, one cycle behind the status bits.

AXI4 master
-----------

The master has 32-bit data, 32-bit addresses and 4-bit IDs (the data context
number, and ID 8 for scatter-gather list reads). Bursts are INCR with 4-byte
beats, 1 to 16 beats long, and never cross a 4 KB boundary. Up to four read
and four write bursts are outstanding, list reads (two beats each) included.
Each address channel presents at most one address every two cycles. The block
has no size, burst type or strobe outputs. The interconnect must take every
beat as 4 bytes, every burst as INCR and every write strobe as set, and it
supplies lock, cache, protection, QoS and region itself.

SLVERR and DECERR end the task with an error but never stop the card transfer.
``axi_awready`` and ``axi_arready`` drive only their channel's VALID flop,
and ``axi_wready`` drives about 1 ns of logic inside the block, which the
budgets below allow for.

Port budgets
------------

Budgets are external delays against the mean clock arrival at the block's
flops, so the chip does not need to add the insertion delay.

.. list-table::
   :header-rows: 1

   * - ports
     - input
     - output
     - load assumed
   * - ``axi_*``
     - 3.0 ns (revision B 3.75 ns)
     - 3.4 ns (revision B 4.1 ns)
     - 20 fF
   * - ``reg_*``, ``irq``
     - 2.7 ns
     - 2.7 ns
     - 10 fF
   * - ``phy_*``
     - 8 ns
     - 8 ns
     - 10 fF
   * - every port in shift mode
     - 10 ns
     - 10 ns
     - 10 fF

Inputs are assumed to be driven by an sg13g2_buf_4.

PHY
---

The PHY sits between the block's 38 PHY nets and the eMMC pads, all on
``card_clk``. The card runs High Speed DDR on eight data lines at 50 MHz,
which the 3.3 V pads cannot exceed. The PHY must provide:

- DDR conversion at the pads. ``phy_dat_o[7:0]`` carries the bits of DAT7..0
  for the rising edge and ``phy_dat_o[15:8]`` those for the falling edge, and
  ``phy_dat_i`` is returned in the same order. CMD is single data rate.
- The card clock. The card receives one clock in each ``card_clk`` cycle in
  which ``phy_clk_en`` is 1, so the PHY gates ``card_clk`` with it through a
  glitch-free gate. ``phy_clk_en`` is low for long stretches while a read
  waits for buffer room, and it is high in one cycle of 128 during
  identification.
- A return latency of one cycle. The value that the card drives in answer to
  a clock is returned on ``phy_cmd_i`` and ``phy_dat_i`` from the next
  ``card_clk`` cycle on and held until the card's next clock.
- Drive enables. ``phy_cmd_oe`` enables CMD, and ``phy_dat_oe`` all eight
  data lines at once.
- Pull-ups on CMD and DAT7..0, so that a line that nobody drives is returned
  as 1.
- ``phy_rst_n`` to the card's hardware reset pin. It follows
  ``CONTROL.PHY_RESET`` as the Monal-CQE interface gives in its port table,
  and neither reset of the block drives it low, so a block reset leaves the
  device as it is.

``CONTROL.IDENT_MODE`` is set by a core reset, so the card gets one clock in
128 (390.6 kHz) until software has initialized it and cleared the mode. The
card side keeps ``phy_clk_en`` running while the core side is in reset.

Scan
----

Full scan uses eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, each
chain in one clock domain. Six are planned on ``core_clk`` and two on
``card_clk``, and the exact map comes with the netlist.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - 133.3 MHz and 50 MHz
   * - shift
     - 1
     - 1
     - 25 MHz on both clock ports

``test_mode`` and ``scan_en`` must be held at 0 in functional mode, since
timing assumes them constant there. With ``test_mode`` set, the reset
synchronizers are bypassed and the reset pins control the flops directly.
``scan_en`` opens every clock gate. Only shift mode is signed off for test.
Capture should be pulsed at the shift rate and on one clock at a time, because
paths between the two domains are not timed.

Power
-----

The block has one supply, VDD (1.2 V nominal, signed off at 1.08 V slow and
1.32 V fast), and VSS. The SRAM array supply is tied to VDD inside the block.
Supply pins are on TopMetal1, at the ends of the block's TopMetal1 straps and
on its ring. Nothing is drawn on TopMetal2, so the chip's TopMetal2 grid can
cross the block and drop vias onto those pins.

The block keeps its own static IR drop within 2% of the supply on each rail,
measured from its pins. The chip's drop up to the pins adds to this and must
come from the chip's own share of the overall budget.

The block's grid has Metal1 rails along the rows, Metal5 straps over the
SRAMs in VDD and VSS pairs at a 15 um pitch, and vertical TopMetal1 straps
2.2 um wide over the whole core, with VDD and VSS each every 75.6 um. A ring
of Metal5 and TopMetal1, 5 um wide with 2 um between the rails, surrounds
the core. The TopMetal1 straps and the ring's TopMetal1 sides are the supply
pins.

The block's drop is analysed with the chip's TopMetal2 mesh running east to
west over it, one VDD and one VSS strap every 150 um, with a via array at each
crossing of a TopMetal1 strap or ring side of the same net. These crossings
are the feed points of the analysis (``signoff/monal_cqe.power.toml``, made by
``make power-sources``). A chip grid with a wider pitch, or fewer vias onto
the block, must be analysed again.

TopMetal2 is kept free over the whole block, so the chip's straps may cross
it anywhere. They must follow the kit's TopMetal2 rules: at least 2.00 um
wide (TM2.a) and 2.00 um apart (TM2.b), and 5.00 um apart where a line is
wider than 5.0 um over a parallel run of more than 50 um (TM2.bR, a
recommended rule).

Signals use Metal1 to Metal5 only.

Metal density
-------------

The block is not filled. Its own layout covers the die as follows (run 16's
revision A GDS, measured with KLayout by merging each layer over the die):

.. list-table::
   :header-rows: 1

   * - layer
     - block
     - kit's global rule
   * - Activ
     - 31.3%
     - 35 to 55% (AFil.g, AFil.g1)
   * - GatPoly
     - 19.4%
     - at least 15% (GFil.g)
   * - Metal1
     - 26.7%
     - 35 to 60% (M1.j, M1.k)
   * - Metal2
     - 20.4%
     - 35 to 60% (M2.j, M2.k)
   * - Metal3
     - 24.0%
     - 35 to 60%
   * - Metal4
     - 19.1%
     - 35 to 60%
   * - Metal5
     - 15.0%
     - 35 to 60%
   * - TopMetal1
     - 6.8%
     - 25 to 70% (TM1.c, TM1.d)
   * - TopMetal2
     - none
     - 25 to 70% (TM2.c, TM2.d)

The chip's fill must bring every layer over the block within the kit's
global limits and its 800 x 800 um window limits (25 to 75% for the metals,
MFil.h and MFil.k). Fill over the SRAMs must follow their own keep-outs.
Revision B moves no cell of revision A and routes the block again. Its density
was not measured.

Hand-off views
--------------

Each revision is delivered with its own set, which ``make views`` builds from
a clean checkout in ``build/flow/views`` for revision A and
``build/flow/revb/views`` for revision B.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - full layout up to TopMetal1
   * - LEF
     - abstract with pins and obstructions, TopMetal2 left free
   * - Liberty
     - timing models at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
       fast (1.32 V, -40 C) corners, func mode
   * - netlist
     - gate-level Verilog after routing, with the scan chains
   * - SPEF
     - extracted parasitics at each of the three corners
   * - SDC
     - constraints for the func and shift modes as the timer holds them

Revision B also comes with its ECO script and the proof that it is equivalent
to the unchanged RTL.

Revision B
----------

Revision B serves a new top-level floorplan, which awaits the package
substrate review. Revision A ships for the current board without it. In
revision B the 38 PHY pins move from the east edge to the north edge, above
the corridor east of the bank band, and the AXI budgets tighten to 3.75 ns in
and 4.1 ns out, giving the fabric more of the cycle. The outline, every other
pin, the clock insertion delay and the register map stay as they are.
