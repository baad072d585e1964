Specification
=============

Sadalmelik-SMC computes block-diagonalization precoders for a multi-user MIMO
downlink. It serves four clients of two streams each on eight transmit
antennas, over up to 256 feedback tones. The MAC sends one compressed
beamforming report per client. We rebuild the 8x2 matrix V of each client for
every tone, null the precoder of each client against the V of the other three
clients, and stream the four 8x2 precoders of every tone to the transmit
steering memory.

The block is built for ASAP7 and clocked at 941 ps (1.0627 GHz, a little
above the 1.0625 GHz the chip asks for). It has two hardened partition types
under one top:

- ``smc_expander`` (``u_expander``) parses the reports and rebuilds V.
- ``smc_engine`` (``u_engine0`` to ``u_engine3``) computes the precoders of
  one tone at a time.
- ``smc_top`` holds the eight V banks, the read crossbar, the tone scheduler,
  the output mux and the APB registers.

Ports, formats and registers are specified in :doc:`interface`. The units are
described in :doc:`expander`, :doc:`engine` and :doc:`top`.

Targets
-------

These are the specification's limits. The sections below give the plan
figure and the margin where there is one.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Target
     - Limit
     - Plan
   * - Core clock ``clk``
     - 941 ps at SS (0.63 V, 100 C), 5% OCV, hold also at FF (0.77 V, 0 C)
     -
   * - APB clock ``pclk``
     - 4.0 ns, asynchronous to ``clk``
     -
   * - Scan shift, both clocks
     - 10 ns
     -
   * - Clock uncertainty
     - 28 ps setup, 10 ps hold, every mode
     -
   * - Mean tone interval
     - 512/R cycles
     - 495 at R = 1 (1,980 / 4)
   * - Engine cycles per tone
     - 2,048/R
     - 1,980 at R = 1 (engine RTL)
   * - Read latency, engine request port to data port
     - equal for all eight banks, at most 5 cycles
     - 3 (the LATENCY figure reads 4)
   * - Insertion delay, clock pin to every flop and SRAM clock pin, flat
     - 595 ps
     - 450 ps
   * - Skew over all sinks, flat
     - 100 ps
     - 80 ps
   * - SLVT cells
     - at most 35% of cells at every level
     -
   * - Utilization, square outline
     - engine 54%, expander 52%
     -
   * - Channels between partitions
     - at most 12 um
     - 12 um
   * - Top outline aspect ratio
     - 1:1 to 1.3:1
     - 1.25:1
   * - Static IR drop per rail
     - 2% in total: 1.7% at the top, 0.3% inside each partition
     -
   * - Routing layers
     - partitions to M6, top to M7, M8 and M9 for power
     -
   * - Cells, planned at RTL freeze (R = 1)
     - engine 37,839, expander 28,478, top 20,986 of its own (the
       requirements estimated 21,000, 18,000 and 16,000 at R = 2)
     - routed: engine 38,621, expander 34,263

R is ``ROT_CORDICS``, the number of rotation CORDICs per engine. It is a
constant of ``smc_pkg`` that may be 1 to 3. No parameter overrides it, which
keeps the top simulating the same engine RTL that is hardened. The engine
schedule sets R = 1 (see :doc:`engine`). A second CORDIC would not shorten the
tone, because a dependent rotation waits for the CORDIC pipeline, and the
single read port of ``u_qacc`` could not feed it.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 52 16

   * - Unit
     - Level
     - Function
     - Planned cells
   * - Expander
     - ``smc_expander``
     - Report buffer, header parse and sounding grouping, angle unpack,
       dequantization, rebuild of V from its Givens and phase rotations, two
       256-bit column writes per client and tone
     - 18,000
   * - Engine
     - ``smc_engine``
     - Column load under the slot rule, complex Givens QR of the stacked
       other-client matrices on a pipelined rotation CORDIC that also does
       the vectoring, Q^H accumulation, projection of V onto the null space,
       2x2 SVD, precoder output
     - 21,000 each
   * - Crossbar
     - ``smc_top``
     - Eight banks to four engines, 256 bits, registered request and
       registered 8:1 select
     - 16,000 together
   * - Tone scheduler
     - ``smc_top``
     - Slot map, write pacing, dispatch to the engines in turn, bank write
       arbitration
     -
   * - Output mux
     - ``smc_top``
     - Drains the engines in dispatch order, so tones leave in order
     -
   * - Registers
     - ``smc_top``
     - APB3 register file in the ``pclk`` domain and its crossings to ``clk``
     -

