Interface
=========

This is what can be seen at the ports and registers of ``smc_top`` and of its
two partition types. The testbench is written from it. Reset and crossing
latencies are counted in rising edges of the named clock after the pin
changes.

Top ports
---------

Budgets are the time taken outside the block, counted from the mean clock
arrival at our port registers. All outputs leave a flop and all inputs enter
one.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 16 36

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - south, middle
     - 941 ps period
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - synchronized inside
   * - ``pclk``
     - in
     - 1
     -
     - west
     - 4.0 ns period
   * - ``presetn``
     - in
     - 1
     - async
     - west
     - synchronized inside
   * - ``rpt_tdata``
     - in
     - 64
     - ``clk``
     - west
     - 375 ps
   * - ``rpt_tvalid``, ``rpt_tlast``
     - in
     - 1
     - ``clk``
     - west
     - 375 ps
   * - ``rpt_tready``
     - out
     - 1
     - ``clk``
     - west
     - 375 ps
   * - ``prec_tdata``
     - out
     - 64
     - ``clk``
     - east
     - 470 ps
   * - ``prec_tvalid``, ``prec_tlast``
     - out
     - 1
     - ``clk``
     - east
     - 470 ps
   * - ``prec_tuser``
     - out
     - 8
     - ``clk``
     - east
     - 470 ps
   * - ``prec_tready``
     - in
     - 1
     - ``clk``
     - east
     - 470 ps
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - west
     - 1.8 ns
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - west
     - 1.8 ns
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - west
     - 1.8 ns
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - west
     - 1.8 ns
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - west
     - 1.8 ns
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - west
     - 1.8 ns
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - south
     - constant in each mode (1 in ``shift``, 0 in ``func``), not timed
   * - ``scan_in``
     - in
     - 25
     - shift
     - south
     - 40% of the shift period
   * - ``scan_out``
     - out
     - 25
     - shift
     - south
     - 40% of the shift period

All inputs are assumed to be driven by a BUFx4, and all outputs to drive
10 fF. The scan chain map is in :doc:`specification`.

Report input
------------

``rpt_`` is an AXI4-Stream of 64-bit beats with ``rpt_tlast``. One packet is
one client's report. A beat is taken at a rising ``clk`` edge where
``rpt_tvalid`` and ``rpt_tready`` are both high, and the sender must hold the
beat until it is taken. ``rpt_tready`` falls when the report buffer has no
free entry and while the core is in reset. There is no other back-pressure on
the report stream, and a report is not refused for its contents. A bad report
is taken whole and handled as below.

Header
~~~~~~

Beat 0 of each report is the header. Bits not listed are 0 and are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - token
     - Sounding token (the sounding dialog token). Reports of one sounding
       carry the same token.
   * - [9:8]
     - client
     - Client index c, 0 to 3
   * - [12]
     - codebook
     - 0: bpsi = 5, bphi = 7, B = 3 beats per tone. 1: bpsi = 7, bphi = 9,
       B = 4 beats per tone. Each report is unpacked with the codebook field of
       its header.
   * - [24:16]
     - tone count
     - 1 to 256, informational. A value other than the sounding's tone count
       raises COUNT.

Angles
~~~~~~

After the header come B beats for each tone t = 0 to N-1, where N is the
sounding's tone count. A tone's 26 angle indices are packed LSB first from bit
0 of its first beat, in the order phi11 to phi71, psi21 to psi81, phi22 to
phi72, psi32 to psi82 (the compressed V order for Nr = 8, Nc = 2). Bit p of a
tone is bit p mod 64 of its beat p / 64. The unused high bits of a tone's last
beat are ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Angle
     - Codebook 0, low bit
     - Codebook 1, low bit
   * - phi_i1, i = 1 to 7
     - 7 (i - 1)
     - 9 (i - 1)
   * - psi_l1, l = 2 to 8
     - 49 + 5 (l - 2)
     - 63 + 7 (l - 2)
   * - phi_i2, i = 2 to 7
     - 84 + 7 (i - 2)
     - 112 + 9 (i - 2)
   * - psi_l2, l = 3 to 8
     - 126 + 5 (l - 3)
     - 166 + 7 (l - 3)
   * - Bits used
     - 156 of 192
     - 208 of 256

An index k dequantizes to

- phi = pi (2k + 1) / 2^bphi,
- psi = pi (2k + 1) / 2^(bpsi + 2),

