Design review
=============

Before design work the plan was reviewed by working concrete cases through
it. Each finding below came with its failing case, and the plan was fixed
before it became the specification. Rows SR-1 to SR-4 are later cases found by
reading the plan, with their fixes.

Bench runs are named by their plusargs. ``make model`` runs the model
checks. Status is the state of the check that covers the row, from the runs
recorded in the runs folder, each named by the title of its record. Netlist
results come from the sign-off runs of "Top rebuild", which run the bench on
the synthesized and the final netlist of each level, with the other levels as
RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 27 11 24 20 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Back-to-back soundings of 256 tones at R = 2 with tone = bank address.
       Reports arrive client by client, so the next sounding's client 0
       trails the engines and the other clients wait behind it. The engines
       idle about 16,000 cycles per sounding (313 to 320 cycles per tone
       against 256).
     - Breaks the tone rate
     - Rotating slot map: each sounding is stored in the entries the previous
       one frees, in freeing order, with the pair set by the digit sum so a
       tone stays in eight banks. Pacing on the load frontier, dispatch by a
       free-running counter.
     - ``make model`` (no entry overwritten before it is loaded, every tone
       in eight banks, 512/R per tone at a constant count, turnaround
       figure). ``+test=workload`` (``tone_cycles``), ``+test=mixed``
       (turnaround).
     - passed: model proof, ``tone_cycles`` 495.19 at R = 1 (limit 512) on
       RTL and on every level's final netlist ("Top rebuild", sign-off)
   * - DR-2
     - Four interleaved client QRs need four 8x8 Q (128 words) plus working
       matrices against 64 words in ``u_qacc``. At R = 3 one Q read port runs
       short (688 reads in 683 cycles).
     - Breaks the tone rate or the engine outline
     - Two clients in flight, which ``u_qacc`` holds. The engine's cycle
       schedule and storage map come before its RTL, and R is chosen only
       where the schedule fits.
     - ``make model`` (engine schedule). ``+test=workload`` on RTL and
       netlists (cycles per tone).
     - passed: schedule 1,876, engine RTL 1,980 of 2,048 cycles; on every
       level's synthesized and final netlist ``tone_cycles`` is 495.19, as
       on RTL ("Top rebuild", sign-off)
   * - DR-3
     - ``prec_tready`` low for one cycle. With ready registered on both sides
       of a partition boundary, the engine learns of it a cycle late and
       drops or repeats a beat. On ``wr_`` a lost column leaves the previous
       sounding's V in the bank, unflagged.
     - Breaks function
     - Credits on every stream that crosses a partition boundary.
     - ``+test=backpressure``, every output word compared.
     - passed on RTL and on every level's synthesized and final netlist ("Top
       rebuild", sign-off)
   * - DR-4
     - Tones 0 and 1 load at once. The engine master has no index and the
       slot is broadcast, so two engines request one bank in one cycle.
     - Breaks function
     - Engine e's ``rd_slot`` is (slot + 2e) mod 8.
     - Assertion in the top RTL, active in every bench run. Output
       comparison in every run.
     - passed on RTL and on every level's netlists ("Top rebuild",
       sign-off); the assertion in the top RTL did not fire
   * - DR-5
     - A column is 256 bits and ``u_vbuf`` takes 64 a cycle. A request every
       cycle needs 1,536 bits of staging, and a request every 4 cycles
       reaches two banks only, so the load hangs.
     - Breaks function or adds 1,500 flops
     - At most one request every 5 cycles (coprime with 8), which reaches
       all eight banks in 40 cycles through one 256-bit holding register.
     - ``+test=workload`` (all columns of every tone compared,
       ``read_latency_min`` and ``read_latency_max``).
     - passed, latency 4 on every engine on RTL and on every level's final
       netlist ("Top rebuild", sign-off)
   * - DR-6
     - A 285 um height with 82 + 77 + 82 um of partitions flush at the
       corners leaves 22 um channels. With 12 um channels and no inset the
       height is 266 um and the ratio 1.34.
     - Blocks the floorplan check
     - Partitions 10 um in from the die edges. Outline derived from the
       measured parts at RTL freeze, longer side at most 1.3 times the
       shorter.
     - Floorplan check in CI (channels, insets, aspect ratio, square
       partitions, utilization).
     - passed on the routed top: insets 10.0 um, channels 11.86 and
       11.88 um ("Top rebuild", floorplan check); ratio 1.12 on the frozen
       outline of 414.18 x 368.82 um ("RTL freeze")
   * - DR-7
     - Engines start 32 cycles apart and stay in step, so tones leave as 32,
       32, 32 and 928 cycles apart. A check of each interval against 512/R
       fails with the rate met.
     - Fails the bench with the rate met
     - ``tone_cycles`` is the mean interval over at least two back-to-back
       soundings, boundary included.
     - ``+test=workload`` and the tone rate goal.
     - passed on RTL and on every level's netlists, goal 495.19 against 512
       ("Top rebuild", sign-off)
   * - DR-8
     - Client 2's ``rpt_tlast`` after tone 99 of 256 stops its write pointer,
       so tones 100 to 255 never dispatch and the next sounding stalls.
       Counting tones from the header instead misreads the next header as
       angles.
     - Deadlock or lasting corruption
     - A report is closed at exactly the configured tone count: missing tones
       filled, surplus beats dropped, client index from the header, a
       missing client closed and filled. Error status and ``irq``, never a
       stall.
     - ``+test=malformed``: truncated, overlong, missing and out-of-order
       reports, each followed by a good sounding.
     - passed on RTL and on every level's netlists ("Top rebuild", sign-off)
   * - DR-9
     - Core reset during a long ``prec_tready`` stall. The output register
       sits behind a closed clock gate, gets no edge for its synchronous
       reset, and ``prec_tvalid`` stays high. A dropped tone's beat then
       leaves.
     - Breaks the reset rule
     - Every clock gate opens while its domain is in reset.
     - ``+test=core_reset`` (reset during an output stall). Four-state
       simulation after reset.
     - passed on RTL and on every level's netlists ("Top rebuild", sign-off);
       four-state simulation passed on the three routed netlists ("Top
       rebuild")
   * - DR-10
     - Back-to-back 1-tone soundings dispatched to engine t mod 4 all run on
       engine 0 (1,024 cycles per tone).
     - Breaks the tone rate
     - Dispatch by a free-running counter carried across soundings. The
       output mux follows it.
     - ``+test=short``, rate checked.
     - passed, 419.6 cycles per 1-tone sounding on RTL and on every level's
       final netlist ("Top rebuild", sign-off)
   * - DR-11
     - ``rst_n`` falls and a start write completes 3 ns later with OKAY,
       because the APB side sees the core reset only through a two-flop
       crossing. The core drops the request.
     - Breaks the reset rule
     - ``rst_n`` is also synchronized into ``pclk`` as the core-in-reset
       flag, which refuses ``CTRL.ENABLE`` = 1. ENABLE is a level that the
       core reset leaves alone. A write completed before the flag is set is
       therefore kept and acts when the reset ends.
     - ``+test=apb`` (``CTRL`` write as ``rst_n`` falls, then refused while
       STATUS[0] is 1).
     - passed on RTL, with the refusal from the fourth pclk edge, and on
       every level's netlists ("Top rebuild", sign-off)
   * - DR-12
     - A bank row draws 24 mW over 149 x 84 um (1.9 W/mm2). Scaling a
       measured ASAP7 case gives 1.56% to 3.2% at the top alone against a
       1.5% share, with no M7 straps.
     - Blocks the top's IR check
     - M7 straps over the bank rows and the strip, bumps modeled as pad
       footprints, the 2% split as 1.7% top and 0.3% per partition, and an
       IR run on the floorplanned top before the outline freezes.
     - Sign-off IR check at every level. Early IR run recorded under
       ``runs/``.
     - passed at sign-off: top 1.17% VDD and 1.66% VSS against 1.7%, engine
       0.27% and 0.26%, expander 0.24% and 0.26% against 0.3% ("Top
       rebuild", sign-off); early run 1.22% and 1.21% on the placed top
       ("Early IR drop")
   * - SR-1
     - A reset synchronizer asserts asynchronously, and flops with a
       synchronous reset sample its output as data. A reset edge close to a
       ``clk`` edge reaches some flops a cycle before others and can split a
       burst.
     - Breaks the reset rule
     - Two ordinary flops after each reset synchronizer, in its domain, so
       that assertion is synchronous too.
     - ``+test=core_reset`` (reset placed just before a ``clk`` edge in
       mid-burst), ``+test=apb_reset``. Crossing check on the netlist.
     - passed on RTL and on every level's netlists; crossing check passed at
       every level ("Top rebuild", sign-off)
   * - SR-2
     - After a core reset alone, the rest of a report the reset interrupted
       is parsed as a new report, its angles read as a header.
     - Breaks function
     - An in-report flag at the west input, cleared at ``rpt_tlast`` or when
       both resets are low and kept through a core reset alone. The rest of
       a cut report is discarded up to its ``rpt_tlast``.
     - ``+test=interrupted``. ``+test=core_reset`` (report in the first cycle
       after the reset).
     - passed on RTL and on every level's netlists ("Top rebuild", sign-off)
   * - SR-3
     - One late report (after its sounding was closed as missing a client)
       opens a false sounding of one client, which shifts every later
       sounding.
     - Breaks function
     - Reports are grouped by the header's sounding token. A report of the
       sounding just closed is dropped with STALE.
     - ``+test=malformed`` (late report of a closed sounding).
     - passed on RTL and on every level's netlists ("Top rebuild",
       sign-off); a report two or more soundings late is not caught
   * - SR-4
     - The output mux drains the engines in order. Without an output buffer
       an engine that finishes out of turn stalls until its turn, which
       halves the tone rate.
     - Breaks the tone rate
     - Finished precoders wait inside the engine, which goes on with its
       next tone (see :doc:`engine`).
     - ``+test=workload`` (``tone_cycles``), ``+test=backpressure`` (long
       output stalls).
     - passed on RTL and on every level's netlists ("Top rebuild", sign-off)

Clock structure review
----------------------

The clock budget and structure in the specification (section "Clock tree")
were reviewed against the requirements alone, by working cases through the
budget at SS, TT and FF. The table keeps the findings. Status is from the
routed top of the run record "Slew on the routed wires" and its
``make flat`` run, except where a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 6 27 11 24 20 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - CR-1
     - The root delay aims the top's mean sink at the partitions' latest
       registers (557 ps), and the top's leaves may sit 25 ps later, at
       582 ps. That leaves 13 ps of the 35 ps routing margin against 595 ps.
     - Breaks a limit
     - None yet. Aiming the root delay at the partitions' median sink would
       take about 15 ps off the latest top sink.
     - ``make flat`` (insertion at every sink, SS)
     - met: latest sink 584.7 ps at SS, engine 1's register file; the
       top's own sinks at most 576.8 ps
   * - CR-2
     - A partition gets a delay buffer at its pin only when it is a whole
       stage (20 to 25 ps) early, so up to 19 ps stays. With the expander's
       61 ps spread inside, the skew can reach 105 ps before routing error.
     - Breaks a limit
     - None yet. Finer delay cells at the partition pins, or a smaller
       spread inside the expander, which needs the partition rebuilt.
     - ``make flat`` (skew over every sink, SS and FF)
     - met: skew 68.8 ps at SS, 62.7 ps at TT, 56.9 ps at FF, with the
       expander's delay buffer a whole stage
   * - CR-3
     - Nothing measures or trims the partition legs after routing. A leg
       that routes 42 ps late, as before, takes the skew to 106 ps and the
       insertion to 599 ps.
     - Likely to miss
     - The legs' guides are moved to M6 across and M7 along after global
       routing, so every leg has the same layers. The flat clock report
       gives each partition's arrivals. A trim of the pin delay buffers on
       the routed top is not built.
     - ``make flat`` (clock groups per partition)
     - closed: the four engine pin buffers within 0.8 ps of each other once
       routed (260.0 to 260.6 ps at SS), where the north ones had come 15 to
       22 ps late (run record "Clock legs on fixed layers")
   * - CR-4
     - Only ungated leaves and bank buffers are balanced about the median.
       A gated group whose detour routes 42 ps longer arrives at 599 ps.
     - Likely to miss
     - Clock gate feeds aim at the median register. Gated leaves are not
       balanced again after routing.
     - ``make flat`` (every sink)
     - closed in the tree stage: gated leaves and the ends of the long
       register feeds are balanced with the rest; top sinks at 515.9 to
       576.8 ps at SS once routed
   * - CR-5
     - The plan does not say whether the limits apply with the 5% late
       derate. With it the latest top leaf moves from 582 to 611 ps.
     - Unstated
     - Stated in the specification. Insertion and skew are measured flat at
       SS with the 5% late derate on every clock cell and wire, which is the
       stricter reading.
     - ``make flat``
     - 584.7 ps and 68.8 ps with the derate
   * - CR-6
     - Port budgets count both sides from a mean arrival, so up to 89 ps of
       skew and 51 ps of OCV between a late top leaf and an early expander
       port register are held by neither budget.
     - Likely to miss
     - Flat timing across both levels judges every boundary path with its
       own arrivals. The top's port budgets count from the mean over the
       top's registers, as in sign-off.
     - ``make flat`` (across a boundary)
     - setup +55.9 ps at SS, hold at FF +9.3 ps (func) and +7.3 ps (shift)
       across a boundary
   * - CR-7
     - The top's sinks reach the partitions' through cell delay alone, so
       at FF the top moves about 36 ps early against the partitions, and a
       top register launching into an engine needs about 91 ps of data delay.
     - Likely to miss
     - Flat insertion, skew and hold are reported at FF.
     - ``make flat`` at FF
     - top mean 363.8 ps against engines 375.6 to 376.2 ps (means), skew
       56.9 ps, hold across a boundary +7.3 ps
   * - CR-8
     - The bank buffer is fed next to the nearest ungated leaf, but the
       registers that write the bank sit behind a clock gate, so the two
       can part at the end of the root delay and differ by up to 50 ps.
     - Likely to miss
     - None in the structure. Hold at the banks' pins is repaired after
       the tree and at global route.
     - Sign-off ``slack`` (hold at FF); ``make flat``
     - no miss at FF: the top's worst hold is +5.75 ps at sign-off, after
       the threshold-voltage stage took a crossbar scan link from -4.9 ps
       (was -19.4 ps on 124 bank pins)
   * - CR-9
     - The wide rule covers M4 to M7 and the clock layers M5 to M7, but the
       estimates count minimum-width M5, so the wide trunk routes about
       20 ps faster than planned.
     - Likely to miss
     - Moot as built: neither the wide rule nor the M5 floor routed, and
       the top's clock nets are at minimum width on M4 to M7.
     - Detailed route of the top
     - both off
