Top level
=========

The top (``smc_top``) holds everything between the partitions: the west input
stage of the report stream, the eight V banks (``u_bank0`` to ``u_bank7``) with
their write buffer and read crossbar, the tone scheduler, the output mux, the
APB register file and the crossings between ``pclk`` and ``clk``. The expander
(``u_expander``) and the four engines (``u_engine0`` to ``u_engine3``) are
instances of the hardened partitions. Each signal that the top sends to a
partition leaves a top flop, and the partitions register their ports. No path
therefore crosses a boundary without a flop on each side.

The RTL is in ``rtl/top``:

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``smc_top``
     - Ports, instances, reset stages, partition resets, scan wiring
   * - ``smc_top_input``
     - West input stage, report credits, in-report flag
   * - ``smc_top_write``
     - Write buffer, slot map decode, bank choice for writes
   * - ``smc_top_scheduler``
     - Load frontier, write pacing, sounding queue, dispatch, job credits
   * - ``smc_top_crossbar``
     - Slot counter, bank control, 8:1 return select
   * - ``smc_top_output``
     - Engine receive queues, drain in dispatch order, precoder stream
   * - ``smc_top_regs``
     - APB3 register file
   * - ``smc_top_cdc``
     - Configuration, status and error crossings
   * - ``smc_top_reset``
     - One reset synchronizer followed by two plain stages

Report input
------------

The report stream enters at the west edge. A beat is taken when ``rpt_tvalid``
and ``rpt_tready`` are both high, registered once and passed to the expander's
``rpt_`` port. ``rpt_tready`` comes from a flop. The stage holds one credit per
free entry of the expander's report buffer, starts with ``RPT_DEPTH`` (128)
after reset, spends one per forwarded beat and gets one back with each
``rpt_credit`` pulse. Ready is computed for the next cycle from the credits
left after this cycle's beat. The stage therefore takes no beat that it cannot
forward, and it runs at one beat per cycle while credits last.

A core reset alone can cut a report in the middle. The MAC is not reset, so it
still holds the next beat and sends the rest of the report once ``rpt_tready``
rises again. We keep an in-report flag that is set by a beat without
``rpt_tlast`` and cleared by a beat with it. It is cleared only when both
resets are asserted together, not by the core reset alone. If the flag is
set while the core is in reset, the stage drops every beat after the reset up
to and including the next ``rpt_tlast``, with ``rpt_tready`` high and without
spending credits. The first report after power-up is never dropped, because
both resets clear the flag. A beat that the MAC completes in the first cycle of
a core reset (``rpt_tready`` is still high from the cycle before) counts for
the flag and is dropped.

Bank map and pacing
-------------------

Entries and the slot map
~~~~~~~~~~~~~~~~~~~~~~~~

An entry is one row of one bank pair. It holds the two columns of one client
and tone, column ``s`` in bank ``2 * pair + s``. Soundings are counted modulo
5 (``k``). For client ``c`` and tone ``t`` the index is ``i = 256c + t`` (10
bits) and

* ``j`` is ``i`` rotated right by ``2k`` bits within 10 bits,
* ``row = j[7:0]``,
* ``pair = (sum of the five 2-bit digits of j) mod 4``.

The rotation keeps the digit sum, so the RTL takes the pair from ``i``
directly (``c + t[1:0] + t[3:2] + t[5:4] + t[7:6]``, 2 bits) and only the row
goes through the five-way rotation. The four clients of one tone differ in the
top digit only, so they fall in four different pairs, and a tone's eight
columns are in eight banks. Within one sounding the map is one to one.

Engines free the entries of a sounding tone by tone, four entries per tone.
Sounding ``k`` stores its ``i``-th client-tone in the entry that sounding
``k-1`` frees ``i``-th, which is sounding ``k-1``'s client ``i mod 4`` of tone
``i / 4``. On the 10-bit index this is the 2-bit rotation, so the map needs no
table.

Pacing rule
~~~~~~~~~~~

A write of client-tone ``i`` of sounding ``k`` waits until every tone that was
dispatched before sounding ``k-1``'s tone ``i / 4``, and that tone itself, has
been loaded by its engine. Where ``i / 4`` is not below sounding ``k-1``'s tone
count, the write waits for sounding ``k-1``'s tone 0 instead. The first
sounding after a core reset writes without waiting.

The rule is stated on the in-order load frontier on purpose. When sounding
``k-1`` is short, the entry of client-tone ``i`` may last have been used by
sounding ``k-2``, ``k-3`` or ``k-4``. For ``i = 256c + t`` with ``c > 0`` and
few tones, ``i / 4`` lies beyond sounding ``k-1``, and the entry's last user is
the older sounding's client-tone ``i`` rotated right by 4, 6 or 8 bits. A rule
that waits for one tone of sounding ``k-1`` only is then unsafe, because
engines may load out of turn (one engine can sit on a long computation while
the next one loads). Waiting on the frontier covers all older soundings,
because sounding ``k-1``'s tone 0 comes after every one of their tones in
dispatch order. With the frontier there is no deadlock either, because
sounding ``k-1`` is completely written before sounding ``k`` starts, so its
tones dispatch and load independently of the waiting write.