and V = D1(phi_i1) G21^T(psi21) ... G81^T(psi81) D2(phi_i2) G32^T(psi32) ...
G82^T(psi82) I(8x2), as in IEEE 802.11, section 19.3.12.3.6 (compressed
beamforming feedback matrix). The fixed-point rebuild, bit-exact with
``smc.report.rebuild_v``, is in :doc:`expander`. V is stored as two 256-bit
columns in the sample format below.

Sample format
~~~~~~~~~~~~~

A complex sample is 32 bits: I in [15:0] and Q in [31:16], each signed Q1.14
(16384 = 1.0). A column of V or of a precoder holds antenna r at
[32r + 31 : 32r].

Soundings
~~~~~~~~~

Reports are grouped into soundings by their token.

- The first header that the parser reads while no sounding is open and
  ``CTRL.ENABLE`` is 1 opens a sounding with that token, and the tone count N
  is sampled from ``TONES`` then. This can be long after the port took the
  header, since up to 128 beats wait in the report buffer ahead of it. A
  header that would open a sounding while ``CTRL.ENABLE`` is 0 is held by the
  parser until it is 1, and the report buffer takes up to 128 beats behind it.
- Clients are expected in increasing order. A report for client c closes all
  lower clients that have not yet arrived as missing (CLIENT_MISSING, its tones
  filled).
- A report is closed at exactly N tones. Tones missing at ``rpt_tlast`` are
  filled (TRUNCATED), and beats after tone N-1 are dropped up to
  ``rpt_tlast`` (OVERLONG).
- A report for a client that is already closed in the open sounding is dropped
  whole (CLIENT_REPEAT).
- A report with another token while a sounding is open closes the open
  sounding, filling all its missing clients (CLIENT_MISSING), and then opens a
  new sounding with that token.
- The sounding closes when client 3 is closed.
- A report whose token equals that of the last closed sounding is dropped
  whole (STALE) and opens nothing. Only that one token is remembered. A report
  two or more soundings late therefore counts as another token under the rule
  above.

A filled client-tone is rebuilt from all-zero angle indices with codebook 0.
It is therefore a valid V and not zeros. The fill value and the other details
of the error rules are in :doc:`expander`. None of these cases stalls the
block.

A write to ``TONES`` or ``CTRL`` reaches the report parser within 8 ``clk``
cycles. A sounding whose opening header the parser reads at least 8 ``clk``
cycles after the write completed sees the new value. To avoid a race, write
``TONES`` only once ``STATUS[31:16]`` has counted all soundings whose reports
were sent, and at least 8 ``clk`` cycles before the first report of the next
sounding is sent.

Precoder output
---------------

``prec_`` is an AXI4-Stream of 64-bit beats. One tone is 32 beats:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Contents
   * - beat b = 0 to 31
     - client c = b / 8, antenna row r = b mod 8
   * - ``prec_tdata[31:0]``
     - precoder entry (r, stream 0) of client c
   * - ``prec_tdata[63:32]``
     - precoder entry (r, stream 1) of client c
   * - ``prec_tuser``
     - tone index t, on every beat of the tone
   * - ``prec_tlast``
     - high on beat 31

The precoder W of client c is 8x2, one row per antenna. Let v0 and v1 be the
two columns of the client's V, n0 the unit projection of v0 onto the null space
of the other three clients' V, and n1 the unit vector of that null space that
is orthogonal to n0. Then::

  W = [n0 e^(j arg b), n1 e^(j arg d)] [[cos phi, -sin phi], [sin phi, cos phi]]

  b = n0^H v1,  d = n1^H v1,  a = n0^H v0 (real)
  phi = (atan2(|b|, a - |d|) + atan2(-|b|, a + |d|)) / 2

Column 0 carries the larger singular value. The words at ``prec_tdata`` equal
this W to within the engine's fixed-point error.

Tones leave in tone order within a sounding, and soundings in order. Once
``prec_tvalid`` is high the beat and its sideband stay unchanged until it is
taken, except across a core reset. A core reset ends the stream at once. A tone
cut by it is not completed, and the sink sees that tone without
``prec_tlast``. All tones in flight are lost.

APB registers
-------------

