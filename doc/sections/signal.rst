Signal and frame
----------------

The transmitter sends IRIG 106 Tier II multi-h CPM: quaternary symbols, a 3RC phase pulse and a modulation index
that alternates between 4/16 and 5/16 from symbol to symbol. The downconverter ahead of the chip has recovered the
carrier frequency and the symbol timing, so every antenna delivers two complex samples a symbol at a fixed but
unknown carrier phase. The definitions below are shared by the RTL and by ``model/cpm.py``, which holds them as
code.

Symbols and bits
~~~~~~~~~~~~~~~~

A symbol a takes the values -3, -1, +1 and +3. The trellis and the output use the unipolar form U = (a + 3) / 2,
and the two bits of a symbol are U itself, most significant bit first.

=====  ===  ====
a      U    bits
=====  ===  ====
-3     0    00
-1     1    01
+1     2    10
+3     3    11
=====  ===  ====

The output packs four symbols into a byte in the order received, the first symbol in bits [7:6] and the fourth in
bits [1:0]. Pilot symbols are never output.

Frame
~~~~~

A frame is 1024 symbols. Frame positions 0 to 127 carry the pilot block and positions 128 to 1023 carry 896 data
symbols, which is 224 bytes a frame. The modulation index of a symbol depends on its frame position alone: h = 4/16
at even positions and h = 5/16 at odd positions. Because the frame length is even, the h sequence runs on without
a break from one frame to the next.

Pilot sequence
~~~~~~~~~~~~~~

The pilot symbols come from a 7-bit Fibonacci LFSR s[6:0] with the polynomial x^7 + x^6 + 1. It is loaded with
1111111 at frame position 0. A step shifts the register left and enters s[6] XOR s[5] at s[0], and the register
takes two steps a symbol. The symbol at a position has U = {s[6], s[5]} of the state before its two steps. Each step
thus gives the bit that leaves s[6], and the bit of the first step is the MSB. A block takes 256 steps, which is not
a whole number of 127-step periods, so the generator is reloaded at every frame position 0.

The 128 values of U, four rows of 32 from position 0:

.. code-block:: text

   33320010012011013210112131103322
   01301021231123312031023232121111
   33300020030022033020230322213310
   03202103122313230122113130302223

Phase pulse and phase units
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 3RC phase pulse, with t in symbol periods T, is

.. math::

   q(t) = \frac{t}{6} - \frac{1}{4\pi} \sin\frac{2\pi t}{3} \quad (0 \le t \le 3), \qquad q(t) = \tfrac{1}{2} \quad (t > 3).

All phases inside the chip are integers in phase units (pu) of 2 pi / 1024, taken modulo 1024. A whole symbol turns
the phase by pi h a, which is 128 a pu for h = 4/16 and 160 a pu for h = 5/16. The phase reached by a symbol k half
periods after its start is the partial phase

.. math::

   g(h, a, k) = \mathrm{round}\left(1024\, h\, a\, q(k/2)\right), \qquad k = 0 \ldots 6,

rounded half away from zero, so g(h, -a, k) = -g(h, a, k) and g(h, a, 6) = 512 h a. No entry lies on a rounding tie,
because q(k/2) is irrational for k = 1, 2, 4 and 5, and the product is a whole number for k = 0, 3 and 6.

========  ====  ===  ===  ===  ===  ===  ===  ===
h         a     k=0  k=1  k=2  k=3  k=4  k=5  k=6
========  ====  ===  ===  ===  ===  ===  ===  ===
4/16      +1    0    4    25   64   103  124  128
4/16      +3    0    11   75   192  309  373  384
5/16      +1    0    5    31   80   129  155  160
5/16      +3    0    14   94   240  386  466  480
========  ====  ===  ===  ===  ===  ===  ===  ===

Transmit phase
~~~~~~~~~~~~~~

Symbol n starts at sample 2n, so sample j = 2n + tau (tau = 0 or 1) sees symbols n - 2, n - 1 and n still on their
pulse, and every earlier symbol at its full step:

.. math::

   \phi(j) = \sum_{i \le n-3} 512\, h_i a_i + \sum_{i=n-2}^{n} g\left(h_i, a_i, 2(n-i) + \tau\right) \pmod{1024}.

This integer phase differs from the exact phase by less than one pu. It is the phase of the pilot reference and of
the trellis branches. The stimulus uses the exact phase instead.

Tilted phase
~~~~~~~~~~~~

With a = 2U - 3, the full step 512 h a splits into 1024 h U, which is a multiple of 64 pu for both indices, and a
data-independent part -1536 h. The trellis state therefore holds a tilted phase theta in steps of 64 pu and adds the
data-independent part as the tilt D of the frame position n:

- D(0) = 0 and D(n + 1) = D(n) - T(h_{n-1}) mod 1024, with h_{n-1} the index of position n - 1 (position 1023 for
  n = 0).
- T(4/16) = 384 and T(5/16) = 480. Over a frame the steps add up to 512 x 864, a multiple of 1024, so D is periodic
  in the frame.
- The physical phase of a state (theta, b) at position n is 64 theta + D(n), where b is the symbol at n - 1 and theta
  includes every symbol up to n - 2. The next state is (theta + 16 h_b U(b) mod 16, a).

