Frame control
-------------

``frame_control`` runs the engine in symbol slots, finds and tracks the pilot blocks, keeps the frame position,
stores each pilot block of both antennas and feeds the training pass of the equalizer. It holds the slot sequencer,
``pilot_search``, one ``pilot_store`` for each antenna and ``pilot_reference``. ``model/frame.py`` models it slot
by slot and bit for bit.

Slots
~~~~~

A slot is exactly 24 cycles. It starts when both input buffers hold at least two samples, RUN is set, the data path
is out of reset and the tap initialization is done (``init_done``). The condition is checked in every idle cycle and in
the last cycle of a slot, so slots run back to back as long as samples are waiting. Both
buffers are popped in the first two cycles of every slot. Because the pops are common, the samples of the two
antennas always arrive in the same cycles, and an assertion checks this.

The slot counter is the input symbol index n, and the slot holds samples 2n and 2n + 1. ``in_pos`` is the frame
position of that symbol. It advances by one at every slot start, and is 1023 after a reset so that the first slot
is position 0. Every event of the unit has a fixed cycle in the slot:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Event
   * - 0
     - ``slot_start``, new ``in_pos``, ``pop``. ``swap`` and ``train_done`` in the slot of position 276. First
       training read.
   * - 1
     - ``pop``.
   * - 2, 3
     - ``x_valid`` with samples 2n and 2n + 1. Capture requests to the pilot stores.
   * - 3 to 26
     - ``train_x_valid`` with the 24 training samples of the slot, which reach into the next slot.
   * - 4 to 19
     - Correlation.
   * - 11
     - ``train_d_valid``.
   * - 22
     - New ``lock``, ``lock_gained`` and ``lock_lost`` after the decision of the slot.

Pilot correlator
~~~~~~~~~~~~~~~~

The template is the sign pattern of the ideal pilot waveform at start phase 0, pilot samples j = 4 to 67. Samples
below 4 are left out because they still depend on the symbols before the pilot. Bit i of each word below is the
sign (1 for negative) of template sample i, that is pilot sample 4 + i:

- I: ``0xFCE0007FFC3F1C63``
- Q: ``0x61F07E1F0F01C706``

The correlator keeps the sign bits of the last 64 samples of both antennas. In slot n the window holds samples
2n - 62 to 2n + 1, so it ends on the slot's second sample. With x and t standing for the sign-quantized samples
(each part +1 or -1, a zero counting as positive), the metric is

.. math::

   C_r = \sum_{i=0}^{63} x_r(2n - 62 + i)\, t^*(i), \qquad M = \sum_{r \in \{A, B\}} \left(|\mathrm{Re}\, C_r| + |\mathrm{Im}\, C_r|\right)

Each term of C is one of 2, 2j, -2 and -2j, so M is even and runs from 0 to 256. Taking the magnitude of each
antenna's sum makes the metric independent of the carrier phase, and adding the antennas gives the diversity gain
without needing their relative phase. A pilot that starts at sample 2P gives its peak in slot P + 33, whose
position is 33 once the frame position is right.

The window is a ring of 64 four-bit entries. Each new sample shifts in at the newest end. From cycle 4 to cycle
19 the ring turns by four entries a cycle, so the correlator sees four window samples a cycle against four template
bits and is back in place after 16 cycles. The metric is registered in cycle 20 and judged in cycle 21. For 31
slots after a reset the window still holds samples from before it, so no metric counts as above the threshold
until the 32nd slot.

Detection and lock
~~~~~~~~~~~~~~~~~~

