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

Releases 1.0 and 1.1 clock every register in every cycle, and release 2.0 gates the ``clk`` register groups that
idle. Section Clock gating gives the groups and the gate.

In test modes every scanned register is clocked on a rising edge: the falling-edge Q capture registers and the
``clk_div4`` domain are switched by clock muxes to the rising edge of their test clock.

The clock trees are built after placement. The clock gates are nodes of the ``clk`` tree, and the tree builder
buffers the net below every gate and balances the gated branches against the rest. A gate whose registers lie far
apart gets a wide tree of its own, whose far registers end after every other sink. Before the tree, the registers
of each gate are therefore cut at the middle of their longer side until every part spans at most 400 um in width
plus height. The gate keeps the part nearest to it, and each other part gets a copy of the gate (``GATE_copyN``) on
the same clock, enable and scan enable. The gate and its copies are placed at the middle of their parts. On the 2.0
placement 34 of the 81 gates get 60 copies between them. The copies take the enable and scan enable nets over the
fanout limit of 8, so those nets are repaired before the tree. After the tree every gate must drive clock buffers
alone, so a register that the builder leaves on a gate's own net is moved behind an sg13g2_buf_8, at most eight to a
buffer. ``make clock-report`` checks the final layout on the flow's extraction, one corner a session:

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Check
     - Corner
     - Limit
   * - Spread of ``clk`` arrival over the registers that only ``clk`` reaches, latest late against earliest early
       arrival with the constraints' 5% derates
     - slow, fast
     - 0.49 ns
   * - Pins on each gate's output net
     - any
     - 8, clock buffers only
   * - Slew at each gate's output and at its loads
     - typical
     - 150 ps
   * - The same slew
     - every corner
     - the Liberty limit

The spread budget is release 1.1's 0.39 ns of run 10 plus 0.1 ns. The 1.1 figure also held the SRAM clock pins,
which the report now lists apart, as it does the registers that ``clk_div4`` reaches too. On the 1.0 final layout
the registers alone spread 0.372 ns at the slow corner and 0.208 ns at the fast one. ``make clock-report
CLOCK_STAGE=cts`` reads the tree stage instead, on wires estimated from the placement. Those estimates read wider
than the extraction (0.690 ns against 0.503 ns on the gated layout at the slow corner), and they do not even order
the registers as the extraction does, so only the final report counts.

Clock gating
------------

Release 2.0 gates the clocks of the ``clk`` registers that idle at the workload, with the function at the ports
unchanged. In 1.0 and 1.1 a register that loads once in a slot holds its value through an enable multiplexer and
is clocked in every cycle, and at the workload the registers and the clock tree take 72 of the 99.3 mW of 1.1 (run
18). The goal of 2.0 is at most 85 mW at the workload at the typical corner.

Census
~~~~~~

We measured the load rate of every ``clk`` register group in the workload run of the testbench before changing the
RTL. A group is the registers of one ``always_ff`` that share a load enable, written as ``if (load)`` or as a hold
multiplexer. Its load rate is the share of ``clk`` cycles, from the release of the ``clk`` domain's reset to the end
of the run, in which its enable, or anything else that changes it, is active. The run has 163,421 such cycles.
``scripts/census/run.sh OUTDIR`` builds the locked testbench under a second top, ``tests/census/census_top.sv``,
which counts every enable, and writes the table to ``OUTDIR/census.tsv``. On the gated RTL the same run writes the
share of cycles in which each gate is open to ``OUTDIR/gates.tsv``.

