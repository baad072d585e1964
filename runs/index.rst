Runs
====

Records: :doc:`trial-netlist` (bench, mutants, synthesis and placement of every
level), :doc:`ir-early` (static IR drop of the placed top grid),
:doc:`partition-tree` (clock trees and global route of both partitions),
:doc:`rtl-freeze` (coverage and frozen outlines), :doc:`partition-route`
(both partitions routed on the frozen outlines), :doc:`top-route` (the
top's clock trunk, route and flat checks), :doc:`partition-rebuild` (both
partitions rebuilt for hold, clock slew and IR drop), :doc:`top-closure`
(the top on the signed-off partitions), :doc:`top-eco` (drc of the routed
top and a trial of the routed ECO), :doc:`top-rebuild` (the partitions' via
pads, new bench runs, and the top rebuilt with clock feeds round the
partitions) and :doc:`clock-structure` (the clock budget, the banks on the
register tree, test-only scan ports in functional mode, and the top rebuilt
from the tree) and :doc:`clean-rebuild` (both partitions rebuilt from an empty
build folder and signed off, and the top stopped at its placement checks) and
:doc:`empty-folder` (every level built from an empty build folder, the top
with its routed timing ECO) and :doc:`leaf-balance` (the top rebuilt from its
tree with every clock leaf balanced and an ECO that keeps its guides) and
:doc:`clock-legs` (the top rebuilt from its grid with its clock legs on M6
and M7, its grid kept inside the banks' halo, slew buffers in the ECO and hold
mended by threshold voltage) and :doc:`routed-slew` (the top rebuilt from its
ECO with a slew pass on the routed wires) and :doc:`release-1.0` (every level
built from a clean clone with an empty build folder and signed off, the
release run) and :doc:`slvt-share` (the SLVT share check that fails above the
limit, run by ``make signoff`` from a clean clone) and :doc:`signoff-slvt`
(that ``make signoff`` finished at a later commit, with the top's SLVT share
on its final netlist) and :doc:`spare-cells` (spare cells at every level and
pin limits in the partitions' views, both partitions rebuilt and signed off,
the top through global routing) and :doc:`signoff-spares` (the scan flush
that counts spare flops apart, and ``make signoff`` with spare cells at every
level).

From :doc:`partition-route` on, slack is from the routed database with its own
extraction, one mode and corner a session, and area is the routed cell and
macro area over the core.

