Sintaluta-CPMD specification
============================

Sintaluta-CPMD is a stand-alone telemetry demodulator for flight-test receivers. It sits behind an external
downconverter that has recovered carrier and symbol timing, and takes two antennas of IRIG 106 Tier II multi-h CPM
(quaternary, h = 4/16 and 5/16, 3RC) as 10-bit I and Q at two samples a symbol. Each antenna has a fractionally
spaced MMSE equalizer of 24 complex taps, trained by LMS over periodic 128-symbol pilot blocks. The two equalized
signals are summed and detected in a 64-state trellis with per-survivor decision feedback, and the decided bits
leave as bytes on a forwarded clock. The chip is built in IHP SG13G2 as one flat level, ``cpmd_chip``, which holds
the pad ring and the core ``cpmd_core``.

What is seen at the pins and registers is in the interface document. This document gives the plan that the RTL,
the reference model and the layout follow.

Throughput and sizing
---------------------

The core clock is 137.5 MHz (7.2727 ns). With n complex MAC units an antenna, the engine takes 48/n core cycles a
symbol, because each symbol needs two outputs of a 24-tap filter. We use n = 2:

- 24 cycles a symbol, 5.73 Msym/s and 11.46 Mbit/s at the engine.
- The ADC clock runs at up to 11.1 MHz (90 ns) with one complex sample a cycle and two samples a symbol, so the
  input brings at most 5.56 Msym/s, one symbol every 24.75 core cycles. The engine has 3% in hand.
- n = 1 (48 cycles) cannot keep up with a full-rate ADC. n = 3 (16 cycles) leaves the trellis no cycles beyond its
  16 add-compare-select steps, so it has no room for the tail feedback.

A symbol slot of 24 cycles holds 24 multiply-accumulates in each MAC unit (12 taps for two output phases), 12
training multiply-accumulates and 12 tap updates in each LMS datapath, and 16 butterflies of the trellis, with 8
cycles for branch-metric preparation and tail feedback.

Planned size. The plan estimated 32,000 cells. The first synthesis of the full RTL with n = 2 gave 68,499 cells,
of which 65,723 are logic cells (buffers, ties, pads and macros aside), with 9,136 registers and 0.98 mm2 of
standard cells. The equalizer takes 48,500 of them: each of its four MAC units forms 48 complex products of a
16-bit tap and a 10-bit sample in every 24-cycle slot (24 active, 12 training and 12 update products), which needs
two complex multipliers a unit, 32 real multipliers in all, plus the sample windows that feed them. The trellis
takes 13,300 and frame control 3,700. The planned size is therefore corrected to about 68,000 cells. The function
is unchanged. The cell ceiling of the specification's limits (64,000, checked at 1.5 times) still holds with
margin, and the floorplan section derives the core from this figure.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Unit
     - Copies
     - Clock
     - Function
   * - ``adc_capture``
     - 2
     - adc_clk
     - DDR capture (I rising, Q falling), one word a cycle into the input buffer, Gray write pointer.
   * - ``sample_buffer``
     - 2
     - adc_clk, clk
     - Two-port 256 x 32 input buffer, read two samples a slot, level, overflow drop.
   * - ``frame_control``
     - 1
     - clk
     - Slot sequencer, ``pilot_search``, two ``pilot_store`` units, ``pilot_reference`` and the training schedule.
   * - ``equalizer``
     - 1
     - clk
     - Two ``eq_antenna`` units with two ``eq_mac`` and two ``tap_store`` each, ``lms_error`` and ``combiner``.
   * - ``trellis``
     - 1
     - clk
     - ``branch_metric``, four ``acs_unit``, ``path_metrics``, ``survivor_tail``, ``survivor_memory`` and
       ``traceback``.
   * - ``output_port``
     - 1
     - clk, clk_div4
     - Byte FIFO and output registers, forwarded clock.
   * - ``spi_slave``, ``reg_file``
     - 1
     - clk
     - Control and status registers, interrupt.
   * - ``tap_ctrl``, ``tap_regs``
     - 1
     - tck
     - IEEE 1149.1 TAP with IDCODE, BYPASS, SCAN_MODE, MBIST_CTRL and MBIST_STATUS.
   * - ``mbist_ctrl``, ``mbist_collar``
     - 1, 11
     - clk
     - March C- sequencer and one collar a macro.
   * - ``clock_reset``
     - 1
     - all
     - Clock division, clock muxes for test and MBIST, reset synchronizers.

