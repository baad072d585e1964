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
latency behind their pins is read from their slow timing views (301.1 ps for
the engine).
