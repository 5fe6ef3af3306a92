Equalizer
---------

The equalizer filters each antenna with 24 complex taps at T/2 spacing, sums the two antennas and hands two 8-bit
samples a symbol to the trellis. In every pilot frame it trains a second set of taps by delayed LMS against the
pilot reference, and swaps the two sets when the pass ends. ``equalizer`` holds the slot schedule, two
``eq_antenna`` units, ``lms_error``, ``combiner``, the tap initialization and the tap snapshot. Each ``eq_antenna``
holds the sample windows of its antenna and two MAC units (``eq_mac``), each with its own ``tap_store``. Unit 0 of
an antenna holds taps 0 to 11 and unit 1 taps 12 to 23. ``model/equalizer.py`` models the group bit for bit with
one call a slot.

Formats
~~~~~~~

All values are two's complement.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Quantity
     - Bits
     - Notes
   * - Sample x, I and Q
     - 10
     - ``{I, Q}`` on the 20-bit ports ``x_a``, ``x_b``, ``train_x_a`` and ``train_x_b``
   * - Tap c, I and Q
     - 16
     - value c / 2^14, tap store word ``{c_I, c_Q}``
   * - Unit sum
     - 30
     - exact sum of 12 complex products
   * - Antenna output
     - 13
     - active and training filters
   * - Reference d, I and Q
     - 10
     - nominal amplitude 256
   * - Error e, I and Q
     - 12
     -
   * - Trellis input y, I and Q
     - 8
     - nominal amplitude 64

A tap store keeps bank b at addresses 16b to 16b + 11, and word k of unit u is tap 12u + k. The bank that the
active filter reads is chosen by one pointer bit, and the other bank is the training bank.

Arithmetic
~~~~~~~~~~

Slot n holds input symbol n, whose samples are x(2n) and x(2n + 1). The active filter forms y(2n) and y(2n + 1)
for each antenna with its active taps:

.. math::

   y_r(m) = \mathrm{sat}_{13}\left(\left(\sum_{i=0}^{23} c_i\, x_r(m - i) + 2^{13}\right) \gg 14\right)

and the combiner gives the trellis input y8(m) = sat8((y_A(m) + y_B(m) + 2) >> 2). Shifts are arithmetic, so they
round down, and sat_N clamps to N signed bits.

Training iteration k runs in the slot of frame position 160 + k, for k = 0 to 115. Its window is
x_k[i] = x(m_k - i), i = 0 to 23, from the stored pilot block, with m_k = 24 + 2k + (k mod 2). The update comes
before the filter and uses the error of the previous iteration:

.. math::

   c_i(k) = \mathrm{sat}_{16}\left(c_i(k-1) + \left(\left(e(k-1)\, x^*_{k-1}[i] + 2^{\mu - 1}\right) \gg \mu\right)\right)

   e(k) = \mathrm{sat}_{12}\left(d(m_k - 12) - y_A(k) - y_B(k)\right)

where y_A(k) and y_B(k) are the 13-bit antenna outputs of the training taps on x_k, μ is MU_SHIFT, the rounding
term is 0 for μ = 0, and the update is left out for k = 0. The products are exact. The update shifts I and Q
separately.

We form the rounded update as (2c + (2v >> μ) + 1) >> 1 with v = e x*. This equals
c + ((v + 2^(μ-1)) >> μ) for every μ from 0 to 15, and it needs no rounding adder ahead of the shifter.

Data path
~~~~~~~~~

Each MAC unit has two complex multipliers of 16 by 10 bits, each with its products summed into one I and one Q
result a cycle. Per slot and unit there are 24 active products (12 taps for two output phases) and 24 training
products (12 updates and 12 filter products), so the two multipliers are busy in every cycle of a training slot.
Multiplier 1 takes the active products for y(2n) and the updates, and multiplier 2 those for y(2n + 1) and the
training filter.

The LMS loop sets the pace of the training. The error of iteration k - 1 feeds all 48 updates of iteration k,
and iteration k must deliver its own error within the 24 cycles of a slot. At one tap every two cycles, which is
what port B gives for a read and a write a tap, a unit needs 22 cycles for its updates alone, and the loop does
not close. The training products therefore come in two bursts of six taps, one tap a cycle, and the active
products fill the cycles between the bursts, so two multipliers a unit are enough. The budget of a slot is:

- 17 cycles from the first to the last update product of a unit (two bursts 12 cycles apart),
- 6 cycles from the last update product to the new error in its register (update add, filter product,
  accumulation, antenna sum and error),
- 1 cycle to spare.

Port B reads a burst of six taps three cycles ahead of its updates and writes them back as the next burst, so
each read word waits in a three-stage delay in ``eq_mac``. Port A reads the active taps in the same bursts, and
multiplier 2 takes each tap two cycles after multiplier 1, from a two-stage delay.

