Trial netlist
=============

The first full-size RTL of every unit, its bench and mutant runs, and the flow
from synthesis through detailed placement at all three levels. Figures come
from the sources at commit f277476 (flow) and 577ae55 (bench), on 2026-12-20.

Bench and mutants
-----------------

``signoff run signoff/smc_top.toml --only lock,design,bench,mutants`` and the
same for both partitions, which are tested in place through the top bench::

    PASS  bench        14 of 14 items passed, 47 s
    figures: bench_tone_cycles=495.19 bench_rotation_cordics=1 bench_read_latency_min=4 bench_read_latency_max=4
    PASS  mutants      2 of 2 items passed, 654 s

The first mutant runs left eleven survivors. Three were answered with new
bench cases (a sounding closed through a fill must still record its token, the
first sounding's intake rate, paced pairs of 1-tone jobs). Five were shown to
change no port in any run. Three are still open:

- Engine 3 (request spacing of 7 cycles instead of 5) and top 107 (the load
  held while any read is in flight) only delay a tone. The specification
  gives an upper bound on the spacing, not an exact load time, so no port
  check can see them.
- Engine 4 (a second job restarting a load) needs two jobs to one idle engine
  within about 45 cycles, which the top's dispatch never produces. The
  engine's unit bench catches it. That bench reaches into the engine, so it
  cannot run as a sign-off bench.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, before
     - After
     - Control logic, before
     - After
   * - smc_top
     - 29 of 30
     - 29 of 30
     - 17 of 20
     - 17 of 20
   * - smc_engine
     - 27 of 30
     - 27 of 30
     - 19 of 20
     - 20 of 20
   * - smc_expander
     - 30 of 30
     - 30 of 30
     - 17 of 20
     - 19 of 20

Rotation CORDICs
----------------

The plan expected R = 2. The engine's model schedule showed that the working
matrix and Q both live in ``u_qacc``, whose single read port can feed only one
rotation CORDIC, and that the rate is set by the 36-stage CORDIC latency of the
dependent rotations rather than by their count. We set R = 1. The engine then
takes 1,980 cycles per tone on RTL (the model's schedule says 1,876), and four
engines give 495.19 cycles per tone against the limit of 512.

Size
----

Synthesis, ASAP7 with LVT, RVT and SLVT cells, ``make synth``:

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - SLVT share
     - Outline (um)
     - Utilization after placement
   * - smc_engine
     - 21,000
     - 37,839
     - 20.5%
     - 111.24 x 111.24
     - 48.7% (target 54%)
   * - smc_expander
     - 18,000
     - 28,478
     - 16.1%
     - 105.30 x 105.30
     - 47.7% (target 52%)
   * - smc_top (own cells)
     - 16,000
     - 20,986
     - 10.3%
     - 419.58 x 371.52
     - 56.2%

Every level is above its planned size and within its locked cell limit. The
engine's rotation CORDIC alone maps to 24,038 cells, of which 4,337 are flops,
and about 640 of those flops carry a steering vector that a two-entry register
could replace. The outlines leave 10% for repair and the clock tree, so the
placed utilization sits below the target on purpose. They are fixed at RTL
freeze from the routed area.

Placement
---------

Slack at SS, ideal clocks, scan flops and clock gates in, 5% derates and
10% on the SRAMs, 28 ps setup uncertainty (``reports/5_place.rpt``)::

    smc_engine    worst slack max 75.0
    smc_expander  worst slack max 29.3
    smc_top       worst slack max 21.1

The expander's worst path started at ``rst_n``, an input with 40% of the
period inside that fanned out unregistered. Its reset input is now registered
at the boundary like the engine's. The placement figures above predate that
change.

Not run in this step: clock trees, routing, hold, IR drop (the early IR run of
the top grid), gate-level simulation, coverage and every layout and timing
check of a whole sign-off run.
