Partition clock trees and global route
======================================

The first pass of both partitions through clock tree synthesis, post-tree
repair and global route, from the sources at commit 4690932 on 2026-12-20
(``make route LEVEL=smc_engine`` and ``LEVEL=smc_expander``). Detailed
routing, fill, GDS, views and the whole sign-off run had not finished when
this record was written.

Tree
----

The register files' clock pins are taken off before the tree, a BUFx16f tree
is built with clock wires estimated on M5, and each pin is then hung on the
nearest leaf of the ungated register tree. ``scan_en`` is buffered first:
case analysis hid its fanout of every flop from repair, and placement left it
with a 36 ns slew. Repair after the tree reads the SDC again with
``::clock_tree_built`` set, repairs setup at SS and hold at FF with a 10 ps
margin, then repairs shift-mode hold in a session of its own.

The first expander tree hung its register files on gated leaves, which would
have clocked them only when a gate opened. That tree was thrown away and the
script now picks ungated leaves only.

Figures after the tree, placement parasitics, in ps (insertion is the mean
flop clock latency at SS):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS func
     - Hold FF func
     - Hold FF shift
     - Insertion
     - Register file clock pins
     - Skew, all sinks
     - Hold buffers func / shift
   * - smc_engine
     - +28.2
     - +7.6
     - +10.0
     - 298.3
     - 324 to 326
     - 37.0
     - 2,428 / 48
   * - smc_expander
     - +45.2
     - -1.4 (TNS -6.9)
     - +10.1
     - 307.6
     - 360 to 380
     - 87.3
     - 6,174 / 4

The two partitions are within 9 ps of each other, as the plan asks, but about
120 ps above its 180 ps. The engine carries five delay buffers at its clock
port to match the expander, whose 31 clock gates set the depth. The
expander's register files sit 24 to 44 um from the nearest ungated leaf and
are clocked 50 to 70 ps late, which is also where its skew and its hold miss
come from.

Global route
------------

Overflow is 0 at both levels. Setup at SS after global route is +0.3 ps
(engine) and +9.9 ps (expander). Routing adds no cells, so utilization is
final here: engine 51.2% against 54%, expander 53.9% against 52%. The outlines
are fixed at RTL freeze from these areas.

The engine's first detailed route reached 0 violations after four iterations
(34 minutes, 164,769 um of wire) and then stopped at fill, which had been
given fill cells of one Vt flavour only (DPL-0050). The routing was not saved
before fill, so it was lost. The stage now saves ``7_2_droute.odb`` before
fill and fills with all three flavours. The rerun, from the sources at commit
4690932, routed the engine to M6 with the router's own count falling from
9,612 violations after the first iteration to 3 and then 0::

    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 164769 um.

It wrote ``final.odb`` and extracted 40,004 nets. Its timing reports, GDS,
views and sign-off run had not finished when this record was written, and
the expander's detailed route was still in its first iteration.

Scan chain ends
---------------

The four-state check showed 10 of the 25 ``scan_out`` bits unknown after
reset on the placed netlists, because those chains ended on data flops
without reset. Each chain now ends on a flop that reset sets and that stays
known after release. On the stitched partition netlists the check then passes
(``FOUR_STATE PASS``, 0 unknown samples).

Open
----

- Insertion about 300 ps against the plan's 180 ps, and the expander's hold
  miss of 1.4 ps at FF and 87 ps of skew.
- High hold-buffer counts, most of all in the expander.
- Routed timing, GDS, views and sign-off of the engine; detailed route and
  the rest of the expander.
