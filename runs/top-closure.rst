Top on the signed-off partitions
================================

The top was built from floorplan to GDS on the partitions of
:doc:`partition-rebuild`, with ``make route gds image-routed LEVEL=smc_top``.
Its first trial through global route, from the scripts of :doc:`top-route`,
missed setup by 83.5 ps (TNS -5,341 ps) at SS. This record covers what was
found in that trial, the changes to the clock, the grid and the repair, and
the routed top with its sign-off.

Clock tree
----------

The trial's worst paths ran from ``prec_tready`` into the output registers.
The port's budget counts from the mean register arrival (545 ps), but its
registers hang on the ungated register tree at 428 ps. The tree log showed
why:

.. code-block:: text

    register tree: 5 delay buffers of 23.8 ps, 641 sinks at 342.3 to 473.2 ps, 4272 others at 0.0 to 397.6 ps
    register tree: 4 delay buffers removed, spread 397.6 ps

The trim that takes delay buffers off the ungated tree (written for the
partitions, where it removes none) counted the APB clock's registers and the
unconnected partition and bank clock pins among the other sinks, so the spread
looked narrower with the ungated tree 95 ps ahead of the gated branches. It
now counts only registers of the port's own clock, and removes none at the top
(``3983 others at 363.6 to 397.6 ps``). Both partitions' trees came out the
same with the change.

That exposed the next fault. Five leaves of the register tree, across the
strip from its root, arrived at 580 to 622 ps against 500 to 540 ps for the
rest, behind wire buffers that the tree's long-wire repair had put in after
balancing (``Found 3 long wires``). Three changes, tried one at a time on
copies of the placed top, took the top's registers to 520 to 580 ps:

.. list-table::
   :header-rows: 1

   * - Change
     - Top registers at the tree, SS, estimated
   * - Trim counts its own clock only
     - 493 to 622 ps, 110 sinks over 560 ps
   * - ``-distance_between_buffers 100`` for the tree builder
     - 494 to 589 ps, 56 sinks over 560 ps
   * - Leaf balance: each ungated leaf more than 25 ps from the median
       register corrected a stage a round (delay buffers at an early leaf's
       input, a late leaf fed again from an earlier buffer of its branch)
     - 520 to 580 ps, leaves within -20.7 to +14.7 ps of the median

A first version of the leaf balance corrected each leaf by its whole offset in
one round and oscillated, since a far leaf fed from an earlier buffer slows
that buffer's other loads, so each round now moves a leaf by one stage.

Each partition clock pin also got a buffer of its own. Two pins 90 um either
side of one row buffer had 134.5 ps of clock slew at SS in the trial.

Repair after global route
-------------------------

The top now repairs slew, setup and hold again on the global route's
parasitics, and reroutes only the nets that the repair or legalization touched
(``GROUTE_REPAIR``, top only). Long scan links across the strip and the port
nets first show their load there.

.. code-block:: text

    [INFO RSZ-0034] Found 108 slew violations.
    [INFO RSZ-0038] Inserted 141 buffers in 107 nets.
       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
        final |       4 |      20 |        6 |      0 |     2 |    +0.0% |  -30.464 |       -6.2 |      -36.7 |      2 | scan_out[12]

Setup at global route went from -83.5 ps (TNS -5,341 ps) to -30.5 ps (TNS
-50.4 ps), with no overflow. Hold repair stopped at -86.1 ps on
``rpt_tlast`` into ``u_input.rpt_last``, which is the next fault.

Clock ECO and routed repair
---------------------------

At global route, 65 registers behind ``u_input``'s data clock gate arrived
at 690 ps, 135 ps after the median, and everything else lay within 500 to
600 ps. The gate stands in the strip between the west edge and the expander,
beside the ``rpt_*`` pins, and its clock comes from a leaf east of the
expander, round the expander's south side. The global route's estimate put
that wire and the gate at 197 ps at FF, against 59 ps estimated at the tree,
so hold repair at global route put up to 20 buffers on each ``rpt_*`` input
and still stopped at -86.1 ps.

Detailed routing gave the same wire and gate 99 ps at SS, so the branch was
within 25 ps of the median after all, and the hold buffers now cost setup:

.. code-block:: text

    ECO func before: setup -108.6 ps, hold -17.4 ps
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -108.553 |    -4873.1 |    -5129.2 |     73 | u_input.rpt_data\[48\]$_DFF_P_/D
        final |     186 |      42 |        3 |      0 |     1 |    -0.0% |  -47.158 |        0.0 |      -47.2 |      1 | scan_out[5]

