Null-space engine
=================

Each engine takes one tone at a time and returns the four 8x2 block-diagonalization
precoders of that tone. The precoder of client k is an orthonormal basis of the null
space of the other three clients' V, turned so that its first column carries the most
of the client's own V. The engine is built around one pipelined rotation CORDIC, the
two 64x64 register files ``u_vbuf`` and ``u_qacc``, and a sequencer that issues a
fixed list of operations for every tone.

The bit-accurate model is ``model/smc/engine.py``. It holds the arithmetic, a
floating-point version of the same algorithm, the operation list and its cycle
schedule. The RTL of the rotation CORDIC matches the model bit for bit.

Algorithm
---------

We pair the clients so that two clients share the first half of their QR. A group
matrix is the 8x8 stack of the four clients' V, two column pairs of "prefix" clients
followed by the two clients served by the group.

.. list-table:: Groups
   :header-rows: 1

   * - Group
     - Column pairs 0 to 3 (client)
     - Clients served
   * - 0
     - 2, 3, 0, 1
     - 0, 1
   * - 1
     - 0, 1, 2, 3
     - 2, 3

For one group the engine does the following, with every step a sequence of complex
Givens rotations of row pairs. The Givens rotations act on the group matrix and on
an 8x8 accumulated Q^H that starts as the identity. No rotation angle is therefore
stored.

#. Prefix. Columns 0 to 3 are eliminated in all eight rows, bottom-up on adjacent
   rows (22 rotations, Sameh-Kuck order). Rows 4 to 7 then span the complement of
   the two prefix clients.
#. Copy. Rows 4 to 7 of both matrices are copied to rows 0 to 3, so the two served
   clients continue on their own rows.
#. Suffix. Each served client eliminates the other served client's column pair in
   its four rows (5 rotations). Rows 6 and 7 of its Q^H are then a basis of its
   null space N^H, and the client's own 2x2 block P = N^H V is in rows 6 and 7.
#. Triangularization. One more rotation makes P upper triangular,
   P = [[a, b], [0, d]] with a real and non-negative.
#. SVD. With c = \|b\| and e = \|d\|, the real matrix [[a, c], [0, e]] has its
   dominant left singular vector at the angle
   phi = (atan2(c, a - e) + atan2(-c, a + e)) / 2. The engine finds phi without
   angle arithmetic. It turns U1 = (a - e) + jc by the angle of U2 = (a + e) - jc,
   giving v, and phi is then the angle of \|U1\| + v (or of (Im v, \|U1\| - Re v)
   when Re v is negative, which keeps the vector well away from zero).
#. Steering. A last rotation of rows 6 and 7 of Q^H takes its phases from b and d
   and its real angle from that vector. The two rows are then W^H with columns in
   descending singular value.

Conventions that make the result unique:

* A Givens rotation turns both entries of its head column to real non-negative
  values first, then rotates the real parts and the imaginary parts by the same
  real angle. The upper result of the head is real, the lower is written as an
  exact zero.
* The steering rotation turns rows 6 and 7 of Q^H by -arg b and -arg d, and then
  by the real angle phi. The W that results is given in :doc:`interface`
  (Precoder output), and the floating-point version gives the same vectors to
  within the fixed-point error.
* Beat i of client c carries W[i, 0] in bits 31:0 and W[i, 1] in bits 63:32, where
  column s of W is the conjugate of row 6 + s of the final Q^H.

Rotation CORDIC
---------------

One rotation CORDIC is a pipeline that takes one entry pair (upper row, lower row,
same column) per cycle. The first item of an operation is its head. The head sets
the direction bits of every stage as it passes, and the items behind it are rotated
with the same bits. An operation is therefore a head followed by up to 15 bodies,
and the vectoring is done in the same pipeline.

.. list-table:: Stages
   :header-rows: 1

   * - Stages
     - Slices
     - Work
   * - 1
     - 
     - Input register
   * - 1
     - 2
     - Quadrant: a lane is negated when the head's real part is negative
   * - 15
     - 2
     - Phase section: each lane is turned until the head's imaginary part is zero
   * - 15
     - 3
     - Real section: a direction slice decides, the I and Q slices follow
   * - 3
     - 4
     - Gain: times 2^-2 + 2^-3 - 2^-7 + 2^-9 - 2^-11 + 2^-13 (1/K^2 within 5e-5)
   * - 1
     - 4
     - Rounding to Q1.14 (add 2, shift 2), saturation, output register