The power of a group is taken from the per-instance power of the 1.1 layout at the workload (the sign-off power
check, 99.30 mW). It is the power of its flops plus that of the leaf clock buffers that drive them, each buffer
shared out over its register sinks. A flop that stands still costs 4.77 uW, the median over the groups that load
in under 0.5% of the cycles, and we take this as the clock part of every flop. For a gated group the prediction
scales the clock part and the leaf buffers by the load rate, keeps the rest of the flop power, and adds the gate at
6 uW plus 10 uW times the load rate, from the kit's Liberty at the typical corner. ``scripts/census/predict.py``
computes it from the census table, the 1.1 power table and the 1.1 final netlist. Power figures below are in mW
for the flops and their leaf buffers.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 6 32 10 10

   * - Group
     - Flops
     - Load rate
     - Gates
     - Enable, or why not gated
     - 1.1
     - 2.0
   * - Pilot sign window
     - 256
     - 72.5%
     - 1
     - new sample or correlation turn
     - 2.52
     - 2.07
   * - Correlation counts
     - 32
     - 64.4%
     - 1
     - correlation turn
     - 0.28
     - 0.22
   * - Correlation metric, peak detection
     - 31
     - 4.0%
     - 2
     - slot cycles 20 and 21
     - 0.23
     - 0.04
   * - Pilot reference state and samples
     - 62
     - 0.4%
     - 4
     - slot start or reference count, counts 8 to 10
     - 0.42
     - 0.04
   * - Pilot store samples
     - 40
     - 1.0%
     - 2
     - pilot capture
     - 0.26
     - 0.01
   * - Input buffer read pointers
     - 36
     - 8.1%
     - 2
     - ``pop``
     - 0.23
     - 0.03
   * - SRAM read data
     - 480
     - 16.6%
     - 15
     - read pending, one gate a port
     - 3.51
     - 1.03
   * - Staging pairs
     - 80
     - 8.1%
     - 2
     - new sample
     - 0.53
     - 0.07
   * - Active windows
     - 1,000
     - 4.0%
     - 2
     - window shift
     - 6.40
     - 0.22
   * - Training tails
     - 120
     - 0.4%
     - 2
     - tail capture
     - 0.77
     - 0.01
   * - Antenna outputs
     - 104
     - 4.0%
     - 2
     - output sum
     - 0.69
     - 0.04
   * - MAC active sums
     - 480
     - 48.3%
     - 8
     - registered accumulate
     - 3.69
     - 2.15
   * - MAC training sums, updated taps
     - 368
     - 4.3%
     - 8
     - registered accumulate or update
     - 2.52
     - 0.26
   * - Tap snapshot, LMS references, sums and error
     - 148
     - 0.2%
     - 5
     - snapshot done, reference valid, registered LMS controls
     - 1.02
     - 0.08
   * - Combiner outputs
     - 42
     - 4.0%
     - 1
     - combine
     - 0.26
     - 0.01
   * - Path-metric sets
     - 1,408
     - 64.4%
     - 2
     - registered load of the set
     - 10.82
     - 7.63
   * - Survivor-tail sets
     - 256
     - 64.4%
     - 2
     - registered load of the set
     - 2.01
     - 1.45
   * - Trellis samples, symbol context, segment
     - 58
     - 4.0%
     - 3
     - ``y_valid``, symbol schedule count 8
     - 0.38
     - 0.03
   * - Decision word
     - 32
     - 64.4%
     - 1
     - ``write_active``
     - 0.25
     - 0.18
   * - Reversal register, traceback walk
     - 145
     - 3.3%
     - 2
     - traceback step or byte out, traceback start or step
     - 0.99
     - 0.09
   * - Output FIFO and staging
     - 72
     - 0.1%
     - 9
     - write of the entry, staging load
     - 0.45
     - 0.05
   * - Control registers, overflow count, frame position
     - 53
     - 0.8%
     - 3
     - register write, overflow event, slot start
     - 0.38
     - 0.07
   * - SPI shift registers
     - 33
     - 4.4%
     - 2
     - registered SCK edge or read load
     - 0.23
     - 0.04
   * - MAC pipelines
     - 1,128
     - 100%
     - 0
     - load in every cycle
     - 8.94
     - 8.94
   * - Training delay chains
     - 920
     - 100%
     - 0
     - shift in every cycle
     - 6.09
     - 6.09
   * - Projection tables
     - 224
     - 96.6%
     - 0
     - load in 97% of the cycles
     - 2.18
     - 2.18
   * - Butterfly pipeline, operand registers
     - 372
     - 100%
     - 0
     - load in every cycle
     - 3.47
     - 3.47
   * - Slot lanes and controls
     - 100
     - 100%
     - 0
     - load in every cycle and feed gate enables
     - 0.80
     - 0.80
   * - Frame position, training addresses
     - 35
     - 8.1 to 9.5%
     - 0
     - feed gate enables, or the enable is the training decode
     - 0.24
     - 0.24
   * - Best state
     - 17
     - 64.4%
     - 0
     - enable depends on the metric compare, under 0.05 mW to gain
     - 0.12
     - 0.12
   * - Small groups
     - 24
     - 0 to 0.2%
     - 0
     - under 8 flops
     - 0.18
     - 0.18