The routed timing ECO, now on at the top, removed 186 of those buffers, and
hold repair at FF then added 64 elsewhere. The one endpoint left is
``scan_out[5]`` in functional mode: engine 0's chain output crosses the die to
the south edge behind four BUFx12f and misses its 40% budget.

Ahead of it, a clock ECO on the routed top (``eco_clock.tcl``) feeds again
each clock gate or ungated leaf whose registers arrive more than 25 ps after
the median register, from an earlier buffer of its branch through a chain laid
along the channels round the partitions, a buffer every 40 um, lengthened
beside the gate until it meets the median. It also gives registers more than
80 um from their leaf buffer a buffer of their own. On the routed top it
found:

.. code-block:: text

    clknet_leaf_4_pclk: 4 registers 100.4 um from clkbuf_leaf_4_pclk, fed by their own buffer
    clkbuf_leaf_0_clk_regs: 47.0 ps late, fed from delaybuf_19_clk along 277.8 um through 7 buffers
    clkbuf_leaf_0_clk_regs: registers 20.3 ps from the median

The four APB clock registers beside engine 0 had a clock slew of 102 ps at
TT (limit 60 ps) at global route. The first ECO route stopped on a leaf
balance buffer that the rehung leaf left with no load (DRT-0222), and such
buffers are now taken out.

Power grid
----------

The ``ir`` check of :doc:`top-route` failed at 1.95% on VDD at ``u_engine1``.
The analysis feeds a partition's whole current (35 mW for an engine) at the
middle of each of its M6 supply pins, so it spreads from one line across the
engine. Trials on the floorplanned grid, with the engines, the expander and
the banks at their sign-off loads and the bumps as in sign-off, gave these
drops at the worst engine:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (mV)
     - VSS (mV)
   * - M7 at 5.4 um, M8 and M9 1.6 um wide at 10 um (as routed before)
     - 14.9
     - 14.1
   * - M7 at 2.7 um
     - 13.3
     - 10.8
   * - M7 1.2 um wide
     - 11.5
     - 12.2
   * - M8 and M9 1.2 um wide at 5 um
     - 9.4
     - 10.2
   * - M7 at 2.7 um, M8 and M9 1.2 um wide at 5 um (built)
     - 8.4
     - 7.1

The trial's own figure for the old grid (14.9 mV) is close to sign-off's
(13.7 mV). The bump list in ``signoff/smc_top.power.toml`` was regenerated for
the new M9 straps, three under each pad.

The same trials put the banks at 42 to 45 mV of drop with 6 mW each fed at
their M4 supply pins, while sign-off's drop report lists no bank pin at all.
That difference was not investigated.
Routed top
----------