The registers are on a 32-bit APB3 in the ``pclk`` domain, at byte addresses
of 32-bit words. Any address not in the table, including addresses with
``apb_paddr[1:0]`` other than 0, answers with ``apb_pslverr`` and has no
effect. Reads of unmapped addresses return 0.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x534D4301
     - Block identity
   * - 0x004
     - CTRL
     - RW
     - 0x00000000
     - [0] ENABLE: a new sounding may open only while 1. Writing 1 while the
       core is in reset is refused (pslverr, no effect).
   * - 0x008
     - TONES
     - RW
     - 0x00000100
     - [8:0] tone count N of the next sounding. A write of a value of 0 or
       above 256 (all 32 bits compared) is refused (pslverr, not written).
   * - 0x00C
     - STATUS
     - RO
     - 0x00000000
     - [0] core in reset, [1] busy (any engine, the expander, the scheduler or
       the output mux), [31:16] soundings whose V has been completely written
       since the core reset, wrapping. A sounding's first precoders can leave
       before it is counted, and its last ones leave after.
   * - 0x010
     - ERROR
     - RW1C
     - 0x00000000
     - Sticky error bits [5:0], set by the events below, cleared by writing 1
   * - 0x014
     - IRQ_MASK
     - RW
     - 0x00000000
     - [5:0] interrupt enables
   * - 0x018
     - LAT_CLEAR
     - WO
     - 0x00000000
     - Writing 1 to [0] clears the latency figures of all engines. Reads 0.
   * - 0x020 + 4e
     - LATENCY0 to LATENCY3
     - RO
     - 0x0000000F
     - Engine e: [3:0] least read latency seen (15 when none), [11:8] largest
       (0 when none). Counted from the cycle the engine's request flop is high
       to the cycle its ``rd_rsp_valid`` input flop is high, which is the port
       to port latency plus 1 (4 for the top's 3). Values above 15 read 15.
   * - 0x030
     - CORDICS
     - RO
     - 0x00000001
     - ``ROT_CORDICS`` (R), the number of rotation CORDICs per engine, 1 to 3

Unlisted bits read 0 and writes to them are ignored. A write to a read-only
register (ID, STATUS, LATENCY0 to LATENCY3, CORDICS) is refused with
``apb_pslverr`` and has no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Error
     - Event
   * - 0
     - TRUNCATED
     - ``rpt_tlast`` before N tones. The rest of the report is filled.
   * - 1
     - OVERLONG
     - Beats after N tones, dropped up to ``rpt_tlast``
   * - 2
     - CLIENT_MISSING
     - A client closed as missing and filled
   * - 3
     - CLIENT_REPEAT
     - A report for a client already closed in the open sounding, dropped
   * - 4
     - STALE
     - A report of the last closed sounding, dropped
   * - 5
     - COUNT
     - Header tone count differs from the sounding's N

APB behaviour
~~~~~~~~~~~~~

- There are no wait states. ``apb_pready`` is 1 in all access phases, except
  while the APB reset holds it low.
- ``apb_prdata`` and ``apb_pslverr`` are registered from the setup phase. A
  register read therefore returns its value at the edge that ends the setup
  phase.
- ``apb_pslverr`` answers: an unmapped or unaligned address, a write to a
  read-only register, a ``TONES`` write of 0 or above 256, and a ``CTRL``
  write with [0] = 1 while the core is in reset. A refused write changes
  nothing.
- ``apb_pready`` falls at the third ``pclk`` edge after ``presetn`` falls and
  rises at the fifth ``pclk`` edge after ``presetn`` rises. An access started
  in between waits for it and then completes normally.

Crossing latencies, as seen from APB:

- An error event in the core sets its ERROR bit within 5 ``pclk`` cycles.
  Events of one bit that meet while the previous one is still crossing merge
  into one.
- STATUS and LATENCY follow the core within 5 ``pclk`` cycles. A multi-bit
  value is taken only once two samples agree, so it is never read torn.
- After a ``LAT_CLEAR`` write, LATENCY reads the cleared figures within 8
  ``pclk`` cycles.

``irq``
-------

``irq`` is a level from a ``pclk`` flop, the OR of (ERROR and IRQ_MASK), and
follows a change of either one ``pclk`` cycle later. It falls when the set
bits are cleared by writing 1 to them, when their mask bits are cleared, or in
an APB reset. A core reset alone does not clear it.

Resets as seen at the ports
---------------------------

Core reset, ``rst_n``:

- ``rpt_tready`` and ``prec_tvalid`` are low from the third ``clk`` edge after
  ``rst_n`` falls until the core leaves reset.
- A report cut by the reset is lost whole. Its beats taken before the reset
  are dropped with the core's state, and the rest, up to its ``rpt_tlast``, is
  taken and discarded after the reset.
- The partitions' ``rst_n`` inputs rise at the fifth ``clk`` edge after
  ``rst_n`` rises, and the top's core logic leaves reset at the seventh.
  ``rpt_tready`` rises at the next edge.
- ``STATUS[0]`` is set at the second ``pclk`` edge after ``rst_n`` falls and
  cleared at the fourth ``pclk`` edge after it rises. The ``CTRL`` check uses
  the same flag, sampled at the edge that ends the setup phase. A ``CTRL``
  write of 1 is therefore refused exactly when a STATUS read in its place would
  show [0] = 1. A ``CTRL`` write that completes at the first, second or third
  ``pclk`` edge after ``rst_n`` falls is accepted, and ENABLE keeps that value
  through the reset.
- APB registers keep their values. STATUS[31:16] and the LATENCY figures
  return to their reset values.

The port timing of the APB reset (``presetn``) is given under "APB
behaviour" above. The registers return to their reset values, the core
finishes the sounding it has started, and no new sounding opens because
ENABLE is 0.

Partition ports
---------------

All partition ports are registered at the boundary on the partition side, and
all top signals that feed a partition leave a top flop. Each signal port
has 565 ps (60%) outside the partition and 376 ps (40%) inside, in both
directions. The scan ports are straight wires.

Both partition types also have these ports:

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from a top flop
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - Scan controls, 0 in ``func``
   * - ``scan_in``
     - in
     - 4
     - Chain inputs (unread in the RTL)
   * - ``scan_out``
     - out
     - 4
     - Chain outputs (tied to 0 in the RTL)

``smc_engine``
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``job_valid``
     - in
     - 1
     - One-cycle dispatch of a tone
   * - ``job_tone``
     - in
     - 8
     - Tone index t
   * - ``job_sounding``
     - in
     - 3
     - Sounding number k mod 5, which selects the slot map rotation
   * - ``job_credit``
     - out
     - 1
     - Pulse per freed job entry (``JOB_DEPTH`` = 2)
   * - ``rd_slot``
     - in
     - 3
     - The only bank the engine may request in this cycle
   * - ``rd_req_valid``
     - out
     - 1
     - Read request
   * - ``rd_req_bank``
     - out
     - 3
     - Bank, equal to the ``rd_slot`` the engine saw when it decided
   * - ``rd_req_addr``
     - out
     - 8
     - Bank row
   * - ``rd_rsp_valid``
     - in
     - 1
     - Read data valid, 3 cycles after the request, for every bank
   * - ``rd_rsp_data``
     - in
     - 256
     - One column
   * - ``pc_valid``
     - out
     - 1
     - Precoder beat
   * - ``pc_data``
     - out
     - 64
     - Two complex entries, as on ``prec_tdata``
   * - ``pc_last``
     - out
     - 1
     - Last beat (the 32nd) of a tone
   * - ``pc_tone``
     - out
     - 8
     - Tone of this beat
   * - ``pc_credit``
     - in
     - 1
     - Pulse per freed output-mux entry (``PC_DEPTH`` = 8)
   * - ``cfg_lat_clear``
     - in
     - 1
     - Clears the latency figures
   * - ``sts_busy``
     - out
     - 1
     - A job is queued, or a half of ``u_vbuf`` is not free
   * - ``sts_lat_min``
     - out
     - 4
     - Least read latency seen, 15 when none (counted as in LATENCY0)
   * - ``sts_lat_max``
     - out
     - 4
     - Largest read latency seen, 0 when none

An engine requests a bank only in a cycle whose registered ``rd_slot`` names
it, and at most once every 5 cycles. The top registers the request (edge 1)
and the bank latches it (edge 2). The read and the 8:1 select share the next
cycle, the select is registered (edge 3), and the engine's input flop takes
it.

``smc_expander``
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rpt_valid``
     - in
     - 1
     - Report beat, already registered by the top at the west edge
   * - ``rpt_data``
     - in
     - 64
     - Beat data
   * - ``rpt_last``
     - in
     - 1
     - Last beat of a report
   * - ``rpt_credit``
     - out
     - 1
     - Pulse per freed report-buffer entry (``RPT_DEPTH`` = 128)
   * - ``wr_valid``
     - out
     - 1
     - One column write
   * - ``wr_data``
     - out
     - 256
     - Column of V
   * - ``wr_client``
     - out
     - 2
     - Client c
   * - ``wr_tone``
     - out
     - 8
     - Tone t
   * - ``wr_column``
     - out
     - 1
     - Stream s, the column of the 8x2 V
   * - ``wr_sounding``
     - out
     - 3
     - Sounding number k mod 5
   * - ``wr_tones``
     - out
     - 9
     - Tone count N of this sounding, 1 to 256
   * - ``wr_credit``
     - in
     - 1
     - Pulse per freed top write-buffer entry (``WR_DEPTH`` = 2)
   * - ``cfg_tones``
     - in
     - 9
     - Configured tone count, sampled at a sounding's first header
   * - ``cfg_enable``
     - in
     - 1
     - A new sounding may open only while 1
   * - ``sts_error``
     - out
     - 8
     - One-cycle error event pulses, bits as in ERROR ([7:6] reserved, 0)
   * - ``sts_busy``
     - out
     - 1
     - A beat is buffered, a report is being parsed or rebuilt, or a column
       is pending
   * - ``sts_soundings``
     - out
     - 16
     - Completed soundings, wrapping

For each client-tone, column 0 is written before column 1. Tones are written
in order within a client, and clients in the order they are closed.

Credit protocol
~~~~~~~~~~~~~~~

The streams that cross a partition boundary (``rpt_`` into the expander,
``wr_``, ``job_``, ``pc_``) have no ready. They use credits instead:

- The sender starts, after reset, with as many credits as the receiver has
  buffer entries, and sends a transfer only while it holds a credit. Each
  transfer spends one.
- The receiver returns a one-cycle ``*_credit`` pulse for every entry it
  frees, and the sender adds one credit per pulse.
- A credit counter therefore stays between 0 and the depth.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Stream
     - Sender
     - Receiver
     - Constant
     - Depth
   * - ``job_``
     - top scheduler
     - engine
     - ``JOB_DEPTH``
     - 2
   * - ``pc_``
     - engine
     - top output mux
     - ``PC_DEPTH``
     - 8
   * - ``wr_``
     - expander
     - top write buffer
     - ``WR_DEPTH``
     - 2
   * - ``rpt_``
     - top west input
     - expander report buffer
     - ``RPT_DEPTH``
     - 128

The credits of both ends return to their reset values in the same core reset.
A partition's ``rst_n`` input falls at the edge at which the top's core logic
enters reset, and rises two edges before the top's core logic leaves it. A
credit pulse that a partition sends as it enters reset therefore falls inside
the top's reset, and nothing reaches a partition that is still in reset.

Contention and ordering
-----------------------

Wherever two requests can meet on one address or resource, the outcome is
fixed as below, or the order is free where that is said.

Bank write against an engine read in the same cycle
   The read wins and the write waits a cycle. Engine e may request only bank
   (slot + 2e) mod 8. All engine requests of one cycle therefore go to banks
   of the slot's parity. The two columns of a client-tone go to banks 2p and
   2p + 1, of opposite parity. The slot parity changes in the next cycle, and a
   write therefore waits at most one cycle.

Two engines on one bank
   Impossible. In one cycle the engines' slots (slot + 2e) mod 8 are four
   different banks, and an engine may request only its slot. The top RTL
   asserts that no two engines request one bank in a cycle.

APB access during the APB reset
   ``apb_pready`` is low, so no access completes. An access in progress when
   the reset ends completes normally once ``apb_pready`` rises.

APB access during a core reset
   The registers can be read and written. A ``CTRL`` write of 1 completes with
   ``apb_pslverr`` and has no effect. STATUS[0] reads 1. The exact window is
   given under "Resets as seen at the ports".

Write to an entry that the previous sounding has not freed
   Held at the head of the top's write buffer by the pacing rule until the
   previous sounding's tone that frees it has been loaded (see
   :doc:`specification`, section "Bank map and scheduling"). Later writes wait
   behind it, and the expander waits for a credit.

