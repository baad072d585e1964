SLVT share check
================

The specification caps SLVT at 35% of the cells at every level (section
"Threshold voltages"). The sign-off command does not count threshold-voltage
flavours, so ``flow/scripts/vt_share.py`` holds the limit: it counts the
flavours of a netlist (tap cells, fillers and decaps left out, as they are
not logic) and exits 1 with ``FAIL slvt share LEVEL: X.XX% of N cells, limit
35.0%`` when SLVT is over 35% of the cells, or when it finds no cells.
Synthesis of every level runs it on the synthesized netlist and fails with it.
``make vt-share`` runs it on every level's final netlist and is part of
``make signoff``. ``make vt-share-fault``, in ``make ci``, shows it failing on
a planted netlist.

Run
---

``make signoff`` from a clean clone with an empty build folder at commit
107c160, the commit that made the check fail. Its flow inputs are those of
Release 1.0 (commit 183fb67): the only flow change is that synthesis now
stops on the check's exit status. The clone has no locked copy of the limits
beside it, as in :doc:`release-1.0`.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Wall time
   * - ``smc_engine`` flow to GDS and views (4 threads)
     - 20:46
     - 22:21
     - 1 h 35 min
   * - ``smc_expander`` flow to GDS and views (4 threads), beside it
     - 20:46
     - 22:49
     - 2 h 03 min
   * - ``make ci`` at the same commit, in a clone of its own, beside both
     - 21:08
     - 21:58
     - 50 min, exit 0
   * - ``smc_engine`` sign-off, 5 jobs, beside the top's flow
     - 22:49
     - 23:37
     - 48 min, SIGNOFF PASS
   * - ``smc_expander`` sign-off, 5 jobs, beside it
     - 22:49
     - 23:26
     - 37 min, SIGNOFF PASS
   * - ``smc_top`` flow to GDS, from its synthesis
     - 22:49
     - 00:58
     - stopped in the second iteration of detailed routing (1 h 08 min
       after it started, 9,885 violations after the first), to land this
       record in the session's time

.. code-block:: text

    SIGNOFF PASS smc_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS smc_expander: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock group, run on its own in the working checkout of the same commit,
passed at every level (``PASS lock 2 of 2 items passed``).

The partitions took longer than in :doc:`release-1.0` (38 and 48 min) with
the same thread counts; ``make ci`` shared the machine for 50 minutes of it.
The top's global routing ended at 23:49, an hour after its synthesis began,
and the first iteration of its detailed routing took 43 minutes, so at this
pace the top would have reached GDS well after the session's time for
landing.

Figures
-------

Shares as the check prints them, of the cells that it counts: on the
synthesized netlists as each level's synthesis printed them, and on the
partitions' final netlists from ``flow/scripts/vt_share.py`` run on each as
soon as it was written, as ``make vt-share`` runs it.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized netlist
     - Final (routed) netlist
   * - ``smc_engine``
     - 20.55% of 37,839, PASS
     - 15.65% of 38,621 (6,044 SLVT), PASS
   * - ``smc_expander``
     - 16.23% of 28,926, PASS
     - 10.68% of 34,263 (3,659 SLVT), PASS
   * - ``smc_top``
     - 10.33% of 20,986, PASS
     - not built in this run

The partitions' routed cell counts are those of the released partitions
(specification, section "Sizes"), and their shares round to the routing
metrics of the same partitions in :doc:`partition-rebuild` (15.6% and
10.7%).

The planted netlist ``tests/cases/vt_share/slvt_over_limit.v`` (four of ten
logic cells SLVT, one SLVT tap cell that is not counted) fails as intended,
in ``make ci`` of this commit:

.. code-block:: text

    FAIL slvt share planted: 40.00% of 10 cells, limit 35.0%

This run gave no share for the released top. :doc:`signoff-slvt` finished
the same ``make signoff`` and gives it. The last earlier record with a top's
share is :doc:`clock-structure`: 5.7% of 32,717 cells, from the routing metrics,
which count with the same rule as the check (tap, filler and decap cells
left out). The released top was built later, with slew buffers and a
threshold-voltage stage that trades hold-critical cells to slower flavours.

Not run
-------

- The top's final netlist was not built, so the check has not run on the
  top's final netlist, and ``make vt-share`` (which covers every level) did
  not run.
- Nothing after the top's flow in ``make signoff`` ran: the top's sign-off,
  the floorplan checks, ``make flat`` with its faults, the netlist bench, the
  scan flush and the four-state check. Release 1.0 ran them at 183fb67, whose
  flow inputs these are.
- ``make handoff`` was not run.