Memories
--------

Every SRAM sits behind a wrapper in ``rtl/mem/`` that holds the macro, the register on its read data and its MBIST
collar. Read data is registered next to the macro before any logic, because the macro's clock-to-output is 5.25 ns
at the slow corner. A request in cycle c gives data usable in cycle c + 2. A_DLY and B_DLY are tied to 1.

.. list-table::
   :header-rows: 1
   :widths: 18 32 8 42

   * - Memory
     - Macro
     - Count
     - Use of the ports
   * - Input buffer
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2
     - A: one write an ADC cycle (adc_clk, or clk through a clock mux in MBIST). B: two reads a slot (clk).
   * - Pilot store
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 2
     - Two writes a slot during the pilot block, then 24 reads a slot during a training pass.
   * - Tap store
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4
     - A: 12 active reads a slot. B: 12 reads and 12 writes a slot in training, 12 and 12 for the copy after a swap.
   * - Survivor bank
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 3
     - Write bank: 4 words a symbol. Traceback and decode banks: one read a step.

Clocks, resets and modes
------------------------

``clk``, ``adc_clk`` and ``tck`` are mutually asynchronous. ``clk_div4`` is divided from ``clk`` and defined as a
generated clock on a gate after the divider register. ``out_clk`` is a generated clock on its port. Crossings are the
input buffers (Gray pointers each way), the overflow toggle, the TAP registers to and from ``clk`` (two-flop
synchronizers on values that are static after a handshake), the SPI pins and the resets. Each is bounded by one core
period with set_max_delay.

``rst_n`` resets the ``clk``, ``clk_div4`` and ``adc_clk`` domains, each through its own synchronizer with
asynchronous assertion and synchronous release. In test mode the synchronizers are bypassed, so shifting never
resets a chain. ``trst_n`` resets the TAP alone. The soft reset and the MBIST hold reset the data path in ``clk`` and
are asserted asynchronously into the ADC capture's reset synchronizer.

.. list-table::
   :header-rows: 1

   * - Mode
     - Entered by
     - Clocks
     - Case analysis
   * - ``func``
     - TAP in BYPASS or IDCODE
     - clk 7.27 ns, adc_clk 90 ns, clk_div4 and out_clk 29.09 ns, tck 50 ns
     - test_mode 0, bist_en 0
   * - ``shift``
     - SCAN_MODE, test_en high
     - clk and adc_clk 40 ns, clk_div4 branch on clk, tck 50 ns
     - test_mode 1, scan_en 1
   * - ``capture``
     - SCAN_MODE, test_en low
     - as shift
     - test_mode 1, scan_en 0
   * - ``mbist``
     - MBIST_CTRL
     - as func
     - test_mode 0, bist_en 1
   * - ``tap``
     - TAP data register access with the core running
     - as func
     - test_mode 0, bist_en 0

The design has no clock gating. Registers that load once in a 24-cycle slot hold their value through enable
multiplexers, and every register is clocked in every cycle. At the workload this costs most of the power: of 97.1 mW
at the typical corner, 50.9 mW is sequential and 21.1 mW is the clock tree (run 11). Gating those registers is the
first job for power recovery in a later release.

In test modes every scanned register is clocked on a rising edge: the falling-edge Q capture registers and the
``clk_div4`` domain are switched by clock muxes to the rising edge of their test clock.

Test
----

