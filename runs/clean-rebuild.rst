Clean rebuild
=============

Both partitions were rebuilt from an empty build folder with ``make route gds
views image-routed`` at commit c1f89fa (their inputs are unchanged since), four
threads each, side by side. The engine took 46 minutes and the expander 54. Both
came out with the figures of :doc:`partition-rebuild`, so the flow repeats
exactly at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS (ps)
     - Hold FF (ps)
     - Insertion SS (ps)
     - Sign-off
   * - smc_engine
     - +38.9
     - +0.8 (sign-off +0.56)
     - 312.1
     - SIGNOFF PASS, 29 passed, 19 minutes at 5 jobs
   * - smc_expander
     - +48.8
     - +1.8 (sign-off +9.9)
     - 309.0
     - SIGNOFF PASS, 29 passed, 17 minutes at 5 jobs

.. code-block:: text

    SIGNOFF PASS smc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS smc_expander: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top did not get past global placement in this run.

- The first attempt stopped at the placement checks: the new scan port buffers
  (``scan_ports.py``) had their supply pins open. They are now connected to
  VDD and VSS when the buffer is created.
- The second stopped on 25 unconstrained endpoints: the first scan flop of
  each top chain and the 20 partition scan pins. The functional SDC bounds the
  scan inputs by ``set_max_delay`` alone, and these pins have no clocked check
  with ``scan_en`` held at 0. This SDC had never reached the placement checks,
  since the previous top reused an older placement. Sign-off's early run on the
  same database passed its constrained group. The check now accepts an
  endpoint that a path delay bounds, and still fails one with no path (seen
  with a false path on the scan inputs).

The checks script is an input of every level's placement, so the partitions'
placement stamps were rewritten for it and their later files touched in build
order. The script only reads the database, so no partition result changed.

Not run: the top's placement, clock tree, routing, timing ECO and sign-off,
``make flat``, the netlist bench, the scan flush and ``make handoff``. The top's
open items therefore stand with the figures of :doc:`clock-structure`, and the
new top scripts (scan port buffers, the spread root delay buffers, the routed
timing ECO) have not been run on the top beyond the tests named in their
commits.
