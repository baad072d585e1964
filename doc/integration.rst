Integration
===========

Sadalmelik-SMC is delivered as one hard block, ``smc_top``, with the four
engines, the expander and the eight banks inside it. The chip places three of
them, one per radio. Each instance takes the compressed beamforming reports of
the MAC of its radio at the west edge and sends precoders to the transmit
steering memory of that radio at the east edge. Because the three instances
share nothing inside, each needs a separate clock connection, resets, APB
select, scan ports and bumps.

Figures in this chapter are from the release run (run record "Release 1.0"),
which built every level from an empty build folder at commit 183fb67 and
signed each of them off.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Die
     - 414.18 x 368.82 um (152,758 um2), origin at the south-west corner
   * - Aspect ratio
     - 1.12:1, width over height (the specification allows 1:1 to 1.3:1)
   * - Core
     - 0.54 um in from every edge
   * - Signal routing
     - M2 to M7 at the top, M2 to M6 inside the partitions
   * - Power
     - M8 and M9 mesh over the whole die, supply pins on M9
   * - Orientation assumed
     - R0, MAC on the west edge, steering memory on the east edge, clock and
       scan on the south edge

M8 and M9 carry the block's mesh, and M7 and below carry its wiring, over the
whole die. Chip wires therefore go round the block.