Slot schedule
~~~~~~~~~~~~~

Every event of a slot has a fixed age, counted in cycles from its ``slot_start``. A slot lives for 42 cycles, so
the schedule keeps two lanes that take turns, each with its own age and its slot's bank, training state and frame
position. The main ages are:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Age
     - Event
   * - 2, 3
     - ``x_valid`` with x(2n) and x(2n + 1), held in a staging pair
   * - 3 to 26
     - training stream x_k[0] to x_k[23] into the delay chain
   * - 10
     - window shift by two samples
   * - 11 to 16, 23 to 28
     - port A reads of the active taps
   * - 13 to 18, 25 to 30
     - multiplier 1, active taps for y(2n)
   * - 15 to 20, 27 to 32
     - multiplier 2, active taps for y(2n + 1); port B reads
   * - 19 to 24, 31 to 36
     - multiplier 1, updates
   * - 21 to 26, 33 to 38
     - multiplier 2, training filter; port B writes
   * - 34
     - antenna sums of both phases
   * - 35
     - combiner
   * - 36
     - ``y_valid`` with y0, y1 and ``y_pos``; training tail captured
   * - 40, 41
     - training antenna outputs, then the new error

``y_valid`` therefore comes 36 cycles after the ``slot_start`` of its slot, which is cycle 12 of the next slot
when slots run back to back. ``y_pos`` is ``in_pos`` of the slot minus 6, modulo 1024.

With slots back to back, every cycle of a slot carries the following work in each unit, where "n - 1" marks work
of the previous slot and tap numbers are local to the unit. Outside training, the update, filter and port B
columns are idle except in the swap slot.

.. list-table::
   :header-rows: 1
   :widths: 8 23 23 23 23

   * - Cycle
     - Port A
     - Multiplier 1
     - Multiplier 2
     - Port B
   * - 0
     - read 7, n - 1
     - update 5, n - 1
     - filter 3, n - 1
     - write 3, n - 1
   * - 1
     - read 8, n - 1
     - active 6, n - 1
     - filter 4, n - 1
     - write 4, n - 1
   * - 2
     - read 9, n - 1
     - active 7, n - 1
     - filter 5, n - 1
     - write 5, n - 1
   * - 3
     - read 10, n - 1
     - active 8, n - 1
     - active 6, n - 1
     - read 6, n - 1
   * - 4
     - read 11, n - 1
     - active 9, n - 1
     - active 7, n - 1
     - read 7, n - 1
   * - 5
     - idle
     - active 10, n - 1
     - active 8, n - 1
     - read 8, n - 1
   * - 6
     - idle
     - active 11, n - 1
     - active 9, n - 1
     - read 9, n - 1
   * - 7
     - idle
     - update 6, n - 1
     - active 10, n - 1
     - read 10, n - 1
   * - 8
     - idle
     - update 7, n - 1
     - active 11, n - 1
     - read 11, n - 1
   * - 9
     - idle
     - update 8, n - 1
     - filter 6, n - 1
     - write 6, n - 1
   * - 10
     - idle
     - update 9, n - 1
     - filter 7, n - 1
     - write 7, n - 1
   * - 11
     - read 0
     - update 10, n - 1
     - filter 8, n - 1
     - write 8, n - 1
   * - 12
     - read 1
     - update 11, n - 1
     - filter 9, n - 1
     - write 9, n - 1
   * - 13
     - read 2
     - active 0
     - filter 10, n - 1
     - write 10, n - 1
   * - 14
     - read 3
     - active 1
     - filter 11, n - 1
     - write 11, n - 1
   * - 15
     - read 4
     - active 2
     - active 0
     - read 0
   * - 16
     - read 5
     - active 3
     - active 1
     - read 1
   * - 17
     - idle
     - active 4
     - active 2
     - read 2
   * - 18
     - idle
     - active 5
     - active 3
     - read 3
   * - 19
     - idle
     - update 0
     - active 4
     - read 4
   * - 20
     - idle
     - update 1
     - active 5
     - read 5
   * - 21
     - idle
     - update 2
     - filter 0
     - write 0
   * - 22
     - idle
     - update 3
     - filter 1
     - write 1
   * - 23
     - read 6
     - update 4
     - filter 2
     - write 2

Sample windows
~~~~~~~~~~~~~~

The active window holds 25 samples, window[p] = x(2n + 1 - p). Multiplier 1 of unit u reads window[12u + t + 1]
for local tap t and multiplier 2 reads window[12u + t], so each unit sees 13 samples and every active tap is read
once for both output phases. The two new samples of a slot arrive while the previous slot still reads the window,
so they wait in a staging pair until the shift at age 10. The window is reset to zero, because the first 12 slots
after a reset read samples that were never written.

