SLVT share of the released top
==============================

:doc:`slvt-share` stopped the top's flow in detailed routing, so the SLVT
share check had not run on the top's final netlist. This run finished that
``make signoff``. It ran at commit 294ba70 in the same clone, whose build
folder still held every stage of the earlier run. The flow redoes a stage only
when the content of its inputs changes, and between 107c160 and 294ba70 only
documents, run records and the flat timing script changed. The partitions'
flows and the top's stages up to global routing were therefore up to date and
were not run again. The top went on from its global route.

Run
---

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Wall time
   * - ``smc_engine`` and ``smc_expander`` flows
     - 01:57
     - 01:57
     - up to date, nothing run
   * - ``smc_engine`` sign-off, 5 jobs, beside the top's flow
     - 01:57
     - 02:53
     - 56 min, SIGNOFF PASS
   * - ``smc_expander`` sign-off, 5 jobs, beside it
     - 01:57
     - 02:43
     - 46 min, SIGNOFF PASS
   * - ``smc_top`` detailed routing (12 threads)
     - 01:57
     - 03:52
     - 1 h 55 min, 9,885 violations after the first iteration, 0 after
       the seventh
   * - ``smc_top`` routed ECO, its routing of every signal net (12 threads)
     - 03:53
     - 05:35
     - 1 h 42 min, 0 violations after the seventh iteration
   * - ``smc_top`` slew pass
     - 05:36
     - 05:40
     - 4 min, 6 buffers on 6 nets
   * - ``smc_top`` routing of the slew pass (12 threads)
     - 05:40
     - 06:54
     - 1 h 14 min, 746 violations after the first iteration, 0 after the
       fifth
   * - ``smc_top`` fill, threshold-voltage stage, final netlist
     - 06:54
     - 07:01
     - 7 min
   * - ``make vt-share``, in its own output folder, as soon as the top's
       final netlist was written
     - 07:01
     - 07:01
     - exit 0
   * - ``smc_top`` GDS and picture
     - 07:01
     - 07:17
     - 16 min
   * - ``smc_top`` sign-off, 10 jobs, and the own checks beside it
     - 07:17
     - not finished
     - still running when this record was written

The detailed route repeated :doc:`slvt-share` (9,885 violations after the
first iteration in both). The top's figures match those of
:doc:`routed-slew`, whose flow inputs these are. The slew pass found 7 pins
over 320 ps and 8 over 301 ps at setup +17.4 ps, as there. The final wire
length is 1,070,355 um in both. The threshold-voltage stage swapped one
crossbar register and moved functional hold at FF from -4.9 to +5.8 ps,
with setup unchanged and shift hold at +7.6 ps, the figures of that record:

.. code-block:: text

    VT func before: setup 17.4 ps, hold -4.9 ps
    VT func after: 1 cells swapped, setup 17.4 ps, hold 5.8 ps
    VT shift after: 0 cells swapped, setup 311.8 ps, hold 7.6 ps

The ECO's routing of every signal net and the slew pass's sweep took 1 h 42
min and 1 h 14 min here, against 35 and 27 min in :doc:`routed-slew`, with
the same 12 threads. This machine routes the top about three times slower.

Figures
-------

``make vt-share`` on the final netlists of all three levels:

.. code-block:: text

    PASS slvt share smc_engine: 15.65% of 38621 cells, limit 35.0%
    PASS slvt share smc_expander: 10.68% of 34263 cells, limit 35.0%
    PASS slvt share smc_top: 5.68% of 33674 cells, limit 35.0%

.. list-table::
   :header-rows: 1

   * - Level
     - LVT
     - RVT
     - SLVT
     - Cells counted
     - SLVT share
   * - ``smc_engine``
     - 7,423
     - 25,154
     - 6,044
     - 38,621
     - 15.65%
   * - ``smc_expander``
     - 8,750
     - 21,854
     - 3,659
     - 34,263
     - 10.68%
   * - ``smc_top``
     - 11,568
     - 20,195
     - 1,911
     - 33,674
     - 5.68%

The top's share is that of the released top, since its netlist comes from
the same flow inputs and matches :doc:`routed-slew` in every figure above.
It rounds to the 5.7% that :doc:`clock-structure` gave from the routing
metrics of an earlier top. Tap cells, fillers and decaps are not counted.

Checks after the flow
---------------------

The floorplan checks and ``make flat`` finished before this record was
written. The floorplan checks passed at every level (``smc_engine at final:
0 of 15 items failed``, the expander the same, ``smc_top at final: 0 of 53
items failed``). ``make flat`` passed in both modes at SS, TT and FF with the
figures of :doc:`routed-slew` and :doc:`release-1.0`: setup at SS +14.7 ps in
the top, +55.9 across a boundary and +48.8 inside a partition, hold at FF
+5.8, +9.3 (functional) or +7.3 (shift) and +4.4, insertion 584.7 ps and skew
68.8 ps at SS.

