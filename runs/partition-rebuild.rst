Partitions rebuilt for hold, clock slew and IR drop
===================================================

The sign-off runs of :doc:`partition-route` left three groups open in both
partition types: hold at FF and TT, clock slew at TT and static IR drop. This
run rebuilt both types from the power grid on, with the changes below, and ran
``make route views gds image-routed`` and ``signoff run --record`` on each.

Causes
------

Hold and clock slew had one cause. The worst hold path in the engine ran
between two neighbours on a scan chain that sat on different leaves, and the
capturing leaf drove 60 sinks over about 100 um:

.. code-block:: text

    60   42.5528    0.0122    0.0271    0.1821 ^ clkbuf_leaf_13_clk_regs/Y (BUFx16f_ASAP7_75t_L)
                    0.1096    0.0364    0.2185 ^ u_sequencer.u_rotator.lx_q[0][310]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                       -0.0253   slack (VIOLATED)

The last flop of that leaf saw 110 ps of slew and 36 ps of wire delay, which
the placement estimate had put well below. The chains were stitched by place
alone, before the tree existed, so most scan inputs sat on another leaf, or
behind another clock gate, than the flop that fed them, and their hold checks
carried the full skew between the two.

The IR drop peaked at the two register files on the west edge (4.73 mV, at
the files' own M4 straps, fed by M5 straps every 2.16 um) and in the south-east
corner beside the clock pin (3.9 mV). The M5 pairs started at the west edge of
the core, which left 4.5 um of M2 rail between the last pair and the east edge,
where the clock port's five delay buffers sit.

Changes
-------

- Leaves of at most 30 sinks within 50 um (``CTS_CLUSTER_SIZE``,
  ``CTS_CLUSTER_DIAMETER``), as at the top.
- ``flow/scripts/scan_order.py`` reorders every chain once the tree is built,
  so that it visits each clock leaf once and keeps its first and last flop.
  Links whose two flops stay neighbours keep their wires.
- M5 pairs centered on the core, and M5 straps every 1.08 um over the register
  files.
- The search for the tree builder's delay chain passes through plain buffers,
  which matters only at the top, where wire buffers stand in front of it.

Hold margin
-----------

The first tries raised the hold margin after the tree to 25 ps instead of
ordering the chains. Counted at FF on the expander's new tree with placement
parasitics, before any repair:

.. list-table::
   :header-rows: 1

   * - Scan inputs under
     - Stitched by place
     - Ordered by leaf
   * - 0 ps
     - 1,895
     - 201
   * - 10 ps
     - 3,222
     - 358
   * - 15 ps
     - 4,572
     - 2,808
   * - 25 ps
     - 6,213
     - 5,908

A scan input on its own flop's leaf meets hold with 10 to 15 ps to spare, so
any margin above that buffers nearly every scan input. Hold buffers after the
tree:

.. list-table::
   :header-rows: 1

   * - Margin, chains
     - smc_engine
     - smc_expander
   * - 10 ps, by place (:doc:`partition-route`)
     - 2,232
     - 6,012
   * - 25 ps, by place
     - 7,423
     - stopped at 12,330 (``RSZ-0060 Max buffer count reached``)
   * - 25 ps, by leaf
     - 6,333
     - 9,610, over the expander's limit of 36,000 cells
   * - 10 ps, by leaf (kept)
     - 1,407
     - 1,859

Reordering moved 2,165 of the engine's 5,623 scan inputs and 4,312 of the
expander's 6,948, and left 256 and 529 links between leaves.

Results
-------

Figures are from the routed database with its own extraction, one mode and
corner a session, except the sign-off lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - smc_engine before
     - smc_engine now
     - smc_expander before
     - smc_expander now
   * - Standard cells (SLVT share)
     - 39,377 (15.4%)
     - 38,621 (15.6%)
     - 35,245 (10.4%)
     - EXPANDER_CELLS
   * - Utilization (target)
     - 53.7% (54%)
     - 53.4% (54%)
     - 51.6% (52%)
     - EXPANDER_UTIL
   * - Router violations
     - 0
     - 0
     - 0
     - EXPANDER_DRC
   * - Wire length
     - 162,637 um
     - 163,928 um
     - 138,222 um
     - EXPANDER_WIRE
   * - Setup at SS, func
     - +56.7 ps
     - +43.8 ps
     - +69.3 ps
     - EXPANDER_SETUP
   * - Hold at FF, func and shift
     - -25.3 ps
     - +2.6 and +2.2 ps
     - -17.1 ps
     - EXPANDER_HOLD
   * - Clock latency at SS, flops (mean)
     - 300.0 ps
     - 309.7 ps
     - 296.5 ps
     - EXPANDER_LATENCY
   * - Spread over all sinks at SS
     - 38.4 ps
     - 35.9 ps
     - 49.6 ps
     - EXPANDER_SPREAD
