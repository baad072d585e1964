Slew on the routed wires
========================

The top was rebuilt from its routed timing ECO, on the detailed route of
:doc:`clock-legs`, to close the last open sign-off item: slew at five pins up
to 0.352 ns against 0.32 ns at SS. The partitions and every stage up to
detailed routing were not touched.

Cause
-----

Two things were wrong with the ECO's slew step.

- It laid its buffers along a path between the driver's and the loads'
  instance origins. For a partition that origin lies up to 80 um from the
  pin, so the buffers for the expander's ``scan_in`` pins stood near the
  expander's corner, and the last wire ran 290 um round it. On the build of
  :doc:`clock-legs` those pins saw 680 to 888 ps at SS (the partitions' pins
  carry no slew limit in their timing views, so sign-off does not list them).
- It judged slew on the detailed route's extraction, and the ECO's routing of
  every signal net then moved single nets by up to 30%. The five pins that
  sign-off found were below the ECO's search limit of 272 ps when it ran.

Fix
---

- The buffer step now takes the path between pin shapes. It moved into
  ``slew_buffers.tcl``, which the ECO and the new pass both source.
- The ECO's search margin is 25% of the limit (``ECO_SLEW_MARGIN``, was 15%),
  so that a pin starts below 1/1.3 of the limit before the nets are routed
  again.
- A new pass after the ECO's routing (``eco_slew.tcl``,
  ``ECO_ROUTED_SLEW_MARGIN`` = 6%) extracts the routed block, buffers every
  net with a pin over 301 ps at SS in the same way, and routes only those
  nets around the other wires (``eco_route.tcl`` with ``ECO_ROUTE_ALL`` off).
  A trial of that routing on the previous build's database had 1,551
  violations in its first pass and was stopped after 30 minutes on 4 threads
  to free memory, so it was not known to converge before this run.

Run
---

The ECO sized 612 drivers in three rounds and split 119 nets with 148
buffers (the previous build: 327 drivers, 89 buffers on 52 nets). Routing
every net took 35 minutes on 12 threads and left no marker. On its
extraction 7 pins were still over 320 ps, four of them partition pins:

.. code-block:: text

    u_engine2/rst_n                       300.80  524.57 -223.77 (VIOLATED)
    u_engine3/rst_n                       300.80  513.50 -212.70 (VIOLATED)
    u_engine1/scan_mode                   300.80  473.98 -173.18 (VIOLATED)
    u_engine0/scan_mode                   300.80  412.40 -111.60 (VIOLATED)
    u_cdc.u_tones_sync.q[2]$_DFF_P_/D     300.80  343.79  -42.99 (VIOLATED)
    u_engine3/rd_rsp_data[235]            300.80  339.33  -38.53 (VIOLATED)
    place15711/A                          300.80  335.98  -35.18 (VIOLATED)
    _18481_/C                             300.80  305.76   -4.96 (VIOLATED)

The pass buffered those six nets with one ``BUFx6f`` each. Their routing
swept the whole top once more (27 minutes on 12 threads): the first pass
ended with 3 violations and the second with none. The threshold-voltage
stage after fill swapped the same crossbar register as in :doc:`clock-legs`
(functional hold at FF from -4.9 to +5.8 ps, setup unchanged).

On the final extraction no pin of the top is over 320 ps at SS, partition
pins included. The worst of the earlier pins:

.. list-table::
   :header-rows: 1

   * - Pin (SS)
     - Clock legs
     - This run
   * - ``u_cdc.u_tones_sync.q[2]$_DFF_P_/D``
     - 352.0 ps
     - 67.1 ps
   * - ``_33082_/A``, ``_19313_/A``
     - 337.8, 336.6 ps
     - 191.9, 89.6 ps
   * - ``place15845/A``, ``_18451_/A1``
     - 332.0, 325.4 ps
     - 73.9, 279.0 ps
   * - ``u_expander/scan_in[2]``, ``[0]``
     - 888.2, 805.6 ps
     - 117.0, 95.4 ps
   * - ``u_engine0/scan_mode``, ``u_engine1/scan_mode``
     - 453.1, 608.9 ps
     - 254.8, 253.7 ps

Timing
------

.. list-table::
   :header-rows: 1

   * - Build
     - Setup, func SS
     - Hold, func FF
     - Hold, shift FF
     - Wire length
   * - :doc:`clock-legs`
     - +14.8 ps
     - +6.9 ps
     - +6.9 ps
     - 1,073,180 um
   * - This run
     - +17.4 ps
     - +5.8 ps
     - +7.6 ps
     - 1,070,355 um

``make flat`` passed in both modes at every corner:

.. code-block:: text

    func_ss   setup top only +14.7, across +55.9, inside +48.8   insertion 584.7  skew 68.8   PASS
    func_ff   hold top only +5.8, across +9.3, inside +4.4        insertion 389.8  skew 56.9   PASS
    func_tt                                                       insertion 460.2  skew 62.7   PASS
    shift_ss  passes
    shift_ff  hold top only +5.8, across +7.3, inside +4.4                                     PASS

    group                 sinks      min     mean      max     (SS)
    top                    4624    515.9    555.8    576.8
    top_macros                8    535.2    548.8    557.3
    u_engine0              5623    546.7    564.9    574.6
    u_expander             6946    516.1    549.7    577.4
    latest u_engine1/u_qacc.u_ram/rclk 584.7

Sign-off
--------

A first run of ``signoff run signoff/smc_top.toml -j 11`` (60 minutes) failed
electrical on the pending row alone (``nothing fails under the pending row
smc_top:electrical:slew/*: remove the row``), and every other group passed.
With the row removed, ``signoff/pending`` is empty, and the second run took
53 minutes:

.. code-block:: text

    PASS  electrical   13 of 13 items passed
            slew/func/SS: 0 pins over; worst _18451_/A1 0.279 ns (at most 0.32)
            slew/func/TT: 0 pins over; worst _18451_/A1 0.2669 ns (at most 0.32)
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.1707 % (at most 1.7)   drop/VSS: 1.0137 % (at most 1.7)
    PASS  drc          3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS smc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Clock legs
     - This run
   * - Setup, func SS
     - +12.9 ps
     - +14.65 ps
   * - Hold, FF
     - +6.91 ps
     - +5.75 ps
   * - Slew, SS
     - 0.352 ns on 5 pins
     - 0.279 ns, none over
   * - IR drop, VSS and VDD
     - 1.01% and 1.17%
     - 1.01% and 1.17%
   * - Power at the workload
     - 245.68 mW
     - 245.67 mW

On this build ``make netlist-bench`` passed (tone interval 495.19 cycles at
R = 1, 3 cycles from request pin to data pin at all eight banks), as did
``make scan-flush LEVEL=smc_top`` and ``make four-state``, and ``make
handoff`` wrote all 27 views (721.1 MB).

Not run or unchecked
--------------------

- The ECO stage was run through ``make`` once with a 15% search margin in
  the working tree. It was killed during its routing when it and the routing
  trial above together ran out of memory. The kept build is the
  second, complete ``make route`` run with the committed settings.
- The slew pass routes its nets in a sweep of the whole top (27 minutes).
  A cheaper routing of only those nets was not found.
- The pass and the ECO lock the unchanged cells for legalization with the
  same few lines of code, not shared.
- The release run (one ``make signoff`` from a clean checkout) was not made,
  so the design is not yet signed off as a whole.
