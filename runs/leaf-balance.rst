Leaf balance and ECO guides
===========================

The top was rebuilt from its clock tree on the placement of
:doc:`empty-folder`, with three changes to the flow, each aimed at one cause
that the previous record found. The partitions were not touched.

Clock leaves
------------

On the previous top the latest sink, ``u_cdc.u_tones_sync.q[3]``, was already
late in the tree stage's own estimate. We compared every leaf's mean sink
arrival on the placement estimate (``6_cts.odb``) with the routed extraction
(``final.spef``), at SS:

.. code-block:: text

    leaf                                       sinks  estimate  routed
    clkbuf_leaf_8_u_crossbar.g_return[1]...       20     509.4   497.8
    clkbuf_leaf_17_u_crossbar.g_return[2]...       2     519.3   491.2
    clkbuf_leaf_20_clk_regs                       20     603.2   591.5
    clkbuf_feed_12                                 1     616.9   595.1
    clkbuf_feed_22                                 1     621.1   604.3
    clkbuf_feed_18                                 1     654.5   629.1

Routing moved every leaf by 6 to 30 ps in the same direction, so the
estimate ranks the leaves correctly. Three groups were left out of the
balance:

- The ends of the long register feeds. ``clkbuf_feed_18`` hung on a repair
  buffer through four feed buffers of about 31 ps each, where the feed
  script counts 21 ps a stage, and nothing measured it after that.
- The leaves behind clock gates. The crossbar's response leaves arrived 22 to
  47 ps before the median register.
- Ungated leaves that the balance had delayed in its first round and that
  later rounds made late. The re-feeds of other leaves loaded the shared
  buffers upstream, and eight rounds ended at -31.9 to +50.2 ps about the
  median.

The balance now takes every core-clock leaf (``CLOCK_BALANCE_LEAVES``), the
ends of the register feeds and the banks' buffers. A round that feeds a late
leaf again from further up does nothing else, because only those changes load
the shared buffers, and a feed chain that a new feed leaves without loads is
removed. It stopped after its rounds with 136 leaves within -24.8 to +18.9 ps
of the median register.

.. list-table::
   :header-rows: 1

   * - Top core-clock sinks at SS
     - Previous top
     - This run
   * - Estimate after the tree
     - 509.4 to 654.5 ps
     - 526.7 to 571.6 ps
   * - Routed, final extraction (``make flat``)
     - 491.2 to 629.1 ps
     - 501.3 to 561.5 ps

ECO guides
----------

The previous record routed the ECO from a new full global route, which laid
every net out afresh without the repair that follows the stage's own global
route. Each ECO session now starts the incremental global route before its
edits and ends it after the rip-up, so that every net it creates or changes
gets guides in the session that made it. The routing stage clears every
signal wire and routes from those guides, and it reports how many unrouted
nets lack guides (none in this run).

The first trial stopped inside ``remove_buffers``:

.. code-block:: text

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The incremental router cannot join two nets' routes that it read from guides.
The surplus hold buffers are now removed before the incremental route starts,
and the nets that the removals joined are marked as changed by connecting one
of their pins again.

Slew on the extracted wires
---------------------------

With the guides kept, setup and hold held through the ECO's routing (first
row below), but 15 pins stayed over the 320 ps slew limit, up to 360.3 ps at
``_18447_/A1``. Seven of the nine worst were already over the limit on the
detailed route's extraction, where ``repair_design`` had found 28 misses and
reported none left. It judges each net on its own wire estimate, so a net
whose route runs round a partition keeps its miss. The ECO now sizes up the driver of every
pin within 15% of the limit on the extracted wires, one drive step a round
for up to three rounds (``ECO_SLEW_MARGIN``). In the kept run it sized up
206, 85 and 66 drivers in its three rounds, and the ECO's routing then took
494 nets without wires, all with guides, from 815 violations in its first
pass to none in 39 minutes at 12 threads. The margin is meant to cover
the change that the ECO's own routing makes: ``_18447_/A1`` went from 292.7 to
360.3 ps between the two extractions.

Timing
------

Own reports on the final extraction, one mode and corner a session:

.. list-table::
   :header-rows: 1

   * - Build
     - Setup, func SS
     - Hold, func FF
     - Hold, shift FF
     - Slew over 320 ps at SS
   * - Detailed route, before the ECO
     - +5.9 ps
     - +5.6 ps
     - -20.9 ps
     - not counted
   * - ECO with guides kept
     - +5.7 ps
     - +5.4 ps
     - +7.2 ps
     - 15 pins, worst 360.3 ps
   * - ECO with the slew sizing (kept)
     - +2.0 ps
     - +6.1 ps
     - +7.3 ps
     - 4 pins, worst 337.1 ps

Four pins stay over the limit, on nets that are long wires rather than weak
drivers: ``_18447_/A1`` at the west edge lies about 130 um from its driver, now a
``BUFx6f``, and ``place15711/A`` about 190 um from a ``BUFx4``. Sizing cannot mend
those, and they need a buffer along the route. The ECO session itself, on a
mix of extracted and estimated wires, counted 21 pins over the limit after
its rounds, most of them partition inputs that the final extraction puts
under it.