The pipeline is 36 stages deep. Every stage holds one 20-bit addition or
subtraction with its multiplexer. The direction slice of the real section starts
from the head's real parts (Givens operations), from (1, 0) (phase operations,
which leave the real angle near zero) or from a steering vector carried beside the
data (steering operation).

Fixed-point formats
-------------------

.. list-table::
   :header-rows: 1

   * - Where
     - Format
   * - ``u_vbuf``, ``u_qacc``, output beats
     - Q1.14 in 16 bits, I in the low half of each 32-bit entry
   * - Inside the rotation CORDIC
     - 20 bits, 16 fraction bits (input shifted left by 2)
   * - Shifts
     - Arithmetic, rounding toward minus infinity

The model asserts that no value leaves the 20-bit range. Entries of the group
matrix and of Q^H stay below 1 in magnitude, because both have unit-norm columns,
and the largest value inside the pipeline is below 6.2.

Schedule
--------

The model issues the operations of a tone in a fixed order, one read a cycle on
``u_qacc`` or ``u_vbuf``. A Givens operation reads the upper and the lower word of
each column pair in two cycles, so the rotation CORDIC takes one item a cycle.
Column pairs that are zero in both rows are skipped. Results are written 41 cycles
after the first read of their pair. The model issues each operation at the first
cycle at which its reads follow the writes they need and no port is used twice.

.. list-table:: Schedule of one tone (``PYTHONPATH=model python3 -m smc.engine``)
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - Transpose the tone's V from ``u_vbuf`` into the group matrix, group 0
   * - 35
     - Fill Q^H with the identity
   * - 67
     - Prefix, 22 rotations
   * - 527
     - Copy rows 4 to 7
   * - 559
     - Suffix and triangularization of clients 1 and 0, interleaved
   * - 788
     - Magnitude, half-angle and steering operations
   * - 928
     - Group 1: transpose, then precoders of clients 1 and 0 to ``u_vbuf``
   * - 1008 to 1852
     - Group 1 prefix, suffix, SVD
   * - 1853
     - Precoders of clients 3 and 2 to ``u_vbuf``
   * - 1876
     - Tone done

The RTL keeps the order of the list but not the model's issue cycles. It waits on
each word instead of on each operation (see Sequencer), and it spends a cycle to
set up each operation. A tone therefore takes 1,980 cycles against the model's 1,876.

.. list-table:: Rate
   :header-rows: 1

   * - Figure
     - Value
   * - Rotation CORDICs (``ROT_CORDICS``)
     - 1
   * - Cycles per tone, model schedule
     - 1,876
   * - Cycles per tone, RTL (sequencer start to last precoder move)
     - 1,980, at most 1,986 when a precoder move waits for the load
   * - Budget (2,048 / R)
     - 2,048
   * - Rotation CORDIC busy
     - 908 cycles per tone
   * - Pipeline depth, model and RTL
     - 36 stages

The rate is set by the recurrence, not by the rotation count. A dependent rotation
waits about 41 cycles, and the suffix and SVD steps of a group form a chain of nine
dependent operations. A second rotation CORDIC would not shorten the tone, and it
could not be fed, because ``u_qacc`` has one read port and both the group matrix and
Q^H live in it. We therefore set R to 1. The block then delivers a tone every 512
cycles, which the requirements accept.

Storage map
-----------

.. list-table:: ``u_qacc``
   :header-rows: 1

   * - Words
     - Contents
   * - 0 to 31
     - Group matrix, word 4r + m holds row r, columns 2m and 2m+1
   * - 32 to 63
     - Q^H, same layout
   * - Rows 0 to 3 after the copy
     - Rows 4 to 7 of the second client of the group
   * - Column pair of the client's own block, logical rows 4 and 5
     - SVD scratch (c and e, then \|U1\| and v)

.. list-table:: ``u_vbuf``
   :header-rows: 1

   * - Words
     - Contents
   * - 32h + 8c + 4s + k
     - Half h, client c, column s, antennas 2k and 2k+1 (as loaded)
   * - 32h + 8c + i
     - After the tone, beat i of client c's precoder