A report beat enters at the west edge, is registered by the top and passed to
the expander under credits. The expander writes each client-tone as two
columns (one per stream) to the top's write buffer, which places them in the
banks by the slot map. Once all four clients of a tone are written, the
scheduler dispatches the tone to the next engine in turn. The engine reads the
tone's eight columns through the crossbar, computes the four precoders and
returns them as 32 beats to the output mux, which sends them out at the east
edge.

Rates, in general and at R = 1:

- An engine may take 2,048/R cycles per tone. At R = 1 the model's schedule
  takes 1,876 and the engine RTL 1,980, so four engines give one tone about
  every 495 cycles against 512/R = 512 (482 ns).
- The expander has 512/(4R) cycles per client-tone (128 at R = 1, 42 at
  R = 3). It needs 32 and therefore does not limit the rate.
- An engine loads a tone in 40 cycles (eight reads, one every 5 cycles), which
  the ``u_vbuf`` ping-pong hides behind the previous tone.
- A tone takes 32 beats on the output stream.

The QR sets the engine's rate, because each rotation angle is needed before
the rotations that depend on it can start. The engine pairs the clients so
that two clients share the first half of their QR, interleaves independent
rotations in the CORDIC pipeline, and keeps the group matrix and the
accumulated Q^H together in ``u_qacc``. The schedule and the storage map are
in :doc:`engine`.

The engines start a few dozen cycles apart and stay in step, so tones leave in
groups of four. The tone rate is therefore judged as the mean interval over at
least two back-to-back soundings, the boundary included (``tone_cycles``).

The output mux drains the engines strictly in dispatch order. A finished engine
whose turn has not come keeps its precoders inside and goes on with its next
tone, so in-order output does not stall the engines (see :doc:`engine`).

Memories
--------

All 18 macros are taken from the kit. Both types have a typical Liberty view
only and no GDS. Their timing therefore carries a 10% derate, and any figure
that rests on them is an estimate. The simulation models of the kit do not fit
(the 256x256 one is an empty stub and the 64x64 one has other ports), so we
use our own behavioral models with the LEF pins (``rtl/models/``). Each macro
is used through its wrapper, ``smc_bank_ram`` or ``smc_tp_ram``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 12 8 14 26

   * - Instance
     - Macro
     - Words x bits
     - Count
     - Size (um)
     - Contents
   * - ``u_bank0`` to ``u_bank7`` (top)
     - fakeram7_256x256, 1RW
     - 256 x 256
     - 8
     - 33.25 x 84
     - V, one column per word. Banks 2p and 2p+1 form pair p.
   * - ``u_vbuf`` (engine)
     - fakeregfile_64x64, 1R1W
     - 64 x 64
     - 4
     - 8.36 x 28
     - Ping-pong of two 32-word halves, one tone each: the loaded V, then the
       finished precoders until they have left
   * - ``u_qacc`` (engine)
     - fakeregfile_64x64, 1R1W
     - 64 x 64
     - 4
     - 8.36 x 28
     - Group matrix (32 words) and accumulated Q^H (32 words)
   * - ``u_rbuf0``, ``u_rbuf1`` (expander)
     - fakeregfile_64x64, 1R1W
     - 64 x 64
     - 2
     - 8.36 x 28
     - Report buffer, 128 beats

The bank pins are all on one vertical edge, on M4.

Bank map and scheduling
-----------------------

The banks hold exactly one sounding. Reports arrive client by client while the
engines consume tones, so each sounding is written into the entries that the
previous one frees, in the order it frees them. The rules are summarized here.
:doc:`top` gives the logic and the model figures.

- An entry is one row of one bank pair and holds the two columns of one
  client-tone. Column s of pair p is in bank 2p + s.
- Sounding k (counted mod 5) stores client c, tone t at the entry given by
  j = (256c + t) rotated right by 2k bits (10-bit rotation): row = j[7:0] and
  pair = (sum of the five 2-bit digits of j) mod 4.
- Freeing goes in tone order, four entries per tone, which is the transpose of
  a 4 x 256 array and therefore a rotation by 2 bits of the index. The digit
  sum puts the four clients of a tone in four different pairs, so a tone's
  eight columns are in eight different banks.
- Pacing: client-tone i = 256c + t of sounding k may be written once every
  tone dispatched up to and including tone i/4 (integer division) of sounding
  k-1 has been loaded, or up to k-1's tone 0 where i/4 lies beyond its tone
  count. A tone counts as loaded when its engine has requested all eight
  columns. The check is on this in-order frontier, never on the single tone,
  because engines can load out of turn. The first sounding after a core reset
  writes without waiting.