The census covers 8,156 of the 9,154 flops and latches of the 1.1 final netlist, and the groups above take 60.8 mW
in 1.1 and 37.8 mW predicted. The other 998 are never gated (see below) and keep their power. In all, 81 gates hold
5,336 flops. The prediction, share by share:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Share
     - 1.1, run 18 (mW)
     - 2.0 predicted (mW)
   * - Sequential
     - 50.88
     - 33.52
   * - Clock tree, with the gates
     - 21.10
     - 15.47
   * - Other logic
     - 15.83
     - 15.83
   * - SRAMs
     - 4.76
     - 4.76
   * - Pads
     - 6.73
     - 6.73
   * - Total
     - 99.30
     - 76.3

The prediction is 76.3 mW, 8.7 mW under the goal, so no change of the data path is made for power. On the gated
RTL every gate opens at its group's load rate, with one exception. The pilot reference's sequence gate opens on
every slot start and opens in 7.9% of the cycles against a load rate of 0.4%, which adds about 0.02 mW. These
effects are left out:

- The clock tree above the leaf buffers is taken as in 1.1, although it no longer drives the gated leaves.
- The hold multiplexers that go save some power of the other logic.
- A gated flop has no hold multiplexer, so its D pin follows its source while the gate is closed. The kit gives
  about 0.01 pJ a D transition, and only the MAC sums see a moving source while they idle, which we estimate at
  under 0.5 mW.
- The 2.0 layout has its own parasitics and tree, and its power check gives the measured figure.

The largest groups left ungated are the MAC pipelines (8.9 mW) and the training delay chains (6.1 mW), which load
in every cycle. Idling them needs a new structure, for example the delay chain as an addressed buffer, which would
be a change of the data path with its own timing and area figures.

Never gated
~~~~~~~~~~~

- Synchronizers and reset synchronizers, whose stages must take every edge and keep their clock path plain.
- The ``adc_clk``, ``tck`` and ``clk_div4`` domains. Only ``clk`` is gated. Port A of the input buffers runs on
  ``adc_clk`` outside MBIST, so its read data register keeps its hold multiplexer.
- The falling-edge registers. The kit's gate passes rising-edge clocks, since its latch is open while the clock is
  low.
- The MBIST controller and the collars, which act in every cycle of a march.
- The test controls: ``test_mode``, ``scan_en``, the soft-reset flop and the reset bypasses.
- The registers that feed a gate's enable, so that no enable depends on a gated clock. These are the slot
  sequencer, the equalizer's lanes and controls, the trellis symbol schedule and set loads, the traceback state
  behind its start, ``back_complete``, the FIFO pointers, ``pop``, ``sample_valid``, ``y_valid``, and ``lock`` and
  ``frame_set`` of the pilot search.

Gate
~~~~

Every gate is ``rtl/lib/clock_gate.sv``, which holds one ``sg13g2_slgcp_1`` of the kit. The cell latches GATE or
SCE while CLK is low and passes CLK while the latch holds 1, so the gated clock never glitches.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Port
     - Direction
     - Use
   * - ``clk``
     - in
     - ``clk``, or a memory port's clock
   * - ``enable``
     - in
     - Functional enable, to GATE
   * - ``test_enable``
     - in
     - ``scan_en`` of ``rtl/lib/scan_enable.sv`` in every gate, to SCE
   * - ``gated_clk``
     - out
     - Clock of the group, from GCLK

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Mode
     - ``scan_en``
     - Gate
   * - ``func``
     - 0
     - The functional enable acts.
   * - ``shift``
     - 1
     - Open, so every gated flop shifts.
   * - ``capture``
     - 0
     - The functional enable acts. The enable comes from scanned registers, so the patterns load it and the capture
       tests the enable logic.
   * - ``mbist``
     - 0
     - The functional enable acts. The read data registers load on their read-pending flop, which the collar's
       read sets as in 1.1.
   * - ``tap``
     - 0
     - The functional enable acts.

