Spare cells
===========

The specification's section "ECO readiness" asks for spare cells at every
level and for slew and load limits at the partitions' pins. This run added
both to the flow, rebuilt the two partitions from global placement with them
and signed them off, and took the top through global routing, first on the
release's partition views and then on the new ones. The top has not been
routed or signed off with spare cells.

What changed
------------

- ``flow/scripts/spares.py`` runs after the scan chains are stitched. It
  samples the free space of the core (every tenth row line, every 2.7 um,
  outside the macros and their halos), puts a cluster at the free point
  nearest the center of each 22 um tile, and adds clusters until no free
  point is more than 22 um from one. Each cluster holds a tie cell and at
  least one of the mix of the specification.
- Every spare input is on the cluster's tie cell, outputs are open, and every
  spare is ``dont_touch``. The placement checks pass an unclocked register
  only where it is a spare flop whose clock pin sits on a tie cell.
- The partitions' Liberty views carry ``max_transition`` on inputs and
  ``max_capacitance`` on outputs, read from the check reports with an
  oversized slew and load at every port.
- The floorplan check holds every placed and routed level to the share, the
  reach, the mix and the ties of its spares. ``make ci`` shows it failing on a
  planted DEF with one cluster and a cell 182 um away.

Spare flops on the clock
------------------------

The first version hung the spare flops' clock pins on the clock net, so that
the tree builder would balance them. At the top the spares stand over the
whole die, and the register tree that reaches them came out about 70 ps later
at the clock tree stage. The release's insertion delay is 584.7 ps against
595 ps, so that does not fit. With the clock pins tied, the tree is the
release's again. Slow corner, functional mode, estimated wires, on the
release's partition views. The release's column is its clock tree database
timed again with the flow's report. The first spares column had 141
clusters. The tied one had 176, and the final version with 209 gave the same
figures to 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Top after the clock tree
     - Release
     - Spare flops on the clock
     - Spare flops tied
   * - Mean register arrival (ps)
     - 553.4
     - 571.3
     - 555.5
   * - Latest register arrival (ps)
     - 572.7
     - 642.4
     - 572.9
   * - Spread over all sinks (ps)
     - 331.2
     - 400.9
     - 331.4
   * - Setup WNS (ps)
     - -1.7
     - +2.0
     - +2.0

The spread includes the partitions' clock pins, which are not sinks, so only
its change counts here. The first check run on the tied version failed as
intended: ``check_setup`` found 50 unclocked register pins in the engine, and
``checks.tcl`` failed on them until it learned to pass spare flops on a tie
cell. With one engine flop's clock cut, the new check still fails
(``_68574_/CLK is no spare flop on a tie cell``, and its D and SI as
unconstrained endpoints). ``signoff run --early`` passed on the placed engine
with the tied spares (4 passed, 23,010 timed endpoints as before).

Cover of the free space
-----------------------

Two earlier versions left cells of the top far from a cluster, which the
floorplan check found at placement:

.. code-block:: text

    FAIL  spares      reach: farthest logic cell wire18026 is 63.6 um from a cluster (at most 30.0, Manhattan)
    FAIL  spares      reach: farthest logic cell place13084 is 59.1 um from a cluster (at most 30.0, Manhattan)

The first version placed clusters only where logic stood after global
placement. Repair then added buffers on long wires where none stood. The
second sampled the free space but took every tenth row segment from the
block's list. The rows are cut at every macro, so whole segments were
skipped, among them the pin channel between banks 2 and 3, where a repair
buffer went (BUFx5 at 245.0, 307.7 um). Sampling whole row lines fixed it:

.. code-block:: text

    209 spare clusters of 16 cells and a tie cell, 3344 cells, 499.7 um2 (13.50% of 3702.7 um2 of logic), farthest free point 21.6 um from a cluster
    PASS  spares      3553 cells in 209 clusters, 499.7 um2, 13.14% of the logic area (at least 1.0%)
    PASS  spares      reach: farthest logic cell output237 is 22.8 um from a cluster (at most 30.0, Manhattan)

The top's logic is thin over a large free space, so its clusters hold one mix
each, 13.5% of its logic area. Each partition needs 25 clusters, at 1.28%
(engine) and 1.30% (expander).

Partitions
----------

Both partitions were built from their global placement with the flow of
this record (4 threads each, side by side) and signed off with ``signoff run
... -j 5 --record``, which wrote their figures into ``runs/signoff.csv``.
Detailed routing took 1 h 7 min (engine) and 1 h 32 min (expander), sign-off
46 min and 37 min.