- A tone is dispatched once all four clients have written both of its columns.
  Tones go to the engines in turn by a free-running counter that carries
  across soundings, so a run of short soundings still uses all four engines.
- The top keeps a 3-bit slot counter and drives engine e's ``rd_slot`` with
  (slot + 2e) mod 8, registered. An engine may request only the bank its
  ``rd_slot`` names, and at most once every 5 cycles. Five is coprime with 8,
  so eight requests visit all eight banks in 40 cycles.
- Bank writes take any cycle in which no engine reads that bank. Reads always
  win. A write waits at most one cycle (see :doc:`interface`, section
  "Contention and ordering").

Where a long sounding follows a short one, its first tone still waits until
three quarters of its reports are rebuilt. That turnaround is a separate
figure. For 256 tones after 64 at R = 1 the model gives 43,579 cycles from the
long sounding's first write to its first dispatch, and a gap of 14,810 cycles
on the output (:doc:`top` gives every R).

The read path has no arbitration, so its latency is fixed. The top registers
the request (edge 1), the bank latches it (edge 2), the read and the 8:1
select share the next cycle and the select is registered (edge 3). The data
reaches the engine's data port 3 cycles after the request left its request
port, for every bank. If flat timing to a corner engine does not close, one
return stage is added for all four engines, so the latency stays equal.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 10 22 16 12 40

   * - Clock
     - Pin
     - func
     - shift
     - Drives
   * - ``clk``
     - ``clk``, middle of the south edge
     - 941 ps
     - 10 ns
     - Partitions, banks, crossbar, scheduler, output mux, report and
       precoder ports
   * - ``pclk``
     - ``pclk``, west edge
     - 4.0 ns, asynchronous
     - 10 ns
     - APB register file and ``irq``

Every crossing between the two domains goes through ``smc_sync`` or
``smc_reset_sync``. Multi-bit values are taken only when two successive
synchronized samples agree, and error events cross as one toggle per bit.
:doc:`top` lists each crossing.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous at the
pins. Each is synchronized in its own domain by ``smc_reset_sync`` (asynchronous
assertion, synchronous release) and then passes through two ordinary flops
before it is used as a synchronous reset, a gate enable or a status bit. A
synchronizer's output falls asynchronously, and flops with a synchronous reset
sample it as data. Without those two flops, a fall near a clock edge would
reach some flops a cycle before others and could split a burst. With them,
assertion and release both happen on a clock edge for every user.

All other flops have a synchronous reset, because the kit's scan flop has no
reset pin. ``rst_n`` is also synchronized into ``pclk`` (the core-in-reset flag
behind ``STATUS[0]`` and the ``CTRL`` check), and ``presetn`` into ``clk``, so
that each side can tell a reset of both domains from a reset of one. Each side
judges this from its own synchronized copies of the two pins, which stay low
for about four edges after a pin rises. A reset of one domain that starts
within that time after the other domain's reset ended can therefore be taken
as a reset of both. To avoid this, the chip keeps the spacing given in
:doc:`integration` (section Resets).

Partitions receive the core reset as an ordinary synchronous input
(``rst_n``), driven by a top flop and registered again at the partition's
boundary. The top's own core logic leaves reset two cycles after the
partitions' ``rst_n`` inputs rise.

A core reset alone:

- drops every report, column, tone and precoder in flight and returns the
  expander, the scheduler, the engines and the output mux to idle,
- holds ``rpt_tready`` and ``prec_tvalid`` low,
- resets the sounding count (``STATUS[31:16]``) and the latency figures,
- leaves every APB register as it was, and refuses a ``CTRL.ENABLE`` write of
  1 with ``apb_pslverr``,
- leaves the report framing known. If the reset cut a report, the rest of that
  report, up to its ``rpt_tlast``, is taken and discarded after the reset ends.

An APB reset alone:

- returns the registers to their reset values (``CTRL.ENABLE`` = 0, so no new
  sounding opens) and clears ``ERROR`` and ``irq``,
- holds ``apb_pready`` low, so no access completes,
- lets the core finish the sounding it has started with the tone count and
  codebook it sampled. Error events raised during the reset are lost.

A reset of both domains returns everything to its reset value, and the first
report beat after it is taken as a header.

No port accepts a transfer while the logic behind it is in reset. This holds
for the internal credit streams too. The top sends nothing to a partition that
is still in reset, and the credit counters restart at the receiver's depth
(see :doc:`interface`). Every clock gate opens while its domain is in reset
(``smc_clock_gate`` ORs its enable with the reset), so that registers behind a
closed gate still see the edge that resets them. The cycle-exact latencies
from the pins are in :doc:`interface`.