The top counts loads itself. Engine ``e`` receives the tones whose dispatch
number is ``e`` modulo 4, loads them in job order and issues eight read
requests per tone. Every eighth request of engine ``e`` then marks its next
tone as loaded. The frontier advances over the dispatch numbers in order while
the engine at the frontier has a loaded tone pending. The scheduler keeps the
dispatch number of the first tone of the current and of the previous write
sounding, and compares the frontier against them in 12-bit modular arithmetic.
The scheduler takes a write into account in the cycle after its issue, and the
comparison is registered. A write is therefore issued at the earliest two
cycles after its entry reaches the head of the buffer.

Proof in the model
~~~~~~~~~~~~~~~~~~

``model/smc/slotmap.py`` checks the map for every sounding (entries one to one,
eight banks per tone, each sounding taking the entries in the order the
previous one frees them) and runs an event model of writes, dispatch, loads,
computation and output. The model uses 32 cycles per client-tone in the
expander, 43 cycles per tone load, 2,048/R cycles per tone in an engine,
``JOB_DEPTH`` jobs per engine, one ping-pong half per loaded tone, and 32
cycles per tone on the output stream. Every write is checked against the load
time of the entry's previous user. It is run with::

    PYTHONPATH=model python3 -m smc.slotmap

and exits with status 1 on any failure. It runs every accepted value of R:

.. list-table:: Mean cycles per tone after the first sounding
   :header-rows: 1

   * - Tone counts, back to back
     - R = 1
     - R = 2
     - R = 3
   * - 256, 256, 256, 256
     - 512.00
     - 256.00
     - 170.50
   * - 250, 250, 250, 250
     - 510.72
     - 255.40
     - 170.13
   * - 64 (six soundings)
     - 512.00
     - 256.00
     - 170.50
   * - 256, 64, 256, 1, 2, 250, 17, 256
     - 574.47
     - 325.12
     - 241.85
   * - 64, 256, 64, 256
     - 556.65
     - 307.76
     - 224.84
   * - 1 (twelve soundings)
     - 407.27
     - 221.09
     - 158.91
   * - 2, 3, 5, 7, 256, 3, 1
     - 585.99
     - 336.50
     - 255.53

No entry is overwritten before it is loaded in any of these runs. The same
soundings, together with back-to-back soundings of 2 and of 5 tones, are run
again with up to 3,000 or 10,000 random cycles added to each tone's
computation, so that engines load out of turn (216 runs for each R), and again
no entry is overwritten early. The rule that waits for the single tone
(``--rule tone``) fails these runs. Four or five entries of the 5-tone
soundings are overwritten for each R, for example sounding 8's client 1, tone
0 over the last tone of sounding 5.

At a constant tone count the mean interval is at most 512/R cycles. Mixed
counts run slower because of the turnaround after a short sounding. When 256
tones follow 64, the long sounding's tone 0 can only be dispatched once client
3's tone 0 is written, which is three quarters of the way through its
reports:

.. list-table:: Turnaround, 256 tones after 64
   :header-rows: 1

   * - R
     - First write to first dispatch (cycles)
     - Output gap between the soundings (cycles)
   * - 1
     - 43,579
     - 14,810
   * - 2
     - 29,243
     - 15,834
   * - 3
     - 24,577
     - 16,298

Writes and bank arbitration
---------------------------

The expander sends one column per transfer on ``wr_`` with credits. The top
has two entries (``WR_DEPTH``) and returns ``wr_credit`` when an entry leaves.
Columns are written in arrival order. The head entry's bank and row are
decoded into registers in the cycle after it arrives.

Engine reads always win. The head is written in a cycle in which no engine
requests its bank. If an engine does, the write waits. All four engines
request slots of the same parity in a cycle, and the parity changes every
cycle. A write waits at most one cycle for its bank. The bank samples the write
data one cycle after the issue, and the entry leaves the buffer at that edge. A
write is therefore issued at most every fourth cycle, well above the expander's
one column per 16 cycles.

A tone is ready for dispatch when all four clients have written both its
columns. The scheduler counts the tones written per client and takes the
minimum, so the client order of the reports does not matter. It requires that
the expander writes every client-tone of a sounding (filled where a report was
short or missing) before the first write of the next sounding.

Dispatch and output order
-------------------------

