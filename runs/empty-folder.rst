Empty build folder
==================

Every level was built from an empty build folder at commit da7314f, with the
scan port buffers, the root delay buffers spread along the south edge and the
routed timing ECO that the previous record left written but not run. The
partitions took 46 and 54 minutes side by side at four threads and came out
with the figures of :doc:`clean-rebuild`. Both gave SIGNOFF PASS again:

.. code-block:: text

    SIGNOFF PASS smc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS smc_expander: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top is the first one placed by the committed flow since the functional
SDC bounded the scan ports. The top of :doc:`clock-structure` reused the
placement of :doc:`top-rebuild`, so its clock figures were never made by the
flow as it now stands.

Placement, tree and routing
---------------------------

- ``scan_ports.py`` buffered all five top scan inputs after stitching
  (``scan_port_scan_in_0`` to ``_4``), and the placement checks passed.
- The tree log: ``partition registers at 546.0 ps, top sinks at 439.4 ps: 5
  delay buffers at the top's root``, register tree spread 181.3 ps after one
  delay buffer came off.
- Global route: no overflow. Repair took setup from -210.1 ps (85 endpoints,
  a crossbar clock gate enable) to +0.7 ps and added 360 hold buffers.
- Detailed route: no violation after 46 minutes at 12 threads.

Routed ECO
----------

On the detailed route's extraction the ECO started at -3.0 ps setup (SS) and
+0.4 ps hold (FF). It gave 15 loads a tie cell of their own, repaired 36 slew
misses with 18 buffers, took out two hold buffers (``hold18492`` on the report
input's path from ``rpt_tvalid``, 43.2 ps of hold through it) and added 8 hold buffers in
functional mode and 4 in shift mode, where hold was -16.4 ps.

The routing of the ECO was tried three ways:

.. list-table::
   :header-rows: 1

   * - Routing after the ECO
     - Router
     - Result
   * - Only the 82 nets without wires, incremental global route
     - 509, 391, 391 markers in the first three passes (132 M1 and 259 M2
       metal spacing), 15 minutes a pass
     - stopped
   * - Every wire cleared, guides kept
     - 0 markers, 37 minutes
     - 47 nets never routed
   * - Every wire cleared, full global route (kept)
     - 0 markers, about 40 minutes
     - routed, timing below

The second way looked clean, but ``make flat`` failed on it with ``FAIL 47
nets without parasitics``: the nets that the ECO sessions had created had no
guides, since the incremental global route only knows nets that change inside
its own session, and the detailed router skips a net without guides without a
marker. The ECO's routing now fails on any signal net without wires. On that
database the check named all 47.

Timing of the kept build
------------------------

Own reports on the final extraction, one mode and corner a session:

.. list-table::
   :header-rows: 1

   * - Figure
     - Detailed route, before the ECO
     - After the ECO and the full reroute
   * - Setup, func SS
     - -3.0 ps
     - -18.2 ps (1 endpoint), ``u_bank0.u_ram/rd_out[36]`` into
       ``u_crossbar.g_return[2].response[36]``
   * - Hold, func FF
     - +0.4 ps
     - -8.4 ps (1 endpoint), ``u_write.write_data[54]`` into ``u_bank0.u_ram``
   * - Hold, shift FF
     - -16.4 ps
     - +10.5 ps
   * - Slew at SS, limit 320 ps
     - 36 pins over
     - 31 pins over, worst 538.7 ps at ``place12808/A``
   * - ``rpt_tvalid`` into ``u_input.credits[6]``
     - -2.5 ps, through ``hold18492``
     - +30.1 ps

The full global route is not the one that the stage's repairs judged: it lays
every net afresh, without the repair that follows the stage's own global
route, so nets that the repair had buffered for their old route came out
longer. The bank read above runs through ``place17408`` (282.1 ps at SS), and
the slew misses are of the same kind. The second way kept the old routes and
gave +13.6 ps setup and -12.9 ps shift hold on its 36,179 routed nets, with
the clock arrivals within 1.5 ps of the detailed route's.

Flat timing and clocks
----------------------

``make flat`` on the kept build:

.. code-block:: text

    func_ss   setup top only -18.2, across a boundary +15.6   insertion 629.1  skew 137.8   FAIL
    func_ff   hold top only -8.4, across a boundary -0.6                                  FAIL
    func_tt   passes                                          insertion 490.2  skew 116.0
    shift_ss  passes
    shift_ff  hold top only -8.4, across a boundary -11.1                                 FAIL

The engines' clock pins arrive within 4.5 ps of each other (259.0 to 263.5 ps
after the clock pin at SS, without the derate) and their register files at
580.4 to 587.6 ps, within the limit. The miss is the top's own tree:

.. code-block:: text

    group                 sinks      min     mean      max
    top                    4624    491.2    533.6    629.1
    top_macros                8    510.1    539.1    591.6
    latest u_cdc.u_tones_sync.q[3]$_DFF_P_/CLK 629.1

That register hangs 89 ps behind its leaf driver ``clkbuf_2_1_0_clk_regs``,
through a repair buffer and four feed buffers (``clkbuf_feed_15`` to ``_18``)
that the tree script adds for a sink more than 80 um from its driver along the
channels. The feed is built after the leaves are balanced, so its delay is
not balanced with them. Without it, the latest sink would be bank 0 at
591.6 ps and the skew about 100 ps. On the database of the second way, whose
clock nets came from the first global route, the same sink was at 630.7 ps
and the north engines' pins 11 to 24 ps after the south ones, so the full
global route also moved the legs. The review's risks CR-1, CR-3 and CR-4 (the
root delay aimed late, legs not trimmed after routing, feeds not balanced
again) are the ones that showed.

Sign-off
--------

``signoff run signoff/smc_top.toml -j 9`` took 66 minutes:

.. code-block:: text

    FAIL  electrical   7 of 14 items passed
            fail pending/port_buffers/*: nothing fails under the pending row ...: remove the row
            fail slew/func/SS: 30 pins over; worst place12808/A 0.5387 ns (at most 0.32)
    OPEN  slack        39 of 42 items passed
            fail setup/func/SS: -0.018222 ns, u_bank0.u_ram/rd_out[36] to u_crossbar.g_return[2].response[36]$_DFF_P_/D
            fail hold/func/FF: -0.008428 ns, u_write.write_data[54]$_DFF_P_/QN to u_bank0.u_ram/wd_in[54]
            fail hold/shift/FF: -0.010225 ns, scan_in[13] to u_engine2/scan_in[0]; 2 of 13061 endpoints miss
    FAIL  ir           2 of 3 items passed
            fail pending/drop/VSS: nothing fails under the pending row smc_top:ir:drop/VSS: remove the row
    SIGNOFF FAIL smc_top (not signed off): 27 passed; failed: ir, electrical; open: slack

Drc, LVS, routing, the clocks group (port skew and clock slew), crossings,
constraints, the grid, power and the function groups pass. Two of the five
items that were open before are closed: the port buffer on ``scan_in[1]`` and
the VSS drop (1.57% against 1.7%, VDD 1.17%), now that the root's delay
buffers stand apart. Both failures are those two stale pending rows, which
are now removed, so with the current rows the run would be open on slack and
slew alone. The setup miss on ``rpt_tvalid`` is gone, and a new one on a bank
read took its place.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Clock structure
     - Empty build folder
   * - Setup, func SS
     - -9.1 ps, ``rpt_tvalid``
     - -18.2 ps, a bank 0 read
   * - Hold, FF
     - -0.6 ps, bank 5 write data
     - -8.4 ps (func, bank 0 write data), -10.2 ps (shift, ``scan_in[13]``)
   * - Slew, SS
     - 0.4446 ns
     - 0.5387 ns
   * - Port buffers
     - ``scan_in[1]`` without one
     - pass
   * - IR drop, VSS
     - 1.728%
     - 1.57%

``make netlist-bench`` passed on this build's routed netlists (tone interval
495.19 cycles at R = 1, 3 cycles from request pin to data pin at all eight
banks from every engine), as did ``make scan-flush LEVEL=smc_top`` and
``make four-state`` on the three routed netlists.

Not run or unchecked
--------------------

- ``make handoff`` and the release run: not run on this build.
- A sign-off run with the updated pending rows: not run.
- The Vt swap that would mend the shift hold of the second way (the launch
  register and two wire buffers to RVT) was tried only in a timing session:
  it left +0.2 ps, too little to keep, and the build it applied to was not
  kept.
