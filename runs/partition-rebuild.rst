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
  files (first build). The engine's sign-off then read 0.545% on VDD, now at
  the register files' clock buffers (3.81 mV at ``clkbuf_macro_0``), which
  stand 2 um of M2 rail from the next M5 pair, and 3.0 mV at the files. The
  second build halved the M5 pitch to 2.7 um and widened the straps over the
  files to 0.216 um, so that each crossing of an M4 strap has two cuts.
- The expander's hold margin went from 10 to 15 ps in the second build. At
  10 ps its routed block missed by 4.9 ps at two input ports (``scan_in[0]``,
  ``cfg_tones[1]``), whose budget counts from the ungated tree while the
  capturing flops sit behind clock gates.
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
corner a session, except the sign-off lines. "Now" is the second build.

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
     - 34,263 (10.7%)
   * - Hold buffers after the tree
     - 2,232
     - 1,412
     - 6,012
     - 4,926
   * - Utilization (target)
     - 53.7% (54%)
     - 53.4% (54%)
     - 51.6% (52%)
     - 51.2% (52%)
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Wire length
     - 162,637 um
     - 164,293 um
     - 138,222 um
     - 145,743 um
   * - Setup at SS, func
     - +56.7 ps
     - +38.9 ps
     - +69.3 ps
     - +48.8 ps
   * - Hold at FF, func and shift
     - -25.3 ps
     - +0.8 and +4.4 ps
     - -17.1 ps
     - +1.8 and +10.7 ps
   * - Clock latency at SS, flops (mean)
     - 300.0 ps
     - 312.1 ps
     - 296.5 ps
     - 309.0 ps
   * - Spread over all sinks at SS
     - 38.4 ps
     - 37.7 ps
     - 49.6 ps
     - 59.3 ps
   * - Sign-off IR drop, VDD and VSS
     - 0.676%, 0.664%
     - 0.27%, 0.27%
     - 0.675%, 0.663%
     - 0.22%, 0.27%
   * - Sign-off
     - 24 groups pass; slack, clocks, ir open
     - **SIGNOFF PASS**, 27 groups (setup +38.9 ps, hold +0.6 ps)
     - 24 groups pass; slack, clocks, ir open
     - **SIGNOFF PASS**, 27 groups (setup +48.8 ps, hold +9.9 ps)

The first build, with the coarser M5 straps, gave the engine +43.8 ps of setup
and +2.6 ps of hold, and its sign-off run passed slack and clocks (hold slack
2.4 ps) with IR drop at 0.545% and 0.488%. The first build of the expander
(10 ps margin, 1,859 hold buffers) missed hold by 4.9 ps as described, at
49.3% utilization.

In the second build the engine's worst IR drop is still at the register files'
clock buffers (1.87 mV on VDD at ``clkbuf_macro_0``) and at the files
themselves on VSS (1.89 mV at ``u_qacc.u_ram``). The two types land within
3.1 ps of each other in mean latency. The extra tree level of the short leaves
added about 12 ps to it.

The engine's first sign-off run of the second build failed only on its
pending rows (``nothing fails under the pending row smc_engine:ir:drop/*:
remove the row``). The rows were removed and the run repeated, with the result
above.

``make scan-flush`` passed on both routed partitions, with every chain in its
new order, and ``make four-state`` passed with both routed partition netlists
in place of their RTL.

Open
----

- The engine's hold passes by 0.6 ps in its sign-off run (0.8 ps in the
  flow's own report), and neither block has yet been timed flat in a routed
  top. A repair at global
  route, with the global route's parasitics, would leave margin without
  buffering every scan input.
- The top has not been routed on these partitions yet.