Modes
-----

- ``func``: ``scan_en`` = ``scan_mode`` = 0, ``clk`` at 941 ps, ``pclk`` at
  4.0 ns.
- ``shift``: ``scan_en`` = ``scan_mode`` = 1, both clocks at 10 ns.
  ``scan_mode`` bypasses the reset synchronizers, so the reset pins control
  the resets directly, and ``scan_en`` opens every clock gate.

Both modes are timed at both corners and have their own constraint files.

Scan and clock gating
---------------------

Every flop except the reset synchronizer stages is a mux-scan flop (SDFH).
SDFH has only a QN output, so the chain inverts at every flop and a chain of
odd length returns its input inverted. Our OpenDB script swaps the flops after
floorplan and stitches the chains by location after global placement. Once the
clock tree is built, each chain is reordered so that it visits every clock leaf
once, keeping its first and last flop. A scan input then almost always sits on
the same leaf as the flop that drives it, and its hold check carries no skew
between leaves. No chain mixes clocks, so no lockup latch is needed, and no
chain ends on a synchronizer's first stage. The spare flops (section "ECO
readiness") are on no chain. The scan flush counts them apart from the chained
flops and fails a level where one of them has an input that no tie cell drives.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - Chains
     - Clock
     - ``scan_in`` / ``scan_out`` index
   * - ``smc_top``, own flops
     - 4
     - ``clk``
     - 0 to 3
   * - ``smc_top``, own flops
     - 1
     - ``pclk``
     - 4
   * - ``u_engine0``
     - 4
     - ``clk``
     - 5 to 8
   * - ``u_engine1``
     - 4
     - ``clk``
     - 9 to 12
   * - ``u_engine2``
     - 4
     - ``clk``
     - 13 to 16
   * - ``u_engine3``
     - 4
     - ``clk``
     - 17 to 20
   * - ``u_expander``
     - 4
     - ``clk``
     - 21 to 24

Each chain has a top pin pair of its own (25 in all). In the RTL, partition
scan pins are wired straight to the top pins, a partition's ``scan_out`` is
tied to 0, and the top's own ``scan_out[4:0]`` are tied to 0. The flow replaces
the ties when it stitches.

Register groups that share an enable sit behind ``smc_clock_gate`` (ICGx1),
whose test enable is ``scan_en``.

Floorplan
---------

.. code-block:: text

     north
     +--------+----------------------------+--------+
     | engine |  B0>| |<B1     B2>| |<B3   | engine |
     |   0    |       row N (84 um)        |   1    |
     +--------+----------------------------+--------+
     |        | crossbar, scheduler, APB   | output |
     |expander|         (strip)            |  mux   |
     +--------+----------------------------+--------+
     | engine |  B4>| |<B5     B6>| |<B7   | engine |
     |   2    |       row S (84 um)        |   3    |
     +--------+-------------+--------------+--------+
                         clk pin

- The banks stand in two rows of four around a horizontal crossbar strip at
  the center. In each row they stand in facing pairs (one mirrored), so the
  two banks of a pair share a vertical pin channel of 8 um that opens onto the
  strip. The north row is also mirrored top to bottom, so that every bank's
  clock pin is at the end of its pin edge next to the strip. The banks block
  M1 to M4 only, so the crossbar's wires rise in the channels and run over
  the banks on M5 to M7.
- A pair's channel carries about 790 nets (512 read bits, 256 write bits
  common to the pair, address and control). A pair is 74.5 um wide, which
  gives about 1,550 vertical M5 tracks and 1,160 vertical M7 tracks over it,
  less the M7 power straps.
- Each crossbar bit slice gathers one bit from eight banks spread over about
  150 um. The selects for the west engines sit in the west half of the strip
  and those for the east engines in the east half.
- The expander sits at the middle of the west edge, next to the strip's west
  end, where its write port enters. The output mux and its registers sit at
  the middle of the east edge.
- The engines sit at the four corners, beyond the banks. One engine master
  serves all four, its ports on the edge that faces the banks, placed in
  orientations N, MX, MY and R180. Its clock pin is the first on that edge,
  so in every orientation it lands at the end nearest the middle of the die.
- The APB pins are on the west edge and reach the register block at the west
  end of the strip through the channel between the expander and engine 0.

Sizes
~~~~~