There are no working matrices in registers. The rotation CORDIC holds 44 direction
bits and its pipeline registers.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``smc_engine``
     - Port flops, job queue, the state of both halves of ``u_vbuf``, ``u_vbuf`` and ``u_qacc``
   * - ``smc_engine_load``
     - Column requests under the slot rule, column writes, latency figures
   * - ``smc_engine_sequencer``
     - Issue, pending-write flags, read history, item forming, write-back
   * - ``smc_engine_program``
     - Walk of the operation list, one memory step at a time
   * - ``smc_engine_rotator``
     - Rotation CORDIC
   * - ``smc_engine_output``
     - Beats from ``u_vbuf`` to ``pc_`` against the output credits

Every port has a flop at the boundary. The inputs are registered first, including
``rst_n``, so the engine's reset acts one cycle after the port. A core reset
empties the job queue, frees both halves, drops every read in flight and sets the
output credits back to ``PC_DEPTH`` (8). The column input flops take
``rd_rsp_data`` only when ``rd_rsp_valid`` is high and hold it until the next
response, so they also serve as the load's 256-bit holding register.

Each half of ``u_vbuf`` goes through free, loading, loaded, computing and finished,
and back to free once its 32 beats have left. The load, the sequencer and the
output each follow the halves in turn, so tones leave in the order of their jobs.
``sts_busy`` is high while a job is queued or a half is not free.

Sequencer
---------

The walker steps through the operation list with counters (group, prefix step and
head column, suffix operation and client, column pair, upper or lower row) and
offers one memory step per cycle. The column pairs of a Givens operation follow
from the counters:

* Prefix rotation of rows i-1 and i with head column j: B pairs j/2 to 3, head pair
  first, then Q^H pairs from max(0, i-1-j)/2 to 3.
* Suffix rotations: the head pair and the client's own pair, or the own pair alone
  for the last rotation, then Q^H pairs 1 to 3 for the first rotation of a client
  and 0 to 3 after it.

A flag per ``u_qacc`` word is set when a step that will write the word issues and
cleared by the write. A Givens pair waits until neither of its two words has a
write pending, and the magnitude, half-angle and steering steps also check the two
rows of scratch they write. Transpose, fill, copy and precoder moves wait until no
write is pending at all, because their writes come two or three cycles after their
reads and would otherwise meet the rotation results on the write port. A step that
waits leaves a bubble in the rotation CORDIC, which is harmless because the bodies
of an operation follow the direction bits that its head left in each stage.

The read data of the last two cycles are kept, so the first item of a pair is
formed from the upper word and the lower word just read, and the second item a
cycle later from both kept words. A write-back tag (kind, word, column order)
runs beside the rotation CORDIC for 36 stages. The upper word of a pair is written
the cycle after its second result and the lower word the cycle after that.

Load
----

A tone's eight columns are read under the slot rule. The engine requests the bank
that its registered ``rd_slot`` names when that bank holds a column still missing.
It requests at most once every 5 cycles, with at most four requests outstanding,
and it matches responses in order. The bank and row of client c, column s follow
the slot map (i = 256c + t, j = i rotated right by 2k, row = j[7:0], bank = 2 x
(digit sum of j mod 4) + s). A rotation keeps the digits, so the pair of client c is
(c + digit sum of t) mod 4 and the slot names one column of the tone. A response is
written into the free half of ``u_vbuf`` in four cycles, starting in the cycle it
arrives.

The latency is counted from the cycle the request flop is high to the cycle the
``rd_rsp_valid`` input flop is high. With the top's 3 cycles from port to port the
figure is 4. ``sts_lat_min`` starts at 15 and ``sts_lat_max`` at 0, and both return
there on ``cfg_lat_clear`` and on reset. Latencies above 15 read as 15.

Output buffering
----------------

Finished precoders wait in the half of ``u_vbuf`` that held their tone's V. Group
0's precoders move there from ``u_qacc`` once group 1 has transposed the tone's V
out of it, and group 1's precoders at the end of the tone. The half is released to
the load only after its 32 beats have left on ``pc_``. The engine computes the next
tone from the other half meanwhile, and that half is loaded again only for the job
after it, which the top dispatches to this engine about 2,048 cycles later. A wait
of up to three quarters of a tone for the output mux therefore never stalls the
computation.

