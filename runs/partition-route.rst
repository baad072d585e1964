Partitions routed on the frozen outlines
========================================

Both partition types were run from floorplan to GDS and timing views on the
frozen outlines (engine 108.54 um, expander 108.00 um), with the changed
clock tree stage described below. Timing is from the routed database with its
own extraction, one mode and one corner a session, 5% derates and the
specification's uncertainties. The run is ``make route gds views
image-routed`` at the commit that records it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - smc_engine
     - smc_expander
   * - Standard cells (SLVT share)
     - 39,377 (15.4%)
     - 35,245 (10.4%)
   * - Utilization (target)
     - 53.7% (54%)
     - 51.6% (52%)
   * - Hold buffers after the tree
     - 2,232
     - 6,012
   * - Router violations after the last pass
     - 0
     - 0
   * - Wire length
     - 162,637 um
     - 138,222 um
   * - Setup at SS, func
     - +56.7 ps
     - +69.3 ps
   * - Hold at FF, func
     - **-25.3 ps** (TNS -160.1)
     - **-17.1 ps** (TNS -302.0)
   * - Hold at FF, shift
     - **-25.3 ps** (TNS -147.0)
     - +5.2 ps
   * - Clock latency at SS, flops (mean, range)
     - 300.0 (288.8 to 327.1) ps
     - 296.5 (275.0 to 324.6) ps
   * - Register files at SS
     - 304.9 to 305.7 ps
     - 295.5 to 300.4 ps
   * - Spread over all sinks at SS
     - 38.4 ps
     - 49.6 ps

The two types land within 3.5 ps of each other in mean latency. The plan's
figure was 180 ps. Most registers sit behind clock gates of 60 to 2,300
sinks, seven buffer levels from the port, and we did not restructure the
gates in this pass.

Clock tree changes
------------------

The first pass (commit 4690932) hung each register file's clock pins on the
nearest leaf of the ungated tree. In the expander that put them 360 to 380 ps
from the port against 293 to 344 ps for the flops, an 87 ps spread, because
the macro pins are 24 to 45 um from any leaf. Two changes followed:

- Each register file now gets a clock buffer of its own beside its pins,
  fed from the net that feeds the nearest leaf.
- The tree builder pads the ungated register tree with a chain of delay
  buffers (seven in the expander) to meet the gated branches. Buffers are now
  taken off the head of that chain for as long as the spread over all sinks
  narrows. In the expander one buffer came off (tree log: ``register tree: 1
  delay buffers removed, spread 50.5 ps``).

The spread fell from 87.3 to 49.6 ps in the expander and stayed near 38 ps in
the engine, whose register files moved from 324 ps to 305 ps.

Hold after routing
------------------

Hold was repaired after the tree with a 10 ps margin, on estimated
parasitics. The routed blocks lost 27 ps (expander) and 35 ps (engine) of
that. Most of the failing endpoints are scan inputs (``SI``) of flops whose
chain neighbour sits next to them.

The timing ECO stage repairs this on the routed database. Its repair step
worked on both blocks (276 hold buffers in the engine, 464 in the expander,
both to +10 ps), but its detailed routing stopped in the second pass with the
router's own error, twice on the engine and once on the expander::

    [ERROR DRT-1231] Pin u_sequencer.u_rotator.lx_q\[0\]\[291\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_rebuild.g_angle\[11\].chain\[0\]\[24\]$_DFF_P_/D does not have access point

The stage now catches that error, removes the wires of the pin's net and
routes again. Run on the engine's ECO database in a scratch folder, the retry
got past the error, but the router then ended every later pass at 75
violations (against 0 before the ECO). The partitions' ``ROUTE_ECO`` setting
is therefore off, and the databases above go to fill as routed, with the hold
misses listed in ``signoff/pending``. The next pass repairs hold before
detailed routing, with a margin that covers what routing takes.

Not checked in this run: flat timing of the partitions inside the top, which
is in the top's record.