Report while the previous sounding is still running
   Accepted. The next sounding's writes are paced into entries as the previous
   sounding frees them, so the two overlap without loss. A report whose token
   is that of the sounding just closed is dropped whole with STALE.

ERROR write-one-to-clear in the same cycle as a new event of that bit
   The new event wins. The bit stays set, and so does ``irq`` if the bit is
   unmasked.

ERROR read in the same cycle as a new event
   The read returns the value before the event. The next read shows it.

``prec_tready`` low during a core reset
   No effect. ``prec_tvalid`` is low during the reset whatever the sink does,
   and the beat held before the reset is dropped.

Report beat in the first cycle after a core reset ends
   It is taken as soon as ``rpt_tready`` is high. If the reset cut a report,
   the beats up to and including that report's ``rpt_tlast`` are taken and
   discarded, and the next beat is a header. Otherwise the beat is a header.
   The in-report flag that decides this is cleared at ``rpt_tlast`` and by a
   reset of both domains, and a core reset alone keeps it.

Order of tones at the output
   Fixed. The output mux drains the engines in dispatch order, and dispatch
   goes in tone order.

Order of the APB and core clocks
   Free. ``pclk`` and ``clk`` may have any phase relation, and ``pclk`` may
   also be slower than 4.0 ns. All crossings are synchronized, and only the
   latencies given above depend on the phase.
