Partition budgets
=================

All partition ports are registered at the boundary on the partition side, and
each top signal that feeds a partition leaves a top flop. A path across a
boundary therefore runs from a flop on one side, through the partition's pin,
to a flop on the other side, and we share the clock period between the two
sides of the pin. Each side is closed separately against its share. The
partitions are closed in their sign-off runs, and the top against the
partitions' timing views. Flat timing of both levels with extracted
parasitics is the final judge.

Port groups
-----------

.. list-table:: Ports of ``smc_engine`` by group
   :header-rows: 1
   :widths: 12 44 44

   * - Group
     - Inputs
     - Outputs
   * - ``job_``
     - ``job_valid``, ``job_tone[7:0]``, ``job_sounding[2:0]`` (12)
     - ``job_credit`` (1)
   * - ``rd_``
     - ``rd_slot[2:0]``, ``rd_rsp_valid``, ``rd_rsp_data[255:0]`` (260)
     - ``rd_req_valid``, ``rd_req_bank[2:0]``, ``rd_req_addr[7:0]`` (12)
   * - ``pc_``
     - ``pc_credit`` (1)
     - ``pc_valid``, ``pc_data[63:0]``, ``pc_last``, ``pc_tone[7:0]`` (74)
   * - ``cfg_``
     - ``cfg_lat_clear`` (1)
     -
   * - ``sts_``
     -
     - ``sts_busy``, ``sts_lat_min[3:0]``, ``sts_lat_max[3:0]`` (9)
   * - ``scan_``
     - ``scan_in[3:0]`` (4)
     - ``scan_out[3:0]`` (4)
   * - ``rst_n``
     - ``rst_n`` (1)
     -

.. list-table:: Ports of ``smc_expander`` by group
   :header-rows: 1
   :widths: 12 44 44

   * - Group
     - Inputs
     - Outputs
   * - ``rpt_``
     - ``rpt_valid``, ``rpt_data[63:0]``, ``rpt_last`` (66)
     - ``rpt_credit`` (1)
   * - ``wr_``
     - ``wr_credit`` (1)
     - ``wr_valid``, ``wr_data[255:0]``, ``wr_client[1:0]``, ``wr_tone[7:0]``,
       ``wr_column``, ``wr_sounding[2:0]``, ``wr_tones[8:0]`` (280)
   * - ``cfg_``
     - ``cfg_tones[8:0]``, ``cfg_enable`` (10)
     -
   * - ``sts_``
     -
     - ``sts_error[7:0]``, ``sts_busy``, ``sts_soundings[15:0]`` (25)
   * - ``scan_``
     - ``scan_in[3:0]`` (4)
     - ``scan_out[3:0]`` (4)
   * - ``rst_n``
     - ``rst_n`` (1)
     -

``scan_en`` and ``scan_mode`` are held by case analysis in both modes (0 in
``func``, 1 in ``shift``) and have no budget. ``clk`` is the clock.

Shares
------

The specification gives each port 60% of the period outside the partition
and 40% inside, in both directions. The partition constraints set that split
in functional mode for all groups, scan ports included. Shift mode keeps 60%
outside for all groups except ``scan_``. The scan ports are wired straight to
the top's scan pins, where the tester takes 40% of the shift period, and they
therefore keep 40% outside and 60% inside. All budgets count from the mean
clock arrival at the partition's registers, and all minimum delays are 0.

The sign-off configurations of both partitions require at least these shares
(40% outside for the scan ports in shift mode, 60% for all other ports in both
modes). The constraints cannot be eased without failing the sign-off
constraint check. Both partition types use the same figures.

.. list-table:: Budgets as set in the partitions' constraints
   :header-rows: 1
   :widths: 10 30 20 20 20

   * - Mode
     - Groups
     - Outside
     - Inside
     - Inside, less 28 ps setup uncertainty
   * - func
     - all
     - 60%, 564.6 ps
     - 40%, 376.4 ps
     - 348.4 ps
   * - shift
     - all but ``scan_``
     - 60%, 6,000 ps
     - 40%, 4,000 ps
     - 3,972 ps
   * - shift
     - ``scan_``
     - 40%, 4,000 ps
     - 60%, 6,000 ps
     - 5,972 ps

