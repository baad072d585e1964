Expander
========

The expander turns the MAC's compressed beamforming reports into the 8x2 complex V
of every client and tone and writes each V to the top as two 256-bit columns. It
holds the report buffer, a parser that groups reports into soundings, and a
rebuild datapath of two CORDIC lanes that takes one client-tone every 32 cycles.
The bit-exact reference is ``model/smc/report.py``.

Ports
-----

Each port has a register inside the partition, and the scan ports are
plain wires (``scan_out`` is tied to 0 in RTL).

============== ===== ===== ==========================================================
Port           Dir   Width Meaning
============== ===== ===== ==========================================================
rpt_valid      in    1     report beat, sent only against a credit
rpt_data       in    64    beat
rpt_last       in    1     last beat of a report
rpt_credit     out   1     one pulse per report-buffer word freed (128 at reset)
wr_valid       out   1     one column write, sent only against a credit
wr_data        out   256   column, antenna r at [32r+31:32r], I in the low half
wr_client      out   2     client
wr_tone        out   8     tone
wr_column      out   1     column (stream) 0 or 1
wr_sounding    out   3     sounding number k mod 5
wr_tones       out   9     tone count N of the sounding
wr_credit      in    1     one pulse per top write-buffer entry freed (WR_DEPTH at reset)
cfg_tones      in    9     tone count, sampled when a sounding opens
cfg_enable     in    1     a sounding may open only while 1
sts_error      out   8     one-cycle error events, bits below
sts_busy       out   1     buffer not empty, parser in a report, or a client-tone in flight
sts_soundings  out   16    soundings whose last column was written (wraps)
============== ===== ===== ==========================================================

Report format
-------------

A report is one packet. Beat 0 is the header and the tones follow in order, B
beats each.

============ =====================================================
Header bits  Field
============ =====================================================
[7:0]        sounding token (the dialog token)
[9:8]        client
[12]         codebook: 0 gives bpsi = 5, bphi = 7 and B = 3; 1 gives bpsi = 7, bphi = 9 and B = 4
[24:16]      tone count field, compared with the configured count only
other        ignored
============ =====================================================

A tone's 26 indices are packed from bit 0 of its first beat upwards, in the order
phi11..phi71, psi21..psi81, phi22..phi72, psi32..psi82 (156 bits for codebook 0,
208 for codebook 1). Higher bits of the last beat are ignored. The codebook is
taken from each report's own header.

Sounding grouping
-----------------

The parser keeps one open sounding (its token, N and the next client expected)
and the token of the last closed sounding. Reports are handled one at a time, in
arrival order, and the rules below are applied to each header in the order given.

1. Token equal to the open sounding's token. A client below the next expected
   one has already been closed, so the report is dropped (CLIENT_REPEAT).
   Otherwise the report is accepted. COUNT is raised when the header's tone
   field differs from N, and every client between the expected one and the
   header's client is closed as missing first.
2. Token equal to the last closed sounding's token. The report is late and is
   dropped whole (STALE). No sounding is opened.
3. Any other token while a sounding is open. The open sounding's remaining
   clients are closed as missing, which closes it, and the header is then
   handled again under rule 4.
4. No sounding open. The header opens one with its token once ``cfg_enable`` is
   1, and N is sampled from ``cfg_tones``. Until then the header is held and
   nothing behind it is read. The report is then accepted as in rule 1.

A sounding closes when its client 3 is closed, whether by a report or as
missing, so clients are always written in the order 0, 1, 2, 3 and every
sounding delivers 4N client-tones. The sounding number k counts closed soundings
modulo 5.

Within an accepted report exactly N tones are delivered. A tone is taken from
the report only when all its B beats arrived. If ``rpt_last`` comes earlier, the
partial tone and all later ones are filled (TRUNCATED). If the N-th tone's last
beat is not marked last, the following beats are dropped up to and including
``rpt_last`` (OVERLONG). A filled tone and a missing client's tones are rebuilt
from all indices 0 with codebook 0, so they are ordinary, well-formed V.

Note that only the last closed token is remembered. A report two or more
soundings late therefore counts as a new token under rule 3. It is still flagged
(CLIENT_MISSING for the clients it leaves out) and never stalls the block.

Error events
------------

Each event is a one-cycle pulse on its ``sts_error`` bit. The parser raises at
most one event per cycle, so the order of events is the order of the rules.

=== ============== =========================================================
Bit Name           Raised when
=== ============== =========================================================
0   TRUNCATED      ``rpt_last`` before N whole tones (once per report)
1   OVERLONG       beats after the N-th tone (once per report)
2   CLIENT_MISSING a client is closed without a report (once per client)
3   CLIENT_REPEAT  a report for a client already closed in the open sounding
4   STALE          a report carrying the last closed sounding's token
5   COUNT          the header's tone field differs from N
6   reserved       never raised
7   reserved       never raised
=== ============== =========================================================

The cases that the unit testbench runs, with their outcome:

========================================== ========================================================= =======
Arrival                                    Outcome                                                   Events
========================================== ========================================================= =======
0, 1, 2, 3 (token a)                       a complete                                                none
0, 1, 3 (a), then 2, 3 (b), then 0..3 (c)  a with client 2 filled, b with 0 and 1 filled, c complete 2, 2, 2
0, 1, 3, 2 (a), then 0..3 (b)              a with client 2 filled, late 2 dropped, b complete        2, 4
0, 1, 1, 2, 3 (a)                          second 1 dropped                                          3
0, 1 (a), then 0..3 (b)                    a with 2 and 3 filled, then b complete                    2, 2
0..3 (a), then 1 and 3 again with token a  both dropped                                              4, 4
header with a wrong tone field             parsed with N tones                                       5
report cut short, also on the header alone missing tones filled                                      0
report with extra beats                    surplus dropped                                           1
========================================== ========================================================= =======

