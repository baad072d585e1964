SLVT share of the released top
==============================

:doc:`slvt-share` stopped the top's flow in detailed routing, so the SLVT
share check had not run on the top's final netlist. This run finished that
``make signoff``. It ran at commit 294ba70 in the same clone, whose build
folder still held every stage of the earlier run. The flow redoes a stage only
when the content of its inputs changes, and between 107c160 and 294ba70 only
documents, run records and the flat timing script changed. The partitions'
flows and the top's stages up to global routing were therefore up to date and
were not run again. The top went on from its global route.

Run
---

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Wall time
   * - ``smc_engine`` and ``smc_expander`` flows
     - 01:57
     - 01:57
     - up to date, nothing run
   * - ``smc_engine`` sign-off, 5 jobs, beside the top's flow
     - 01:57
     - 02:53
     - 56 min, SIGNOFF PASS
   * - ``smc_expander`` sign-off, 5 jobs, beside it
     - 01:57
     - 02:43
     - 46 min, SIGNOFF PASS
   * - ``smc_top`` detailed routing (12 threads)
     - 01:57
     - 03:52
     - 1 h 55 min, 9,885 violations after the first iteration, 0 after
       the seventh
   * - ``smc_top`` routed ECO, its routing of every signal net (12 threads)
     - 03:53
     - 05:35
     - 1 h 42 min, 0 violations after the seventh iteration
   * - ``smc_top`` slew pass
     - 05:36
     - 05:40
     - 4 min, 6 buffers on 6 nets
   * - ``smc_top`` routing of the slew pass (12 threads)
     - 05:40
     - 06:54
     - 1 h 14 min, 746 violations after the first iteration, 0 after the
       fifth
   * - ``smc_top`` fill, threshold-voltage stage, final netlist
     - 06:54
     - 07:01
     - 7 min
   * - ``make vt-share``, in its own output folder, as soon as the top's
       final netlist was written
     - 07:01
     - 07:01
     - exit 0
   * - ``smc_top`` GDS, then its sign-off and the own checks
     - 07:01
     - not finished
     - still running when this record was written

The detailed route repeated :doc:`slvt-share` (9,885 violations after the
first iteration in both). The top's figures match those of
:doc:`routed-slew`, whose flow inputs these are. The slew pass found 7 pins
over 320 ps and 8 over 301 ps at setup +17.4 ps, as there. The final wire
length is 1,070,355 um in both. The threshold-voltage stage swapped one
crossbar register and moved functional hold at FF from -4.9 to +5.8 ps,
with setup unchanged and shift hold at +7.6 ps, the figures of that record:

.. code-block:: text

    VT func before: setup 17.4 ps, hold -4.9 ps
    VT func after: 1 cells swapped, setup 17.4 ps, hold 5.8 ps
    VT shift after: 0 cells swapped, setup 311.8 ps, hold 7.6 ps

The ECO's routing of every signal net and the slew pass's sweep took 1 h 42
min and 1 h 14 min here, against 35 and 27 min in :doc:`routed-slew`, with
the same 12 threads. This machine routes the top about three times slower.

Figures
-------

``make vt-share`` on the final netlists of all three levels:

.. code-block:: text

    PASS slvt share smc_engine: 15.65% of 38621 cells, limit 35.0%
    PASS slvt share smc_expander: 10.68% of 34263 cells, limit 35.0%
    PASS slvt share smc_top: 5.68% of 33674 cells, limit 35.0%

.. list-table::
   :header-rows: 1

   * - Level
     - LVT
     - RVT
     - SLVT
     - Cells counted
     - SLVT share
   * - ``smc_engine``
     - 7,423
     - 25,154
     - 6,044
     - 38,621
     - 15.65%
   * - ``smc_expander``
     - 8,750
     - 21,854
     - 3,659
     - 34,263
     - 10.68%
   * - ``smc_top``
     - 11,568
     - 20,195
     - 1,911
     - 33,674
     - 5.68%

The top's share is that of the released top, since its netlist comes from
the same flow inputs and matches :doc:`routed-slew` in every figure above.
It rounds to the 5.7% that :doc:`clock-structure` gave from the routing
metrics of an earlier top. Tap cells, fillers and decaps are not counted.

Not run
-------

- When this record was written, the top's GDS, its sign-off, the floorplan
  checks, ``make flat`` with its faults, the netlist bench, the scan flush
  and the four-state check of this ``make signoff`` had not finished, so
  their results are not given here. The release run gave them on the same
  flow inputs (:doc:`release-1.0`).
- ``make handoff`` was not run.
