Run 19: further mutant draws and better tests
=============================================

The configured mutant draw of the sign-off command catches 96.7% of all and 80% of the control mutants, but
most of its early survivors were answered one by one (runs 5, 6 and 12). To see how the testbench does on mutants
that it was not tuned to, we drew two more sets with ``signoff run signoff/cpmd_chip_eco1.toml --only mutants
--seed 2`` and ``--seed 3`` on the patched RTL of release 1.1. Both caught only 23 of 30 of all mutants (76.7%,
under the 85% bar). Control mutants were 18 of 20 in each draw. We took every survivor of both draws, reproduced
it with the mutation applied by hand to a copy of the RTL, and either added a check derived from the interface
document or wrote down why no legal input shows it.

Survivors and their answers
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - Draw, mutant
     - Change
     - Answer
   * - 2: 2, 3: 12
     - One register of the path-metric ring without reset
     - New check in ``controls``: a constant input (new case ``constant``) leaves nonzero metrics, the chip is
       reset, and the 16 bytes that follow must equal the model's from zero metrics. With a constant input the
       paths never merge, so a metric that survives the reset changes every byte.
   * - 2: 7
     - One bit of one pilot-search window entry stuck at 1
     - The carrier case now runs with SYNC_THRESHOLD 192, the exact metric of its first pilot. The model gives the
       same bytes there as at the default and locks a frame later at 193, which ``make model`` checks. The mutant
       lowers that metric to 188 and never locks.
   * - 2: 10
     - Bit 13 of the overflow counter's adder stuck at 0
     - ``overflow`` takes OVERFLOW_COUNT on to 0x2000 with the engine stopped, which adds 736 us of simulated time.
   * - 2: 27
     - Bit 24 of the MBIST status synchronizer stuck at 0 (CYCLES bit 11)
     - Every poll of MBIST_STATUS during a march now checks CYCLES against the count of the last 30 core cycles
       before Capture-DR, bit by bit. The interface document now states the running count.
   * - 2: 29
     - Output staging register without reset
     - ``reset_soft`` checks ``out_data`` 0x00 at the first ``out_clk`` edge under SOFT_RESET. The interface document
       now states the value of ``out_data`` between bytes and after each reset.
   * - 2: 109
     - ``slot_start`` of the slot sequencer without reset
     - ``reset_soft`` puts a SOFT_RESET into the first cycle of slot 15 of a back-to-back run, and one cycle either
       side, and checks that FRAME_POSITION keeps the position of a slot that ran (14 or 15).
   * - 3: 15
     - One bit of the first-rotation cycle constant in the pilot search
     - New check in ``controls``: two copies of the pilot template one sample apart, at the largest threshold (256),
       must leave FRAME_POSITION at 68, 69, 36 or 37. The mutant skips 8 of the 64 lanes and reads 97.
   * - 3: 103
     - Fill counter of the pilot search without reset
     - The same check first feeds 40 zero samples after a SOFT_RESET at threshold 0. No metric counts before the
       window has filled, so FRAME_POSITION must stay below 20; the mutant finds a stale peak and reads 40.
   * - 3: 28
     - Clock at one input of the clk_div4 test mux inverted
     - ``mbist`` checks in scan mode that ``out_clk`` follows ``clk``, as the specification's test clocking gives it.
   * - 3: 31
     - One bit of antenna B's write-pointer Gray decode
     - ``overflow`` fills the buffer to 140 samples from reset pointers and drains it with ``adc_clk`` stopped, so the
       write pointer sits in the upper half of its range while the level passes 128.
   * - 2: 5, 3: 110
     - Read enable of pilot store A stuck at 1
     - No port shows it (below).
   * - 2: 26
     - One read-enable term of survivor bank 0
     - No port shows it (below).
   * - 2: 90
     - ``!frame_done`` stuck at 1 in the MISO shift condition
     - No legal SCK timing shows it (below); proved with an assumption on SCK.
   * - 3: 10
     - Output FIFO full flag compares one read-pointer bit stuck at 1
     - No port shows it (below); occupancy bound proved.
   * - 3: 18
     - ``clear_q`` inverted in the MBIST collar of survivor bank 2
     - No legal input shows it with fault-free macros (below).
   * - 3: 29
     - Clock divider counts 0, 3, 2, 1
     - Not observable against the specification (below).