The first values of D are 0, 544, 160, 704, 320, 864, 480, 0, 640, 160.

The pilot reference starts from the trellis state (theta, b) at frame position 0. The phase at the start of the
pilot block is then 64 theta + 160 a_b, because position 1023 has h = 5/16, and in units of pi/16 this is

.. math::

   \mathrm{pilot\_phase} = (2\theta + 10 U_b - 15) \bmod 32.

Reference waveform
~~~~~~~~~~~~~~~~~~

The reference has amplitude R = 256. A phase phi in pu maps to d = (round(256 cos(2 pi phi / 1024)),
round(256 sin(2 pi phi / 1024))), rounded half away from zero, so the components span -256 to +256 and need 10 bits.
Only phases that are multiples of 256 give a whole number before rounding, so no entry is a tie. A 1024-entry table
or a quarter-wave table must give exactly these values.

Pilot sample j (sample 0 is the first sample of pilot symbol 0) has the reference d(32 pilot_phase +
phi_pilot(j)), where phi_pilot is the transmit phase computed over the pilot symbols alone. This holds for j >= 4,
where every symbol still on its pulse belongs to the pilot.

Stimulus and channel
~~~~~~~~~~~~~~~~~~~~

We verify against stimulus built by ``model/stimulus.py`` from a seed. ``model/make_cases.py`` writes the cases
into ``tests/cases/``, one folder a case, each with a README that lists its seed, channel, Es/N0, offset and
length. The stimulus is built as follows:

- Frames of 1024 symbols, with the pilot block at positions 0 to 127 and uniformly random data symbols.
- A unit-amplitude transmit waveform at T/2 from the exact continuous phase, with a random start phase.
- Two antennas, each with its own channel of four taps at T/2 spacing: one precursor, the main path (gain 1) and two
  echoes. Every echo has a random magnitude in the case's range and a random phase. Each antenna also has its own
  carrier phase and its own amplitude, about 200 ADC steps peak on the main path.
- Complex white Gaussian noise at the case's Es/N0, counted over the full sampled bandwidth of 2/T. A complex
  sample therefore carries noise of variance 2P / (Es/N0), with P the received signal power of that antenna.
- Rounding to 10-bit signed I and Q, half away from zero, and clipping to -512 and +511.
- Capture from a random transmitted sample (the offset) between 8 and 2047, counted from the start of the first
  pilot. The first whole pilot can then start at any sample and at either sample phase of a symbol. Because the
  main path arrives one sample after the precursor, the pilot of frame f reaches ADC sample 2048 f - offset + 1 on
  the main path. The traffic case starts
  within the first four samples instead, so that its first pilot is found and it delivers data from its second
  frame.

.. list-table::
   :header-rows: 1

   * - Case
     - Frames
     - Es/N0
     - Echo magnitudes
     - Used for
   * - ``workload``
     - 9
     - 30 dB
     - 0.05 to 0.20
     - Sustained traffic on both antennas, throughput and power
   * - ``acquire``
     - 6
     - 20 dB
     - 0.15 to 0.35
     - Acquisition, loss of lock and re-acquisition
   * - ``traffic``
     - 3
     - 30 dB
     - 0.05 to 0.20
     - Resets, MBIST in mid-traffic and overflow
   * - ``noisy``
     - 5
     - 9 dB
     - 0.10 to 0.30
     - Bit errors, compared byte for byte with the model
   * - ``carrier``
     - 8
     - 12 dB (pilots)
     - 0.10 to 0.30
     - Data replaced by an unmodulated carrier with one ADC step of noise, so that many paths keep nearly equal
       metrics and the bytes follow the equalizer's rounding and the best-state ties

Each line of ``adc.hex`` is one sample of both antennas, {a_I[9:0], a_Q[9:0], b_I[9:0], b_Q[9:0]} in two's
complement. ``data.hex`` holds the data bytes of every transmitted frame, including frames that begin before the
capture. ``expect.hex`` holds the bytes that the chip-level model (``model/run_model.py``) delivers for the same
samples when the engine runs from the first sample with the register defaults. The delivered bytes are a
contiguous run of the data bytes that starts on a 64-symbol segment, and the case README gives the data byte at
which it starts. The first line of every file is a comment, which ``$readmemh`` skips.

On the first three cases the model locks at the second pilot that it sees whole and delivers bytes from position 320 of that
frame on, with no bit error. The first training pass starts from the reset taps, and when the two antennas arrive
in near opposition of phase its taps are still coarse: the workload stimulus at 25 dB instead of 30 dB gives 6 bit
errors in the first delivered frame and none after it.

Bytes are delivered only once a pass has finished, so the first bytes already come from the first pass's taps. How
right they are depends on MU_SHIFT and on the pilot offset. On a clean channel (single path, and small echoes), the
first pass's taps leave no wrong bit at MU_SHIFT 7 and at most 4 in a 128-bit segment at the default of 8, and the
bytes are right from the second pass on. At MU_SHIFT 9 they leave up to 29 wrong bits, and the bytes are right after
the second pass. At MU_SHIFT 10 and 11 an odd pilot offset leaves up to 58 and 67 wrong bits at any carrier phase,
and the bytes are right only after the fifth and the eighth pass. These figures come from the model over four pilot
offsets and 32 carrier phases (run 28).
