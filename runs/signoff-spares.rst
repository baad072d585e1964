Sign-off with spare cells
=========================

This run took every level through ``make signoff`` with the spare cells of
the specification's section "ECO readiness", after a fix to the scan flush.
The build folder was empty at the start. Both partitions were first built to
GDS and views by ``make route gds views`` with the flow inputs of commit
5daf017, and ``make signoff`` at commit 949bd74, whose flow inputs are the
same, found them up to date and built the top from synthesis.

Scan flush
----------

With spare flops in every level, the scan flush failed on the engine's clock
tree database:

.. code-block:: text

    scan flops 5673, on chains 5623, other sequential cells 0
    problem: 50 scan flops not reached from a scan input
    SCAN_FLUSH FAIL 1 problems

Every chain shifted clean (no mismatch at the expected delay). The check
counted every SDFH cell as a flop that a chain must reach, and the 50 spare
flops of the engine's 25 clusters are on no chain by design. The flush now
counts the spare flops (``spare_*``) apart and fails a level where one of
them has ``CLK``, ``D``, ``SI`` or ``SE`` off a tie cell. ``make
scan-flush-spare`` puts the first spare flop of a level on the clock of a
chain flop and shows the check failing:

.. code-block:: text

    recipe: clock_spare spare_0_13 on the clock of chain 0 flop 0 (u_sequencer.tag_swap_q[4][1]$_DFF_P_), CLK from clknet_leaf_125_clk_regs
    problem: spare flop spare_0_13 has CLK off its tie cell
    SCAN_FLUSH FAIL 1 problems

``make scan-flush-cut`` and ``make scan-flush-bypass`` still fail for their
planted reasons on the engine. The flush of the engine and of the expander
(clock tree databases) and of the top (clock tree database, with the routed
partitions) passed before ``make signoff`` reached it:

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops on chains
     - Spare flops
     - Result
   * - ``smc_engine``
     - 4
     - 5,623
     - 50
     - PASS
   * - ``smc_expander``
     - 4
     - 6,946
     - 50
     - PASS
   * - ``smc_top`` with the partitions
     - 25
     - 34,330
     - 668
     - PASS, 3,490 cycles at 10 ns

Run
---

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Wall time
   * - ``smc_engine`` and ``smc_expander`` flows to GDS and views, side by
       side (4 threads each)
     - 22:51
     - 23:46
     - 55 min
   * - ``make signoff``: partition sign-off runs, 5 jobs each
     - 23:47
     - 00:12
     - 25 min
   * - ``smc_top`` flow to GDS, beside them
     - 23:47
     - 02:50
     - 3 h 03 min
   * - ``smc_top`` sign-off, 10 jobs
     - 02:50
     - 03:55
     - 70 min
   * - Floorplan checks, flat timing and its faults, netlist bench, SLVT
       share, scan flush, four-state check, beside it
     - 02:50
     - 03:47
     - 57 min

At global routing the top gave the same figures as in :doc:`spare-cells`.
Slow corner, functional mode, the flow's own reports:

.. list-table::
   :header-rows: 1

   * - Top stage
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - Global route (estimated wires)
     - -24.3 (TNS -73.2)
     - not run
   * - Detailed route, extracted, before the ECO
     - -30.3
     - +0.9
   * - Routed ECO (5 hold buffers) and slew pass
     - +30.3
     - +8.8
   * - Final, after fill and the threshold-voltage stage
     - +29.8
     - +7.4 (FF)

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS smc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS smc_expander: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL smc_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
    OWN CHECKS PASS

The top failed only its record, whose recorded cell area was still the
release's:

.. code-block:: text

    FAIL  record       20 of 21 items passed, 0 s
            fail cell_area_um2: 5231.1, recorded as 4714.6 (within 94.3)

The top's 209 spare clusters hold 499.7 um2 of cells, which is most of the
516.5 um2 that its standard-cell area grew since the release. The record of
the partitions already held their spare cells. The other top figures stayed
within their bands. Setup at SS is +18.7 ps (``rpt_tlast`` into
``u_input.rpt_tready``), hold at FF +7.4 ps in functional mode and +0.46 ps in
shift mode (``scan_in[1]`` into a crossbar response flop's scan input), port
skew 34.5 ps of 47.05, clock slew at TT 44.1 ps, data slew at SS 0.295 ns,
IR drop 1.17% (VDD) and 1.01% (VSS), power 245.5 mW at TT.

The top's sign-off then ran again on the same build with ``--record``
(03:56 to 05:17, 10 jobs). Every group passed with the same figures, and the
record group wrote them to ``runs/signoff.csv`` without comparing them:

.. code-block:: text

    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS smc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's rows changed in cell area (4,714.62 to 5,231.06 um2), setup slack
(0.014652 to 0.018693 ns), hold slack (0.005751 to 0.000457 ns), power
(245.67 to 245.502 mW) and wire length (1,070,355 to 1,080,460 um). No
``make signoff`` has yet compared a build against the new record.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan check, every level
     - PASS (``smc_top at final: 0 of 57 items failed``; engine and expander
       0 of 19). Spares: top 209 clusters, 10.56% of its logic area, farthest
       cell 22.5 um; engine 1.22% and 24.3 um; expander 1.15% and 23.1 um
   * - ``make flat``
     - PASS in both modes at SS, TT and FF. Setup at SS +18.7 ps in the top,
       +51.5 across a boundary, +50.7 inside a partition. Hold at FF +7.4 in
       the top (+0.5 in shift mode), +14.1 across a boundary, +3.6 inside a
       partition. Insertion 571.7 ps and skew 83.7 ps at SS (TT 451.6 and
       72.4, FF 385.2 and 67.3), over 34,080 sinks
   * - ``make flat-fault-spef``, ``-slack``, ``-reference``
     - each failed the check for its planted reason, as intended
   * - ``make netlist-bench``
     - PASS, tone interval 495.19 cycles at R = 1 (budget 512), 3 cycles
       from request pin to data pin at all eight banks
   * - ``make vt-share``
     - PASS, SLVT engine 15.43%, expander 10.54%, top 5.11%
   * - ``make scan-flush LEVEL=smc_top``
     - PASS, 25 chains, 34,330 flops on chains, 668 spare flops, 3,490 cycles
       at 10 ns
   * - ``make four-state``, routed netlists
     - PASS, no control output unknown after reset

Not run
-------

- ``make handoff`` was not run.
- The output limits in the partitions' views still leave out the load
  inside, and the expander's own FF report reads -0.9 ps at the
  ``wr_credit`` input against +3.3 ps at sign-off. Neither was traced.