We size cells at 0.36 um2 per scan flop and 0.085 um2 per other cell, plus 10%
for repair and the clock tree. For the first estimate we take a fifth of the
engine's cells and a sixth of the expander's and the top's as flops. A
fakeregfile_64x64 is 8.36 x 28 = 234 um2.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 18 14 10 20

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
     - Macros (um2)
     - Target
     - Square side (um)
   * - Engine
     - 21,000
     - 4,200
     - 1.1 x (1,512 + 1,428) = 3,234
     - 2 x 234 = 468
     - 54%
     - sqrt(3,702 / 0.54) = 82.8
   * - Expander
     - 18,000
     - 3,000
     - 1.1 x (1,080 + 1,275) = 2,591
     - 2 x 234 = 468
     - 52%
     - sqrt(3,059 / 0.52) = 76.7
   * - Top, own logic
     - 16,000
     - 2,700
     - 1.1 x (972 + 1,131) = 2,313
     - banks
     -
     -

The top outline follows from the parts, with partitions 10 um in from the die
edges (room for the top's port buffers) and 12 um channels:

- Bank block width: 4 x 33.25 + 2 x 8 (pin channels) = 149 um.
- Height = 2 x engine + expander + 2 x 12 + 2 x 10
  = 165.6 + 76.7 + 24 + 20 = 286.3 um.
- Width = 2 x engine + bank block + 2 x 12 + 2 x 10
  = 165.6 + 149 + 24 + 20 = 358.6 um.
- Aspect ratio 358.6 / 286.3 = 1.25, within 1.3. Without the insets the height
  would be 266.3 um and the ratio 1.35.

Between the engines the column is 286.3 - 20 = 266.3 um high, of which the two
bank rows take 168 um, which leaves about 98 um for the strip and its spacing
to the banks. An engine has about 380 signal pins and the expander about 395,
each on one edge of about 80 um, which M4 and M5 pins at 48 nm pitch hold with
ample room.

The first trial syntheses are well above the plan (see :doc:`engine` and
:doc:`expander`). Sized the same way:

- Engine, 29,680 cells with 5,607 flops: 1.1 x (2,019 + 2,046) + 468
  = 4,939 um2, side sqrt(4,939 / 0.54) = 95.6 um.
- Expander, 22,328 cells with about 6,940 flops: 1.1 x (2,498 + 1,308) + 468
  = 4,655 um2, side sqrt(4,655 / 0.52) = 94.6 um.
- Outline: height 2 x 95.6 + 94.6 + 44 = 329.9 um, width
  2 x 95.6 + 149 + 44 = 384.3 um, 1.16:1.

The outlines are fixed at RTL freeze from the first full pass, so that the
final routed utilization lands on the target. Until then the flow derives
them from the synthesized area in the same way.

The sizes synthesized at RTL freeze are the planned sizes from then on. They
are at R = 1, which the engine's schedule set. At R = 1 the model's schedule
takes 1,876 cycles per tone and the engine RTL 1,980, against 2,048.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 18 20

   * - Level
     - Requirements' estimate (R = 2)
     - Planned, synthesized at RTL freeze (R = 1)
     - Routed
     - Locked cell count (sign-off allows 1.5 times it in synthesis)
   * - Engine
     - 21,000
     - 37,839
     - 38,621
     - 42,000
   * - Expander
     - 18,000
     - 28,478
     - 34,263
     - 36,000
   * - Top, own logic
     - 16,000
     - 20,986
     - 33,313 with the tree, hold and port buffers
     - 32,000

The engine's rotation CORDIC alone maps to 24,038 cells. The clock tree, hold
and repair buffers add 2% to the engine and 20% to the expander once routed
(run record "Partitions rebuilt for hold, clock slew and IR drop").

Power grid and IR drop
----------------------

- Partitions use M1 and M2 rails and M5 and M6 straps, and bring their
  supplies out as M6 straps.
- The top adds M5 and M6 straps over its own cells and over the banks (whose
  supply pins are M4 straps), M7 straps over the bank rows and the strip, and
  an M8 and M9 mesh over the whole die that reaches the partitions' M6 pins
  through stacked vias. As built, the M7 straps run over the whole die at a
  2.7 um pitch per rail, and the M8 and M9 straps are 1.2 um wide at a 5 um
  pitch per rail.
- The chip feeds the block from M9 at bumps, which we take as a 50 um grid for
  each rail. Each bump is modeled as the strap points under a 16 um pad.
- The top's core straps stop 1.62 um from a bank or a partition, one rail
  pitch inside the 2.16 um placement halo. Cut at the halo itself, the rail of
  the last row before it got no vias along a whole bank row, and a clock
  buffer on that rail under banks 5 and 6 sat 12.5 mV (1.79%) down.

Drops add across the levels, so the 2% limit per rail is split as 1.7% at the
top and 0.3% inside each partition. The analysis assumes 6 mW per bank and
2 mW per 64x64 macro at full load. A bank row draws 4 x 6 = 24 mW over
149 x 84 um, about 1.9 W/mm2 from the macros alone. That is why the top adds
the M7 straps over the bank rows and the strip, and we run the IR check on the
floorplanned top grid before the outline is frozen.

Clock tree
----------

The clock pin is at the middle of the south edge. One root buffer beside it
drives two structures. A trunk of our own carries the clock to the five
partition clock pins, and the top's own sinks (registers, clock gates and the
eight banks) hang on a register tree that the tree builder makes, whose root
waits behind delay buffers until its sinks meet the partitions' registers.

