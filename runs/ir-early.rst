Early IR drop
=============

A static IR run of the top's power grid on the placed database, before the
outline is frozen, as the design review asks in DR-12. Figures come from the
sources at commit 56833da on 2026-12-20, with ``flow/scripts/ir_early.tcl``
run in the flow's environment::

    make run LEVEL=smc_top COMMAND="openroad -no_init -no_splash -threads 4 -exit flow/scripts/ir_early.tcl"

The script reads ``build/flow/smc_top/5_place.odb`` with the SS libraries,
solves each rail with ``analyze_power_grid`` and writes
``reports/ir_early.rpt``. The limit at the top is 1.7% of 0.63 V (10.71 mV)
per rail, because the 2% budget leaves 0.3% to each partition.

Loads
-----

Every figure below is an estimate for full load at SS (0.63 V, 100 C).

.. list-table::
   :header-rows: 1

   * - Load
     - Each (mW)
     - Count
     - Total (mW)
     - Source
   * - fakeram7_256x256
     - 6.0
     - 8
     - 48.0
     - planned figure
   * - smc_engine
     - 18.5
     - 4
     - 74.0
     - report_power on its placed database, plus 2 mW per register file
   * - smc_expander
     - 19.5
     - 1
     - 19.5
     - as for the engine
   * - top's own cells
     - 
     - 
     - 15.8
     - report_power inside the run
   * - all
     - 
     - 
     - 157.3
     - 

