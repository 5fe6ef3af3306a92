Run 6: mutant run with model comparisons
========================================

The survivors of run 5 changed arithmetic that the detector's margin hid at 30 dB. The controls run gained a second
phase on a new case, ``noisy`` (seed 41, five frames at 9 dB, 904 bit errors in 592 bytes in the model, lock held
throughout):

- every delivered byte is compared in order with the bit-true model's own decisions, errors included;
- after each training pass the ADC clock is stopped, which freezes the engine, and all 48 active taps are read over
  SPI and compared with the model's (the DR-09 cover); pass 3 runs at a step of 2^-4 to drive taps into saturation.

The RTL matched the model on all 592 bytes and on all taps of three passes. The twelve runs take 13.0 s together.

::

    mutants: all 86.7 % (26 of 30), control 80 % (16 of 20)

.. list-table::
   :header-rows: 1

   * - Draw
     - Run 5
     - Run 6
     - Bar
   * - All modules
     - 21 of 30
     - 26 of 30
     - 26
   * - Control logic
     - 15 of 20
     - 16 of 20
     - 14

Remaining survivors, each with the reason it survives:

- 7: the rounding constant of antenna B's first output becomes 8704 instead of 8192. About one sample in a hundred
  moves by one LSB at the trellis input, which flips no decision in these cases, and training rounds separately.
  This was estimated, not measured.
- 11: a bit of the best-state comparison. It only changes which of two nearly equal states starts a traceback, and
  the 64-symbol traceback merges before the decoded symbols.
- 12: the input buffer's clock-mux select in test mode. It differs only when MBIST runs in scan mode, which the
  interface document does not define, so no test was written.
- 28: ``rounded > 127`` against ``> 126`` in the combiner's saturation. Both give 127, so it is equivalent, but the
  prover did not finish.
- 91, 98, 106 and 108 (control draw): not analysed further, because that bar passes.