Budget
~~~~~~

The limits are 595 ps of insertion delay from the clock pin to every flop and
SRAM clock pin, and 100 ps of skew over all of them, both flat. We measure
both at SS with extracted parasitics and the 5% late derate on every clock
cell and wire, which is the stricter reading, and report them at FF too. We
share them out as follows.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Segment
     - Budget
     - Derivation
   * - Clock pin to a partition clock pin (trunk)
     - 245 ps
     - Six BUFx16f stages (root, two on the trunk, the row buffer, the pin
       buffer, one delay buffer of the expander) at 20 to 25 ps each, and
       about 340 um of wire on M4 to M7
   * - Partition clock pin to its sinks
     - 315 ps
     - As built: engine 312 ps, expander 309 ps (latest register, slow
       timing views of the routed partitions)
   * - Routing and estimate margin
     - 35 ps
     - The trunk is placed on estimates. With the legs on M6 and M7 the four
       engine pins came within 0.8 ps of each other once routed, where on
       the router's own layers they had differed by up to 42 ps
   * - Insertion delay, latest sink
     - 595 ps
     - Limit
   * - Spread inside a partition
     - 61 ps
     - Expander 61 ps, engine 28 ps (flat report at SS)
   * - Top's register tree about the partitions' mean
     - plus or minus 25 ps
     - Leaf tolerance of the balance below
   * - Skew over all sinks
     - 100 ps
     - Limit. The expander's spread and the register tree's tolerance leave
       about 15 ps for routing

At TT and FF every segment is shorter, because all of them are mostly buffer
delay, and the skew scales with them. The delay that the top's own sinks need
to meet the partitions' 312 ps sits in the delay buffers at the root of the
register tree, which every top sink shares, and not in chains at the leaves.
A bank is clocked through the same register tree as the registers that write
and read it, so its clock is made of the same buffers and wires and tracks
theirs across corners. The two still part below the root delay, since the
write registers sit behind a clock gate.

Structure
~~~~~~~~~

- The partitions' clock pins face the middle of the die. The trunk runs from
  the root buffer north to the middle, with a buffer every 120 um and one at
  its end. The two north engines hang on one buffer on the trunk's axis at the
  row of their pins, the two south engines on another, and the expander on a
  buffer halfway along its path. Each pin has a dedicated buffer beside it.
  The four engine legs are mirror images of each other about the die's
  center.
