Top rebuild
===========

This record covers three changes and the sign-off runs that followed them:
the M4 pads of the partitions' grid vias, which left the top's drc open, the
benches that surviving mutants asked for, and the top rebuilt from placement
with its far clock pins fed along the channels.

M4 via pads
-----------

:doc:`top-eco` traced the top's 390 M4.W.3 markers to the 216 by 96 nm M4 pads
of pdngen's M4 to M5 vias over the register files' supply pins. The fill stage
now covers each M4 via pad of a special net that is under 0.48 um wide and an
even multiple of 24 nm tall with an M4 patch 24 nm taller, on the same net:

.. code-block:: text

    [INFO DPL-0001] Placed 183855 filler instances.
    M4 via pads patched: 556

Both partition types have 556 such pads, all on the macro grid over their two
register files. The routed blocks were filled again (``make route gds views``),
which left their LEF abstracts, timing views and netlists byte for byte as they
were, and both
sign-off runs gave **SIGNOFF PASS** with 27 groups, drc included, at the same
figures as :doc:`partition-rebuild`. A sign-off run of the previous top on the
patched partitions then found no M4.W.3 marker in its 311 windows:

.. code-block:: text

    FAIL  drc          3 of 4 items passed, 4309 s
            fail pending/rule/M4.W.3: nothing fails under the pending row smc_top:drc:rule/M4.W.3: remove the row

The row is gone from ``signoff/pending``.

Surviving mutants
-----------------

The mutants group passed at every level, with eight survivors. Three now
fail a bench:

- A request spacing of 7 cycles instead of 5 (engine) and a load held during
  every sequencer read (top) change only when a load ends, since the ping-pong
  buffer hides a slow load from the tone rate. ``+test=pacing`` sends a 1-tone
  and a 16-tone sounding once to idle engines and again while a 4-tone
  sounding keeps every engine busy, and checks that the long sounding's last
  report beat is taken at the same cycle both times (813 cycles on the
  design, 872 with the held load).
- A second job popped while the first still loads needs a job pattern that
  the top never sends. ``tb/engine_tb.sv`` drives the engine's own ports, with
  three runs in the engine's sign-off, and checks that each request of a tone
  comes exactly 5 cycles after the one before when no precoder move holds the
  load.

The other five change no output, so no test can catch them. Sign-off's proof
did not settle them within its time, and they stay listed as survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - Top 25, ``u_qacc`` read enable stuck at 1
     - Every use of the register file's read data is gated by the sequencer's
       read roles, which read the same word one or two cycles before.
   * - Top 94, ``step_halfangle`` loaded only while a step is held
     - The first read of each half-angle triple always waits for the same
       client's pending result, and the mutant loads the same value then.
   * - Top 95, ``final_q`` cleared in every idle cycle
     - It is read only in the output phase, and the only way there clears it.
   * - Engine 20, ``negative_q`` of rotator stage 9 loaded on any head
     - A head without its valid bit exists only in flight across a reset, and
       the next valid item reloads the register before any write uses it.
   * - Expander 110, ``last_token`` set at the last tone's first beat
     - It is read only when the sounding is decided, after every path from
       that beat has written the same token.

With the new runs, sign-off's design, bench, mutants and coverage groups pass
at every level (mutants top 29 of 30 and 18 of 20 in control, engine 29 and
20, expander 30 and 19). The top's bench takes 12.4 s, the engine's 13.1 s
with its own bench, and the expander's 12.9 s.

Clock feeds round the partitions
--------------------------------

:doc:`top-closure` found the cause of the top's setup miss at ``rpt_tdata``:
``u_input``'s data clock gate stands in the strip west of the expander, on a
leaf in the middle of the die. The tree builder counts that wire as 145 um
straight, but below M7 it goes round the expander. Once routed, the gate's
clock edge took 188 ps and the wire 62.6 ps at SS:

.. code-block:: text

    Net clknet_leaf_9_clk
     Wire capacitance: 37.62-37.62
            187.6   62.6  402.0 ^ u_input.u_data_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
       2.4   42.2   55.6  457.6 ^ u_input.u_data_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

The global route's estimate of the same net (58.7 fF of wire, partly on M2 and
M3 in its guides) put the edge at 504 ps. After the repair at global route,
``rpt_tdata[48]`` reached its register through 18 hold buffers, where the
repair after the tree had left 6. Detailed routing then met hold at FF with
148 ps to spare and missed setup at SS by 107.9 ps.

The tree is now fed round the partitions in two places (``cts_trunk.tcl``,
top only):

- Each clock gate, and each net's group of registers, whose path round the
  partitions from its driver is longer than 80 um (``CLOCK_WIRE_REACH``) is fed
  through buffers along that path every 60 um (``CLOCK_WIRE_STEP``). The chain
  starts at the latest buffer up the branch from which it still meets the
  arrival that the tree builder gave those pins, counting 21 ps a buffer.
- The leaf balance lays the chain of a late leaf along the same path, where
  it used to be a straight line through the expander.