The training stream passes through a delay chain of 23 stages per antenna that shifts every cycle. Sample x_k[i]
arrives at age 3 + i, so it stands in stage s at age 4 + i + s, and each unit takes its operands from fixed stages.
The update needs the previous window, but x_(k-1)[i] = x_k[i + δ] with δ = m_k - m_(k-1), which is 1 for even k and
3 for odd k. Only x_(k-1)[21] to x_(k-1)[23] lie beyond the current stream, and these three samples are captured
from the chain at age 36 of each training slot for the next iteration. This replaces a second 24-sample window.

Bank swap and copy
~~~~~~~~~~~~~~~~~~

``swap`` comes with the ``slot_start`` of position 276. The pointer bit flips there, so that slot filters with
the new taps. In the same slot port B copies the new active bank into the training bank: it reads the new active
bank in its read bursts and writes the words unchanged into the other bank in its write bursts, so the next pass
starts from the latest taps. The last writes of iteration 115 end at age 14 of the swap slot, before the copy and
the port A reads touch those words.

Port A and port B of a tap store never meet on one word. Port A reads the active bank while port B works in the
training bank, and in the swap slot port B reads the active bank but writes only the other one. An assertion in ``tap_store`` checks
that no word is read on one port and written on the other in the same cycle.

Initialization
~~~~~~~~~~~~~~

After every ``rst_dp_n``, including the one that ends MBIST, port B writes all 32 words of both banks in 32 cycles:
tap 12 (word 0 of unit 1) with 8192 + 0j, which is 0.5, and every other word with zero. ``init_done`` rises after
the last write. No slot may start before it, which an assertion checks. The writes start from a register one
cycle after the reset ends, so the stores see no access while ``rst_dp_n`` is low, as MBIST requires around the
edges of BIST_EN.

Tap snapshot
~~~~~~~~~~~~

A write to TAP_SELECT (``tap_select_write``) clears ``tap_ready`` and selects a tap. The read goes through port A
in the first cycle in which port A is idle and port B writes nothing, which in back-to-back slots is one of cycles
5 to 8 and 17 to 20. The word is registered two cycles later into ``tap_i`` and ``tap_q``, and ``tap_ready`` rises
with it, at most 13 cycles after the write. A snapshot of the training bank during a pass or a bank copy returns
the word as it stands at that read.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``tap_select`` bits
     - Meaning
   * - [4:0]
     - tap 0 to 23
   * - [5]
     - antenna (0 A, 1 B)
   * - [6]
     - bank (0 active, 1 training), resolved against the pointer bit at the read

Interface timing
~~~~~~~~~~~~~~~~

The schedule relies on the timing that frame control gives its outputs:

- Slots start at least 24 cycles apart. Idle cycles between slots are allowed.
- Both ``x_valid`` pulses of a slot come before age 10.
- In a training slot, ``train_active`` and ``train_k`` are valid at age 3, and ``train_x_valid`` is high from age 3
  to age 26 with the 24 samples in order.
- ``train_d_valid`` comes while ``train_k`` holds the slot's iteration, because the reference is kept by the
  parity of k.
- ``swap`` comes with ``slot_start``.

Assertions in ``equalizer`` check the slot spacing, the sample ages and the training stream.

Size
~~~~

The group holds 32 real multipliers of 16 by 10 bits, which set its size. A trial synthesis of the group at the
slow corner gave about 46,000 cells, 5,000 of them registers, of which each MAC unit takes about 7,800 (estimate,
before scan insertion and without layout). Its longest stage is a complex multiply from the operand registers to
the product registers, with about 5.7 ns of logic. Should layout leave too little of the 7.27 ns period, the four
real products can be registered before they are summed, for about 500 more cells a unit.

Verification
~~~~~~~~~~~~

``tests/unit/equalizer_tb.sv`` drives the group with frame control's timing from the vectors in
``tests/cases/equalizer/``, which ``make_vectors.py`` there generates with ``model/equalizer.py``. Each case runs
161 slots from position 140 to 300 with random idle cycles between slots: CPM-like samples of two antennas through
small multipath channels, a full training pass against the clean waveform, the swap and the slots after it. The
bench compares y0, y1 and ``y_pos`` of every slot and the age of ``y_valid``, then reads all 96 taps of both banks
through the snapshot path and compares them with the model. A snapshot is also taken under traffic, and the run
ends with a data-path reset in mid-slot, after which no output may follow and the taps must be back at their
initial set.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Case
     - MU_SHIFT
     - Covers
   * - nominal
     - 9
     - the default step, taps converging without saturation
   * - saturate
     - 0
     - the unrounded step, error, tap and output saturation
   * - fine
     - 14
     - a small step where the rounding decides most updates