The detailed route took 78 minutes at eight threads (peak 26.9 GB) and ended
with no violation. The routed ECO was then tried as above and turned off again
(``ROUTE_ECO = 0``), because its route of the 1,946 nets that it touched went
over the whole top once more at four threads and had not finished after 90
minutes. The figures below are from the detailed route, filled and extracted,
one mode and corner a session (``make route``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial of :doc:`top-route` (previous partitions)
     - This build
   * - Setup at SS, functional
     - -29.4 ps
     - -111.5 ps (TNS -5,018 ps), ``rpt_*`` inputs behind the hold buffers
       of global route
   * - Hold at FF, functional
     - -69.6 ps
     - -16.8 ps (TNS -353.9 ps)
   * - Standard cells, SLVT share
     - not recorded
     - 33,950, 5.6%
   * - Utilization
     - 57.2%
     - 56.8%
   * - Wire length
     - not recorded
     - 1,073,994 um
   * - Router violations
     - 0
     - 0

Flat checks
-----------

``make flat`` on the routed top with both partitions' routed netlists and
parasitics (34,080 clock sinks):

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial of :doc:`top-route`
     - This build
     - Limit
   * - Setup at SS inside a partition
     - not recorded
     - +48.8 ps
     - 0
   * - Setup at SS across a boundary
     - -75.9 ps
     - -60.6 ps, ``scan_in[12]`` into engine 1 in functional mode
     - 0
   * - Setup at SS in the top
     - -0.2 ps
     - -145.2 ps, ``rpt_tdata[48]`` behind 20 hold buffers
     - 0
   * - Hold at FF across a boundary, in the top
     - -28.9 ps, -69.6 ps
     - -14.8 ps, -16.8 ps
     - 0
   * - Insertion delay at SS, latest sink
     - 618.1 ps
     - 608.1 ps (``u_engine0/u_qacc.u_ram/rclk``)
     - 595 ps
   * - Skew at SS over all sinks
     - 150.3 ps
     - 124.8 ps (earliest a crossbar response register at 483.3 ps)
     - 100 ps

The engines' register files are now the latest sinks. Their pins are 25 ps
later than before behind the new pin buffers, and the row buffer that feeds
each pair of engines drives both pin buffers over 86 um.

Scan and floorplan checks
-------------------------

``make scan-flush LEVEL=smc_top`` flushed a pattern through all 25 chains of
the routed top with both routed partitions inside (34,330 scan flops), and
passed. The floorplan check on the routed top found only 2 of the top's own 5
chains, as it had on the routed top of :doc:`top-route`: it followed the first
buffer behind each flop, and at the top a flop's output feeds its logic and the
next scan input through separate buffers. It now searches every buffer branch
and finds all 5 chains (1,155, 1,155, 1,156, 1,154 and 272 flops). With one
scan input of the placed engine cut, it reports 3 of 4 chains and fails.

Sign-off
--------

``signoff run signoff/smc_top.toml --record -j 4`` on this build, with only
the flat, scan and floorplan checks above running beside it. The drc group checks the top's GDS in 311 windows, and after 53
minutes it had finished 99 of them, while the routing group was still at
work on its tiles. At that rate drc would have run past the end of the
session, so the run was stopped after 94 minutes. drc, routing, levels, goals,
faults and record were not judged, and no record was written. Every other
group finished:

- Passed: lock, size, structure, design, equiv, bench, crossings, coverage,
  rtl, gatesim, grid, mutants, parasitics, corners, placement, lvs, power,
  exceptions, constrained, sdc and macros. LVS and the grid pass at the top
  for the first time.
- ir passed both rails, 1.17% on VDD (8.2 mV at ``u_engine1``) and 1.56% on
  VSS (10.9 mV beside the clock's root buffers at the south edge), against
  1.7%. The group still reported a fault, since the pending row for the old
  drop had nothing left to match, and the row is now gone.
- The groups below failed, each on rows that stood in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst item (tool's line, shortened)
     - Cause
   * - electrical
     - ``slew/func/SS: 32 pins over; worst _34156_/A 0.6216 ns (at most
       0.32)``
     - A TIELO cell at the south edge drives three inputs in the west strip,
       400 um away, and nets reach the strip round the expander
   * - slack
     - ``setup/func/SS: -0.10792 ns, rpt_tdata[48] to
       u_input.rpt_data[48]$_DFF_P_/D; 65 of 13140 endpoints miss``,
       ``output_setup/func/SS: -0.013016 ns, u_engine0/scan_out[0] to
       scan_out[5]``, ``hold/func/FF: -0.0168 ns ...
       u_crossbar.bank_enable[2]$_SDFF_PP0_/QN to u_bank2.u_ram/ce_in; 106
       of 13065 endpoints miss``
     - The global route's hold buffers on the ``rpt_*`` inputs, a functional
       scan path across the die, and hold that the routed ECO would repair
   * - clocks
     - ``port_skew/func/SS/clk: 0.048661 ns (at most 0.04705),
       u_input.in_report$_DFF_P_/CLK at 0.532, mean 0.4834; 12 of 181 port
       registers over``, ``slew/func/TT: 105.5 ps (at most 60),
       u_cdc.latency_last[1][4]$_DFF_P_/CLK; 4 of 4900 pins over``
     - Port skew came from 107.0 ps on the previous build to 48.7 ps. The
       four registers 100 um from their leaf are what the clock ECO fixes

The first 99 drc windows' reports hold about 259,000 items, most of them of
the via enclosure classes ``V7.M8.AUX.2`` (170,000), ``V6.M7.AUX.2`` and
``V4.M5.AUX.2``. Whether those classes lie beyond a stock block's is the drc
group's verdict, which was not reached.

Next
----

- Run the top's sign-off with time for drc (at the rate seen, close to three
  hours for its 311 windows), and read its verdict on the via enclosure
  classes above.
- Give every load of a tie cell a tie of its own after placement, and keep
  the west strip's nets from going round the expander.

- Run the routed ECO at eight threads, and leave hold at the top to it: hold
  repair at global route trusted an estimate 100 ps too slow for the detoured
  clock of ``u_input``, and its buffers on the ``rpt_*`` inputs cost 111 ps of
  setup once routed.
- Bring the engines' register files under the 595 ps insertion cap: put each
  engine's pin buffer halfway along its 86 um wire from the row buffer, or
  give each engine a row buffer of its own.
- Take the functional scan paths (``scan_in[12]`` into engine 1 and
  ``scan_out[5]`` from engine 0, both across the die to the south edge) within
  their 40% budget with stronger repeaters.
- Find why the IR trials put the banks at 42 to 45 mV while sign-off lists no
  bank pin.
