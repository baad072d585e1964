Clock legs on fixed layers
==========================

The top was rebuilt from its power grid with four changes to the flow, each
aimed at one of the open items of :doc:`leaf-balance`. The partitions were
not touched. The global route's wire length came out at 1,146,838 um, the
same as in the previous build, so the grid change did not move the
placement, and the tree stage gave the same leaf balance (136 leaves within
-24.8 to +18.9 ps of the median register) and the same five root delay
buffers.

Clock legs
----------

On the previous top the north engines arrived about 20 ps after the south
ones. The saved guides showed the cause in the global route itself: from the
trunk's end, ``clkbuf_trunk_2``, the north branch ran on M5 and the south one
on M7, and the two pin rows both ran on M4, where the detailed router then
jogged the north one down to M2 and M3 eight times. The global router picks
layers net by net, and its layer range for clock nets applies to every
non-leaf clock net of the top's tree too, which kept to M4 and up because M5
to M7 for all of them did not finish detailed routing (:doc:`clock-structure`).
A trial that rerouted only the leg nets in an incremental global route after
raising that range changed nothing.

The leg buffers and their nets are now named ``clkbuf_leg_*`` and
``clknet_leg_*`` by the tree stage, and the routing stage moves every run of
their guides longer than four cells to M6 across and M7 along
(``CLOCK_LEG_NETS``, ``CLOCK_LEG_LAYERS``), with the full stack of guides up
to M7 at the runs' ends and at the pins. The detailed router followed them:

.. code-block:: text

    net            M6 (um)   M7 (um)   lower layers (um)
    clknet_leg_2      69.6     132.9   1.1
    clknet_leg_3     169.9         -   0.9
    clknet_leg_6     170.2         -   0.6
    clknet_leg_9      16.4      49.8   0.7

.. list-table::
   :header-rows: 1

   * - Pin buffer output at SS
     - Previous top, final extraction
     - This run, detailed route
   * - ``u_engine0``, ``u_engine1`` (north)
     - 280.6, 282.0 ps
     - 260.2, 260.6 ps
   * - ``u_engine2``, ``u_engine3`` (south)
     - 259.6, 265.7 ps
     - 260.0, 259.8 ps
   * - ``u_expander`` (its delay buffer)
     - 276.7 ps
     - 275.0 ps at its pin

Grid along the bank halo
------------------------

The VSS peak of the previous sign-off sat on ``wire18300``, the register
tree's repair buffer beside the clock pin. Sign-off's own voltage file showed
the drop along the rail at y = 8.64 um rising linearly from 2.3 mV at
x = 168 um to 12.5 mV at the buffer and falling again east of it, while the
rows below stayed at 2.3 mV:

.. code-block:: text

    x (um)    168.0  177.4  187.1  197.8  206.4  207.6  215.9  226.6
    VSS (mV)    2.3    4.7    7.2   10.0   12.2   12.5   10.5    8.0

That rail is the last one below the 2.16 um placement halo of banks 5 and 6,
and the core grid stopped at the halo itself, so the rail had no via to the
M5 straps for the whole width of the two banks and was fed from its ends. The
26 uA of one clock buffer in its middle was enough. The core grid now stops
1.62 um from a bank or a partition (``PDN_MACRO_HALO``), one rail pitch
inside the halo, and the floorplanned grid of this run has 55 VSS vias on
that rail between x = 160 and 250 um, one every 5.4 um.

Slew buffers and the ECO's intermediate databases
-------------------------------------------------

After the driver sizing, the ECO now splits every net whose pins stay within
15% of the slew limit with ``BUFx6f`` buffers laid along the path from the
driver, one for every 100 um (``ECO_SLEW_BUFFER``, ``ECO_SLEW_BUFFER_STEP``).
It found 52 such nets, most of them placement buffers and crossbar read data
over 150 to 357 um of path, and inserted 89 buffers.

The first version of that step held the new net in the variable that also
held the session's output name, so the functional ECO saved its database
under the net's handle, and the shift ECO and the ECO's routing went on from
the previous build's functional database. The routed reports gave it away,
since their clock paths still named ``clkbuf_trunk_6``. The variable is
renamed, and the ECO stage now deletes both intermediate databases before it
starts, so that a missing save stops it.

Hold after the ECO's routing
----------------------------

The functional ECO left every hold path at +8.0 ps or more on its own
parasitics, but after every signal net was routed again one scan link of the
crossbar came to -3.2 ps at FF, in both modes:

.. code-block:: text

    Startpoint: u_crossbar.g_return[2].response[77]$_DFF_P_
    Endpoint: u_crossbar.select_read[1][0]$_SDFF_PP0_ (SI)
        303.5 ^ .../CLK  344.2 v .../QN  367.6 v hold19255/Y  368.5 v .../SI
        375.9   capture clock   -19.4 reconvergence   5.2 hold time
        -3.2   slack (VIOLATED)

A new stage after fill mends such misses without touching a wire
(``eco_vt.tcl``, ``ECO_VT_HOLD_PS``). On the filled block's extraction, each
cell of a failing path, from the launching register on and leaving the clock
network alone, may take the next slower threshold voltage of the same cell,
whose layout and pins are the same, and a swap that would take setup below
5 ps, or below the mode's setup slack before it, is undone. Here it changed
``response[77]`` from ``SDFHx1_ASAP7_75t_L`` to ``SDFHx1_ASAP7_75t_R``, and
functional hold at FF went from -3.2 to +6.9 ps with setup unchanged at
+14.8 ps. The shift session found nothing to do. A first version took the
path's pins from the wrong end and swapped the capturing register, and a
second one swapped four clock buffers of the launch path before it was kept
off the clock network.

