Trellis detector
================

The trellis detector takes one symbol's two samples ``y0`` and ``y1`` from the combiner and runs a
64-state Viterbi search over the tilted-phase trellis of the multi-h CPM signal. Every survivor keeps
its own tail symbol, so the third symbol of the 3RC pulse is handled by per-survivor decision
feedback. Decisions go to three survivor banks, and a traceback over two 64-symbol segments turns
them into bytes and into the pilot phase that the pilot reference needs. The reference model is
``model/trellis.py``, and the RTL matches it bit for bit.

State and transitions
---------------------

Symbols are used in unipolar form, U = (a + 3) / 2. In symbol n (frame position ``y_pos``) the state
is (theta, b):

- theta is the tilted phase in steps of 2 pi / 16. It holds U of every symbol up to n - 2.
- b is U of symbol n - 1.

The input a leads from (theta, b) to (theta + m b mod 16, a). The step m is the h of symbol n - 1 in
sixteenths, so m = 5 at even ``y_pos`` and m = 4 at odd ``y_pos``. The tail t of a state is U of
symbol n - 2 on its survivor, which is the decision taken when the state was last written.

The physical phase of a state is 64 theta + D(``y_pos``) in pu (2 pi / 1024), where D is the tilt of
the signal definition. D is a multiple of 32 pu, and we compute it from ``y_pos`` as

   D / 32 = (5 ``y_pos``\[5:1] + 17 ``y_pos``\[0]) mod 32.

Branch terms
------------

The branch from (theta_b, b) with tail t and input a correlates each sample with the phase

   phi(tau) = 64 theta_b + D + g(h_t, t, 4 + tau) - 512 h_t a_t + g(h_b, b, 2 + tau) + g(h_a, a, tau)

and maximizes Re{y0 exp(-j phi(0)) + y1 exp(-j phi(1))}. We evaluate this on a pi/16 grid, which the
model shows costs no measurable error rate against an exact floating-point search of the same trellis.

Per symbol, each sample gets a projection table of 32 phases, P(k) = Re{y exp(-j k pi / 16)}:

- P(k) = floor((y_i C(k) + y_q S(k)) / 256) for k < 16, with C(k) = round(64 cos(k pi / 16)) and
  S(k) = round(64 sin(k pi / 16)). The result lies in -46 to 45 and is kept in 7 bits.
- P(k + 16) is stored as the ones' complement of P(k), so a half turn is an inversion.
- Entry i of the stored table is P(D / 32 + i), so the tilt is applied once per symbol.

The table is a ring of 16 entries. Eight fill cycles shift in two entries each. Each butterfly cycle
turns it by pi/8, one step of theta, and the two entries that wrap are inverted. The phase of every
branch then sits at a fixed table position that depends only on the parity of ``y_pos``, the tail and
the symbols b and a. Position e is the rounded partial phase, floor((psi + 16) / 32), less 2 m b. The
first sample's phase does not depend on a (g(h, a, 0) = 0), so each predecessor needs one first-sample
term and four second-sample terms. The tail of the predecessor selects among eight stored positions
for each term (four tails and two parities). ``FIRST_TAP`` and ``SECOND_TAP`` in the model are the
position tables, typed into ``branch_metric.sv`` as constants.

Add-compare-select and path metrics
-----------------------------------

Path metrics are 11-bit two's complement numbers that wrap. Two metrics are compared by the sign of
their 11-bit difference, which orders them correctly as long as they differ by less than 1024:

- A branch metric lies in -92 to 90, a range of 182.
- Every state is reachable from every other in three symbols, for either parity, so metrics of one
  symbol are within 3 x 182 = 546 of each other.
- Candidates of one add-compare-select are within 546 + 182 = 728, below 1024.

So no renormalization step is needed and the add-compare-select holds no subtractor. Metrics and tails
reset to zero.

Butterfly j (0 to 15) computes the four states (j, a). Its predecessors are (j - m b, b) for b = 0 to
3, and every path metric feeds all four ACS units. The unit for a adds the predecessor metric, the
first-sample term and the second-sample term, and picks the larger candidate with these tie rules,
which the best-state search uses too:

- b = 0 against 1 and 2 against 3, the lower b winning a tie,
- then the two winners, the lower b winning a tie.

The best state of a symbol is the one with the largest new metric. The four states of a butterfly
are compared by the same rules, and a later butterfly replaces the best so far only when it is
strictly larger.

Metrics and tails are kept in two register sets. In each symbol one set is read and the other
written, and the roles swap at the end of the write. Each set holds four rings of 16 entries, one a
value of b, that turn one position per butterfly. The predecessor of butterfly j is always at
position 0 of ring b. State (j, a) is written at position m' a - 1 mod 16 of ring a, where m' = 4 +
``y_pos``\[0] is the step of the next symbol, so the next symbol reads it in the right order. A
decision enters the tail registers in the cycle after its add-compare-select, and is read in the next
symbol, at least 9 cycles later at the shortest ``y_valid`` spacing.

Symbol schedule
---------------

A symbol takes 24 cycles, counted from its ``y_valid`` (cycle 0):

.. list-table::
   :header-rows: 1

   * - Cycles
     - Step
   * - 1 to 8
     - Projection tables filled, two entries of each a cycle
   * - 9 to 24
     - Butterfly j = cycle - 9: tails, predecessor metrics and branch terms read, first-sample term
       added
   * - 10 to 25
     - Add-compare-select of butterfly cycle - 10, result registered
   * - 11 to 26
     - Metrics and tails written, best-state search, decisions collected into words
   * - 15, 19, 23, 27
     - Decision words 0 to 3 written to the survivor bank
   * - 27
     - Segment end: traceback start and bank rotation, when ``y_pos`` mod 64 = 63

