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
the machine. A second try alone was stopped unfinished in its first pass.

Routing was then split into a global and a detailed stage, each with its own
saved database, and the top's detailed route restarted from its saved global
route at eight threads (``DROUTE_THREADS``). It took 70 minutes and five
passes, with a peak of 25.4 GB:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 10199.
    [INFO DRT-0199]   Number of violations = 1246.
    [INFO DRT-0199]   Number of violations = 892.
    [INFO DRT-0199]   Number of violations = 30.
    [INFO DRT-0199]   Number of violations = 0.

Most first-pass violations were end-of-line keep-outs and shorts on M2 and M3
around the top's own cells. The routed top has 1,031,204 um of wire (M2 to
M7) and 422,731 vias. Fill, GDS and the picture followed with
``make route gds image-routed LEVEL=smc_top``.

Timing of the routed top with its own extraction, partitions as their timing
views (``reports/7_route_*.metrics``):

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - Setup WNS
     - **-29.4** (TNS -58.8)
     - +109.7
     - +295.6
     - +533.5
   * - Hold WNS
     - **-28.2**
     - **-69.6** (TNS -5,666.9)
     - +68.6
     - **-40.8**

The worst hold path at FF is the one found after the tree: an output queue
entry behind its clock gate clocked at 270 ps, into the output register on the
ungated tree at 403 ps. That branch runs through six delay buffers that the
tree builder put behind the wire buffers from the clock pin, and then through a
125 um wire to its leaf:

.. code-block:: text

     2   12.5   12.2   44.3  135.8 ^ wire18002/Y (BUFx12f_ASAP7_75t_SL)
     1    4.3    6.2   17.5  153.3 ^ delaybuf_16_clk/Y (BUFx16f_ASAP7_75t_L)
    ...
     1    4.4    5.9   13.9  222.6 ^ delaybuf_21_clk/Y (BUFx16f_ASAP7_75t_L)
     3   24.1   18.6   74.6  365.9 ^ wire18005/Y (BUFx16f_ASAP7_75t_SL)
    17   22.3   15.8   32.8  398.8 ^ clkbuf_leaf_23_clk_regs/Y (BUFx16f_ASAP7_75t_L)
                             -69.6   slack (VIOLATED)

The search for that chain now passes through wire buffers (see
:doc:`partition-rebuild`), so the next top build trims it as the partitions'
is trimmed. The routed ECO stays off.

Sign-off
--------

``signoff run signoff/smc_top.toml --record -j 4`` on the routed top, with the
partitions of :doc:`partition-route` as hardened macros. The kernel killed the
run for lack of memory after 95 minutes, in its drc group, with the sign-off
process at 27 GB while two partition routes shared the machine:

.. code-block:: text

    Out of memory: Killed process 15802 (python3) total-vm:31710284kB, anon-rss:27042488kB

drc, lvs, routing, macros, mutants and levels were therefore not judged, and
the run wrote no record. Twenty-two groups finished. Lock, size, design, equiv,
bench, coverage, rtl, gatesim, placement, grid, power, parasitics, corners,
exceptions, constrained, sdc and crossings passed, and the groups below did
not:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst item (tool's line, shortened)
     - Cause
   * - structure
     - ``constant_output: apb_prdata[12], apb_prdata[13], apb_prdata[15]``
     - No register defines these bits. They are now listed under
       ``[[allow]]`` with that reason, and ``--only structure`` then passed
       (``constant outputs that are listed: 3``).
   * - electrical
     - ``slew/func/SS: 108 pins over; worst u_input.rpt_valid$_SDFF_PP0_/SI
       0.6975 ns (at most 0.32)``
     - Long top wires (scan links across the strip, port nets) that no repair
       saw after routing
   * - slack
     - ``setup/func/SS: -0.021014 ns, scan_in[9] to u_engine1/scan_in[0]``,
       ``output_setup/func/SS: -0.003971 ns``, ``hold/func/FF: -0.069638 ns
       ... 151 of 13065 endpoints miss``
     - Scan ports' functional-mode budget over long top wires, and the gated
       against ungated branches above
   * - clocks
     - ``port_skew/func/SS/clk: 0.10697 ns (at most 0.04705),
       u_input.credits[1]$_SDFF_PP0_/CLK at 0.5786, mean 0.4716; 94 of 181
       port registers over``, ``slew/func/TT: 85.292 ps (at most 60)``
     - The port registers sit on both kinds of branch and on the late leaves
   * - ir
     - ``drop/VDD: 1.9504 % (at most 1.7), 13.7 mV at u_engine1``,
       ``drop/VSS: 2.0419 %``
     - Each engine draws 35 mW through its M6 pins, reached from M7 only

Flat checks
-----------

``make flat`` was run twice on the partitions of :doc:`partition-route`: first
with the top at global route (parasitics estimated from the global route with
``estimate_parasitics -global_routing -spef_file``), then on the routed top with
its own extraction. Every driven net is annotated in both.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - func SS, global route
     - func SS, routed
     - func FF, global route
     - func FF, routed
   * - Setup inside a partition
     - +70.5
     - +70.5
     - +346.7
     - +346.7
   * - Setup across a boundary
     - **-81.8**
     - **-75.9**
     - +125.2
     - +129.8
   * - Setup, top only
     - **-37.5**
     - **-0.2**
     - +175.5
     - +184.2
   * - Hold inside a partition
     - +0.9
     - +0.9
     - **-25.3**
     - **-25.3**
   * - Hold across a boundary
     - above +392.1
     - above +354.3
     - **-22.0**
     - **-28.9**
   * - Hold, top only
     - **-47.4**
     - **-28.2**
     - **-85.7**
     - **-69.6**
   * - Insertion delay, latest sink
     - **658.4** (limit 595)
     - **618.1**
     - 457.6
     - 426.4
   * - Skew over 34,080 sinks
     - **176.8** (limit 100)
     - **150.3**
     - 145.5
     - 126.9

On the routed top the worst setup across a boundary runs from ``scan_in[23]``,
whose functional-mode budget is 40% of the period, over 200 ps of top wire
to the expander's edge and through four hold buffers inside it (210 ps) to a
scan input. In shift mode every path meets setup, and the worst hold at FF is
-25.3 ps inside the engine, -28.8 ps across a boundary and -40.8 ps in the
top. Insertion delay and skew are measured in functional mode only, since
OpenSTA passes no clock edge through a gate whose test enable is held. The
script refuses a run with an engine's extraction left out (40,061 nets without
parasitics) and one with a 400 ps setup uncertainty (setup -301.5 ps inside a
partition), as ``make flat-fault-spef`` and ``make flat-fault-slack`` require.