A slot is above the threshold when M >= SYNC_THRESHOLD (default 128). A slot is a peak when it is above the
threshold and the next slot's metric is not larger. The peak is therefore found one slot late, and the frame
position is set so that the slot after the decision has position 35.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - State
     - Behaviour
   * - Search
     - No frame position. The first peak sets it, stores its metric as the best and moves to candidate.
   * - Candidate
     - The frame position is set and the pilot stores capture. A later peak with a metric above the best moves the
       frame position to it. At the next position 33 an above-threshold metric sets ``lock`` and pulses
       ``lock_gained``. Otherwise the state returns to search, unless the slot before was itself a better peak.
   * - Locked
     - Each pilot is checked twice. Position 33 correlates with the template as above, and position 65 with a
       second template, pilot samples 68 to 131. The pilot is a hit when both metrics reach the threshold and a
       miss otherwise. The decision is taken at position 65. A miss is counted, a hit clears the count, and a
       second miss in a row clears ``lock``, pulses ``lock_lost`` and returns to search. The frame position never
       moves here.

The second template of the lock check is, bit i for pilot sample 68 + i:

- I: ``0x0000787FFC43FE19``
- Q: ``0xFC00E001F1FF0780``

Its metric is judged like the first, but it is never a peak. Each metric is compared with the threshold in force in
its own slot. The check needs two windows because the pilot correlates with itself. On a clean channel at the worst
carrier phase, a pilot displaced by L samples from the frame position gives up to 144 in the first window alone (L
= 161 and 162, and 136 at L = 14), so a frame position that has slipped could keep the lock on the wrong samples.
With both windows, no lag of two samples or more within the pilot gives more than 112 in both at once, at either
slot pairing and any carrier phase. Where a window reaches the data beside the pilot, random data gave up to 112 as
well (20 draws after the pilot, and 50 draws before it in which no try of 203,200 reached 128), but the review of
the repairs found 128 at four lags before the pilot in about one try of 3000. On a clean channel at the default
threshold a slip is therefore missed at nearly every pilot and loses the lock at the second missed one. A slip keeps
the lock only when it leaves the pilot within one sample of position 33: at an even pilot offset a slip of one
sample either way, and at an odd offset a slip of one sample toward position 33 or of two samples across it. Both
metrics then stay from 152 to 232 on a clean channel. After such a slip the bytes are wrong until a pass has
trained on a whole shifted pilot block, which at MU_SHIFT 7 and 8 is the first pass after the slip, or the second
when the slip falls inside the pilot block, so for at most three frames (592 slips of the model, run 28). At
9 dB Es/N0 on the multipath channel of the noisy case, the check misses the real pilot in up to 5.2% of frames at
an odd offset and in none at an even offset, against 4.8% with the first window alone, and a pilot displaced by two
samples still counts as a hit in 1.5% of frames, which can delay the loss of lock by a frame (400 pilots each).
``model/lock_check.py`` gives these figures.

The candidate state keeps looking for a better peak because data symbols can give sidelobes near the threshold.
In the unit-test cases (10 to 20 dB Es/N0) about 0.2% of the data slots reached the default threshold, with
metrics up to 152, while the pilots gave 184 to 256. A false first peak is therefore replaced when the real pilot
passes, and the confirmation a frame later settles it. When the pilot
start falls between two slots (an odd sample offset), both slots give similar metrics and either is kept. Data
that repeats pilot symbols 2 to 33 at the same place in every frame can take the lock, and keeps it only if it also
repeats pilot symbols 34 to 65 after them.

Every reset of the data path, including the MBIST hold, returns the unit to search with ``in_pos`` at 1023 and
clears ``lock`` and ``trained`` without a ``lock_lost`` pulse. The frame counter runs on through loss of lock, so
``in_pos`` jumps only at a new peak.

Pilot capture
~~~~~~~~~~~~~

While a frame position is set (candidate or locked), the slots of positions 0 to 127 write their samples to the
pilot stores, the sample with half-symbol tau at address 2 in_pos + tau. A word holds I in bits [31:16] and Q in bits
[15:0], each sign-extended from 10 bits. The stores are single-port memories, and a pass reads them only in
positions 160 to 275, so writes and reads never meet. A lock at position 33 always follows a frame position that
has been in place since the previous position 35, so the store holds the whole block of the current frame
whenever a pass starts.

Training schedule
~~~~~~~~~~~~~~~~~

A pass is decided in the first cycle of the slot with position 160. It runs when all of these hold:

- ``lock`` is set.
- TRAIN_EN is set.
- A ``pilot_phase_valid`` pulse has come since the start of the slot with position 0 of this frame.

The pass then runs iterations k = 0 to 115 in the slots of positions 160 + k, and ``pilot_phase`` is taken at
k = 0 for the whole pass. Lock can only drop at position 65, so a pass that has started always ends with its swap.

In iteration k the unit reads the stored samples m_k down to m_k - 23, where m_k = 24 + 2k + (k mod 2), one word a
cycle from cycle 0 of the slot. The words reach ``train_x_a`` and ``train_x_b`` three cycles after each read, with
a ``train_x_valid`` pulse, so sample x(m_k - i) comes in cycle 3 + i. ``train_k`` and ``train_active`` change with
the first pulse of an iteration, and ``train_active`` falls after its last pulse unless the next iteration follows
at once. The reference d(m_k - 12) comes with the ``train_d_valid`` pulse in cycle 11, and ``train_d_i`` and
``train_d_q`` hold it until the next pulse.

``swap`` and ``train_done`` pulse in cycle 0 of the slot with position 276, which is the first slot on the new
taps. ``trained`` is set by that pulse and cleared whenever ``lock`` is clear. ``decode_en`` is ``lock`` and
``trained``.

Pilot reference
~~~~~~~~~~~~~~~

``pilot_reference`` computes d(j) for j = m_k - 12 = 2(6 + k) + (k mod 2), one sample an iteration. The symbol of j
is n = 6 + k and its half-symbol tau = k mod 2 = n mod 2, so the h of each of the three symbols in the pulse follows
from tau alone. The phase is

.. math::

   \phi(j) = 32\, \mathrm{pilot\_phase} + \sum_{i=0}^{n-3} 512\, h_i a_i + g(h_{n-2}, a_{n-2}, 4 + \tau)
             + g(h_{n-1}, a_{n-1}, 2 + \tau) + g(h_n, a_n, \tau) \pmod{1024}

and d = (round(256 cos), round(256 sin)) of it. The unit holds the LFSR, the three newest pilot symbols and the sum
of the full steps of all older ones. At k = 0 it reloads the LFSR and generates symbols 0 to 6, one a cycle in
cycles 1 to 7. At every later iteration it generates one symbol in cycle 1. The phase is added up in cycle 8. One
quarter-wave table of round(256 sin(2 pi p / 1024)) for p = 0 to 256 gives the sine in cycle 9 and the cosine, as
the sine a quarter turn on, in cycle 10.

Memories and test
~~~~~~~~~~~~~~~~~

Each pilot store is one ``mem_1p_256x32``. Its enables, address and write data come from registers inside
``pilot_store``, and it is read through the wrapper's read register. The pass flags are ``bist_pass[0]`` for
antenna A and ``bist_pass[1]`` for antenna B. During MBIST the unit is held in reset, so its enables stay low.

The unit testbench ``tests/unit/frame_control_tb.sv`` runs four vector sets, which
``tests/cases/frame_control/generate.py`` writes from ``model/stimulus.py`` and ``model/frame.py``:

- ``acquire``: 20 dB, acquisition and three passes, with RUN pauses.
- ``fades``: 14 dB, one lost pilot (lock kept), three lost pilots in a row (lock lost, a false candidate
  rejected, lock regained), a frame with TRAIN_EN clear, a frame without ``pilot_phase`` and a threshold above the
  largest metric.
- ``resets``: 10 dB, a short data-path reset during a pass and a 3000-cycle hold like that of MBIST, each followed
  by a new acquisition.
- ``slips``: 20 dB, 161 samples dropped while locked (lock lost at the second check, lock regained), then one
  sample dropped (lock kept) and then two (lock lost).

The input buffers are modelled in the testbench, with samples arriving either at once, which gives back-to-back
slots, or at about two a slot, which leaves idle cycles. Every slot's ``in_pos``, ``lock``, ``trained``,
``decode_en`` and pulses, every training sample and every reference value are compared with the model.