Flat timing and clocks
----------------------

``make flat`` on the kept build passed setup and hold in both modes at every
corner, inside the partitions, across their boundaries and in the top alone.
The clock figures missed at SS:

.. code-block:: text

    func_ss   setup top only +34.0, across a boundary +29.5   insertion 606.5  skew 105.2   FAIL
    func_ff   hold top only +6.1, across a boundary +1.8      insertion 410.1  skew 92.9    PASS
    func_tt                                                   insertion 481.2  skew 98.9    PASS
    shift_ss  passes
    shift_ff  hold top only +6.1, across a boundary +1.8                                  PASS

    group                 sinks      min     mean      max
    top                    4624    501.3    540.3    561.5
    u_engine0              5623    567.4    585.6    595.3
    u_engine1              5623    568.8    587.0    596.7
    u_engine2              5623    546.3    564.5    574.1
    u_engine3              5623    552.5    570.7    580.4
    u_expander             6946    519.2    552.8    580.6
    latest u_engine1/u_qacc.u_ram/rclk 606.5

The build with guides kept and no slew sizing gave the same clock figures
within 0.1 ps.

The top's own tree is now inside the window, and the miss is the partition
legs. The north engines arrive about 20 ps after the south ones, although the
tree stage estimated their pin buffers within 0.4 ps of each other
(241.2 to 241.6 ps). Stage delays in ps at SS, routed ones read on the build
with guides kept, with the DEF's wires:

.. code-block:: text

    stage                          estimate  routed   north or south
    clkbuf_trunk_2 to _3 (north)       51.4    58.9   M5, 66.7 um
    clkbuf_trunk_2 to _6 (south)       51.4    45.8   M7, 66.7 um
    clkbuf_trunk_3 to clkbuf_pin_4     47.1    49.2   M4 with eight M2 and M3 jogs
    clkbuf_trunk_6 to clkbuf_pin_7     47.1    41.3   M4, straight

The three branches from ``clkbuf_trunk_2`` share one net, as do the two pins
of each row, and the router gave the north branches the slower layers and a
row of jogs down to M2 and M3 along y = 251 um, just south of the engines.
The trunk and legs need layers of their own, or a balance of the legs on the
routed database, before the flat insertion and skew can meet their limits.
That is review risk CR-3.

Sign-off
--------

``signoff run signoff/smc_top.toml -j 11`` took 58 minutes, with the pending
rows of the previous record:

.. code-block:: text

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 1.7906 % (at most 1.7), 12.5 mV at wire18300 (207.576, 8.64)
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 4 pins over; worst u_cdc.u_tones_sync.q[1]$_DFF_P_/D 0.3371 ns (at most 0.32)
    FAIL  slack        42 of 44 items passed
            fail pending/setup/*: nothing fails under the pending row smc_top:slack:setup/*: remove the row
            fail pending/hold/*: nothing fails under the pending row smc_top:slack:hold/*: remove the row
    FAIL  record       20 of 21 items passed
            fail setup_slack_ns: 0.00196, recorded as -0.018222 (within 0.0188)
    SIGNOFF FAIL smc_top (not signed off): 26 passed; failed: ir, slack, record; open: electrical

Setup and hold now pass in every mode and corner (+1.96 and +6.07 ps), and
the two slack rows and the recorded figures were stale. Both are brought up
to date. Drc, LVS, routing, clocks (port skew and clock slew), crossings,
constraints, the grid and the function groups pass. A second run of the four
groups concerned, with the new pending rows and figures
(``--only slack,electrical,ir,record``), gave:

.. code-block:: text

    OPEN  electrical   11 of 13 items passed
    PASS  slack        42 of 42 items passed
    OPEN  ir           1 of 2 items passed
    PASS  record       4 of 4 items passed

so the top now stands open on the VSS drop and on slew alone.

The VSS drop is new. The peak sits on ``wire18300``, a ``BUFx12f`` beside the
clock pin that drives the register tree's 124 um wire north, between the
trunk's first buffer and bank 6. The previous top had the same buffer in the
same place and dropped 1.57%, and the power at the workload moved only from
245.21 to 245.66 mW, so the rise is local. We have not traced it. VDD
dropped 1.17%.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Empty build folder
     - Leaf balance
   * - Setup, func SS
     - -18.2 ps, a bank 0 read
     - +1.96 ps
   * - Hold, FF
     - -8.4 ps (func), -10.2 ps (shift)
     - +6.07 ps
   * - Slew, SS
     - 0.5387 ns on 30 pins
     - 0.3371 ns on 4 pins
   * - IR drop, VSS
     - 1.57%
     - 1.79%

``make netlist-bench`` passed on this build's routed netlists (tone interval
495.19 cycles at R = 1, 3 cycles from request pin to data pin at all eight
banks), as did ``make scan-flush LEVEL=smc_top`` and ``make four-state`` on
the three routed netlists.

Not run or unchecked
--------------------

- A trunk on fixed layers, or a balance of the legs after routing: not built.
- A buffer along the four long wires over the slew limit: not built.
- The cause of the VSS drop's rise: not traced.
- The release run: not run. ``make handoff`` ran on this build and wrote all
  27 views (720.3 MB).