A gated register takes its data at the same ``clk`` edge as an ungated one. A gated register that reads an ungated
one takes its old value, and the other way round. ``tests/unit`` checks this with ``make clock_gate`` (Verilator,
the kit's model) and ``make clock_gate_sim`` (the simulator, the kit's model), on random enables and a stretch of
``test_enable``. ``make clock_gate_race`` and ``make clock_gate_sim_race`` run the same testbench on a gate whose
output moves by a nonblocking assignment, and must fail on its first load. The sign-off runs the testbench with its
own model of the cell from the Liberty.

A gated register with an asynchronous reset takes its reset value on the falling edge of the reset alone, because
its gate is closed while the reset holds. In a two-state simulation a reset that is low from time 0 makes no edge,
and such a register then keeps its start value. A testbench must therefore let the domain's reset fall after its
reset synchronizer has been clocked out of its start state, as the top-level testbench does.

Enables and timing
~~~~~~~~~~~~~~~~~~

- Every enable is a register or a shallow decode of registers: the slot sequencer's ``slot_busy`` and
  ``slot_cycle``, the pilot reference's count, the trellis ``front``, the traceback state and the FIFO pointers.
  The load of each trellis set is registered a cycle ahead (``set_load``), and an assertion checks it against the
  symbol schedule.
- Where the gate's enable is exactly the load, the hold multiplexer goes. Where it is wider, the inner condition
  stays: the pilot reference's sequence opens on every slot start because its start is the training decode, the
  control registers open on every register write, and the SPI shift registers on every SCK edge.
- No timing exception is put on a gate. Its setup and hold come from its Liberty.
- Each gate is placed beside its group. The gate's clock pin is earlier than its flops by the tree below it, and
  the enable path loses that insertion delay.
- Gated and ungated sinks of ``clk`` must still meet at one insertion delay. The spread of ``clk`` arrival at its
  sinks after the tree is budgeted at 1.1's 0.39 ns plus 0.1 ns at both corners, measured by the project's clock
  report, and every gate drives only clock buffers.

Test
----

Scan has eight placement-ordered chains with lengths within 2%, ordered by clock domain with a lockup latch
(``sg13g2_dllrq_1``) at each change of domain. scan_in[3:0] is on ``adc_a_data[3:0]``, scan_in[7:4] on
``adc_b_data[3:0]`` and scan_out[7:0] on ``out_data[7:0]``. scan_en = test_en AND test_mode, with a buffer tree. The
TAP registers and test_mode are not scanned, and no chain ends on a synchronizer's first stage. The flow swaps the
flops after the floorplan and stitches by location after the first global placement.

MBIST runs March C- on every port of every macro through the BIST ports, on ``clk``, and is started and read through
the TAP.

Spare cells
~~~~~~~~~~~

Release 2.0 carries spare cells for metal-only changes. About 100 groups are placed, each of two NAND2, two NOR2,
two inverters, one MUX2, one A21OI, one O21AI, one BUF4 and two flops with reset, about 210 um2 a group. Every input,
clock and reset is tied low through tie cells of the group's own, and every output is open, so the flops stay in
reset with their clock held low. The flow places the groups after the scan swap and before global placement, fixed
on an even grid over the standard-cell area clear of the core edge and the macros. It finds the free rows by query
and names every cell ``spare_*``. The spare flops are not scan cells and are on no chain.

A metal-only change takes the cells of the nearest group, moves the inputs that it needs from their tie net to the
new nets and connects the outputs, all on the routing layers. The base layers stay as they are.

Stuck-at test
~~~~~~~~~~~~~

Each release hands off stuck-at scan patterns beside the chain order, the MBIST pattern and the scan flush pattern,
made for its final netlist. Release 1.1 got them without a design change, and its netlist, DEF and GDS keep the
SHA-256 sums of the release. The project's test generator under ``scripts/atpg/`` reads the final netlist, each
cell's function from the kit's Liberty and the traced chain order, and writes the patterns in the tester's
cycle-table format with their expected strobes. The interface document gives the steps of a pattern in section
Tester sequences. No transition-fault patterns are made, because capture runs at the 25 MHz test clock and not at
the core's 137.5 MHz.