The fill, extraction, threshold-voltage sessions, outputs, GDS and reports of
this build were run with the commands of the Makefile's recipe in a copy of
the build folder, while a first sign-off run read the build before the
stage, and the results were then copied into the build.

Timing
------

Own reports on the final extraction, one mode and corner a session:

.. list-table::
   :header-rows: 1

   * - Build
     - Setup, func SS
     - Hold, func FF
     - Hold, shift FF
     - Slew over 320 ps at SS
   * - Previous top (:doc:`leaf-balance`)
     - +2.0 ps
     - +6.1 ps
     - +7.3 ps
     - 4 pins, worst 337.1 ps
   * - After the ECO's routing
     - +14.8 ps
     - -3.2 ps
     - -3.2 ps
     - 5 pins, worst 352.0 ps
   * - After the threshold-voltage stage (kept)
     - +14.8 ps
     - +6.9 ps
     - +6.9 ps
     - 5 pins, worst 352.0 ps

The ECO's own session counted no pin over the limit after its buffers, on
the detailed route's extraction and estimates for the nets that it made.
None of the five nets over the limit now was sized or buffered by it, so
their pins were under its search limit of 272 ps there, and the ECO's routing
of every signal net raised them by up to 30%. Four hang on placement buffers
(``BUFx3`` and ``BUFx4``) 114 to 134 um away, and ``place15845/A`` on engine
0's ``pc_data[204]`` output 187 um away. ``u_cdc.u_tones_sync.q[2]`` was over
the limit on the previous top too (333.6 ps).

Flat timing and clocks
----------------------

``make flat`` on the kept build passed in both modes at every corner:

.. code-block:: text

    func_ss   setup top only +12.9, across +65.1, inside +48.8   insertion 584.6  skew 70.7   PASS
    func_ff   hold top only +6.9, across +6.9, inside +4.4        insertion 389.8  skew 59.2   PASS
    func_tt                                                       insertion 460.2  skew 64.8   PASS
    shift_ss  passes
    shift_ff  hold top only +6.9, across +3.0, inside +4.4                                     PASS

    group                 sinks      min     mean      max     (SS)
    top                    4624    513.9    552.7    571.4
    top_macros                8    530.6    544.9    552.9
    u_engine0              5623    546.7    564.9    574.6
    u_engine1              5623    547.0    565.2    574.9
    u_engine2              5623    546.5    564.7    574.4
    u_engine3              5623    546.2    564.4    574.1
    u_expander             6946    515.8    549.4    577.1
    latest u_engine1/u_qacc.u_ram/rclk 584.6

The four engines now lie within 0.5 ps of each other. The latest sinks are
the engines' register files, 10 ps after their flops, and the earliest are
the crossbar's response registers behind their clock gates. The top's own
sinks moved about 12 ps later than in the previous build, which we have not
traced. The run before the threshold-voltage stage gave the same figures
except hold in the top alone (-3.2 ps at FF in both modes).

Sign-off
--------

A first run of ``signoff run signoff/smc_top.toml -j 11`` (63 minutes), on
the build before the threshold-voltage stage and with the previous pending
rows, failed slack on the one hold path (-3.2 ps at FF in both modes) and ir
on the pending row alone (``nothing fails under the pending row
smc_top:ir:drop/VSS: remove the row``). The VSS and flat-timing rows were
then removed and the slew row brought up to date. The run on the kept build
took 62 minutes:

.. code-block:: text

    PASS  slack        42 of 42 items passed
    OPEN  electrical   9 of 13 items passed
            fail slew/func/SS: 5 pins over; worst u_cdc.u_tones_sync.q[2]$_DFF_P_/D 0.352 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst u_cdc.u_tones_sync.q[2]$_DFF_P_/D 0.3237 ns (at most 0.32)
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF OPEN smc_top (not signed off): 29 passed; open: electrical

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Leaf balance
     - Clock legs
   * - Setup, func SS
     - +1.96 ps
     - +12.9 ps
   * - Hold, FF
     - +6.07 ps
     - +6.91 ps
   * - Slew, SS
     - 0.3371 ns on 4 pins
     - 0.352 ns on 5 pins
   * - IR drop, VSS and VDD
     - 1.79% and 1.17%
     - 1.01% and 1.17%
   * - Power at the workload
     - 245.66 mW
     - 245.68 mW

``make netlist-bench`` passed on this build's routed netlists (tone interval
495.19 cycles at R = 1, 3 cycles from request pin to data pin at all eight
banks), as did ``make scan-flush LEVEL=smc_top`` and ``make four-state``.

Not run or unchecked
--------------------

- Slew on the five pins: two attempts so far (driver sizing, buffers along
  the path), both made on the parasitics before the ECO's own routing. A
  slew pass on the final extraction is not built.
- Why the top's own sinks came about 12 ps later than in the previous build:
  not traced.
- The release run was not made. ``make handoff`` ran on this build and
  wrote all 27 views (721.0 MB).