- The legs, from the trunk's end to the partitions' pin buffers, run on M6
  across and M7 along. Their guides are moved to those layers after global
  routing, because the global router chose layers leg by leg and the north
  legs came 20 ps after the south ones (run record "Leaf balance and ECO
  guides").
- The trunk below the middle and the long feeds are drawn at minimum width on
  M4 to M7. Drawn at twice the width and spacing, or with every clock net
  kept to M5 to M7, the top did not finish detailed routing (run record
  "Clock structure").
- A partition whose registers come a stage or more before the latest gets
  delay buffers at its clock pin. The latency behind each pin is read from the
  slow timing view of the routed partition.
- The tree builder clocks the top's own registers, in leaves of at most 20
  sinks within 40 um, with a buffer at least every 100 um along its branches.
  It counts a wire by its straight length, but below M7 a top wire cannot
  cross a partition and goes round it. Each clock gate, and each net's group
  of registers, whose path round the partitions from its driver is longer than
  80 um is therefore fed through buffers laid along that path every 60 um. The
  feed of a clock gate starts at the latest buffer up the branch from which
  its registers still meet the median register.
- Each bank has a dedicated clock buffer beside its pins, fed from the
  register tree next to the ungated leaf nearest to it. These buffers are
  balanced with the leaves.
- Each leaf of the ungated register tree, and each bank buffer, that lies more
  than 25 ps from the median register is then corrected a stage at a time, an
  early one with delay buffers at its input and a late one fed again from an
  earlier buffer of its branch, through buffers laid along the path round the
  partitions.
- The root of the register tree waits behind delay buffers until its median
  sink meets the partitions' registers. They stand in a row 8 um apart along
  the south edge, west of the clock pin, because in one column beside the
  trunk's first buffer they drew VSS down by 1.73% there.

Timing budgets
--------------

Every partition port is registered right at the boundary on the partition
side, and every top signal that feeds a partition leaves a top flop, so no
path crosses a boundary without a register at each end. Scan ports are the
exception and are straight wires. Each partition port gets 60% of the period
outside (565 ps) and 40% inside (376 ps), in both directions. Flat timing
across both levels, with extracted parasitics, is the final judge.

Top port budgets are the time taken outside the block, counted from the mean
clock arrival at our port registers, because the neighbours' interface flops
hang on the same clock spine. The driver is BUFx4 and the load 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 14 18 48

   * - Ports
     - Clock
     - Budget outside
     - Left inside (period less budget and 28 ps)
   * - ``rpt_*``
     - ``clk``
     - 375 ps
     - 538 ps from the pin to the first flop, or back
   * - ``prec_*``
     - ``clk``
     - 470 ps
     - 443 ps
   * - ``apb_*``, ``irq``
     - ``pclk``
     - 1.8 ns
     - 2.17 ns
   * - ``scan_*``
     - shift
     - 40% of 10 ns
     - 5.97 ns

- Uncertainty is 28 ps for setup and 10 ps for hold in every mode.
- Derates are 5% on cells and nets, and 10% on the typical-only macros.
- Corners: SS (0.63 V, 100 C) with maximum RC and FF (0.77 V, 0 C) with
  minimum RC. Setup and hold are checked at both. SS sets setup and FF sets
  hold.
- Paths between ``clk`` and ``pclk`` end only at synchronizer inputs. They get
  a bounded delay with a written reason, never a blanket false path.

Threshold voltages
------------------

LVT is the main flavour and carries no limit. SLVT may be used by repair but
must stay at or below 35% of the cells at every level. Tap, filler and decap
cells are not counted. Synthesis fails when its netlist is over the limit, and
``make signoff`` fails when a level's final netlist is (``make vt-share``).
The placed and routed shares are written into the placement and routing metrics.

ECO readiness
-------------

Every level carries spare cells for a metal-only fix. They are added after
global placement in clusters named ``spare_N_*``. The clusters must cover the
whole free space of the core, outside the macros and their halos, and not only
the logic placed so far, because repair and the clock tree add buffers on long
wires where no logic stood. The core is cut into tiles of at most 22 um a
side, and every tile with free space gets a cluster at its free point nearest
the tile's center. A free point that is still more than 22 um from a cluster,
in a tile cut by a macro, gets a cluster of its own. The free space is
sampled every 2.7 um, and legalization moves a cluster by a few um, which
keeps every cell within the 30 um that the floorplan check holds.

Each cluster holds one tie cell and at least one of each cell below. The mix
is repeated in list order until the clusters together hold 1.25% of the logic
area at placement. Repair and the clock tree add 10 to 20% of area
afterwards, so the floorplan check's 1% is still met at the end. The top's
logic is thin over a large free space, so its clusters hold one mix each and
more than 1.25%.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Cell
     - Count
     - Use
   * - INVx2, BUFx2, BUFx4
     - 2, 1, 1
     - Inversions, repeaters, hold and slew fixes
   * - NAND2x1, NOR2x1
     - 2, 2
     - Gating of one signal by another
   * - AOI21x1, OAI21x1
     - 1, 1
     - Added terms in a condition
   * - XOR2x1, XNOR2x1
     - 1, 1
     - Polarity and compare fixes
   * - AO22x1
     - 1
     - Select between two signals, with an inverter (the kit has no MUX2)
   * - SDFHx1
     - 2
     - Added state, as the design's scan flops (LVT)
   * - ICGx1
     - 1
     - Added clock gating

The logic spares are RVT, the middle flavour, so that a fix can be made faster
or slower by a change of flavour in place, which needs no new wiring. All spare
inputs are tied low by the cluster's tie cell, the flops' clock pins too, and
spare outputs are left open, so no spare is on a scan chain. An ECO that uses a
spare flop moves its clock pin to the nearest leaf of the tree. With their
clocks on the clock net, the spare flops spread over the whole die pulled the
top's register tree about 70 ps later at the clock tree stage (run record
"Spare cells"). Every spare is ``dont_touch``, so that no repair or tie split
reworks it. The placement checks let a register without a clock pass only where
it is a spare whose clock pin sits on a tie cell.