One row per level and run. Slack is at SS with 5% derates and 28 ps setup
uncertainty, ideal clocks before the tree. Hold, overflow and DRC are given
once the run reaches the stage that measures them. Area is the standard-cell
area after the stage, macros excluded.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`trial-netlist`
     - smc_engine
     - detailed placement
     - +75.0
     - 0
     - not run
     - not run
     - not run
     - 5,911
   * - :doc:`trial-netlist`
     - smc_expander
     - detailed placement
     - +29.3
     - 0
     - not run
     - not run
     - not run
     - 5,179
   * - :doc:`trial-netlist`
     - smc_top
     - detailed placement
     - +21.1
     - 0
     - not run
     - not run
     - not run
     - 4,158 (87,088 with banks and partitions)
   * - :doc:`partition-tree`
     - smc_engine
     - detailed route (slack at global route)
     - +0.3
     - 0
     - +7.6 (after tree)
     - 0
     - 0
     - not recorded
   * - :doc:`partition-tree`
     - smc_expander
     - global route
     - +9.9
     - 0
     - -1.4 (after tree)
     - 0
     - not run
     - not recorded
   * - :doc:`ir-early`
     - smc_top, denser grid
     - detailed placement
     - +14.1
     - 0
     - not run
     - not run
     - not run
     - not recorded

   * - :doc:`partition-route`
     - smc_engine
     - GDS and views
     - +56.7
     - 0
     - -25.3 (FF)
     - 0
     - 0 (router)
     - 6,196.5 (53.7%)
   * - :doc:`partition-route`
     - smc_expander
     - GDS and views
     - +69.3
     - 0
     - -17.1 (FF)
     - 0
     - 0 (router)
     - 5,904.2 (51.6%)
   * - :doc:`top-route`
     - smc_top
     - global route
     - -17.5
     - -219.1
     - -76.7 (FF, after tree)
     - 0
     - not run
     - 86,891 with banks and partitions (57%)
   * - :doc:`top-route`
     - smc_top
     - GDS
     - -29.4
     - -58.8
     - -69.6 (FF)
     - 0
     - 0 (router)
     - 86,891 with banks and partitions (57.2%)
   * - :doc:`partition-rebuild`, first build
     - smc_engine
     - GDS and views
     - +43.8
     - 0
     - +2.6 (FF)
     - 0
     - 0 (router)
     - 6,167.5 (53.4%)
   * - :doc:`partition-rebuild`, first build
     - smc_expander
     - GDS and views
     - +84.7
     - 0
     - -4.9 (FF)
     - 0
     - 0 (router)
     - 5,637.5 (49.3%)
   * - :doc:`top-route`, tree on the first rebuild
     - smc_top
     - global route
     - -50.9
     - -230.6
     - +18.6 (FF, after tree)
     - 0
     - not run
     - 86,154 with banks and partitions (57%)
   * - :doc:`partition-rebuild`, denser straps
     - smc_engine
     - GDS and views
     - +38.9
     - 0
     - +0.8 (FF)
     - 0
     - 0 (router)
     - 6,167.5 (53.4%)
   * - :doc:`partition-rebuild`, denser straps, 15 ps hold margin
     - smc_expander
     - GDS and views
     - +48.8
     - 0
     - +1.8 (FF)
     - 0
     - 0 (router)
     - 5,857.7 (51.2%)
   * - :doc:`top-closure`, first trial
     - smc_top
     - global route
     - -83.5
     - -5,341.3
     - +20.0 (FF, after tree)
     - 0
     - not run
     - 86,131 with banks and partitions (57%)
   * - :doc:`top-closure`
     - smc_top
     - global route
     - -30.5
     - -50.4
     - -86.1 (FF, repair stopped)
     - 0
     - not run
     - 86,263 with banks and partitions (57%)
   * - :doc:`top-closure`
     - smc_top
     - GDS
     - -111.5
     - -5,018.0
     - -16.8 (FF)
     - 0
     - 0 (router)
     - 86,263 with banks and partitions (56.8%)
   * - :doc:`top-eco`
     - smc_top
     - routed ECO (trial, not kept)
     - -113.7
     - -183.5
     - not run
     - not recorded
     - 374 (router)
     - 86,326 with banks and partitions (56.8%)

   * - :doc:`top-rebuild`, clock feeds round the partitions
     - smc_top
     - global route
     - -56.1
     - -116.8
     - +20.0 (FF, after repair)
     - 0
     - not run
     - 86,224 with banks and partitions (57%)
   * - :doc:`top-rebuild`
     - smc_top
     - GDS
     - -91.0
     - -261.8
     - -19.4 (FF)
     - 0
     - 0 (router)
     - 86,224 with banks and partitions (56.8%)
   * - :doc:`top-rebuild`, trial of gate feeds aimed at the median (not kept)
     - smc_top
     - GDS
     - -59.2
     - -199.0
     - -29.2 (FF)
     - 0
     - 0 (router)
     - 86,261 with banks and partitions (56.8%)
   * - :doc:`clock-structure`, banks on trunk chains, clock nets on M5 to M7 (not kept)
     - smc_top
     - global route
     - not recorded
     - not recorded
     - -14.7 (FF, before repair)
     - 0
     - not run
     - not recorded
   * - :doc:`clock-structure`, banks on the register tree, clock nets on M5 to M7 (not kept)
     - smc_top
     - detailed route, stopped
     - -125.4 before repair, 0 after (global route)
     - -685.6 before repair
     - -4.9 (FF, before repair)
     - 0
     - 303 (router, stopped)
     - not recorded
   * - :doc:`clock-structure`, trunk at double width and spacing (not kept)
     - smc_top
     - detailed route, stopped
     - -35.3 before repair, 0 after (global route)
     - -150.5 before repair
     - -8.7 (FF, before repair)
     - 0
     - 48 (router, stopped)
     - not recorded
   * - :doc:`clock-structure`
     - smc_top
     - GDS
     - +4.3 (own report), -9.1 (sign-off)
     - 0 (own report), -13.0 (sign-off)
     - -0.6 (FF)
     - 0
     - 0 (router)
     - 86,171 with banks and partitions (56.7%)
   * - :doc:`clean-rebuild`
     - smc_engine
     - GDS
     - +38.9
     - 0
     - +0.8 (FF)
     - 0
     - 0 (router)
     - 6,167.5
   * - :doc:`clean-rebuild`
     - smc_expander
     - GDS
     - +48.8
     - 0
     - +1.8 (FF)
     - 0
     - 0 (router)
     - 5,857.7
   * - :doc:`clean-rebuild`
     - smc_top
     - global placement, stopped at the checks
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured

   * - :doc:`empty-folder`
     - smc_engine
     - GDS
     - +38.9
     - 0
     - +0.8 (FF)
     - 0
     - 0 (router)
     - 6,167.5
   * - :doc:`empty-folder`
     - smc_expander
     - GDS
     - +48.8
     - 0
     - +1.8 (FF)
     - 0
     - 0 (router)
     - 5,857.7
   * - :doc:`empty-folder`
     - smc_top
     - GDS, after the routed ECO
     - -18.2 (own report)
     - -18.2 (own report)
     - -8.4 (FF)
     - 0
     - 0 (router)
     - 86,234 with banks and partitions (56.8%)
   * - :doc:`leaf-balance`
     - smc_top
     - GDS, after the routed ECO
     - +1.96 (sign-off)
     - 0
     - +6.07 (FF)
     - 0
     - 0 (router)
     - 86,185 with banks and partitions (56.7%)
   * - :doc:`clock-legs`
     - smc_top
     - GDS, after the routed ECO and the threshold-voltage stage
     - +12.9 (sign-off)
     - 0
     - +6.9 (FF)
     - 0
     - 0 (router)
     - 86,258 with banks and partitions (56.8%)
   * - :doc:`routed-slew`
     - smc_top
     - GDS, after the routed ECO, the slew pass and the threshold-voltage stage
     - +14.7 (sign-off)
     - 0
     - +5.8 (FF)
     - 0
     - 0 (router)
     - 86,273 with banks and partitions (56.8%)
   * - :doc:`release-1.0`
     - smc_engine
     - GDS and views, signed off
     - +38.9
     - 0
     - +0.6 (FF, sign-off)
     - 0
     - 0 (router)
     - 6,167.5 (53.4%)
   * - :doc:`release-1.0`
     - smc_expander
     - GDS and views, signed off
     - +48.8
     - 0
     - +9.9 (FF, sign-off)
     - 0
     - 0 (router)
     - 5,857.7 (51.2%)
   * - :doc:`release-1.0`
     - smc_top
     - GDS, signed off
     - +14.7 (sign-off)
     - 0
     - +5.8 (FF)
     - 0
     - 0 (router)
     - 86,273 with banks and partitions (56.8%)
   * - :doc:`slvt-share`
     - smc_engine
     - GDS and views, signed off
     - +38.9
     - 0
     - +0.6 (FF, sign-off)
     - 0
     - 0 (router)
     - 6,167.5 (53.4%)
   * - :doc:`slvt-share`
     - smc_expander
     - GDS and views, signed off
     - +48.8
     - 0
     - +9.9 (FF, sign-off)
     - 0
     - 0 (router)
     - 5,857.7 (51.2%)
   * - :doc:`signoff-slvt`
     - smc_top
     - final netlist, after the routed ECO, the slew pass and the
       threshold-voltage stage
     - +17.4
     - 0
     - +5.8 (FF)
     - 0
     - 0 (router)
     - not read out
   * - :doc:`spare-cells`
     - smc_engine
     - GDS and views, signed off
     - +39.8
     - 0
     - +3.6 (FF, sign-off)
     - 0
     - 0 (router)
     - 6,236.9 (54.0%)
   * - :doc:`spare-cells`
     - smc_expander
     - GDS and views, signed off
     - +56.7
     - 0
     - +3.3 (FF, sign-off)
     - 0
     - 0 (router)
     - 5,919.4 (51.8%)
   * - :doc:`spare-cells`
     - smc_top
     - global route, on the rebuilt partitions
     - -24.3
     - -73.2
     - not run
     - 0
     - not run
     - 85,911 at placement, with banks and partitions (56.6%)

   * - :doc:`signoff-spares`
     - smc_engine
     - GDS and views, signed off
     - +39.8
     - 0
     - +3.6 (FF, sign-off)
     - 0
     - 0 (router)
     - 6,236.9 (54.0%)
   * - :doc:`signoff-spares`
     - smc_expander
     - GDS and views, signed off
     - +56.7
     - 0
     - +3.3 (FF, sign-off)
     - 0
     - 0 (router)
     - 5,919.4 (51.8%)
   * - :doc:`signoff-spares`
     - smc_top
     - GDS, every check but the record passed, then SIGNOFF PASS with the
       record written
     - +18.7 (sign-off)
     - 0
     - +0.46 (FF, shift, sign-off)
     - 0
     - 0 (router)
     - 86,789 with banks and partitions (57.1%)

.. toctree::
   :hidden:

   trial-netlist
   ir-early
   partition-tree
   rtl-freeze
   partition-route
   top-route
   partition-rebuild
   top-closure
   top-eco
   top-rebuild
   clock-structure
   clean-rebuild
   empty-folder
   leaf-balance
   clock-legs
   routed-slew
   release-1.0
   slvt-share
   signoff-slvt
   spare-cells
   signoff-spares