For hold, a minimum delay of 0 means that each partition closes hold against
data that changes right at its mean clock arrival, with the 10 ps hold
uncertainty on top.

Derivation
----------

The period is 941 ps, and neither side has a cycle to itself. The split
therefore follows what each side has to carry between its flop and the pin.

- Inside, the partition carries one register and its wire to the pin. For
  an input this is the wire, the hold buffers that repair puts on it and the
  flop's setup. For an output it is the flop's clock-to-output, one inverter
  and the port buffer. On the routed engine this is about 120 ps for
  ``rd_req_bank[0]`` from its clock pin to the port (flat run of
  "Top rebuild"). The port registers also sit up to 20 ps from the
  partition's mean arrival (18.0 ps in the engine and 19.6 ps in the
  expander, partition sign-off runs).
- Outside, the top carries the clock-to-output of its flop, the wire and any
  logic that it puts before its register. The scan flop takes 66 to 158 ps at
  SS on the paths we looked at, depending on its load. The wire runs from the
  strip or the output mux across a channel of about 12 um and along the
  partition's pin edge, through repeaters of 30 to 150 ps each. The engines'
  read requests carry the most, since they pass the crossbar's bank decode
  (about 530 ps of logic at SS) before the top registers them. A west
  engine's precoder beats travel about 300 um to the output mux at the east
  edge.
- The clocks of the two sides also differ. In the flat run of "Top rebuild"
  the engines' registers arrive 35 to 78 ps after the top's on average at SS,
  and the expander's 5 ps after. Data from the top into a partition gains that
  on setup and loses it on hold, and data from a partition to the top loses
  it on setup.

The top side therefore gets the larger share, 60% (564.6 ps), and the
partition side 40% (376.4 ps), from which the 28 ps of setup uncertainty is
taken.

Slack inside the partitions
---------------------------

These tables are from the partitions' sign-off runs of "Top rebuild" (the
partitions refilled with the M4 pad patch, their timing as in "Partitions
rebuilt for hold, clock slew and IR drop"). The sign-off reports keep only the
worst path of each endpoint. The slack of each group was therefore computed
with OpenSTA on each partition's routed database and its extracted parasitics,
with the partition's constraints and the sign-off copy of the flop library, one
mode and corner a session. The worst of each session equals the sign-off
run's figure (engine setup +38.9 ps and hold +0.6 ps, expander +48.8 ps and
+9.9 ps). All figures are in ps.

.. list-table:: ``smc_engine``, worst slack inside, by group (partition sign-off run of "Top rebuild")
   :header-rows: 1
   :widths: 12 8 16 16 16 16

   * - Group
     - Dir
     - Setup, func, SS
     - Hold, func, FF
     - Setup, shift, SS
     - Hold, shift, FF
   * - ``job_``
     - in
     - +115.9
     - +11.4
     - +3,739.5
     - +11.4
   * - ``job_``
     - out
     - +217.4
     - +47.6
     - +3,841.0
     - +47.6
   * - ``rd_``
     - in
     - +47.5
     - +5.2
     - +3,671.1
     - +5.2
   * - ``rd_``
     - out
     - +186.6
     - +51.6
     - +3,810.2
     - +51.6
   * - ``pc_``
     - in
     - +137.8
     - +15.9
     - +3,761.4
     - +15.9
   * - ``pc_``
     - out
     - +81.2
     - +38.5
     - +3,704.8
     - +38.5
   * - ``cfg_``
     - in
     - +119.0
     - +22.3
     - +3,742.6
     - +22.3
   * - ``sts_``
     - out
     - +182.2
     - +49.1
     - +3,805.8
     - +49.1
   * - ``scan_``
     - in
     - +149.1
     - +0.6
     - +5,772.7
     - +0.6
   * - ``scan_``
     - out
     - +100.8
     - +67.1
     - +5,724.4
     - +67.1
   * - ``rst_n``
     - in
     - +119.7
     - +22.1
     - +3,743.3
     - +22.1

