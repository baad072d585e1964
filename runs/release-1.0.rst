Release 1.0
===========

The release run built every level from a clean clone with an empty build
folder at commit 183fb67, ran sign-off at every level and the project's own
checks (``make signoff``), and then wrote the hand-off views (``make
handoff``). Every level gave SIGNOFF PASS and every own check passed, so the
design is signed off at this commit, which is tagged ``v1.0``.

The commit changed only the ``signoff`` target of the build, which now builds
the two partitions side by side, runs their sign-off beside the top's flow and
the own checks beside the top's sign-off. Every stage keeps its own thread
count (4, and 12 for the top's detailed routing and ECO routing), so the
databases came out identical to the builds that they repeat. The top's logs
and reports match those of :doc:`routed-slew` line for line (global route,
detailed route, slew pass, timing reports, flat timing), and the partitions'
sign-off figures match :doc:`empty-folder`.

Run
---

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Wall time
   * - ``smc_engine`` flow to GDS and views (4 threads)
     - 16:06
     - 16:44
     - 38 min
   * - ``smc_expander`` flow to GDS and views (4 threads), beside it
     - 16:06
     - 16:54
     - 48 min
   * - Partition sign-off runs, side by side, 5 jobs each
     - 16:54
     - 17:14
     - 20 and 17 min
   * - ``smc_top`` flow to GDS, beside them
     - 16:54
     - 19:27
     - 2 h 33 min
   * - ``smc_top`` sign-off, 10 jobs
     - 19:27
     - 20:37
     - 70 min
   * - Floorplan checks, flat timing and its faults, netlist bench, scan
       flush, four-state check, beside it
     - 19:27
     - 20:20
     - 53 min
   * - ``make signoff`` in all
     - 16:06
     - 20:37
     - 4 h 31 min, exit 0, peak 30.0 GB in one process (the top's detailed
       routing)
   * - ``make handoff``
     - 19:51
     - 19:55
     - 3.5 min, exit 0

``make handoff`` only reads the routed databases, so it ran as soon as the
flow had finished, beside the netlist bench.

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS smc_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS smc_expander: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS smc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock group found no locked copy of the limits beside the clone
(``there is no ../shared/lock, so nothing was compared``). It was run on its
own in the working checkout of the same commit, where it passed at every
level (``PASS lock 2 of 2 items passed``).

.. code-block:: text

    PASS  electrical   13 of 13 items passed
            slew/func/SS: 0 pins over; worst _18451_/A1 0.279 ns (at most 0.32)
    PASS  slack        42 of 42 items passed
            setup/func/SS: 0.014652 ns, prec_tready to u_output.g_queue[3].read_ptr[3]
            hold/func/FF: 0.005751 ns, u_write.write_data[19] to u_bank5.u_ram/wd_in[19]
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/clk: 0.02498 ns (at most 0.04705), mean 0.516
            slew/func/TT: 41.724 ps (at most 60)
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.1707 % (at most 1.7)   drop/VSS: 1.0137 % (at most 1.7)
    PASS  power        4 of 4 items passed
            total: 245.7 mW on the run test=workload, mode func, corner TT

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan check, every level
     - PASS (``smc_top at final: 0 of 53 items failed``, both partitions the same)
   * - ``make flat``
     - PASS in both modes at SS, TT and FF. Setup at SS +14.7 ps in the top,
       +55.9 across a boundary, +48.8 inside a partition. Hold at FF +5.8,
       +7.3 (shift) and +4.4. Insertion 584.7 ps at
       ``u_engine1/u_qacc.u_ram/rclk`` and skew 68.8 ps at SS (TT 460.2 and
       62.7, FF 389.8 and 56.9)
   * - ``make flat-fault-spef``, ``-slack``, ``-reference``
     - each failed the check for its planted reason, as intended
   * - ``make netlist-bench``
     - PASS, tone interval 495.19 cycles at R = 1 (budget 512), 3 cycles
       from request pin to data pin at all eight banks
   * - ``make scan-flush LEVEL=smc_top``
     - PASS, 25 chains, 34,330 flops, 3,490 cycles at 10 ns
   * - ``make four-state``, routed netlists
     - PASS, no control output unknown after reset

Power at the workload is 245.7 mW for the block at TT (four engines at
35.93 mW, the expander at 25.21 mW, the banks 71.9 mW and the top's own cells
4.8 mW). The banks' figure rests on their typical-only view and the assumed
6 mW per bank, so it is an estimate.

Hand-off views
--------------

``make handoff`` wrote 27 files, 756,085,908 bytes (721.1 MB), from commit
183fb67 with a clean tree:

.. code-block:: text

    smc_engine/    .gds 57.1 MB, .spef 53.9 MB, .v 11.3 MB, .lef 62.2 kB,
                   _slow/_typical/_fast.lib 265.8/265.6/265.4 kB, .func/.shift.sdc 2.9/3.0 kB
    smc_expander/  .gds 51.6 MB, .spef 46.0 MB, .v 11.4 MB, .lef 61.2 kB,
                   _slow/_typical/_fast.lib 360.8/359.9/359.5 kB, .func/.shift.sdc 2.6/2.8 kB
    smc_top/       .gds 301.5 MB, .spef 106.9 MB, .v 78.8 MB, .lef 55.8 kB,
                   _slow/_typical/_fast.lib 216.9/216.5/216.3 kB, .func/.shift.sdc 4.3/4.5 kB

Its input check passed with two warnings, that the partitions' GDS hold 165
and 167 cells two or three times as identical copies. The top's timing models
had their clock tree paths corrected from the measured latency (543.3 ps rise
and 584.9 ps fall at SS, where the model writer gave 238.0 and 253.8 ps).

Port slack
----------

``scripts/port_slack.tcl`` was written after the release commit for the
integration notes. Run through ``make run`` on the release build, it gives
the worst slack at each port group:

.. code-block:: text

    group           dir    setup_ps    hold_ps  (func, SS setup / FF hold)
    report_data     in         34.6       21.9
    report_ready    out       414.3       55.6
    precoder_data   out       195.1       78.7
    precoder_ready  in         17.4       18.3
    apb_inputs      in       1018.9       24.7
    apb_outputs     out      1855.7       48.7
    scan_inputs     in        657.7    untimed   (shift: +5370.3 / +11.1)
    scan_outputs    out        34.3    untimed   (shift: +5352.1 / +109.1)

Not run or unchecked
--------------------

- The lock group was not applicable in the clone, and ran separately, as
  above.
- Sign-off's DRC deck ran on 311 of the top's 1,554 windows and 36 of the
  engine's 121, as the command draws them. Equivalence was compared with
  ``scan_en`` and ``scan_mode`` at 0 only. The banks and register files have
  typical-only timing views and no layout, so their paths, power and IR drop
  are estimates.
- Mutants that survived, within sign-off's thresholds: in the top's run one
  at the engine register file's read enable and two in the engine's program
  control, in the engine's run one in the rotator's head flag.
- ``make -n signoff`` runs the recipe instead of listing it, because every
  line of it calls make.
- The weaknesses of :doc:`routed-slew` stand: the slew pass routes its nets
  in a sweep of the whole top (27 minutes), the ECO and the pass share the
  lock-and-legalize lines as two copies, and the top's own sinks come about
  12 ps later than in :doc:`leaf-balance`, which was not traced.