Scan has eight placement-ordered chains with lengths within 2%, ordered by clock domain with a lockup latch
(``sg13g2_dllrq_1``) at each change of domain. scan_in[3:0] is on ``adc_a_data[3:0]``, scan_in[7:4] on
``adc_b_data[3:0]`` and scan_out[7:0] on ``out_data[7:0]``. scan_en = test_en AND test_mode, with a buffer tree. The
TAP registers and test_mode are not scanned, and no chain ends on a synchronizer's first stage. The flow swaps the
flops after the floorplan and stitches by location after the first global placement.

MBIST runs March C- on every port of every macro through the BIST ports, on ``clk``, and is started and read through
the TAP.

Stuck-at test
~~~~~~~~~~~~~

Release 1.1 hands off stuck-at scan patterns beside the chain order, the MBIST pattern and the scan flush pattern.
They are made for the final netlist of release 1.1, and the design does not change for them. Its netlist, DEF and
GDS keep the SHA-256 sums of the release. The project's test generator under ``scripts/atpg/`` reads the final
netlist, each cell's function from the kit's Liberty and the traced chain order, and writes the patterns in the
tester's cycle-table format with their expected strobes. The interface document gives the steps of a pattern in
section Tester sequences. No transition-fault patterns are made, because capture runs at the 25 MHz test clock and
not at the core's 137.5 MHz.

The fault list holds a stuck-at 0 and a stuck-at 1 on every pin of every standard cell in the final netlist (79,402
cells in release 1.1). Tie cells count, so a tie output stuck at its own value is a redundant fault. The netlist
holds no fill, tap or other physical cell, and the pads and SRAM macros are not standard cells. A fault on an input
pin acts on that pin alone, and a fault on an output pin acts on the whole net. The total of the list must equal
twice the netlist's count of standard-cell pins, so a pin that the netlist reader skips cannot shrink the list unseen.

Faults are collapsed by equivalence in two cases:

- Inside a cell, an input fault that forces the output to a constant is equivalent to that output fault (an input
  of an AND stuck at 0 and its output stuck at 0). The generator finds these pairs from the cell's Liberty function.
- On a net with exactly one load, the driver's output fault is equivalent to the same fault on the load pin.

The generator targets each collapsed class once through its representative. Each fault of the uncollapsed list then
gets one class, and the counts below are of uncollapsed faults.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Class
     - Name
     - Rule
   * - DC
     - detected by capture
     - A capture pattern detects the fault in the fault simulation of the final pattern file.
   * - DT
     - detected by the chain test
     - The fault simulation of the scan flush pattern detects the fault in that pattern's own cycles, from scan
       entry through the 0011 flush. The class is given only from this simulation, never from the structure, so a
       fault on a clock pin, the clock tree, the scan path (``SCD``, ``SCE``) or the scan-enable tree is DT only if
       the flush shows it.
   * - RE
     - redundant
     - The generator's SAT search finds no test with every test constraint lifted, or the equivalence check proves
       a copy of the netlist with the fault planted equal to the netlist.
   * - AU
     - ATPG-untestable
     - No test is found under the test constraints, and the fault is not redundant. It carries one of the causes
       below.
   * - AB
     - aborted
     - The search reached its limit.
   * - UD
     - undetected
     - None of the above.

With the test constraints lifted, ``test_en``, ``test_mode``, the other outputs of the TAP registers, the pins that
the scan tester holds and the SRAM outputs are free, and the SRAM inputs and the non-scanned flops are observable.
Under the test constraints the generator treats each SRAM as a black box and keeps the TAP in scan mode.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - AU cause
     - Fault
   * - SRAM
     - Needs an SRAM output to be set, or an SRAM input to be observed.
   * - TAP
     - On the non-scanned TAP flops or ``test_mode``, or needs them to change.
   * - held pin
     - Needs a value on a pin that the scan tester holds.
   * - clock
     - On a clock path, and not detected by the chain test.
   * - unobserved
     - Has no path to a scan flop or an output.

Fault coverage is (DC + DT) / all faults, and test coverage is (DC + DT) / (all faults - RE). The stuck-at test
coverage must be at least 95% on the final netlist of release 1.1. The coverage report (``atpg_coverage.txt``)
gives it with the fault coverage, the count of each class, the fault total against the pin count, the pattern count
and the tester time at 25 MHz. Faults that only a design change could test, such as those behind the SRAMs or in the
TAP, are listed with their cause for the next release, and release 1.1 keeps its design.