Before is the release's build (the clone of run record "SLVT share of the
released top", whose flow inputs are the release's). After is this run. Slack
is the flow's own report, one mode and corner a session, unless marked.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Figure
     - Before
     - After
   * - ``smc_engine`` placement
     - setup WNS, cells, utilization
     - +80.6 ps, 36,700, 51.1%
     - +80.6 ps, 37,250, 51.7%
   * - ``smc_engine`` global route
     - setup WNS, overflow, wire
     - +25.0 ps, 0, 227,237 um
     - +25.4 ps, 0, 227,919 um
   * - ``smc_engine`` routed
     - setup SS, hold FF (func)
     - +38.9, +0.8 ps
     - +39.8, -0.2 ps, +3.6 ps after the threshold-voltage stage
   * - ``smc_engine`` sign-off
     - verdict, setup, hold, cell area, wire
     - PASS, +38.9, +0.6 ps, 5,656.2 um2, 164,294 um
     - PASS, +39.8, +3.6 ps, 5,725.6 um2, 164,816 um
   * - ``smc_expander`` placement
     - setup WNS, cells, utilization
     - +75.7 ps, 28,373, 45.8%
     - +75.7 ps, 28,823, 46.3%
   * - ``smc_expander`` global route
     - setup WNS, overflow, wire
     - +5.8 ps, 0, 201,072 um
     - +5.4 ps, 0, 201,801 um
   * - ``smc_expander`` routed
     - setup SS, hold FF (func)
     - +48.8, +1.8 ps
     - +56.7, -0.9 ps
   * - ``smc_expander`` sign-off
     - verdict, setup, hold, cell area, wire
     - PASS, +48.8, +9.9 ps, 5,346.6 um2, 145,743 um
     - PASS, +56.7, +3.3 ps, 5,408.3 um2, 146,362 um

The floorplan check passed on both final databases: utilization 54.0% and
51.8% of the core (targets 54% and 52%), spares 1.22% and 1.15% of the logic
area, farthest cell 24.3 and 23.1 um from a cluster. Both keep their four
chains, none with a spare on it.

The engine's hold at FF came out at -0.2 ps on the write of
``u_sequencer.write_data_q[4]`` into ``u_qacc``, which the release met by
+0.8 ps. The partitions route without an ECO, so the threshold-voltage stage
of the top now runs in the partitions too, for misses below 3 ps. It swapped
the launching flop from LVT to RVT, and hold went to +3.6 ps with setup
unchanged:

.. code-block:: text

    VT func before: setup 39.8 ps, hold -0.2 ps
    VT: u_sequencer.write_data_q\[4\]$_DFFE_PP_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for u_qacc.u_ram/wdata_in[4]
    VT func after: 1 cells swapped, setup 39.8 ps, hold 3.6 ps

In the expander the same stage found nothing below 3 ps and swapped nothing
(hold +3.3 ps, as sign-off reads it). Our own FF report reads -0.9 ps at the
``wr_credit`` input port, whose input delay counts from the mean clock
arrival at the registers. The threshold-voltage stage loads both corners in
one session, and whether it then takes that mean from one corner for both
was not checked. Our report and sign-off load one corner a session, and
sign-off gives +3.3 ps. The cause of the 4.2 ps between these two readings
was not traced.

The views carry 320 ps on 281 engine inputs and 84 expander inputs, and
92.16 fF on 100 engine outputs and 292 expander outputs. ``scan_mode``, which
has no load inside, and the expander's 18 outputs driven from a tie cell get
no limit. Every output got the driver's full limit: the check report with
the oversized load showed no load inside beyond it, so the wire from the port
buffer to the pin is not taken off.

Top on the rebuilt partitions
-----------------------------

With the partitions' new views the top was built again from its floorplan
through global routing (4 threads). The first two columns are the release's
build and this record's top on the release's partition views, from the
tables above.

.. list-table::
   :header-rows: 1

   * - Top
     - Release
     - Spares, release views
     - Spares, new views
   * - Placement setup WNS (ps)
     - +62.5
     - +62.5
     - +82.0
   * - Standard cells after placement
     - 25,270
     - 28,823
     - 29,287
   * - Latest register arrival after the tree, SS (ps)
     - 572.7
     - 572.9
     - 586.8
   * - Global route setup WNS (ps)
     - +0.2
     - +0.8
     - -24.3
   * - Global route overflow, wire (um)
     - 0, 1,146,838
     - 0, 1,151,483
     - 0, 1,159,629

The worst path at global routing is the same in all three builds:
``core_settle[2]`` into the enable of the crossbar's response clock gates
(``u_crossbar.g_return[2].u_response_gate.u_icg``). Its net crosses the strip
through six buffers and arrives at 1,197.1 ps against 1,172.8 ps required.
The release met it by +0.2 ps here and by +14.65 ps at sign-off after its
routed ECO and slew pass, whose blanket setup repair is off. On the rebuilt
partitions the top misses it by 24.3 ps (TNS -73.2 ps over 9 endpoints), so
it is not expected to close as the release's did. The latest register is
14 ps later than on the release's views, which brings the flat insertion
delay, 584.7 ps in the release, near the 595 ps limit. The top was not taken
further. The pins over 320 ps at global routing (457.7 ps at worst) are the
release's, which its ECO repairs.

Pin limits on the released top
------------------------------

Before the limits went into the views, an OpenSTA session read the released
top's final database with its SS extraction and the release's partition
views. The slowest slew at a partition input was 291.4 ps
(``u_engine2/rd_rsp_data[211]``) and the largest load on a partition output
35.0 fF (``u_engine0/pc_data[7]``), both within the limits that the views now
carry (320 ps, and 92.16 fF less the load inside).

Not run
-------

- The top's detailed routing, ECO, sign-off and ``make flat`` with spare
  cells. The top stopped at global routing with setup at -24.3 ps.
- ``make netlist-bench``, the scan flush and the four-state check on netlists
  with spares.
- The cause of the expander's -0.9 ps in our own FF report against +3.3 ps
  at sign-off was not traced. The output limits in the views leave out the
  load inside.