.. list-table:: ``smc_expander``, worst slack inside, by group (partition sign-off run of "Top rebuild")
   :header-rows: 1
   :widths: 12 8 16 16 16 16

   * - Group
     - Dir
     - Setup, func, SS
     - Hold, func, FF
     - Setup, shift, SS
     - Hold, shift, FF
   * - ``rpt_``
     - in
     - +102.0
     - +17.4
     - +3,725.6
     - +17.4
   * - ``rpt_``
     - out
     - +140.1
     - +81.9
     - +3,763.7
     - +81.9
   * - ``wr_``
     - in
     - +130.7
     - +14.0
     - +3,754.3
     - +14.0
   * - ``wr_``
     - out
     - +148.0
     - +40.8
     - +3,771.6
     - +40.8
   * - ``cfg_``
     - in
     - +106.5
     - +15.7
     - +3,730.1
     - +15.7
   * - ``sts_``
     - out
     - +163.9
     - +59.9
     - +3,787.5
     - +59.9
   * - ``scan_``
     - in
     - +108.3
     - +21.1
     - +5,731.9
     - +21.1
   * - ``scan_``
     - out
     - +92.6
     - +65.3
     - +5,716.2
     - +65.3
   * - ``rst_n``
     - in
     - +109.0
     - +21.1
     - +3,732.6
     - +21.1

All groups meet their inside share in both modes. The tightest are the
engine's ``rd_`` inputs, where ``rd_rsp_valid`` drives the enable of the
column clock gate directly (+47.5 ps), and the engine's scan inputs for hold
(+0.6 ps, ``scan_in[1]`` into its first flop). Hold is the same in both modes
because it does not depend on the period.

Slack across the boundary, flat
-------------------------------