The fault list holds a stuck-at 0 and a stuck-at 1 on every pin of every standard cell in the final netlist (79,402
cells in release 1.1). Tie cells count, so a tie output stuck at its own value is a redundant fault. The netlist
holds no fill, tap or other physical cell, and the pads and SRAM macros are not standard cells. A fault on an input
pin acts on that pin alone, and a fault on an output pin acts on the whole net. A flop with two outputs (the spare
flops' ``Q`` and ``Q_N``) has faults on both, each on its own net. The total of the list must equal twice the
netlist's count of standard-cell pins, so a pin that the netlist reader skips cannot shrink the list unseen.

The generator takes a register's function from its ff or latch group and the clock gate's from its state table.
The gate is read as a latch that takes GATE or SCE while CLK is low, with GCLK equal to CLK while the latch holds 1.
Any other state table, or a register output that is neither the state nor its inverse, stops the model.

Faults are collapsed by equivalence in two cases:

- Inside a cell, an input fault that forces the output to a constant is equivalent to that output fault (an input
  of an AND stuck at 0 and its output stuck at 0). The generator finds these pairs from the cell's Liberty function.
- On a net with exactly one load, the driver's output fault is equivalent to the same fault on the load pin.

The generator targets each collapsed class once through its representative. Each fault of the uncollapsed list then
gets one class, and the counts below are of uncollapsed faults.

Capture behind a gate
^^^^^^^^^^^^^^^^^^^^^

In a ``clk`` capture a flop behind a gate takes its data only where the gate's latch holds 1. ``scan_en`` is 0 in
capture, so the latch holds GATE as the load has set it through the enable logic. The generator finds the flops
behind each gate by raising the test clock once with every gate open and once with each gate closed alone. It then
decides each gated flop's capture per pattern from its gate, in the fault simulation and in the SAT search alike.
A fault in the enable logic changes which flops capture, so it is an ordinary capture fault and never a clock
fault, and a fault on a gated flop's data is detected only by a pattern that loads the enable high.

Before it writes the files, the generator replays the first four patterns from scan entry on its own cycle model,
in which each gate is a latch and an AND, and it fails on any strobe that differs from its expectation. A generator
that lets the gated flops capture in every pattern, or in none, fails this replay.

Classes
^^^^^^^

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
     - The fault simulation of the chain test detects it, in the scan flush pattern from the end of scan entry or
       in the load and unload shifts of the first four patterns. The class is given only from this simulation,
       never from the structure.
   * - RE
     - redundant
     - The generator's SAT search finds no test with every test constraint lifted, or the equivalence check proves
       a copy of the netlist with the fault planted equal to the netlist. The search holds the test clock low, so
       on a clock path only a tie stuck at its own value is RE, and any other such fault stays AU.
   * - UN
     - unused
     - No output of the cell reaches an output port or an SRAM input, through any cells and registers. These are
       the spare cells and the tie cells of their groups.
   * - AU
     - ATPG-untestable
     - No test is found under the test constraints, and the fault is neither redundant nor unused. It carries one
       of the causes below.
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
   * - sram
     - Needs an SRAM output to be set, or an SRAM input to be observed.
   * - tap
     - On the non-scanned TAP flops or ``test_mode``, or needs them to change.
   * - held_pin
     - Needs a value on a pin that the scan tester holds.
   * - scan_path
     - Reaches only scan-path pins (``SCD``, ``SCE``, a gate's SCE) or has a test once ``test_en`` is free, and the
       chain test does not show it.
   * - clock
     - On a clock path (a gate's CLK and GCLK included, its GATE and SCE not), and the chain test does not show it.
   * - combined
     - A test exists only with several constraints lifted at once.

Chain-test credit
^^^^^^^^^^^^^^^^^

The flush is simulated from the end of scan entry with every scan cell unknown. The registers off the chains keep
what scan entry left them, except those that the fault reaches, which start unknown too. Every gate is open in
shift, because ``scan_en`` drives SCE.

A fault that stops a clock (a gate's output or a clock buffer stuck, a flop's ``CLK`` pin) or that takes a flop's
scan enable leaves elements that keep their first value, which a run from unknown never knows. For such a fault
the flush is simulated twice more, with the stopped element nearest scan-out in each chain at 0 in one run and at 1
in the other. The fault is DT only where one chain shows a known mismatch in both runs. The chains shift
independently, so that chain fails whatever the element's start value. This replaces the credit of release 1.1,
which rested on the uniform start of several stopped flops (7,452 faults). A gate whose CLK is stuck at 1 never
opens its latch, so its GCLK is stuck at the latch's first value, and the fault is DT where both stuck GCLK faults
are.

The faults that then remain AU with the cause scan_path or clock, chiefly ``SCE`` stuck at 0, are simulated once
more over the load and unload shifts of the first four patterns. Their loads are known, so a flop that takes its
data in shift takes a known value, and each unload is a chain test. Such a fault names the last pattern that it
needs.

Coverage and checks
^^^^^^^^^^^^^^^^^^^

Fault coverage is (DC + DT) / all faults, and test coverage is (DC + DT) / (all faults - RE - UN). The stuck-at
test coverage must be at least 95% on the final netlist. The coverage report (``atpg_coverage.txt``) gives it with
the fault coverage, the count of each class, the chain-test credit by its three kinds, the fault total against the
pin count, the pattern count and the tester time at 25 MHz. It also gives three groups of their own with their
class counts: the gate cells, the enable logic (the fan-in of every GATE pin back to registers and ports) and the
``D`` pins of the flops behind gates. Faults that only a design change could test, such as those behind the SRAMs or
in the TAP, are listed with their cause for the next release.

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
  detecting pattern (DC), of the scan flush pattern (DT) or of patterns 0 to the one that a DT fault names. A fault
  that shows only unknowns is replayed again with every register starting at 0 and at 1, and must fail both times.
- Redundant sample. A seeded sample of at least 20 RE faults, or all of them if there are fewer. Each fault is
  planted in a copy of the netlist, and the equivalence check must prove the copy equal to the netlist. A proof that
  does not finish fails.
- Determinism. Two runs of the generator on one netlist at a pinned thread count give pattern files with the same
  SHA-256.

The samples are drawn from the uncollapsed faults and not from the class representatives, so a planted fault also
tests the collapsing. The review's estimate of about 15 s a pattern in the simulator did not hold. The replay of run
21 took about 1.8 s a pattern, so the 30-minute budget holds several thousand patterns.

``make atpg-cases`` runs the generator's own cases on a small chip in ``tests/cases/checks/atpg/gated``: one gate
over four flops in two chains, a clock buffer that also clocks a register off the chains, and a spare group. The
fault on the gated flops' data must be DC and its patterns must replay in the simulator. A generator that lets the
gated flops capture always, or never, must fail its own replay and the simulator's, and the second must miss that
fault. The gate's stuck output must be DT, the spare cells UN, and the clock buffer's stuck output must not be DT,
because chain 0 fails from both start values only with the register off the chains known.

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
- ``lock`` and ``irq`` are quasi-static levels for the board. The SPI budget is derived in the interface document.
  The ``spi_sck`` input and the ``spi_miso`` output share one core period by set_max_delay (1.85 ns for the input
  with the first synchronizer stage's setup time, 5.42 ns from the MISO register's clock pin to the pin). Their
  registers are fixed beside their pads, the stage's clock comes through one extra buffer, and the clock report
  checks that the MISO register's clock is not later than the stage's by more than the two paths' slack. The path
  from ``spi_cs_n`` through the enable of the ``spi_miso`` pad has a one-period bound, so the line is released
  within a core period of the select rising.
- Board load: 9 pF on the three-state ``tdo`` and ``spi_miso``, whose pad is characterized up to 10 pF including
  its own 0.25 pF, and 10 pF on every other output.

.. include:: sections/signal.rst

.. include:: sections/frame_control.rst

.. include:: sections/equalizer.rst

.. include:: sections/trellis.rst

.. include:: sections/periphery.rst

.. include:: sections/floorplan.rst