Clock arrival at SS by group, flat on the routed top (from
``func_ss_clock.rpt``; the global-route figures in brackets):

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Earliest
     - Mean
     - Latest
   * - Top flops
     - 4,624
     - 469.1 (496.6)
     - 507.6 (533.5)
     - 618.1 (658.4)
   * - Banks
     - 8
     - 527.8 (539.0)
     - 533.4 (549.9)
     - 537.5 (561.6)
   * - North engines (0, 1)
     - 2 x 5,625
     - 518.3 (525.8)
     - 530.2 (537.5)
     - 558.1 (565.0)
   * - South engines (2, 3)
     - 2 x 5,625
     - 520.1 (544.3)
     - 532.4 (556.2)
     - 560.6 (584.0)
   * - Expander
     - 6,946
     - 467.8 (481.6)
     - 489.3 (503.1)
     - 517.4 (531.2)

The latest sink is now the core reset synchronizer's first stage
(``u_core_reset.u_sync.stage1``, 618.1 ps), and the scheduler's job registers
beside engine 1, fed over a 145 um wire from the middle of the die, come next.
The expander runs 41 ps ahead of the engines.

Tree on the rebuilt partitions
------------------------------

The top was built again through global route on the first build of
:doc:`partition-rebuild` (short leaves, leaf-ordered chains), with the same
scripts, so that the delay chain trim and the chain order could be judged at
the top. This build is a trial on its way to the next route, and its figures
are estimates from the placement and the global route.

- The trim found the register tree's six delay buffers behind the wire buffers
  and took five off (tree log: ``register tree: 5 delay buffers removed``).
- Reordering moved 3,416 of the top's scan inputs, left 473 links between
  leaves and removed 41 buffers that had fed only a scan input.
- Hold repair at a 20 ps margin inserted 6,200 buffers and met its margin
  (``final ... 20.003``), where the routed top above had given up at -76.7 ps.
  After the tree hold was +18.6 ps at FF and +22.8 ps at SS.
- Setup after the tree was -30.3 ps at SS (TNS -82.1), and -50.9 ps at global
  route (TNS -230.6), with no overflow. The worst path is a bank read into the
  crossbar's response register. The bank is clocked at 565 ps on its delay
  chain, its read data crosses the strip behind one BUFx3 that takes 332 ps,
  and the response register behind its clock gate is clocked at 464 ps.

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

- Build the top again on the partitions of :doc:`partition-rebuild`, with the
  trimmed register tree and leaf-ordered chains tried above, and repair slew
  and setup after global route, where the crossbar's bank reads and the long
  scan wires first show their real load.
- Move the bank clocks earlier (they launch the crossbar's worst path) and
  put the top's port registers on branches within the port skew limit.
- Strengthen the top grid over the engines (13.7 mV at their pins).
- Run the top's sign-off with drc in a run of its own, on a machine with
  nothing else running.