Mutant 97 of draw 2 (a path-metric write condition stuck at 0) passed every run and was classed as proved
equivalent. The drawn netlist changes only one unrolled compare, at a position that ``write_position`` can never
return, so it changes nothing. The same mutation applied to every position fails ``controls`` at the first
segment, and a model run with the metrics cleared every symbol changes 431 of the 592 noisy bytes, so the exact
cases do catch a detector without path memory.

Survivors that no legal input shows
-----------------------------------

- Pilot store read enable stuck at 1. The capture writes then also read, so the macro's write-through loads the
  written word into the read register. The stored words and every training read are unchanged. The read register
  leaves frame control only through the training sample register, which loads three cycles after its own read
  request, and capture positions (0 to 127) never meet training reads (160 to 276). A variant that fills the
  training samples with a random sequence whenever they are not valid passed ``controls`` and ``acquire``. There is
  no formal proof, because it would have to relate the contents of both pilot stores.
- Survivor bank 0 read-enable term. The spurious read enable matters only when bank 0 is written in the cycle of a
  read request to bank 1, and then only reloads bank 0's read register. That register is used only three cycles
  after a read of bank 0 itself, which reloads it first, because requests are at least three cycles apart. This
  mutant was not simulated.
- ``!frame_done`` stuck at 1. At bit count 24 the transmit shift register holds zeros, so the mutant drives the
  same 0 as the design, also for longer, cut or back-to-back frames. It differs only when the eighth falling SCK
  pulse meets the read load, which needs an SCK level seen by a single core clock edge. A SymbiYosys miter of the
  two SPI slaves (``abc pdr``) proves them equal at every output when SCK holds each level for two core clock
  samples, and finds a difference at step 55 without that assumption. The specification asks for three core periods.
- Output FIFO full flag. A byte comes at most every four core cycles and the FIFO pops on every ``clk_div4`` edge, so
  it never holds more than one byte, and the two flags differ only at 8 and 12. A k-induction proof of a
  miter of the two ``output_port`` copies on one ``clock_divider``, with bytes assumed at least four cycles apart,
  shows equal outputs and at most one entry. The spacing rests on the traceback's byte counter and was not proved.
- MBIST collar ``clear_q`` inverted. The pass flag then differs only after a mismatch, which a fault-free macro
  never gives, or before the first march, where PASS has no specified value. With bit 5 of bank 2's read data
  forced to 0 the design reports 0x3FF and the mutant 0x7FF, so the collar is exercised only by a faulty macro.
  The testbench does not reach inside the design, so this stays a survivor.
- Clock divider order 0, 3, 2, 1. ``out_clk``, ``out_data`` and ``out_valid`` move one core period earlier and keep
  their period, duty and launch edge. The specification fixes no phase of ``out_clk`` against ``clk`` or a reset. A
  bounded comparison of the mutant with the design delayed by one cycle found no difference in 53 steps; it was
  not carried to a proof.

Results
-------

All twelve runs pass on the 1.0 and on the patched RTL (``--only bench,coverage``). The RTL simulation takes
16.96 s for 1.0 and 18.19 s for the patched copy, against 17.58 s before. Coverage is 99.30% of lines and 98.10%
of branches for 1.0 and 99.46% and 99.21% for the patched RTL, as before.

.. list-table::
   :header-rows: 1

   * - Draw on the patched RTL
     - Before
     - After
   * - Configured draw, all and control
     - 96.7%, 80%
     - 96.7%, 80%
   * - ``--seed 2``, all and control
     - 76.7%, 90%
     - 93.3%, 95%
   * - ``--seed 3``, all and control
     - 76.7%, 90%
     - 86.7%, 95%

The survivors after the change are 28, 91, 98, 106 and 108 of the configured draw, as before; 5, 26 and 90 of
draw 2; and 10, 12, 18, 29 and 110 of draw 3. All but one are answered above. Mutant 12 of draw 3 leaves another of
the 128 registers of the path-metric ring without reset, one whose left-over metric does not change the 16 bytes
of the constant case. A case for each ring register was not written.

Not run or open
---------------

- ``make mutant-proofs`` now holds the proofs of mutant 90 of draw 2 (``abc pdr``, 43 s) and of mutant 10 of draw 3
  (k-induction, 1 s) beside the three earlier ones, and all five passed in 9 minutes. Without the SCK assumption the
  first fails at step 55, and with bytes three cycles apart the second fails at step 7. These bad cases were run
  once and are not kept. The other arguments above have no proof.
- The MBIST collar's flag logic is reached only through a faulty macro, which no port can supply.
- The output FIFO holds at most one byte, so its full flag and overflow assertion never act.