The load and the precoder moves share the write port of ``u_vbuf``, and the load
has priority. While a move is pending the load makes no new request, and the move
starts only when no request is outstanding and the last column is written. A move
waits at most for one read latency and four writes, and only one of the two pairs
of moves in a tone can meet a load. The output reads ``u_vbuf`` only while the
walker is not transposing, and it sends a beat only with a credit.

Null-space leakage
------------------

Leakage of client k is the energy of W_k seen by the other clients,
\|A_k^H W_k\|^2 / \|W_k\|^2. Over 64 tones of random orthonormal V
(``PYTHONPATH=model python3 -m smc.engine``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Fixed point, mean
     - -69.1 dB
   * - Fixed point, worst client
     - -64.0 dB
   * - Floating point (same algorithm)
     - below -300 dB
   * - Largest entry difference, fixed against float
     - 0.0071

The floating-point version was also checked against a null space and SVD computed
by numpy. The vectors agree to within a phase on every client.

Verification
------------

``tb/unit/engine/run.sh`` regenerates the vectors in ``tests/cases/engine/`` from
the model and runs two benches in Verilator. The rotation CORDIC bench feeds the
recorded items of eight tones (640 operations, 7,264 items) and compares every
result. The engine bench drives ``job_``, answers ``rd_`` requests from its own
bank model at a fixed latency, returns ``pc_`` credits from an 8-entry model of
the output mux and compares every beat with the model's precoders. It checks the
slot rule, the 5-cycle spacing, the slot map of every request, the credit limit
and the latency figures.

.. list-table:: Engine bench runs
   :header-rows: 1

   * - Run
     - Tones
     - Cycles per tone (compute)
     - Latency figure
   * - Back to back, latency 4
     - 8
     - 1,980
     - 5
   * - Latency 3, 60% output stalls
     - 12
     - 1,980
     - 4
   * - Latency 9, 95% output stalls
     - 6
     - 1,980
     - 10
   * - Job arrives during a precoder move, latency 9
     - 3
     - 1,986 (move waited 9 cycles)
     - 10
   * - Job arrives just before a precoder move, latency 4
     - 3
     - 1,980 (load held 11 cycles)
     - 5
   * - Core reset in mid-tone, then two tones
     - 1 + 2
     - 1,980
     - 5

Every beat matched in every run. The mean interval at the port is 1,976 cycles
back to back. Under 95% output stalls one interval reached 2,084 cycles while the
compute stayed at 1,980, because the output of the previous tone ended early. The
bench therefore checks the compute cycles against 2,048 and the mean at the port.
It fails when one expected bit is changed, when a request misses its slot and
when requests come 4 cycles apart.

The engine sign-off runs the top bench with the engine in place and, beside
it, ``tb/engine_tb.sv`` on the engine ports, with the same bank and output
mux models and no signal from inside the engine. The top never sends an engine
a second job while the first one loads, and it cannot see when the engine
requests. This bench covers both cases:

.. list-table:: Engine sign-off bench runs
   :header-rows: 1

   * - Run
     - Contents
   * - ``+jobs=8 +strict``
     - Eight jobs as fast as the credits allow, so the second reaches an idle
       engine two cycles after the first. Every load then falls on an idle
       engine or at the start of a tone, where no precoder move holds it, and
       each request of a tone must come exactly 5 cycles after the one before.
   * - ``+jobs=6 +stall=90 +seed=2``
     - 90% output stalls, requests at least 5 cycles apart
   * - ``+jobs=2 +reset_at=2600``
     - Core reset in mid-tone, then two tones

All runs compare every beat with the model's precoders and check the slot rule,
the slot map, the job and output credits and the latency figures.

Size
----

A trial synthesis (Yosys with ABC, ASAP7 RVT SS libraries, flattened, macros and
the clock gate cell as black boxes, in ``build/engine_dev``) gives 29,680 cells for
the engine, of which 5,607 are flops, against 24,038 cells and 4,337 flops for the
rotation CORDIC alone. The specification's locked limit allows this, but it is
well above the 21,000 planned.

The direction lane carried through the phase section for the steering operation
(640 flops) is the cheapest cut. Only the steering head uses it, and steering
operations issue at least 11 cycles apart. A two-entry register of steering
vectors in the sequencer, read when the head reaches the real section 16 stages
later, would therefore give the same results for about 100 flops. The 20-bit
real-section direction slice is the next place to cut.