This is the first ``make flat`` on a routed top that writes the slack of each
partition port group. Setup is at SS and hold at FF, functional mode, slack
and the time used outside the partition in ps:

.. code-block:: text

    func_ss_ports.rpt
    level         group   dir     setup_ps instance      hold_ps instance    outside_min outside_max
    smc_engine    cfg_    input      309.5 u_engine1       233.0 u_engine0       191.4     332.5
    smc_engine    job_    output     334.1 u_engine3       185.5 u_engine0       308.9     489.9
    smc_engine    job_    input      401.7 u_engine3        98.4 u_engine2        62.2     258.2
    smc_engine    pc_     input      347.2 u_engine0       207.8 u_engine3       183.5     332.2
    smc_engine    pc_     output     181.8 u_engine2        83.4 u_engine3       208.6     623.2
    smc_engine    rd_     output      55.9 u_engine3       184.0 u_engine0       344.1     754.6
    smc_engine    rd_     input      328.5 u_engine0        76.9 u_engine2        49.9     332.5
    smc_engine    rst_n   input      277.7 u_engine3       320.2 u_engine0       280.0     335.4
    smc_engine    scan_   input      358.4 u_engine1        none -              -503.5    -149.8
    smc_engine    sts_    output     235.3 u_engine3       200.0 u_engine2        16.4     591.6
    smc_engine    scan_   output     334.1 u_engine0        none -                57.1     417.6
    smc_expander  cfg_    input      546.2 u_expander      124.0 u_expander       79.4      99.6
    smc_expander  rpt_    output     335.3 u_expander      174.3 u_expander      418.6     424.3
    smc_expander  rpt_    input      491.5 u_expander      137.9 u_expander       85.5     146.0
    smc_expander  rst_n   input      502.5 u_expander      187.2 u_expander      125.0     130.8
    smc_expander  scan_   input      467.3 u_expander       none -              -331.0    -255.4
    smc_expander  sts_    output     474.7 u_expander      150.0 u_expander        3.1     346.8
    smc_expander  wr_     output     347.6 u_expander      121.1 u_expander      236.4     395.9
    smc_expander  wr_     input      464.3 u_expander      224.3 u_expander      186.2     191.8
    smc_expander  scan_   output     373.2 u_expander       none -               313.4     340.1

    func_ff_ports.rpt
    level         group   dir     setup_ps instance      hold_ps instance    outside_min outside_max
    smc_engine    cfg_    input      549.2 u_engine1       111.1 u_engine0       110.9     217.8
    smc_engine    job_    output     562.9 u_engine1        94.0 u_engine0       202.6     317.8
    smc_engine    job_    input      612.5 u_engine3        23.3 u_engine2        27.1     161.4
    smc_engine    pc_     input      589.4 u_engine0        97.3 u_engine3       100.0     196.4
    smc_engine    pc_     output     489.1 u_engine2        43.6 u_engine3       154.7     376.7
    smc_engine    rd_     output     393.2 u_engine3       103.5 u_engine0       243.4     482.6
    smc_engine    rd_     input      582.9 u_engine3         9.3 u_engine2        11.4     196.4
    smc_engine    rst_n   input      529.1 u_engine3       148.6 u_engine0       149.4     218.3
    smc_engine    scan_   input      550.4 u_engine1        none -              -341.8     -71.3
    smc_engine    sts_    output     493.7 u_engine3        94.8 u_engine0         7.7     388.2
    smc_engine    scan_   output     558.5 u_engine0        none -                30.0     286.8
    smc_expander  cfg_    input      726.0 u_expander       38.1 u_expander       40.2      48.7
    smc_expander  rpt_    output     613.6 u_expander       62.1 u_expander      229.2     239.5
    smc_expander  rpt_    input      696.7 u_expander       48.7 u_expander       50.6      80.6
    smc_expander  rst_n   input      704.7 u_expander       67.3 u_expander       63.9      65.0
    smc_expander  scan_   input      634.6 u_expander       none -              -220.6    -152.0
    smc_expander  sts_    output     680.5 u_expander       54.5 u_expander       -2.7     170.9
    smc_expander  wr_     output     604.9 u_expander       45.2 u_expander      142.2     228.9
    smc_expander  wr_     input      677.9 u_expander       89.0 u_expander      100.6     101.7
    smc_expander  scan_   output     598.6 u_expander       none -               190.3     229.8

The scan ports have no hold figure in functional mode, where their bound is
one core period and hold is not checked. The partition budgets' flat tables
are taken from these reports and the two of shift mode below.