``y_valid`` must come at least 24 cycles after the previous one. An assertion in ``trellis.sv`` checks
this. The write of one symbol overlaps the fill of the next, so it keeps its own copy of ``y_pos``.
Every add-compare-select result is registered exactly one cycle after its operands are read.

Survivor memory
---------------

Each symbol's 128 decision bits take four words of a single-port 256 x 32 bank. Symbol ``y_pos`` is
at address 4 (``y_pos`` mod 64) + w. Word w holds the states with theta from 4w to 4w + 3. State
(theta, a) is at bits 2 (4 theta[1:0] + a) and gives the winning b.

The three banks rotate their roles at every segment end, after the last word of the segment is
written:

.. list-table::
   :header-rows: 1

   * - Bank
     - Role while segment k + 1 is written
   * - k + 1 mod 3
     - Written
   * - k mod 3
     - Traceback through segment k
   * - k - 1 mod 3
     - Decoded segment k - 1

Every enable of the banks is low while ``bist_en`` is high.

Segments and traceback
----------------------

A segment is the 64 symbols with one value of ``y_pos``\[9:6]. It ends with the symbol at
``y_pos`` mod 64 = 63, whether or not it is complete. It is complete when each of its symbols had
``y_pos`` equal to the previous symbol's ``y_pos`` plus one, its first symbol included. The first
symbol after a reset has no predecessor, so its segment is never complete.

At the end of segment k a traceback starts when segments k and k - 1 are both complete and segment
k - 1 is either segment 0 of a frame or a data segment (2 to 15) in which every symbol had
``decode_en`` = 1. Segment 1 is all pilot and is not decoded.

The traceback starts at the best state of the segment's last symbol. It reads one decision a step,
three cycles per step, 64 steps through segment k and 64 through segment k - 1. The step from state
(theta, a) at ``y_pos`` reads b and moves to (theta - m b, b), with m = 5 at even and 4 at odd
``y_pos``. Symbols of segment k - 1 are collected into a 128-bit register in reverse, so they come
out in transmit order. The whole pass takes 385 cycles from the segment end.

Output
------

The result of a traceback is issued with the 18th ``y_valid`` after the symbol that ended its
segment. Tying the output to a symbol count keeps it independent of the ``y_valid`` spacing. At 24
cycles a symbol the pass has finished 20 cycles before then.

- A data segment gives 16 bytes, when ``decode_en`` is 1 at that ``y_valid``. Each byte holds four
  symbols as U, the first in bits [7:6]. ``byte_valid`` pulses once for each byte, one byte every four
  cycles, starting two cycles after the ``y_valid``.
- Segment 0 gives ``pilot_phase``, with a ``pilot_phase_valid`` pulse in the cycle after the
  ``y_valid``.

With contiguous positions, the bytes of the segment at positions 64 s to 64 s + 63 leave with the
symbol at ``y_pos`` 64 s + 145. The ``pilot_phase`` of a frame leaves with the symbol at ``y_pos`` 145,
which the equalizer delivers in the slot with ``in_pos`` 151, nine slots before training needs it.

A segment end cancels a result that has not been issued yet, and stops its traceback when it is still
running. This only happens when ``y_pos`` jumps. Without the cancel, the next bank rotation would write
into the bank that the traceback reads.

pilot_phase
-----------

The last step of the traceback through segment 0 gives the state (theta, b) of the symbol at ``y_pos``
0. There theta holds every symbol of the previous frame but its last, and b is its last, with h =
5/16. The phase at the pilot start, in units of pi/16, is then

   ``pilot_phase`` = (2 theta + 10 b - 15) mod 32.

It is always odd, because a phase on the trellis grid at a frame start is an odd multiple of pi/16.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_dp_n``
     - in
     - 1
     - Core clock and data-path reset
   * - ``y_valid``
     - in
     - 1
     - Pulse with the samples of one symbol, at least 24 cycles apart
   * - ``y0_i``, ``y0_q``, ``y1_i``, ``y1_q``
     - in
     - 8
     - Samples tau = 0 and 1, two's complement, nominal amplitude 64
   * - ``y_pos``
     - in
     - 10
     - Frame position of the symbol
   * - ``decode_en``
     - in
     - 1
     - Segments are decoded and bytes issued only while it is 1
   * - ``bist_en``, ``bist_cmd``
     - in
     - 1, 14
     - MBIST bus to the three survivor banks
   * - ``pilot_phase``, ``pilot_phase_valid``
     - out
     - 5, 1
     - Phase at the pilot start in pi/16, and its pulse
   * - ``byte_valid``, ``byte_data``
     - out
     - 1, 8
     - Decided bytes, at most one every four cycles
   * - ``bist_pass``
     - out
     - 3
     - Pass flags of survivor banks 0 to 2

Verification
------------

``tests/unit/trellis_model_test.py`` checks the model: every successor lies on the 16 phases for
both h, the tilt formula matches D, and noise-free CPM at three phase rotations decodes without error
and gives the right ``pilot_phase`` at every frame start.

``tests/unit/trellis_tb.sv`` drives the RTL with vectors that ``tests/unit/make_trellis_vectors.py``
writes from the model, and compares every byte and ``pilot_phase`` with the model. It takes
``+case=NAME``:

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - ``clean``
     - 3,300 noise-free symbols at 24 cycles, ``decode_en`` rising after 400 symbols
   * - ``noisy``
     - 3,200 symbols at 12 dB SNR, spacing 24 to 30 cycles, ``decode_en`` gaps, a frame slip and a
       data-path reset in mid-traffic followed by a ``y_valid`` in the first cycle
   * - ``slip``
     - ``y_pos`` jumping onto segment ends, which cancel a running, a finished and an unstarted
       traceback