These tables are from ``make flat`` on the released top (run record "SLVT
share of the released top"): the routed netlists and extracted parasitics of
all three levels, with the top's constraints as released. For each mode and
corner ``make flat`` writes the worst path through each group's partition
pins to ``build/checks/flat/MODE_CORNER_ports.rpt``, and the tables are taken
from those reports. The flop libraries are the copies that ``make flat``
reads, in which the first conditional falling arc of each clock gate has lost
its condition, so that the registers behind the gates are clocked in shift
mode. The port budgets count from the mean clock arrival at the top's own
registers. The worst figure of each column equals the worst path across a
boundary that ``make flat`` reports for the same mode and corner (setup
+55.9 ps at SS and hold +9.3 ps at FF in functional mode, +612.7 ps and
+7.3 ps in shift mode).

"Outside used" is the time taken outside the partition on the worst setup path
through each pin, counted from the partition's mean register arrival in the
flat run, against the 564.6 ps of the functional budget. The scan ports have
no functional budget. In functional mode they are bounded by one core period
from or to the top's pin and are not checked for hold, as
``constraints/smc_top.func.sdc`` sets them, so they have no figure in that
column or in the functional hold column. For an engine group the worst of the
four engines is given, with the engine's number in brackets. All figures are
in ps.

.. list-table:: ``smc_engine`` ports, flat (run record "SLVT share of the released top")
   :header-rows: 1
   :widths: 10 7 15 15 15 15 23

   * - Group
     - Dir
     - Setup, func, SS
     - Hold, func, FF
     - Setup, shift, SS
     - Hold, shift, FF
     - Outside used, func, SS
   * - ``job_``
     - in
     - +401.7 (3)
     - +23.3 (2)
     - +9,460.7 (3)
     - +23.3 (2)
     - 62.2 to 258.2
   * - ``job_``
     - out
     - +334.1 (3)
     - +94.0 (0)
     - +9,393.1 (3)
     - +94.0 (0)
     - 308.9 to 489.9
   * - ``rd_``
     - in
     - +328.5 (0)
     - +9.3 (2)
     - +9,387.5 (0)
     - +9.3 (2)
     - 49.9 to 332.5
   * - ``rd_``
     - out
     - +55.9 (3)
     - +103.5 (0)
     - +9,114.9 (3)
     - +103.5 (0)
     - 344.1 to 754.6
   * - ``pc_``
     - in
     - +347.2 (0)
     - +97.3 (3)
     - +9,406.2 (0)
     - +97.3 (3)
     - 183.5 to 332.2
   * - ``pc_``
     - out
     - +181.8 (2)
     - +43.6 (3)
     - +9,240.8 (2)
     - +43.6 (3)
     - 208.6 to 623.2
   * - ``cfg_``
     - in
     - +309.5 (1)
     - +111.1 (0)
     - +9,368.5 (1)
     - +111.1 (0)
     - 191.4 to 332.5
   * - ``sts_``
     - out
     - +235.3 (3)
     - +94.8 (0)
     - +612.7 (3)
     - +94.8 (0)
     - 16.4 to 591.6
   * - ``scan_``
     - in
     - +358.4 (1)
     - none
     - +5,322.9 (1)
     - +7.3 (3)
     - none
   * - ``scan_``
     - out
     - +334.1 (0)
     - none
     - +5,357.0 (0)
     - +98.4 (3)
     - none
   * - ``rst_n``
     - in
     - +277.7 (3)
     - +148.6 (0)
     - +9,336.7 (3)
     - +148.6 (0)
     - 280.0 to 335.4

.. list-table:: ``smc_expander`` ports, flat (run record "SLVT share of the released top")
   :header-rows: 1
   :widths: 10 7 15 15 15 15 23

   * - Group
     - Dir
     - Setup, func, SS
     - Hold, func, FF
     - Setup, shift, SS
     - Hold, shift, FF
     - Outside used, func, SS
   * - ``rpt_``
     - in
     - +491.5
     - +48.7
     - +9,550.5
     - +48.7
     - 85.5 to 146.0
   * - ``rpt_``
     - out
     - +335.3
     - +62.1
     - +9,394.3
     - +62.1
     - 418.6 to 424.3
   * - ``wr_``
     - in
     - +464.3
     - +89.0
     - +9,523.3
     - +89.0
     - 186.2 to 191.8
   * - ``wr_``
     - out
     - +347.6
     - +45.2
     - +9,406.6
     - +45.2
     - 236.4 to 395.9
   * - ``cfg_``
     - in
     - +546.2
     - +38.1
     - +9,605.2
     - +38.1
     - 79.4 to 99.6
   * - ``sts_``
     - out
     - +474.7
     - +54.5
     - +773.3
     - +54.5
     - 3.1 to 346.8
   * - ``scan_``
     - in
     - +467.3
     - none
     - +5,410.2
     - +145.9
     - none
   * - ``scan_``
     - out
     - +373.2
     - none
     - +5,418.0
     - +255.3
     - none
   * - ``rst_n``
     - in
     - +502.5
     - +67.3
     - +9,561.5
     - +67.3
     - 125.0 to 130.8

The latency and sounding-count outputs of the ``sts_`` group end on the
first flops of the top's synchronizers into ``pclk``. That crossing keeps its
bound of one core period in shift mode, which sets the group's shift
figure.

Every group meets setup and hold in both modes. The groups nearest their
limits are the following.

- Engine 3's ``rd_req_bank[1]`` into the crossbar's bank enable is the
  tightest setup path and meets by 55.9 ps. The top takes 344.1 to 754.6 ps
  outside on the request ports of the four engines, up to 190 ps over its
  564.6 ps, because the bank decode sits before its register. The engines'
  own share covers the difference.
- A west engine's ``pc_`` outputs reach the output mux at the east edge.
  They take up to 623.2 ps outside, over the 564.6 ps budget, and engine 2
  still meets setup by 181.8 ps.
- The tightest hold at FF is the crossbar's return register into engine 2's
  ``rd_rsp_data[37]``, met by 9.3 ps. The job ports meet hold by 23.3 ps
  at least (engine 2).
- The scan ports meet their functional bound by at least 334.1 ps and the
  shift budget by at least 5,322.9 ps. Hold on engine 3's scan inputs in
  shift mode is met by 7.3 ps (``scan_in[20]``).

The flat tables stand until the top or a partition is rebuilt, and the inside
tables until a partition is rebuilt.