The floorplan check fails a placed or routed level whose spares hold less
than 1% of its logic area, whose logic has a cell more than 30 um (Manhattan)
from a cluster's center, or whose clusters miss a kind, have an input that
is not tied, or drive a load.

The partitions' timing views carry a ``max_transition`` on every input and a
``max_capacitance`` on every output, so that the top's checks judge slew and
load at the partition pins. An input takes the smallest limit of the cells
that it drives inside, which is the kit's 320 ps. An output takes the limit of
its driver less the load inside, as the check report gives them with an
oversized load on the port. Every output came out at 92.16 fF (run record
"Spare cells"), the port buffer's limit, because the report gave no load
beyond the oversized one, so the short wire from the buffer to the pin is not
taken off. Ports with no load inside (``scan_mode``) and outputs driven from a
tie cell get no limit.

Verification
------------

The specification and a bit-exact Python model (``model/smc``) come before the
RTL.

- The model has one module per unit: ``smc.report`` (report packing, V
  rebuild, expander behaviour), ``smc.engine`` (precoders and the engine's
  cycle schedule) and ``smc.slotmap`` (slot map, pacing and dispatch).
- ``make model`` runs the model's own checks: the slot map properties, the
  event model of pacing and dispatch over back-to-back soundings (256, 250 and
  64 tones and mixed counts, no entry overwritten before it is loaded, every
  tone in eight banks, 512/R cycles per tone at a constant count), and the
  engine schedule (at most 2,048/R cycles per tone at a CORDIC latency the RTL
  can reach, with its storage map).
- ``model/gen_vectors.py`` writes the bench's vectors to ``tests/cases/``.

The top testbench (``tb/smc_tb.sv``) is written from this specification and
:doc:`interface` by an engineer who did not write the RTL. It compares every
output word with the model and checks null-space leakage in floating point.
All runs together take under 40 s and each ends with ``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Contents
   * - ``+test=workload``
     - Back-to-back soundings of 256 tones. Prints ``tone_cycles``,
       ``rotation_cordics``, ``read_latency_min`` and ``read_latency_max``,
       and fails if the mean interval exceeds 512/R. Its activity gives the
       power figure.
   * - ``+test=backpressure``
     - Random gaps on the report stream and random, sparse and long stalls on
       ``prec_tready``
   * - ``+test=core_reset``
     - Core reset alone in mid-traffic (a precoder burst on the port and a
       report half sent), and during a long output stall, then a report in the
       first cycle after the reset ends
   * - ``+test=interrupted``
     - Core reset in the middle of a client's report, the rest of which must
       be discarded
   * - ``+test=apb_reset``
     - APB reset alone in mid-traffic, and an access in the first ``pclk``
       cycle after it
   * - ``+test=malformed``
     - Truncated, overlong, missing, out-of-order and late reports and a wrong
       header tone count, each followed by a good sounding
   * - ``+test=short``
     - Back-to-back 1-tone soundings, rate checked
   * - ``+test=mixed``
     - Soundings of 250, 64 and 256 tones, turnaround printed
   * - ``+test=apb``
     - Register defaults, read and write, refused accesses, ``CTRL`` write at
       a core reset, ``ERROR`` and ``irq``, latency clear
   * - ``+test=pacing``
     - A 1-tone sounding and a 16-tone one whose writes wait for its load,
       sent to idle engines and again while every engine computes. A load
       takes its 40 cycles in both cases, so the long sounding's reports must
       be taken at the same cycles.

Further checks:

- Assertions in the RTL run in every bench run, among them that no two
  engines request one bank in a cycle.
- Each unit has its own bench under ``tb/unit/``.
- The engine's sign-off adds a bench on the engine's own ports
  (:doc:`engine`, section Verification), for what the top never sends.
- Mutants are run from the first landing whose bench passes, coverage from
  RTL freeze on. Surviving mutants get better tests.
- The bench runs on the synthesized and the final netlists of every level.
- Our own scripts cover what the sign-off command does not: flat timing across
  both levels, insertion delay and skew at every sink, a shift simulation
  through all 25 chains, a short four-state simulation (Icarus) in which no
  control output is unknown after reset, the SLVT share, and a floorplan check
  in CI (utilization, outlines, channels, insets, aspect ratio, keep-outs, pin
  sides, macro orientation, chains, routing layers).

The review of the plan and what covers each finding are in
:doc:`design_review`.