``make handoff`` writes the files for the chip into ``build/handoff``: the
GDS of each level (the top's with the partitions merged in), LEF abstracts
(the top's with its M8 and M9 straps as supply pins), Liberty at SS, TT and
FF, Verilog, SPEF and the SDC of both modes, with a manifest of sizes and the
commit. Because the kit has no layout for the banks and the register files,
the GDS leaves them empty and the chip must merge their layout. The timing
models of the top give the clock tree paths measured with the latency of the
partitions, because the model writer left it out of the maximum.

Pins
----

All signal pins are 0.192 x 0.024 um on M4 (west and east edges) or
0.024 x 0.192 um on M5 (south edge), on the die edge. Positions are pin
centres along the edge, from the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 10 8 22 60

   * - Edge
     - Layer
     - Span (um)
     - Ports, in order along the edge
   * - West
     - M4
     - y = 125.44 to 243.37
     - ``rpt_tdata[0]`` to ``rpt_tdata[63]`` (125.44 to 174.64),
       ``rpt_tlast``, ``rpt_tready``, ``rpt_tvalid``, ``rst_n`` (177.76),
       ``presetn`` (178.52), ``pclk`` (179.34), ``apb_paddr[11:0]``,
       ``apb_penable``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_psel``,
       ``apb_pslverr``, ``apb_pwdata[31:0]``, ``apb_pwrite``, ``irq``
       (243.37)
   * - East
     - M4
     - y = 145.55 to 223.26
     - ``prec_tdata[0]`` to ``prec_tdata[63]`` (145.55 to 211.69),
       ``prec_tlast``, ``prec_tready``, ``prec_tuser[7:0]``, ``prec_tvalid``
       (223.26)
   * - South
     - M5
     - x = 158.65 to 255.52
     - ``scan_en`` (158.65), ``scan_in[0]`` to ``scan_in[24]`` (160.52 to
       205.21), ``clk`` (207.08), ``scan_out[0]`` to ``scan_out[24]``
       (208.96 to 253.64), ``scan_mode`` (255.52)
   * - Whole die
     - M9
     - x = 1.8 to 411.8
     - ``VDD`` and ``VSS`` straps, see "Supplies"

The west and east pins are about 0.77 um apart and the south pins about
1.87 um. ``clk`` is 0.01 um from the middle of the south edge.

Clock
-----

``clk`` (941 ps, south edge) drives the whole core: the partitions, the banks,
the crossbar, the scheduler, the output mux and both stream ports. ``pclk``
(4.0 ns, west edge) drives the APB register file and ``irq``. The two are
asynchronous, and every crossing between them is synchronized inside.

The port budgets below count from the mean clock arrival at our port
registers, because the interface flops of the MAC and of the steering memory
hang on the same clock spine as this block. The chip's spine must therefore
clock those flops at the same time as our port registers. Counted from the
edge at our ``clk`` or ``pclk`` pin, the sign-off run measured:

.. list-table:: Port register arrival after the clock pin in functional mode (sign-off run of the release)
   :header-rows: 1
   :widths: 14 14 10 16 22 24

   * - Clock
     - Port registers
     - Corner
     - Mean (ps)
     - Largest offset from the mean (ps)
     - Limit (ps)
   * - ``clk``
     - 173
     - SS
     - 516.0
     - 25.0 (``u_input.credits[2]``, early)
     - 47.05, 5% of the period
   * - ``clk``
     - 173
     - TT
     - 401.0
     - 15.3 (``u_output.g_queue[1].read_ptr[3]``, late)
     - 47.05
   * - ``clk``
     - 173
     - FF
     - 338.6
     - 16.9 (the same register, late)
     - 47.05
   * - ``pclk``
     - 56
     - SS
     - 247.3
     - 15.7 (``u_regs.error[0]``, early)
     - 200, 5% of the period
   * - ``pclk``
     - 56
     - TT
     - 201.2
     - 14.6
     - 200
   * - ``pclk``
     - 56
     - FF
     - 176.8
     - 13.9
     - 200

The insertion window for the interface flops of the MAC and the steering
memory is therefore the mean above, within the same 5% of the period that we
hold our port registers to (469.0 to 563.1 ps after the ``clk`` pin at SS). Our
budgets assume that the neighbours' flops sit exactly at the mean. A
neighbour's flop that is clocked d later than the mean leaves d less setup
time for the data that it sends us and needs d more hold time on the data that
we send it. A flop clocked d earlier costs setup on the data that we send it
and hold on the data that it sends us.

The specification caps the insertion delay from our ``clk`` pin at 595 ps to
every flop and SRAM clock pin, with at most 100 ps of skew, measured flat. The
flat run of the release gives 584.7 ps at the latest sink (the register file of
engine 1) and 68.8 ps of skew at SS. At TT it gives 460.2 ps and 62.7 ps, and
at FF 389.8 ps and 56.9 ps.

Port budgets
------------

Every output leaves a flop and every input enters one. The budget is the time
taken outside the block, counted from the mean clock arrival at our port
registers. The minimum delay is 0 in all cases. Data from outside may change
as early as that mean arrival, and our outputs change no earlier than it. The
driver assumed on each input is ``BUFx4_ASAP7_75t_R`` and the load on each
output is 10 fF.

.. list-table:: Budgets in functional mode
   :header-rows: 1
   :widths: 30 8 8 14 16 24

   * - Ports
     - Dir
     - Clock
     - Outside
     - Left inside
     - Neighbour
   * - ``rpt_tdata``, ``rpt_tvalid``, ``rpt_tlast``
     - in
     - ``clk``
     - 375 ps
     - 538 ps
     - MAC
   * - ``rpt_tready``
     - out
     - ``clk``
     - 375 ps
     - 538 ps
     - MAC
   * - ``prec_tdata``, ``prec_tvalid``, ``prec_tlast``, ``prec_tuser``
     - out
     - ``clk``
     - 470 ps
     - 443 ps
     - steering memory
   * - ``prec_tready``
     - in
     - ``clk``
     - 470 ps
     - 443 ps
     - steering memory
   * - ``apb_*``, ``irq``
     - in, out
     - ``pclk``
     - 1.8 ns
     - 2.17 ns
     - APB bridge, interrupt controller

"Left inside" is the period less the budget and the 28 ps setup uncertainty.
In shift mode both clocks run at 10 ns and every port, the scan ports
included, has 40% of the shift period (4.0 ns) outside. In functional mode the
scan ports carry no data and are bounded by one core period only. ``scan_en`` and
``scan_mode`` are constants in both modes and are not timed.

The table below gives our side of each budget, as ``make port-slack`` reports
it on the routed top of the release run (extracted parasitics, 5% derates,
setup at SS and hold at FF). The sign-off slack checks also pass on the same
database.

.. list-table:: Worst slack inside the block at the ports (release run, ``make port-slack``)
   :header-rows: 1
   :widths: 40 8 18 18 16

   * - Ports
     - Dir
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Mode
   * - ``rpt_tdata``, ``rpt_tvalid``, ``rpt_tlast``
     - in
     - +34.6
     - +21.9
     - func
   * - ``rpt_tready``
     - out
     - +414.3
     - +55.6
     - func
   * - ``prec_tdata``, ``prec_tvalid``, ``prec_tlast``, ``prec_tuser``
     - out
     - +195.1
     - +78.7
     - func
   * - ``prec_tready``
     - in
     - +17.4
     - +18.3
     - func
   * - ``apb_*`` inputs
     - in
     - +1,018.9
     - +24.7
     - func
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - out
     - +1,855.7
     - +48.7
     - func
   * - ``scan_in``
     - in
     - +5,370.3
     - +11.1
     - shift
   * - ``scan_out``
     - out
     - +5,352.1
     - +109.1
     - shift

The worst setup path of the report input runs from ``rpt_tvalid`` into the
credit counter of ``u_input``, and that of ``prec_tready`` into the read
pointer of the output queue.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``.

- M1 and M2 rails, 18 nm wide, on every 0.54 um cell row, with M5 and M6
  straps over the top's cells (5.4 um pitch) and over the banks, whose
  supply pins are M4 straps. Inside the partitions the rails meet M5 and M6
  straps, and each partition brings its supplies out as M6 straps.
- M7 straps 0.544 um wide at a 2.7 um pitch per rail across the whole die.
- M8 straps (horizontal) and M9 straps (vertical), 1.2 um wide at a 5 um pitch
  per rail, across the whole die. The M9 straps are the block's supply pins:
  ``VDD`` at x = 4.3 + 5k um (82 straps), ``VSS`` at x = 1.8 + 5k um
  (83 straps), each over the whole height of the core.

The IR analysis assumed the chip's bumps as follows, and the chip's bump map
must give each instance at least these:

- One bump per rail every 50 um in both directions, ``VDD`` at
  (25 + 50i, 25 + 50j) um and ``VSS`` at (50 + 50i, 50 + 50j) um from the
  block's south-west corner, 56 bumps per rail.
- Each bump is modelled as the points of the M9 straps of its rail that lie
  wholly under a 16 um pad, three straps per pad, fed at five points 4 um
  apart (840 points per rail).

The drop is shared out between the levels, because drops add. The top may
take at most 1.7% and each partition 0.3%, against a 2% limit per rail. The
sign-off runs judge it at the typical corner (0.7 V) with the power of the
workload below.

.. list-table:: Static IR drop (sign-off runs of the release)
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - Level
     - Share
     - VDD
     - VSS
     - Worst point
   * - ``smc_top``
     - 1.7%
     - 1.17% (8.19 mV)
     - 1.01% (7.10 mV)
     - VDD at ``u_engine1``, VSS at ``u_engine2``
   * - ``smc_engine``
     - 0.3%
     - 0.27% (1.87 mV)
     - 0.26% (1.84 mV)
     - the register files and their clock buffer
   * - ``smc_expander``
     - 0.3%
     - 0.24% (1.66 mV)
     - 0.26% (1.84 mV)
     - register file ``u_rbuf1``

At worst the two levels together reach 1.44% (on ``VDD``, where the worst
point of the top lies over an engine), within the 2% limit, and each level is
within its share. With a sparser bump map than the one above, the top's
share must be checked again with the chip's bump positions
(``flow/scripts/bump_sources.py`` writes the sources from the database).

Power at the workload is from the sign-off run of the release. The
``+test=workload`` testbench run (back-to-back soundings of 256 tones, 768 tones
in 382 us) gives the activity, timed at the typical corner (0.7 V, 25 C) with
extracted parasitics. Because glitches are not counted and the macros have
typical views only, the figure is an estimate.

.. list-table:: Power at the workload, one instance (sign-off run of the release)
   :header-rows: 1
   :widths: 50 20 30

   * - Part
     - Power (mW)
     - Source
   * - Four engines
     - 143.7
     - 35.93 mW each, from the sign-off run of the engine
   * - Expander
     - 25.2
     - the sign-off run of the expander
   * - Eight banks
     - 71.9
     - 23.9 mW from their Liberty at the workload, plus the 6 mW per bank
       that the specification assumes, added by the analysis
   * - Top-level cells
     - 4.8
     -
   * - Total
     - 245.7
     - 351 mA per rail at 0.7 V

Three instances draw about 737 mW (1.05 A per rail). Spread evenly, one
instance's current is about 6.3 mA per bump and rail.

Resets
------

``rst_n`` (core, ``clk``) and ``presetn`` (APB, ``pclk``) are active low and
asynchronous at the pins, both on the west edge. Each is synchronized in every
clock domain that uses it by a synchronizer with asynchronous assertion and
synchronous release, followed by two plain flops of the same domain. A
reset therefore takes effect and ends on a clock edge for every flop. All other flops
have a synchronous reset, because the kit's scan flop has no reset pin. The
pins are timed only to their synchronizers, within one core period. The reset
nets of the chip therefore need no separate budget, but they must be free of
glitches.

The chip must observe these rules:

- Both clocks must run while a reset is low, since the flops are reset only
  at clock edges.
- At power-up, assert both pins together. Only a reset of both domains returns
  everything to its reset value (the report framing flag and the error and
  clear toggles of the crossings are cleared only then).
- Pins that are low together at any moment reset both domains.
- Neither pin may fall within 4 ``pclk`` cycles after the other rises. Apart
  from that the pins may be released in any order, and the block leaves reset
  on its own edges, as in the table below.
- After power-up, software waits until ``STATUS[0]`` reads 0, writes
  ``TONES`` and then sets ``CTRL.ENABLE``. A ``CTRL`` write of 1 while the
  core is in reset is refused with ``apb_pslverr``. A core reset alone leaves
  ``CTRL.ENABLE`` as it was, so soundings resume after it without software.

.. list-table:: Reset timing at the pins (rising edges of the named clock after the pin changes)
   :header-rows: 1
   :widths: 60 12 28

   * - Event
     - Clock
     - Edge
   * - ``rst_n`` falls: ``rpt_tready`` and ``prec_tvalid`` low
     - ``clk``
     - third
   * - ``rst_n`` falls: ``STATUS[0]`` set, ``CTRL.ENABLE`` = 1 refused
     - ``pclk``
     - second
   * - ``rst_n`` rises: partitions out of reset
     - ``clk``
     - fifth
   * - ``rst_n`` rises: top's core logic out of reset, ``rpt_tready``
       rises at the next edge
     - ``clk``
     - seventh
   * - ``rst_n`` rises: ``STATUS[0]`` cleared
     - ``pclk``
     - fourth
   * - ``presetn`` falls: registers to defaults, ``apb_pready`` low
     - ``pclk``
     - third
   * - ``presetn`` rises: ``apb_pready`` high
     - ``pclk``
     - fifth

A reset of one domain alone is specified in :doc:`specification`, section
"Resets". In short:

- A core reset alone drops every report, column, tone and precoder in flight,
  holds ``rpt_tready`` and ``prec_tvalid`` low, and leaves the APB registers
  as they were. A report that the reset cut is taken and discarded up to its
  ``rpt_tlast`` after the reset, so the MAC need not be reset with the block.
  A tone cut on the precoder stream never gets its ``prec_tlast``, which the
  steering memory must tolerate.
- An APB reset alone returns the registers to their defaults (``CTRL.ENABLE``
  = 0, so no new sounding opens), clears ``ERROR`` and ``irq``, and holds
  ``apb_pready`` low. The core finishes the sounding that it has started.

In shift mode ``scan_mode`` = 1 bypasses the synchronizers, so the reset pins
then drive the resets directly.

Scan
----

Every flop is a mux-scan flop except the reset synchronizer stages (8 cells).
There are 25 chains, each with a dedicated pair of top pins, shifted at 100 MHz
(10 ns) with ``scan_en`` = ``scan_mode`` = 1. Both ``clk`` and ``pclk`` run at
10 ns in shift mode. Because no chain mixes clocks, there are no lockup latches.
The scan flop of the kit has only an inverting output, and a chain of odd length
therefore returns its input inverted.

.. list-table:: Chains (routed databases of the release run)
   :header-rows: 1
   :widths: 22 16 12 16 14

   * - Owner
     - ``scan_in`` / ``scan_out``
     - Clock
     - Flops per chain
     - Inverted
   * - ``smc_top``
     - 0, 3
     - ``clk``
     - 1,154
     - no
   * - ``smc_top``
     - 1, 2
     - ``clk``
     - 1,156
     - no
   * - ``smc_top``
     - 4
     - ``pclk``
     - 272
     - no
   * - ``u_engine0`` to ``u_engine3``
     - 5 + 4e
     - ``clk``
     - 1,405
     - yes
   * - ``u_engine0`` to ``u_engine3``
     - 6 + 4e to 8 + 4e
     - ``clk``
     - 1,406
     - no
   * - ``u_expander``
     - 21, 24
     - ``clk``
     - 1,737
     - yes
   * - ``u_expander``
     - 22, 23
     - ``clk``
     - 1,736
     - no

The block holds 34,330 scan flops. The longest chain takes 1,737 shift cycles
(17.4 us). ``make scan-flush`` passed on all 25 chains of the routed top in the
release run (3,490 cycles at 10 ns). The constraints cover the functional
and the shift mode. Capture has no separate constraint file.

In functional mode ``scan_en`` and ``scan_mode`` must be held at 0.
``scan_out`` then follows the last flop of each chain and carries no test
data.

Registers
---------

The APB3 slave is 32 bits wide with a 12-bit byte address (``apb_paddr``) and
no wait states. Its register map, the error bits, ``irq`` and the crossing
latencies are specified in :doc:`interface`, sections "APB registers",
"APB behaviour" and "``irq``". Because the ``ID`` register reads 0x534D4301 in
every instance, software tells the three apart by their addresses only.

Per instance
------------

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Connection
     - Each instance has its own
     - May be shared between instances
   * - ``clk``
     - Connection from the radio's clock spine, landing in the window above
       together with that radio's MAC and steering memory interface flops
     - The clock source, where the radios share one
   * - ``rst_n``, ``presetn``
     - Pins, so that one radio's block can be reset alone
     - The driver, where the radios are always reset together
   * - ``pclk``
     - Pin
     - The APB clock
   * - ``apb_psel``
     - Select, decoded from its own address window of 4 KB
     - ``apb_paddr``, ``apb_pwdata``, ``apb_penable``, ``apb_pwrite``
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - Outputs, multiplexed by the bridge on its select
     -
   * - ``irq``
     - Interrupt line
     -
   * - ``rpt_*``, ``prec_*``
     - Its radio's MAC and steering memory
     -
   * - ``scan_in``, ``scan_out``
     - 25 pairs, or a tester multiplexer of the chip's
     - ``scan_en``, ``scan_mode``
   * - Bumps
     - 56 ``VDD`` and 56 ``VSS`` bumps on the grid above, over its own die
     -