Report buffer
-------------

Every beat is written into a 128-word ring made of ``u_rbuf0`` (words 0 to 63)
and ``u_rbuf1`` (words 64 to 127). A 128-bit flag register beside them records
which word carried ``rpt_last``. The parser reads one word at a time and returns
one credit for each word it reads, whether it keeps or drops it, so
``RPT_DEPTH`` = 128. The parser takes two cycles per word, which is ample
against the 32-cycle window.

Dequantization
--------------

Angles are carried as ten-bit words a, in which a full turn is 1024. The
dequantization is therefore exact. An index k becomes a = (2k + 1) 2^(9 - bphi)
for phi and a = (2k + 1) 2^(7 - bpsi) for psi.

Rebuild arithmetic
------------------

V = D1 G21^T ... G81^T D2 G32^T ... G82^T I is computed from the right as 46
real rotations of a pair (x, y) by one angle each:

=========== ======= ============================== =================================
Name        Count   Angle                          Operands
=========== ======= ============================== =================================
A8..A3      6       psi82..psi32                   (column 1 row 2, 0)
D7..D2      6       phi72..phi22                   (row l of column 1, 0)
P8..P2      7       psi81..psi21                   column 0, (row 1, 0)
R8..R2      7       psi81..psi21                   real part of column 1, (row 1, row l)
I7..I2      6       psi71..psi21                   imaginary part of column 1
E7..E1      7       phi71..phi11                   column 0, (row l, 0)
F7..F1      7       phi71..phi11                   column 1, (real, imaginary) of row l
=========== ======= ============================== =================================

Every rotation uses the same fixed-point steps:

- Words are 20-bit two's complement with 18 fraction bits.
- The quadrant q = a[9:8] + a[7] (mod 4) is removed first by an exact swap and
  negation, which leaves a residual of a[7:0] read as signed, at most 45 degrees.
- 16 CORDIC iterations follow, with z in units of 2^-20 turn and
  atan(2^-i) rounded to that unit. Shifts are arithmetic (floor).
- The gain is compensated by v/2 (1 + 2^-3)(1 + 2^-4)(1 + 2^-6)(1 + 2^-11)(1 - 2^-14),
  each factor one add with a floor shift. The product is within 1.7e-6 of 1/K.
- Output entries are rounded to Q1.14 as (v + 8) >> 4. Row 8 of both columns is
  real, so its Q half is 0.

Schedule
--------

The datapath has two independent lanes, each a 23-stage pipeline (issue,
quadrant, 16 iterations, 5 compensation stages). A result is read 24 cycles
after its issue at the earliest. A position counter runs through a window of 32
cycles. At the window's end the staged client-tone enters, and every client-tone
then issues its 46 rotations at fixed times (table ``OP_TIME`` in
``smc_expander_rebuild``), at most one per lane and position. Its last rotation
issues 254 cycles after entry and its columns are written at 278 and 279.

Intermediate results and the indices are held in register chains that advance
at every window boundary, so the storage for a value is one register for each
window in which it is live. The parser stages the next tone's beats and header
fields while the current window runs.

When a client-tone reaches its write position without two write credits, the
whole rebuild holds (one clock gate on the pipeline, one on the chains, and one
per write position). The parser keeps filling the buffer and staging meanwhile.

Throughput and size
-------------------

We measured one client-tone per 32.0 cycles on the RTL (``FIGURE
cycles_per_client_tone`` in the ``full`` case, 1,024 client-tones). The budget
is 512/(4R) cycles, which is 128 at R = 1 and 42 at R = 3. Random write-credit
delays or gaps in the report stream lower the rate only by the time they hold
the block.

A Yosys run (generic ``synth -flatten``, then ``dfflibmap`` and ``abc`` with the
ASAP7 RVT SS libraries) gives the following, without the two macros:

================= =========
Item              Cells
================= =========
Total             22,328
Flip-flops        about 6,940
Clock gates       31
================= =========

This is 24% above the planned 18,000. About 60% is the two CORDIC lanes (88
adders of 20 bits), and about 2,700 flip-flops hold intermediate values and
indices across windows.

Accuracy
--------

Against the floating-point rebuild of the same indices, over 2,000 random V per
codebook (``python3 tb/unit/expander/v_error.py``):

======== ======= =============== ===============
Codebook Entries RMS error (LSB) Max error (LSB)
======== ======= =============== ===============
0        32,000  0.613           1.987
1        32,000  0.649           2.345
======== ======= =============== ===============

One LSB is 2^-14. Rounding alone would give 0.41 RMS.

Reset
-----

A core reset clears the ring pointers, the parser, the sounding state, the
valid flags of every client-tone in flight and the credit counter. After it the
expander is idle and expects a fresh credit count from the top (128 report, 2
write). Buffer and datapath contents are not cleared, as they are never read
without a valid flag.

Verification
------------

``tb/unit/expander/run.sh`` builds the unit testbench with Verilator and runs 14
cases from ``tests/cases/expander``. Each case replays report beats against
credits, returns write credits after a random delay where asked, and compares
every column written and every error event with ``run_expander``, bit for bit.
The cases cover normal soundings (one of 256 tones), truncated, overlong,
missing, out-of-order, repeated, stale and new-token reports, tone-count
mismatch, a held ``cfg_enable``, a random mix with gaps and write stalls, and a
core reset in mid-sounding followed by two soundings. The vectors are made by
``tb/unit/expander/gen_vectors.py``.