.. code-block:: text

    shift_ss_ports.rpt
    level         group   dir     setup_ps instance      hold_ps instance    outside_min outside_max
    smc_engine    cfg_    input     9368.5 u_engine1       233.0 u_engine0       191.4     332.5
    smc_engine    job_    output    9393.1 u_engine3       185.5 u_engine0       308.9     489.9
    smc_engine    job_    input     9460.7 u_engine3        98.4 u_engine2        62.2     258.2
    smc_engine    pc_     input     9406.2 u_engine0       207.8 u_engine3       183.5     332.2
    smc_engine    pc_     output    9240.8 u_engine2        83.4 u_engine3       208.6     623.2
    smc_engine    rd_     output    9114.9 u_engine3       184.0 u_engine0       344.1     754.6
    smc_engine    rd_     input     9387.5 u_engine0        76.9 u_engine2        49.9     332.5
    smc_engine    rst_n   input     9336.7 u_engine3       320.2 u_engine0       280.0     335.4
    smc_engine    scan_   input     5322.9 u_engine1        60.1 u_engine3      4052.3    4406.0
    smc_engine    sts_    output     612.7 u_engine3       200.0 u_engine2       309.1    9253.4
    smc_engine    scan_   output    5357.0 u_engine0       180.3 u_engine3      4094.5    4455.5
    smc_expander  cfg_    input     9605.2 u_expander      124.0 u_expander       79.4      99.6
    smc_expander  rpt_    output    9394.3 u_expander      174.3 u_expander      418.6     424.3
    smc_expander  rpt_    input     9550.5 u_expander      137.9 u_expander       85.5     146.0
    smc_expander  rst_n   input     9561.5 u_expander      187.2 u_expander      125.0     130.8
    smc_expander  scan_   input     5410.2 u_expander      267.4 u_expander     4224.9    4300.5
    smc_expander  sts_    output     773.3 u_expander      150.0 u_expander      264.7    9072.1
    smc_expander  wr_     output    9406.6 u_expander      121.1 u_expander      236.4     395.9
    smc_expander  wr_     input     9523.3 u_expander      224.3 u_expander      186.2     191.8
    smc_expander  scan_   output    5418.0 u_expander      428.6 u_expander     4324.3    4375.2

    shift_ff_ports.rpt
    level         group   dir     setup_ps instance      hold_ps instance    outside_min outside_max
    smc_engine    cfg_    input     9608.2 u_engine1       111.1 u_engine0       110.9     217.8
    smc_engine    job_    output    9621.9 u_engine1        94.0 u_engine0       202.6     317.8
    smc_engine    job_    input     9671.5 u_engine3        23.3 u_engine2        27.1     161.4
    smc_engine    pc_     input     9648.4 u_engine0        97.3 u_engine3       100.0     196.4
    smc_engine    pc_     output    9548.1 u_engine2        43.6 u_engine3       154.7     376.7
    smc_engine    rd_     output    9452.2 u_engine3       103.5 u_engine0       243.4     482.6
    smc_engine    rd_     input     9641.9 u_engine3         9.3 u_engine2        11.4     196.4
    smc_engine    rst_n   input     9588.1 u_engine3       148.6 u_engine0       149.4     218.3
    smc_engine    scan_   input     5545.6 u_engine1         7.3 u_engine3      4022.0    4292.5
    smc_engine    sts_    output     736.7 u_engine3        94.8 u_engine0       202.5    9198.6
    smc_engine    scan_   output    5578.6 u_engine0        98.4 u_engine3      4072.2    4329.3
    smc_expander  cfg_    input     9785.0 u_expander       38.1 u_expander       40.2      48.7
    smc_expander  rpt_    output    9672.6 u_expander       62.1 u_expander      229.2     239.5
    smc_expander  rpt_    input     9755.7 u_expander       48.7 u_expander       50.6      80.6
    smc_expander  rst_n   input     9763.7 u_expander       67.3 u_expander       63.9      65.0
    smc_expander  scan_   input     5611.9 u_expander      145.9 u_expander     4143.1    4211.7
    smc_expander  sts_    output     854.8 u_expander       54.5 u_expander      143.3    9063.4
    smc_expander  wr_     output    9663.9 u_expander       45.2 u_expander      142.2     228.9
    smc_expander  wr_     input     9736.9 u_expander       89.0 u_expander      100.6     101.7
    smc_expander  scan_   output    5633.0 u_expander      255.3 u_expander     4208.6    4267.0

Not run
-------

- When this record was written, the top's sign-off, the faults of ``make
  flat``, the netlist bench, ``make vt-share`` inside ``make signoff``, the
  scan flush and the four-state check had not finished, so their results are
  not given here. The release run gave them on the same flow inputs
  (:doc:`release-1.0`).
- ``make handoff`` was not run.
