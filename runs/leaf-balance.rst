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
   * - Routed, detailed route extraction
     - 491.2 to 629.1 ps
     - 501.3 to 560.5 ps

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
drivers: ``_18447_/A1`` at the west edge hangs 123 um from its driver, now a
``BUFx6f``, and ``place15711/A`` 190 um from a ``BUFx4``. Sizing cannot mend
those, and they need a buffer along the route. The ECO session itself, on a
mix of extracted and estimated wires, counted 21 pins over the limit after
its rounds, most of them partition inputs that the final extraction puts
under it.

Flat timing and clocks
----------------------

``make flat`` on the build with guides kept passed setup and hold in both
modes at every corner, inside the partitions, across their boundaries and in
the top alone. The clock figures missed at SS:

.. code-block:: text

    func_ss   setup top only +33.8, across a boundary +27.6   insertion 606.4  skew 105.2   FAIL
    func_ff   hold top only +5.4, across a boundary +2.0      insertion 410.1  skew 92.9    PASS
    func_tt                                                   insertion 481.2  skew 99.0    PASS

    group                 sinks      min     mean      max
    top                    4624    501.3    539.7    560.5
    u_engine0              5623    567.4    585.6    595.3
    u_engine1              5623    568.8    587.0    596.7
    u_engine2              5623    546.2    564.4    574.1
    u_engine3              5623    552.4    570.7    580.3
    u_expander             6946    519.4    553.0    580.7
    latest u_engine1/u_qacc.u_ram/rclk 606.4

The top's own tree is now inside the window, and the miss is the partition
legs. The north engines arrive about 20 ps after the south ones, although the
tree stage estimated their clock buffers within 0.4 ps of each other
(241.2 to 241.6 ps):

.. code-block:: text

    stage                          estimate  routed   north or south
    clkbuf_trunk_2 to _3 (north)       51.4    58.9   M5, 66.7 um
    clkbuf_trunk_2 to _6 (south)       51.4    45.8   M7, 66.7 um
    clkbuf_trunk_3 to clkbuf_pin_4     47.1    49.2   M4 with eight M2 and M3 jogs
    clkbuf_trunk_6 to clkbuf_pin_7     47.1    41.3   M4, straight

Both legs come from one net each, and the router gave the north branches
slower layers and a row of jogs round the pins along the engines' south edge.
The trunk and legs need layers of their own, or a balance of the legs on the
routed database, before the flat insertion and skew can meet their limits.
That is review risk CR-3.

Sign-off
--------

SIGNOFF_TEXT

Not run or unchecked
--------------------

- A trunk on fixed layers, or a balance of the legs after routing: not built.
- The release run and ``make handoff``: not run on this build.