The path finder is the clock ECO's, now in ``clock_paths.tcl`` beside the
median-register procedure that the trunk and the ECO used to repeat. Tie cells
are also split per load at placement (``TIE_SPLIT``, top only), since one
TIELO cell at the south edge drove three loads 400 um away in the west strip.

Three builds from the same placement, judged at global route:

.. list-table::
   :header-rows: 1

   * - Build
     - Hold before repair after the tree (FF)
     - Setup at global route (SS)
   * - :doc:`top-closure`
     - -45.5 ps, ``rpt_data[37]``
     - -30.5 ps (TNS -50.4 ps), hold repair stopped at -86.1 ps
   * - Feeds from the gate's own driver
     - -186.2 ps, ``rpt_data[37]``
     - not run
   * - Feeds from the latest buffer in time, leaf chains straight
     - -78.5 ps, a scan input
     - -34.3 ps (TNS -78.6 ps), ``rpt_tvalid`` into ``u_input.credits`` at
       -11.2 ps behind a leaf fed through the expander
   * - Both along the path round the partitions (kept)
     - -78.5 ps, a scan input
     - -56.1 ps (TNS -116.8 ps), only ``scan_out[5,6,8,9]`` in functional
       mode; hold repaired to +20 ps

Fed from the gate's own driver, the west strip's registers came 140 ps late,
so the chains now start up the branch:

.. code-block:: text

    u_cdc.lat_max_p\[9\]$_DFFE_PP_: 4 clock pins of clknet_leaf_4_pclk at 293.3 ps, fed from wire18065 along 125.9 um through 3 buffers
    u_crossbar.g_return\[1\].u_response_gate.u_icg: 1 clock pins of clknet_leaf_9_clk at 286.2 ps, fed from clkbuf_1_0__f_clk along 69.5 um through 2 buffers
    u_input.u_data_gate.u_icg: 1 clock pins of clknet_leaf_9_clk at 254.6 ps, fed from wire18057 along 259.3 um through 5 buffers
    clkbuf_leaf_0_clk_regs: 31.0 ps late, fed from delaybuf_19_clk, 277.6 um away, through 3 buffers
    leaf balance: 27 leaves from -17.3 to 10.5 ps about the median register

The functional-mode ``scan_out`` misses are engine 0's chain outputs crossing
the die to the south edge.

Routed top
----------

The detailed route took 38 minutes at 12 threads (``DROUTE_THREADS``, peak
29.0 GB) and ended with no violation. Own reports, one mode and corner a
session, with the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - :doc:`top-closure`
     - This build
   * - Setup at SS, functional
     - -111.5 ps (TNS -5,018 ps), ``rpt_*`` inputs
     - -91.0 ps (TNS -261.8 ps), ``scan_out[6]``; 12 endpoints miss, 4 of
       them scan ports
   * - Hold at FF, functional
     - -16.8 ps (TNS -353.9 ps)
     - -19.4 ps (TNS -530.4 ps), 124 endpoints, bank write data
   * - Hold at FF, shift
     - not recorded
     - -4.6 ps (TNS -29.1 ps), bank address and write enable
   * - Standard cells, SLVT share
     - 33,950, 5.6%
     - 33,313, 5.7%
   * - Utilization
     - 56.8%
     - 56.8%
   * - Wire length
     - 1,073,994 um
     - 1,078,732 um
   * - Router violations
     - 0
     - 0

``rpt_tdata[48]`` now reaches ``u_input`` through 6 hold buffers instead of 18.
Hold at the banks' write data got worse: repair after global route met it
with 20 ps to spare by its estimate, and the routed top misses by up to 19.4 ps
on 124 pins, most of them on bank 0.

Sign-off of the rebuilt top
---------------------------

``signoff run signoff/smc_top.toml --record -j 14`` on this build took 57
minutes:

.. code-block:: text

    OPEN  electrical   7 of 13 items passed, 1494 s
            fail slew/func/SS: 22 pins over; worst _34141_/A1 0.4684 ns (at most 0.32), _34117_/A 0.4684 ns (at most 0.32)
    OPEN  slack        37 of 42 items passed, 1497 s
            fail setup/func/SS: -0.022686 ns (at least 0), scan_in[9] to u_engine1/scan_in[0]; 7 of 13140 endpoints miss, by 0.07191 ns in all
            fail output_setup/func/SS: -0.10273 ns (at least 0), u_engine0/scan_out[1] to scan_out[6]; 3 of 132 endpoints miss, by 0.165 ns in all
            fail hold/func/FF: -0.01945 ns (at least 0), u_write.write_data[91]$_DFF_P_/QN to u_bank4.u_ram/wd_in[91]; 124 of 13065 endpoints miss, by 0.5304 ns in all
    OPEN  clocks       13 of 16 items passed, 2313 s
            fail port_skew/func/SS/clk: 0.047396 ns (at most 0.04705), u_input.rpt_data[63]$_DFF_P_/CLK at 0.4412, mean 0.4885; 19 of 181 port registers over
            fail slew/func/TT: 88.542 ps (at most 60), u_crossbar.g_return[2].response[143]$_DFF_P_/CLK; 20 of 4900 pins over
    PASS  drc          3 of 3 items passed, 2540 s
    PASS  ir           2 of 2 items passed, 2957 s
    PASS  routing      6 of 6 items passed, 3397 s
    SIGNOFF OPEN smc_top (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - :doc:`top-eco` sign-off
     - This build
   * - Setup, SS
     - -107.9 ps, 65 endpoints
     - -22.7 ps, 7 endpoints
   * - Output setup, SS
     - -13.0 ps
     - -102.7 ps, 3 scan outputs in functional mode
   * - Hold, FF
     - -16.8 ps, 106 endpoints
     - -19.4 ps, 124 endpoints
   * - Port skew
     - 48.7 ps at SS, 50.7 at TT, 51.0 at FF
     - 47.4 ps at SS, TT and FF within 47.05 ps
   * - Clock slew, TT
     - 105.5 ps on 4 pins
     - 88.5 ps on 20 pins
   * - Data slew, SS
     - 0.6216 ns on 32 pins
     - 0.4684 ns on 22 pins
   * - drc
     - M4.W.3, 390 markers
     - pass
   * - IR drop, VDD and VSS
     - 1.17%, 1.56%
     - 1.17%, 1.66%

The worst data slew is now a single net: the repair after global route put
``load_slew17826`` east of the expander, 116 um from its five loads in the
west strip, and the wire goes round the expander. The four APB clock registers
pass the clock slew limit behind their new feed, and 20 response registers of
the crossbar's third return path now miss it.

Flat checks
-----------

``make flat`` on the rebuilt top with both partitions' routed netlists and
parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - :doc:`top-closure`
     - This build
     - Limit
   * - Setup at SS in the top
     - -145.2 ps
     - -50.5 ps, ``rpt_tvalid`` into ``u_input.credits[3]``
     - 0
   * - Setup at SS across a boundary
     - -60.6 ps
     - -110.5 ps, ``scan_in[9]`` into engine 1 in functional mode
     - 0
   * - Hold at FF across a boundary, in the top
     - -14.8 ps, -16.8 ps
     - -10.9 ps, -19.4 ps
     - 0
   * - Insertion delay at SS, latest sink
     - 608.1 ps
     - 623.0 ps (``u_engine0/u_qacc.u_ram/rclk``)
     - 595 ps
   * - Skew at SS over all sinks
     - 124.8 ps
     - 148.6 ps (earliest ``u_input.rpt_data[63]`` at 474.4 ps)
     - 100 ps

The flat clock report shows the engines apart by 42 ps (engine 0's registers
at 603.5 ps on average, engine 3's at 561.0 ps), while the tree's estimate put
all four at 547 to 548 ps. The west strip's input registers are now the
earliest sinks: their feed starts at ``wire18057``, which the estimate put in
time, and they came 47 ps ahead of the mean once routed.

``make scan-flush LEVEL=smc_top`` passed on all 25 chains of the routed top,
``make four-state`` passed with the three routed netlists, and the floorplan
check passed on the routed top (53 items).

Trial: gate feeds aimed at the median
-------------------------------------

After this sign-off run we tried two more changes on a copy, from the same
placement, taken to GDS with own reports only and not kept. The gate feeds
aimed at the median register (the gate's arrival less its registers' offset
from the median) instead of the gate's own estimated arrival, and the top's
leaves held at most 20 sinks within 40 um. The west strip's gate was then fed
from ``clkbuf_1_0__f_clk`` for 326.7 ps instead of 254.6 ps.

.. list-table::
   :header-rows: 1

   * - Figure, own reports
     - This build
     - Trial
   * - Setup at SS, functional
     - -91.0 ps (TNS -261.8 ps), 12 endpoints
     - -59.2 ps (TNS -199.0 ps), 9 endpoints, 7 of them scan outputs
   * - Hold at FF, functional
     - -19.4 ps (TNS -530.4 ps)
     - -29.2 ps (TNS -5,326 ps), bank write data and address
   * - Flat skew at SS
     - 148.6 ps
     - 134.0 ps
   * - Flat insertion at SS
     - 623.0 ps
     - 623.2 ps

Every functional data path in the top met setup except two crossbar bank
enables (-7.5 and -2.7 ps), but the banks' clocks came 56 ps after the top's
mean register at SS and hold at the banks' pins got much worse, so the trial
was not kept.

Open
----

- Data nets into the west strip need buffers along the channels, as the clock
  now has, since the repair after global route places them by straight
  distance.
- Functional-mode scan paths between engine 0 and 1 and the south edge miss
  the 40% budget that the functional constraints give the scan ports.
- Hold at the banks' write data misses on the routed top after meeting the
  global route's estimate. At FF the banks' clocks come 88 ps after the write
  registers' (372 against 284 ps) through delay chains sized at SS against the
  estimate. The chains want sizing from extracted arrivals, and hold a repair
  on the extracted parasitics.
- The engines' clock pins differ by 42 ps once routed, which sets the flat
  insertion delay and skew, and the west strip's feed now arrives early.
- The five mutants above survive, each shown to change no output.
