Run 5: first mutant run
=======================

``signoff run signoff/cpmd_chip.toml --only mutants`` on four cores, 929 s, with the twelve bench runs of run 4.
The first attempt did not build: the kit's pad models declare the pad pin inout, and once synthesis had flattened
the pads into the mutated netlist Verilator rejected the port connection as an assignment to an input. Commit
ab08e6b gives only the corner cell a view of its own and lets the other pads take their Liberty-derived models.

::

    FAIL  mutants      1 of 2 items passed, 929 s
            fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Result
   * - All modules
     - 21 of 30
     - 26
     - fail
   * - Control logic
     - 15 of 20
     - 14
     - pass

The survivors fall into three groups:

- Arithmetic bits in the equalizer and trellis: a saturation constant in ``eq_mac``, the rounding constant of an
  antenna output, an ACS branch-metric bit, a path-metric subtraction bit, a survivor-tail write position, a
  traceback ready condition and the path-metric read timing. At the bench's 30 dB the detector has enough margin
  that the decided bytes stay right, and the bench compares only those bytes with the transmitted data.
- A stored sample bit that no reader uses (a sign-extension bit of the pilot store's word).
- The select of the input buffer's clock mux in test mode, which the functional runs never reach.

Next. A byte-exact comparison with the bit-true model at low SNR, where the model's own errors are part of the
expected stream, and a comparison of the trained taps read over SPI with the model's. The mutant bar stays in
``signoff/pending`` until they catch enough.

Coverage. The first, failed attempt ran the coverage check in the same call, which passed (``PASS coverage 3 of 3
items passed, 334 s``, with 110 points in constant functions not counted). Its figures were lost when the next
mutant run emptied the folder, so only the verdict is recorded here.