Ready tones are dispatched in tone order within a sounding and in sounding
order. A free-running 12-bit dispatch counter, carried across soundings and
cleared only by the core reset, selects the engine. The tone with dispatch
number ``n`` goes to engine ``n mod 4``. Short soundings therefore use all four
engines. A tone is dispatched only when the engine in turn has a job credit
(``JOB_DEPTH`` per engine), and the scheduler never skips an engine. A job
carries the tone (``job_tone``) and the sounding number modulo 5
(``job_sounding``) from which the engine derives the rows.

Each engine has a receive queue of ``PC_DEPTH`` (8) beats in the top and a
credit returned with ``pc_credit`` for each beat that leaves it. The output mux
drains the queues in dispatch order. It starts at engine 0 after a core reset,
takes beats from one engine until the beat with ``pc_last`` has left and then
moves to the next engine. The precoder stream is therefore in tone order and
in sounding order. The output register is the AXI4-Stream master. It holds a
beat while ``prec_tready`` is low and loads the next beat in the cycle that
the current one is taken.

Read crossbar and latency
-------------------------

A 3-bit slot counter runs freely after the core reset. Engine ``e`` receives
``rd_slot = (slot + 2e) mod 8`` from a register and may request only that
bank, so two engines never request one bank in a cycle. The top checks this
with an assertion in ``smc_top_crossbar``, which reports the two engines and
the bank.

The read path has one register per stage:

#. The engine's request flop drives ``rd_req_valid``, ``rd_req_bank`` and
   ``rd_req_addr``.
#. Edge 1: the top decodes the request and registers the bank's enable and
   address (a read takes the address mux ahead of a waiting write), and
   registers a one-hot select for the engine.
#. Edge 2: the bank latches the request. The select moves on with it.
#. The SRAM read and the 8:1 select share the next cycle. The select is one
   AND-OR level per bit slice after the SRAM output.
#. Edge 3: the selected column is registered and drives ``rd_rsp_data`` and
   ``rd_rsp_valid``.

The data is at the engine's port 3 cycles after the request was at its port,
for every bank and engine. The unit bench measures 3 cycles, minimum and
maximum, over 1,105 tones.

Registers
---------

The register file is in the ``pclk`` domain. Addresses are byte addresses of
32-bit words. Accesses have zero wait states, and ``apb_pready`` is high except
during an APB reset and the first cycle after it. Read data and
``apb_pslverr`` are registered from the setup phase.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x534D4301
   * - 0x004
     - CTRL
     - RW
     - [0] ENABLE, default 0. A new sounding may open only while it is 1.
   * - 0x008
     - TONES
     - RW
     - [8:0] tone count, default 256
   * - 0x00C
     - STATUS
     - RO
     - [0] core in reset, [1] busy, [31:16] soundings whose V is written
   * - 0x010
     - ERROR
     - RW1C
     - [5:0] sticky error bits of the expander
   * - 0x014
     - IRQ_MASK
     - RW
     - [5:0] interrupt enables, default 0
   * - 0x018
     - LAT_CLEAR
     - WO
     - Writing 1 to [0] clears the engines' latency figures. Reads 0.
   * - 0x020 + 4e
     - LATENCY_E
     - RO
     - Engine ``e``: [3:0] least, [11:8] largest read latency
   * - 0x030
     - CORDICS
     - RO
     - ``ROT_CORDICS``

An access completes with ``apb_pslverr`` and changes nothing in these cases:

* any address not in the table, including addresses that are not word aligned,
* a write to a read-only register,
* a write to TONES of a value equal to 0 or above 256 (all 32 bits compared),
* a write to CTRL with [0] set while STATUS[0] is set.

Unused bits read 0 and are ignored on writes. STATUS[1] is the OR of the
engines' and the expander's busy flags and of the top's own work (a column in
the write buffer, a tone not yet dispatched, a beat in a receive queue or in
the output register).

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Method
   * - ENABLE
     - ``pclk`` to ``clk``
     - Two-flop synchronizer, then a register to the expander
   * - TONES
     - ``pclk`` to ``clk``
     - Two-flop synchronizer. The value is taken only when two successive
       samples agree, so a value caught between bits never reaches the core.
   * - LAT_CLEAR
     - ``pclk`` to ``clk``
     - Toggle, synchronized, edge detected into a one-cycle
       ``cfg_lat_clear`` pulse from a register to each engine
   * - ERROR events
     - ``clk`` to ``pclk``
     - Toggle handshake per bit. An event that arrives while its bit's toggle
       is in flight is held and sent after the acknowledge, and events of one
       bit that meet merge into one, which the sticky register does not
       notice.
   * - Busy
     - ``clk`` to ``pclk``
     - Register in ``clk``, two-flop synchronizer
   * - Sounding count, latency figures
     - ``clk`` to ``pclk``
     - Two-flop synchronizer, taken when two successive samples agree
   * - ``rst_n``
     - to ``pclk``
     - Reset synchronizer and two stages, drives STATUS[0] and the CTRL check
   * - ``presetn``
     - to ``clk``
     - Reset synchronizer and two stages, used only to detect that both
       resets are asserted

