Top clock trunk, route and flat checks
======================================

The top was built on the routed partitions of :doc:`partition-route`, from
floorplan to GDS, with ``make route gds image-routed LEVEL=smc_top``. This
record covers the clock structure that came out of the tree trials, the
routed top and the flat checks across both levels.

Clock tree trials
-----------------

The first tree on the top (the tree builder alone, partitions and gates on
its macro tree) used the partitions' pre-route views, whose clock pin had a
load of 2.5 pF and a latency of 767 ps. The builder answered with over a
thousand delay buffers and put the top's flops 8 ns from the pin. The trials
that followed ran on the placed top with estimated parasitics and stand-in
partition views, whose clock pin was given 1.5 fF and 300 ps (the routed
figure expected). They decided the structure; none of their figures is a
result.

.. list-table::
   :header-rows: 1

   * - Trial
     - What it showed
     - Change
   * - Partitions on the macro tree
     - Partition pins at 230 ps, top flops spread over 229 to 739 ps
     - Partitions taken off the tree and clocked from a trunk of their own
   * - Trunk with a buffer every 80 um, a branch per partition from the
       middle
     - Partition pins at 269 to 305 ps
     - A buffer every 120 um (246 to 290 ps), then one buffer per row of
       partition pins instead of a branch each (219 to 284 ps)
   * - Engine clock pin at the far end of its edge
     - North engines' pins 445 um from the clock pin
     - Engine clock pin first on its edge, now about 340 um away, with pins at
       204 to 217 ps
   * - Clusters of 60 sinks and 100 um
     - Top flops 514 ps (1%) to 697 ps (100%), banks up to 683 ps
     - Clusters of 30 sinks and 50 um: flops 525 ps (1%) to 617 ps (99%)
   * - Banks on the register tree's leaves
     - No leaf within 60 um of the north banks. Banks 2 and 3 at 608 ps on
       the nearest leaf's parent and 675 ps on the leaf whose arrival looked
       best, against 506 ps for the flops' median
     - North bank row mirrored, banks fed from the trunk through delay chains
   * - Banks on delay chains from the trunk
     - All eight banks at 513 to 519 ps, flops' median 506 ps
     - Kept

The top's own tree is built by the tree builder and then delayed at its root,
so that its median sink meets the partitions' registers. The partitions'
latency behind their pins is read from their slow timing views.

Tree, repair and global route
-----------------------------

On the routed partitions the trunk put the partition clock pins at 219 ps
(engines) and 229 ps (expander), estimated at SS. With 301.1 ps behind the
engine's pin and 275.8 ps behind the expander's (slow views), the expander got
one delay buffer at its pin, the top's tree five at its root and
each bank a chain of 14 from the trunk (tree log: ``partition registers at
518.0 ps, top sinks at 420.5 ps: 5 delay buffers at the top's root``).

Repair after the tree met setup except at the scan outputs (-19.5 ps at
``scan_out[9]``) and left hold at -76.7 ps at FF, with 607 hold buffers
inserted before the repair gave up (``RSZ-0064 Unable to repair all hold
checks within margin``). The worst path runs from an output queue entry,
behind its clock gate at 274 ps, to the output register on the ungated
register tree at 415 ps. The tree builder padded the ungated tree with six
delay buffers behind the repair's wire buffers, where the delay chain trim of
the partitions does not look, so the two kinds of branch stand 140 ps apart.

Global route: no overflow on M2 to M7 (15.9% usage), 1,106,556 um, setup
-17.5 ps (TNS -219.1) at SS.

Detailed route
--------------

The first detailed route was killed by the kernel for lack of memory after
about 30 minutes, at 21.7 GB, while two sign-off runs and a trial ECO shared
the machine. It was started again alone and was still in its first pass after
80 minutes when this record was written. The top therefore has no routed
database, GDS or sign-off run in this pass, and its routed ECO is off like the
partitions'.

Flat checks
-----------

``make flat`` was run on the partitions' routed netlists and extractions and
on the top's global-routed netlist, with parasitics estimated from the global
route (``estimate_parasitics -global_routing -spef_file``). Every driven net is
annotated. The top's part of these figures is therefore an estimate.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - func SS
     - func FF
   * - Setup inside a partition
     - +70.5
     - +346.7
   * - Setup across a boundary
     - **-81.8**
     - +125.2
   * - Setup, top only
     - **-37.5**
     - +175.5
   * - Hold inside a partition
     - +0.9
     - **-25.3**
   * - Hold across a boundary
     - above +392.1
     - **-22.0**
   * - Hold, top only
     - **-47.4**
     - **-85.7**
   * - Insertion delay, latest sink
     - **658.4** (limit 595)
     - 457.6
   * - Skew over 34,080 sinks
     - **176.8** (limit 100)
     - 145.5

In shift mode the worst hold is -25.3 ps inside the engine, -21.9 ps across
a boundary and -43.0 ps in the top at FF, and every shift path meets setup.
Insertion delay and skew are measured in functional mode only, since OpenSTA
passes no clock edge through a gate whose test enable is held. The script
refuses a run with an engine's extraction left out (40,061 nets without
parasitics) and one with a 400 ps setup uncertainty (setup -301.5 ps inside a
partition), as ``make flat-fault-spef`` and ``make flat-fault-slack`` require.

Clock arrival at SS by group, flat (from ``func_ss_clock.rpt``):

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Earliest
     - Mean
     - Latest
   * - Top flops
     - 4,624
     - 496.6
     - 533.5
     - 658.4
   * - Banks
     - 8
     - 539.0
     - 549.9
     - 561.6
   * - North engines (0, 1)
     - 2 x 5,625
     - 525.8
     - 537.5
     - 565.0
   * - South engines (2, 3)
     - 2 x 5,625
     - 544.3
     - 556.2
     - 584.0
   * - Expander
     - 6,948
     - 481.6
     - 503.1
     - 531.2

The latest sinks are the scheduler's job registers beside engine 1
(``u_scheduler.job_tone[0]``), on a leaf that the tree builder fed over a
128 um wire. Without that leaf the spread is about 100 ps. The expander runs
20 ps ahead of the engines and the south engines 19 ps behind the north ones.

Scan and four-state checks
--------------------------

``make scan-flush LEVEL=smc_top`` flushed a pattern through all 25 chains of
the top's netlist after the tree with the routed partitions inside (34,330
scan flops, every chain from its ``scan_in`` to its ``scan_out``), and passed.
``make scan-flush`` on each routed partition passed as well, and the
four-state simulation passed with both routed partition netlists in place of
their RTL.

Next
----

- Finish the top's detailed route alone on the machine, then its GDS, the
  sign-off run and the flat checks on extracted parasitics.
- Repair hold before detailed routing in every level, with the margin that
  routing takes (27 to 35 ps in the partitions).
- Balance the top's gated and ungated branches, and feed the late leaf beside
  engine 1 from the trunk, before the next route.