The generator also writes every uncollapsed fault with its class, cause, first detecting pattern and collapsed
representative to ``atpg_faults.tsv``, a build file from which the samples below are drawn. The patterns are proved
by these checks on the final netlist:

- Replay. Every pattern is replayed in the gate-level simulator with no mismatch. The patterns are split into
  chunk files that each start from scan entry, and the replay runs the chunks in parallel. It must finish within 30
  minutes of wall time at 8 parallel runs. A chunk with one expected bit flipped must fail.
- First detection. After compaction, a fault simulation of the final pattern file without fault dropping names the
  first pattern that detects each fault.
- Detected sample. A seeded sample of at least 100 uncollapsed faults of classes DC and DT, with both classes in
  it. Each fault is planted in a copy of the netlist, which must fail the replay of scan entry and the fault's first
  detecting pattern (DC), or of the scan flush pattern (DT).
- Redundant sample. A seeded sample of at least 20 RE faults, or all of them if there are fewer. Each fault is
  planted in a copy of the netlist, and the equivalence check must prove the copy equal to the netlist. A proof that
  does not finish fails.
- Determinism. Two runs of the generator on one netlist at a pinned thread count give pattern files with the same
  SHA-256.

The samples are drawn from the uncollapsed faults and not from the class representatives, so a planted fault also
tests the collapsing. The review's estimate of about 15 s a pattern in the simulator did not hold. The replay of run
21 took about 1.8 s a pattern, so the 30-minute budget holds several thousand patterns.

Corners and margins
-------------------

- Slow: 1.08 V, 125 C, maximum RC, for setup and hold. Fast: 1.32 V, -40 C, minimum RC, for hold. Typical for power.
- 5% OCV on cells and nets, early and late. Setup uncertainty 3% of each period, hold uncertainty 50 ps.
- Hold is repaired at both corners with at least 50 ps of margin, because the SRAM input hold times bind at the slow
  corner (A_DIN needs 1.0 ns there against 0.38 ns at fast).
- The static IR-drop limit is 1.6% per rail at the workload's power. The requirement is 2% at 1.25 times that power:
  the drop scales with the current, so 2% / 1.25 = 1.6% at the workload's own power.

I/O budgets
-----------

- ADC data: 20 ns input delay against each edge of ``adc_clk`` at 90 ns, so the chip has 25 ns from the pin to the
  capture register in each 45 ns half period.
- Output word and ``out_valid``: launched on the rising edge of ``clk_div4`` that ``out_clk`` forwards, with 12 ns of
  output delay, so the path from the ``out_clk`` edge at the pin to the data at the pins may take 29.09 - 12 = 17.09 ns.
  A falling-edge launch would leave about 0.5 ns after pads and OCV.
- TAP: ``tms`` and ``tdi`` 20 ns input delay at 50 ns. ``tdo`` is launched on the falling edge of ``tck`` and has a
  25 ns output delay against the next falling edge, where the tester strobes it. Its pad enable is launched on the
  same edge and meets the same budget.
- Scan pins: 16 ns input and 20 ns output delay at 40 ns in shift and capture.
- ``lock`` and ``irq`` are quasi-static levels for the board. ``spi_miso`` is bounded by set_max_delay, and the SPI
  budget is derived in the interface document. The path from ``spi_cs_n`` through the enable of the ``spi_miso``
  pad has the same one-period bound, so the line is released within a core period of the select rising.
- Board load: 9 pF on the three-state ``tdo`` and ``spi_miso``, whose pad is characterized up to 10 pF including
  its own 0.25 pF, and 10 pF on every other output.

.. include:: sections/signal.rst

.. include:: sections/frame_control.rst

.. include:: sections/equalizer.rst

.. include:: sections/trellis.rst

.. include:: sections/periphery.rst

.. include:: sections/floorplan.rst