The error toggles and the LAT_CLEAR toggle are cleared only when both resets
are asserted, so that a reset of one domain alone never produces a false event
or a false clear on the other side.

Resets
------

Each reset pin goes through ``smc_reset_sync`` (asynchronous assertion,
synchronous release) in each domain that uses it, and then through two plain
flops of the same domain. Only the output of the second flop is used, as
synchronous reset, as clock-gate reset or as status. Assertion is therefore
synchronous too, and every flop of a domain sees the reset at the same edge. A
beat on either stream is never half cleared. ``scan_mode`` bypasses the
synchronizers. No port accepts a transfer while the logic behind it is in
reset. ``rpt_tready`` and ``prec_tvalid`` are low during a core reset and
``apb_pready`` is low during an APB reset.

.. list-table::
   :header-rows: 1

   * - Event (rising clock edges after the pin changes)
     - Domain
     - Edge
   * - ``rst_n`` falls: core logic in reset, ``rpt_tready`` and
       ``prec_tvalid`` low
     - ``clk``
     - third
   * - ``rst_n`` falls: STATUS[0] set, CTRL writes of ENABLE = 1 fail
     - ``pclk``
     - second
   * - ``rst_n`` falls: partitions' ``rst_n`` inputs low
     - ``clk``
     - third
   * - ``rst_n`` rises: partitions' ``rst_n`` inputs high
     - ``clk``
     - fifth
   * - ``rst_n`` rises: top core logic leaves reset
     - ``clk``
     - seventh
   * - ``presetn`` falls: registers to defaults, ``apb_pready`` low
     - ``pclk``
     - third
   * - ``presetn`` rises: ``apb_pready`` high
     - ``pclk``
     - fifth

A write to CTRL whose setup phase starts at or after the second ``pclk`` edge
after ``rst_n`` falls completes with ``apb_pslverr``. A write that completes
with OKAY before then sets ENABLE, which the core sees as a level once it
leaves reset. No request is therefore lost.

The top releases its core logic two cycles after the partitions' ``rst_n``
inputs rise, so that the first beat, job or credit reaches a partition that is
already out of reset. Each partition's ``rst_n`` comes from a separate top flop.

A core reset alone drops everything in flight in the core: the write buffer,
the scheduler and its counters, the bank requests, the receive queues and the
output register. ``rpt_tready`` and ``prec_tvalid`` stay low until it ends.
The slot map restarts at sounding 0, and the dispatch counter and the output
mux restart at engine 0. The stale contents of the banks are never read,
because the first sounding after the reset writes each entry it uses before
dispatching it. The APB registers keep their values, and STATUS[0] reads 1
during the reset. The in-report flag survives, as described under report input.

An APB reset alone returns the registers to their defaults and holds
``apb_pready`` low. ERROR and IRQ_MASK are cleared and ``irq`` falls. Events
that occur during the reset are lost. ENABLE returns to 0, which stops
new soundings from opening, and TONES returns to 256. The core finishes the
sounding it has started with the tone count that the expander sampled at its
first header.

The clock gates of the top (write buffer entries, engine receive queue
entries, the return registers and the report beat register) open while the
core is in reset.

Interrupt
---------

``irq`` is a level from a ``pclk`` flop and is high while any ERROR bit is set
together with its IRQ_MASK bit. Writing 1 to the ERROR bit clears it, and
``irq`` falls one ``pclk`` cycle later. An event in the same cycle as the clear
wins and keeps the bit set.

Scan
----

The top's own chains (0 to 3 on ``clk``, 4 on ``pclk``) are stitched by the
flow, so ``scan_out[4:0]`` are tied to 0 in the RTL. Each partition's
``scan_in`` and ``scan_out`` are wired straight to the top pins. Engine ``e``
uses chains ``5 + 4e`` to ``8 + 4e``, and the expander uses chains 21 to 24.

Unit bench
----------

``tb/unit/top`` holds a testbench of the top with stand-in partitions. The
expander stand-in writes tagged columns for twelve soundings of 256, 64, 256,
2, 2, 2, 2, 5, 5, 5, 250 and 256 tones. The engine stand-in loads each tone
under the slot rule, checks all eight columns against the tags and sends 32
tagged beats. The bench drops ``prec_tready`` in a quarter of the cycles,
checks every output beat, cuts a report with a core reset, resets the APB side
alone in mid-traffic and resets the core during a long output stall. It is run
with ``make -C tb/unit/top`` (Verilator) and also passes under Icarus. With
``ARGS=+wrong_slot`` the engine stand-in ignores its slot, and the bank
assertion fails.