Standard cells switch at 20% on inputs and flops (``set_power_activity
-global`` and ``-input``), with ``clk`` at 941 ps and ``pclk`` at 4 ns from
the functional SDC. The partitions were estimated in the same way, each in a
session of its own (``report_power`` totals of 26.3 and 27.2 mW, less 11.8 and
11.7 mW of the register files' own Liberty power). The solver adds a macro's
Liberty power to the figure set with ``set_pdnsim_inst_power``, so the script
sets each macro's figure net of it. The partitions' abstract views carry no
power of their own.

The first estimate gave 630 mW, of which 365 mW came from the top's flops.
``scan_en`` is still one unbuffered net after placement (4,936 loads at the
top, 465 ns of slew at SS, and 35 to 38 ns inside the partitions), and
``report_power`` takes the internal power of every scan flop from tables
extrapolated to that slew, even though the pin is held by case analysis. The
script therefore assigns 40 ps to the loads of ``scan_en``, and the flops fell
from 76 uW to 1.4 uW each. The net itself is a matter for placement repair.

Bumps
-----

The sign-off configuration's ``[power]`` sources put VDD on the columns
x = 25 + 50i and VSS on x = 50 + 50i. None of those 420 points lies on an M9
strap. The grid puts VDD straps at x = 8.74 + 25k and VSS straps at
x = 5.54 + 25k (1.6 um wide), so the nearest VDD strap is 8.74 um from a VDD
column and the nearest VSS strap 5.54 um from a VSS column. The list also
covers only the planned 357 x 286 um outline, not the placed 419.58 x
371.52 um.

We kept the same offsets and modeled 16 um pads on a 50 um grid across the
whole die (56 per rail), each feeding the M9 straps of its own rail that it
overlaps. Every pad overlaps such a strap, but each VDD pad does so by only
0.06 um, which a pad via cannot use.

Results
-------

``reports/ir_early.rpt``::

    Rail    Power mW  Drop mV   Drop %   Limit Result  Worst pin (x, y um)
    VDD        157.3    18.60    2.952    1.7% FAIL    u_expander/VDD (62.6, 185.8)
    VSS        157.3    16.40    2.603    1.7% FAIL    u_engine2/VSS (65.6, 66.2)

The solver's own lines for VDD::

    Total power      : 1.31e-01 W
    Supply voltage   : 6.30e-01 V
    Worstcase voltage: 6.11e-01 V
    Average IR drop  : 2.78e-03 V
    Worstcase IR drop: 1.86e-02 V
    Percentage drop  : 2.95 %

(The solver's total leaves out the 26.3 mW of Liberty power that the banks'
figures are set net of.) The grid misses 1.7% on both rails, by 7.9 mV on
VDD and 5.7 mV on VSS.

Cause and fix
-------------

The solver ties each partition to the grid as a single load on its M6 pins, so
the partitions' figure is the top's drop at their boundary. The worst pins
are:

.. list-table::
   :header-rows: 1

   * - Kind
     - VDD (mV)
     - VSS (mV)
   * - top's cells
     - 10.14
     - 11.68
   * - banks
     - 6.37
     - 11.32
   * - smc_engine
     - 16.78
     - 16.36
   * - smc_expander
     - 18.58
     - 15.98

Even the top's own cells use the whole budget, which points at the M8 and M9
mesh: 1.6 um straps at a 25 um pitch per rail, fed every 50 um. We reran the
script on scratch copies with the grid rebuilt (``pdngen -ripup``), the M9
offset moved so that a strap of each rail runs under every pad, and the
other stripes unchanged:

.. list-table::
   :header-rows: 1

   * - M8 and M9 pitch
     - M7 pitch
     - VDD
     - VSS
     - Top's cells, VDD / VSS
     - Partitions, worst
   * - 25 um (placed)
     - 10.8 um
     - 18.6 mV, 2.95%
     - 16.4 mV, 2.60%
     - 10.1 / 11.7 mV
     - 18.6 mV
   * - 12.5 um
     - 10.8 um
     - 12.0 mV, 1.90%
     - 12.6 mV, 2.00%
     - 6.2 / 6.5 mV
     - 12.6 mV
   * - 10 um
     - 10.8 um
     - 11.0 mV, 1.75%
     - 10.0 mV, 1.59%
     - 5.1 / 5.0 mV
     - 11.0 mV
   * - 10 um
     - 5.4 um
     - 7.7 mV, 1.22%
     - 7.6 mV, 1.21%
     - 4.9 / 4.7 mV
     - 7.7 mV

A denser mesh brings the cells and banks well inside the limit, but the
partitions stay near it, since their whole current comes down through the M7
straps to their M6 pins. Doubling the M7 straps as well gives both rails
3 mV of margin. The fix we propose for the top's grid is:

- M8 and M9 straps of 1.6 um at a 10 um pitch, with the M9 offset at 1.26 um,
  which puts VDD straps on x = 5 + 10k and VSS straps on x = 1.8 + 10k, so
  that each pad covers at least one whole strap of its rail.
- M7 straps at a 5.4 um pitch, so that every M6 pin strap of a partition
  is crossed twice as often.
- The ``[power]`` sources regenerated from the straps under each pad over the
  whole die.

The M8 maximum width is 2.0 um (PDN-0107), so wider straps are not an option.

Estimated and unchecked
-----------------------

- All loads are estimates: 20% activity, no clock tree (ideal clocks), no
  glitches, and the planned figures for the banks and register files.
- Resistances are the platform's RC figures for M1 to M7 and V1 to V8, and
  0.01 per um for M8 and M9 (set so that PSM-0021 does not stop the run). The
  sign-off check uses the kit's own values.
- The partitions' internal drop (their 0.3%), current density, dynamic drop
  and decap were not checked.
- The rebuilt grids were not checked for DRC, and their cell power came out
  5 mW lower than on the placed grid.
- No voltage map was written: ``save_image`` crashed in batch mode, and with
  ``-gui`` on the offscreen platform it failed to write the file (GUI-0078).

Grid fix
--------

The top's grid now follows the proposal above. In ``flow/scripts/pdn_top.tcl``
the M8 and M9 straps (1.6 um) are at a 10 um pitch per rail and the M9 offset
is 1.26 um, so VDD straps lie on x = 5 + 10k um and VSS straps on
x = 1.8 + 10k um. The M7 straps (0.544 um) are at a 5.4 um pitch across the
die. The pitches and the offset are set in the PDN section of
``flow/smc_top.cfg`` (``PDN_MESH_PITCH``, ``PDN_M9_OFFSET``,
``PDN_M7_PITCH``). The banks' and partitions' grids and the cut pitches
(0.078 um from M6 to M7, 0.114 um from M8 to M9) are unchanged.

The ``[power]`` sources moved out of ``signoff/smc_top.toml`` into
``signoff/smc_top.power.toml``, which ``flow/scripts/bump_sources.py`` writes
from the database::

    openroad -python -no_splash -exit flow/scripts/bump_sources.py build/pdn_dev/smc_top/5_place.odb signoff/smc_top.power.toml

It models the same bumps as the IR script (16 um pads on a 50 um grid per rail
over the whole die, VDD from 25 um and VSS from 50 um), and feeds every M9
strap of the rail that lies wholly under a pad at five points 4 um apart. It
stops with an error when a net has no M9 straps or a pad has no whole strap
under it, as it does on the floorplan and on the old grid. On the new grid
every pad has exactly one strap, 56 pads and 280 points per rail.

The top was placed again with the new grid in ``build/pdn_dev``, with the
partitions' views of ``build/flow`` (the ones the old placement used), and the
IR script was run on it::

    make run LEVEL=smc_top FLOW_OUT=build/pdn_dev COMMAND="openroad -no_init -no_splash -threads 4 -exit flow/scripts/ir_early.tcl"

``reports/ir_early.rpt``::

    Rail    Power mW  Drop mV   Drop %   Limit Result  Worst pin (x, y um)
    VDD        157.3     7.70    1.222    1.7% PASS    u_engine1/VDD (354.0, 305.7)
    VSS        157.3     7.61    1.208    1.7% PASS    u_engine2/VSS (65.6, 66.2)

``check_power_grid`` finds all shapes of VDD and VSS connected on the new
grid (PSM-0040), both after ``pdngen`` and on the placed database.

.. list-table::
   :header-rows: 1

   * - Rail
     - Placed, old grid
     - Placed, new grid
     - Top's cells
     - Banks
     - smc_engine
     - smc_expander
   * - VDD
     - 18.60 mV, 2.95%
     - 7.70 mV, 1.22%
     - 4.94 mV
     - 3.72 mV
     - 7.70 mV
     - 6.91 mV
   * - VSS
     - 16.40 mV, 2.60%
     - 7.61 mV, 1.21%
     - 4.19 mV
     - 3.11 mV
     - 7.61 mV
     - 6.61 mV

The last four columns are the worst pins of each kind on the new grid. Both
rails now pass with about 3 mV of margin, as the scratch trial predicted. The
setup slack after placement went from 21.1 to 14.1 ps (no negative slack),
with 93 more instances from repair.

The IR script feeds every strap that a pad overlaps, so on VSS it also feeds
the strap on x = 41.8 + 50i um, of which only 0.6 um lies under the pad. The
sign-off sources leave that strap out. A copy of the script that feeds only
whole straps, as the sign-off sources do, gave 7.70 mV (1.22%) on VDD and
8.59 mV (1.36%) on VSS, still within the limit.

We did not check:

- DRC of the new vias and straps. It is checked only at sign-off.
- The run with partitions rebuilt from the current sources
  (``make place LEVEL=smc_top FLOW_OUT=build/flow_dev``) stopped in the
  engine's routing (DPL-0050, no fillers found for RVTN) before it reached the
  top, so the figures above use the older partition views.
- ``signoff validate`` passes with the new file, but no sign-off IR check was
  run on it.
- Current density, dynamic drop and the partitions' own drop, as before.
