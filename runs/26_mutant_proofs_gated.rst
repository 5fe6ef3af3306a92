Run 26: mutant proofs on the gated RTL
======================================

``make mutant-proofs`` proves five mutant survivors equal to the RTL (runs 12 and 19). On the gated RTL of commit
4af516d it proved none of them. Every proof stopped in elaboration, because the mutated modules now instantiate the
clock gate wrapper, which the proofs did not read:

::

    FAIL saturation_126: (ERROR, rc=16) after 1 s
    combiner.sv:45:3: error: unknown module 'clock_gate'
    0 of 5 mutants proved equal to the original

Fix
---

- Every proof reads ``rtl/lib/clock_gate.sv`` and ``scripts/mutant_proofs/sg13g2_slgcp_1.sv``, a model of the
  kit's latch-based gate cell written for the proofs. Its latch passes ``GATE`` or ``SCE`` while ``CLK`` is low,
  and ``GCLK`` is ``CLK`` ANDed with the latch. This is the function of the kit's Verilog model, which was compared
  by reading and is not read by the proofs.
- Both engines (smtbmc with Yices, and ``abc pdr``) step every register on one clock, and sby rejects a register on
  a derived clock. After elaboration, ``formalff -declockgate`` therefore moves each register behind a gate to
  ``clk`` with the latch input as its clock enable, so it loads on the edges where the gated clock rises. A latch
  still in use after that fails the run. Per copy, the combiner has 1 gate, the trellis cut 5, the SPI slave 2 and
  the output port 9, and no latch was left in any proof.
- The miters hold ``scan_en`` low in both copies. Scan shift replaces the registers through chains that the RTL
  does not contain, so the proofs cover operation with ``scan_en`` low only.
- The path metrics keep each rotating set in ``ring_set`` behind its own gate, so the trellis proofs read
  ``rtl/ring_set.sv``. The trellis miter compares both sets' rings, the registered set loads ``set_load``, and the
  survivor tail's ``set_load`` pin, which replaces its ``write_active`` pin.
- The SPI miter also compares the new output ``spi_miso_en``.
- Each line of ``mutants.tsv`` gives the mutant's line, and the script fails a mutant whose text is not on that
  line. An elaboration error is now quoted in the script's output.

The mutants are the same as in release 1.1. The configured draw of the gated RTL (run 23) reports 23 at
``combiner.sv:29`` and 98 at ``trellis.sv:48``, which are the first two below, and 107 at ``trellis.sv:43``, the
assignment that the third one's condition on line 42 guards. The MISO shift condition moved into ``shift_out``,
which the MISO register and the transmit register both read, as they read the one condition in 1.1.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw on release 1.1
     - Place in the 2.0 RTL
   * - ``saturation_126``
     - configured, 28
     - ``combiner.sv:29``
   * - ``read_window_unbounded``
     - configured, 98
     - ``trellis.sv:48``
   * - ``front_without_wrap``
     - configured, 108
     - ``trellis.sv:42``
   * - ``miso_shift_without_frame_end``
     - seed 2, 90
     - ``spi_slave.sv:114``
   * - ``full_flag_read_bit2_high``
     - seed 3, 10
     - ``output_port.sv:29``

Results
-------

The proofs ran one after another on one core, in 5 minutes 28 seconds:

::

    PASS saturation_126: proved by k-induction in 1 s
    PASS read_window_unbounded: proved by k-induction in 155 s
    PASS front_without_wrap: proved by k-induction in 119 s
    PASS miso_shift_without_frame_end: proved by abc pdr in 52 s
    PASS full_flag_read_bit2_high: proved by k-induction in 1 s
    5 of 5 mutants proved equal to the original

.. list-table::
   :header-rows: 1

   * - Mutant
     - Release 1.1 (runs 12 and 19)
     - Gated RTL
   * - ``saturation_126``
     - k-induction, depth 4, under 1 s
     - k-induction, depth 4, 1 s
   * - ``read_window_unbounded``
     - k-induction, depth 2, 321 s
     - k-induction, depth 2, 155 s
   * - ``front_without_wrap``
     - k-induction, depth 2, 282 s
     - k-induction, depth 2, 119 s
   * - ``miso_shift_without_frame_end``
     - ``abc pdr``, 43 s
     - ``abc pdr``, 52 s
   * - ``full_flag_read_bit2_high``
     - k-induction, depth 10, 1 s
     - k-induction, depth 10, 1 s

Bad cases
---------

The kept bad case ``mutant_saturation_125.tsv`` still fails, and a second one, ``mutant_gate_always_open.tsv``,
ties the enable of the combiner's sum gate high. Both were run through the same ``expect`` lines as in
``expect_failures.sh``, with the work folder moved out of the build folder:

::

    as expected  mutant_saturation_125: FAIL saturation_125
    as expected  mutant_gate_always_open: FAIL sum_gate_always_open

The gate case fails at step 2 on ``y_pos``, so a register behind a closed gate keeps its value in the model. These
were run once and not kept:

- A changed ``tilt`` constant (17 to 16) fails the trellis proof in its base case.
- ``front == 5'd23`` for ``front == 5'd24`` is undecided (the induction step fails), which the script counts as a
  failure, as in release 1.1.
- A mutant given at line 30 of ``combiner.sv`` fails with ``'rounded > 13'sd127' is on line 29, expected line 30``.
- The combiner proof without the ``formalff`` step stops with ``derived signal \gold.sum_clk driven by $10 ($and)
  ... is used as clock, derived clocks are only supported with clk2fflogic``.

Not run or open
---------------

- The whole of ``expect_failures.sh`` was not run, since its other cases need the final layout. Only its two
  mutant lines ran.
- No proof covers ``scan_en`` high.
- The trellis proofs still hold for the cut of the trellis, the SPI proof under the SCK level times and the output
  port proof under the byte spacing, as in release 1.1.
- The gate model was not compared with the kit's model by a run.
