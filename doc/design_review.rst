Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second
reading of the plan followed later. Each finding below came with a failing case. The table gives the fix that the
specification now carries, or the reason for none, and the test or run that covers it. Every cover named for DR-01
to DR-25 exists in this repository and has run. The latest results, from the whole sign-off run and the project's
own checks on the final layout, are in run 10 of runs/. ECO 1 (three-state ``tdo`` and ``spi_miso``, release 1.1)
was reviewed the same way before any ECO work, and its findings are DR-22 to DR-25.

The stuck-at patterns of the 1.1 hand-off were reviewed before the test generator was written, by one reading of the
plan against the 1.1 RTL, benches and tester scripts and a count of the faults on the 1.1 final netlist. The
findings are DR-26 to DR-29. Their covers ran on the 1.1 final netlist in run 21: the class table and its
reconciliation with the pin count, the replay of all 17 chunks (the 11 ``rst_n`` captures among them) against its
budget, the 100 planted detected faults and the 20 proofs of planted redundant faults.

Release 2.0 (clock gating, spare cells and the stuck-at patterns on the gated netlist) was reviewed before any 2.0
work, in two readings of the plan against the requirements, the 1.1 RTL and test generator, the kit's Liberty and
the per-instance power of the 1.1 layout. The findings are DR-30 to DR-36. Their covers ran in runs 23 to 27: the
census and the power check against it (DR-30, DR-31), the clock report at both corners, which failed the slow
spread before the gate copies and passed after them (DR-32, DR-34), the stuck-at patterns on the 2.0 final netlist
with the generator's own gated cases, its repeat and the pattern bad cases (DR-33, runs 25 and 27), the structure
check and chain report with the spare cells (DR-35),
and the mutant draws of the 2.0 RTL with the locked bench (DR-36). The release run that DR-36 also names has not
run yet.

Three repairs of release 2.0 (a TAP_SELECT write lost in a reset of the data path, a false lock after a slip of the
pilot, and the SCK-to-MISO time that no constraint bounded) were reviewed once after they were written, by one
reading against the requirements, the RTL, the model and the kit's Liberty, with a unit bench of the snapshot, model
runs and timing runs on the first layout of run 28. The findings are DR-37 to DR-43, and their covers ran in run 28.

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - DR-01
     - The mode table left tck unclocked in shift and capture, and adc_clk, clk_div4 and out_clk in mbist, while the
       limits bind TAP, ADC and output budgets in those modes. The SDC would leave registers unclocked and ports
       without delays.
     - high
     - Every mode defines every clock that has registers in it. mbist keeps all functional clocks.
     - Early sign-off in CI in all five modes; the full timing run in all five modes.
   * - DR-02
     - In MBIST, port A of an input buffer was clocked through the macro's BIST clock while its Liberty times A_DOUT
       only from A_CLK on adc_clk, so the March read at core speed was an untimed crossing.
     - high
     - A_CLK of each input buffer comes from a clock mux that selects clk when bist_en is set, and A_BIST_CLK is on
       the same net.
     - mbist-mode timing of input-buffer A_DOUT to collar paths on clk; the MBIST bench run on the final netlist.
   * - DR-03
     - With scanned reset synchronizers and a synchronized test_mode, a 0011 flush resets a whole domain or drops
       scan_en and switches the clock muxes in mid-shift.
     - high
     - Reset synchronizers are bypassed in test mode. test_mode is the TAP's own register, unsynchronized and off
       the chains, and changes only with the functional clocks stopped. test_en is a scan pin.
     - The scan shift simulation through every chain on the final netlist with 0011 and random flushes; the
       crossings check in every mode.
   * - DR-04
     - MBIST could start while the tap stores and input buffers are accessed every cycle, against the macros' rule of
       no access around BIST_EN edges. After MBIST, lock stayed high with zeroed taps, and garbage bytes followed.
     - medium
     - Start puts the data path and ADC capture into reset and waits for both acknowledgements before BIST_EN rises.
       At the end BIST_EN falls first, then the reset is released, which clears lock.
     - Bench run mbist_traffic; an assertion of no SRAM enable in the cycles around a BIST_EN edge.
   * - DR-05
     - A soft reset with adc_clk stopped never reached the ADC capture through its synchronizer, so stale samples were
       decoded after the reset.
     - medium
     - The soft reset is asserted asynchronously into the ADC capture's reset synchronizer and released
       synchronously.
     - Bench run reset_soft, second part, with adc_clk stopped.
   * - DR-06
     - A 24-sample window needed each active tap twice 12 cycles apart, 36 port A reads a symbol, so the engine ran
       at 36 cycles a symbol and the input buffer overflowed.
     - high
     - A 25-sample window (13 a MAC unit), so each active tap is read once for both output phases. Port A carries
       the 12 active reads, port B the training read-modify-write.
     - Bench run workload: symbol_cycles at most 24 with OVERFLOW_COUNT zero; the equalizer's port schedule in the
       specification and its unit testbench.
   * - DR-07
     - With the ADC at its full 90 ns rate the engine is starved, so a throughput figure taken at the output reads
       24.75 cycles a symbol against the limit of 24.
     - high
     - The workload run starts the engine on a full input buffer and measures the spacing of output bursts while the
       backlog drains, with the overflow count read back as zero.
     - Bench run workload prints FIGURE symbol_cycles; the goal bench_symbol_cycles <= 24.
   * - DR-08
     - The LMS target assumed CPM phase 0 at each pilot, but the data before the pilot leaves the phase at any of
       the 16 states, so the taps rotate from frame to frame and each bank swap brings an error burst.
     - high
     - The pilot reference starts at the phase that the trellis decided for the pilot's first symbol.
     - Model and bench run acquire over at least four frames with random data before each pilot, error-free across
       every bank swap.
   * - DR-09
     - A bank swap by pointer left the new training bank with taps two frames old.
     - medium
     - In the slot of a swap, the new active taps are copied through port B into the other bank.
     - Equalizer unit testbench against the model across swaps; bench tap snapshot over SPI.
   * - DR-10
     - The recursion theta' = theta + pi h b with bipolar b reaches 32 phases for h = 5/16, so 128 states.
     - medium
     - Tilted phase with unipolar U = (a + 3) / 2 and theta' = theta + 2 pi h U(b), 16 phases for both indices.
     - Model test that every successor lies on the 16 phases for both h; error-free bench bits at high SNR.
   * - DR-11
     - Two bands of end-to-end 2P macros met at the south-west corner and needed 1.80 mm in a 1.70 mm core.
     - high
     - Each band is two facing strip pairs; antenna B south-west, antenna A above it, survivor banks east.
     - The floorplan script's fit check from LEF sizes and the CI floorplan check; global-route overflow at the
       trial placement.
   * - DR-12
     - The cell ceiling of 64,000 lets synthesis reach 96,000 cells, three times the plan, and fill the core to 80%.
     - medium
     - No change to the ceiling. Area is held by the outline fixed at RTL freeze from 56% utilization and by the
       utilization check.
     - The trial synthesis count in runs/; the utilization check in CI.
   * - DR-13
     - Survivor banks turned to face west had their Metal4 supply bars parallel to the Metal5 straps, which then
       crossed none of them.
     - high
     - Every macro is placed R0 or MX, and the survivor banks are horizontal strips.
     - The CI floorplan check on macro orientation; the grid and macros checks of the sign-off run.
   * - DR-14
     - Hold repaired at the fast corner alone leaves SRAM inputs failing at the slow corner, where A_DIN needs 1.0 ns.
     - medium
     - Hold is repaired at both corners with at least 50 ps of margin.
     - Hold slack at slow and fast in every mode in the sign-off run.
   * - DR-15
     - 40 um channels where SRAM pin edges face logic fail global route with ten SRAMs.
     - medium
     - At least 80 um wherever a pin edge faces a channel.
     - Global-route overflow at the trial placement and first route.
   * - DR-16
     - A falling-edge launch of the output word leaves under 1 ns of setup after 16 mA pads into 10 pF and OCV.
     - medium
     - Launch on the rising edge that out_clk forwards. Setup has the whole period, and hold at the receiver comes
       from clock-to-output.
     - Output-word setup and hold at slow and fast in func, mbist and tap.
   * - DR-17
     - spi_miso was called quasi-static, but it changes within each SCK period.
     - low
     - It is bounded by set_max_delay, with the true reason.
     - The exceptions check.
   * - DR-18
     - Each antenna's write pointer was synchronized separately and each equalizer sequenced itself. With the
       adc_clk edge near a clk edge, antenna A could see its second sample a cycle before antenna B, so the combiner
       and the LMS error added A's new output to B's old one. RTL simulation never shows the skew.
     - high
     - One slot sequencer starts both antennas in the same cycle, only when both buffers hold two samples, and pops
       both together. A full buffer drops the sample of both antennas.
     - An RTL assertion that both antennas' samples always enter in the same cycle; bench runs workload and
       overflow.
   * - DR-19
     - The training reference took its phase from the best state at the pilot's first symbol, which no later sample
       has confirmed. A wrong last symbol at h = 5/16 rotates all 128 reference symbols by 112.5 degrees.
     - medium
     - The start phase comes from the traced-back path at the pilot's first symbol, including the phase step of the
       previous symbol, and training starts only once that state is known (at frame position 160).
     - Trellis unit testbench (pilot_phase against the model); bench run acquire.
   * - DR-20
     - spi_miso could miss the master's sampling edge at 10 MHz although every set_max_delay passed: the bounds summed
       to 50.9 ns against a 50 ns half period.
     - medium
     - spi_miso changes one core cycle after the synchronized SCK fall, so the chip's delay is at most 36.4 ns, and
       the interface document gives the remaining 13.6 ns to the board and the master. The constraints give the
       spi_sck input and the spi_miso output one core period together.
     - Bench run spi checks the delay from the SCK fall to the MISO change; the exceptions check; the clock
       report's SCK-to-MISO figure at both corners (run 28).
   * - DR-21
     - The taps had no defined value after power-up, soft reset or MBIST, so acquisition could start from random or
       diverged filters.
     - medium
     - After every data-path reset, including the end of MBIST, both banks of all four tap stores are written with
       the initial set before the first sample is processed.
     - Bench runs spi and mbist_traffic read the initial taps through the tap snapshot.
   * - DR-22
     - ECO 1. The three-state pad ``sg13g2_IOPadTriOut16mA`` has a narrower ``c2p`` pin than
       ``sg13g2_IOPadOut16mA`` (Metal3 x 38.2 to 38.7 um against 38.1 to 41.9), and its ``c2p_en`` pin lies at
       x 41.3 to 41.8 um, inside the old pin. A 1.0 wire ending on the old pin is open after the swap, or shorts to
       ``c2p_en``.
     - high
     - The ECO destroys the wires of both ``c2p`` nets and routes them again with the enable nets and every other
       net that gained a pin.
     - The ECO's routing, antenna, DRC and LVS checks; the frozen figure nets_rerouted, held to exactly the 13 nets
       that the ECO log lists (runs 16 and 17).
   * - DR-23
     - ECO 1. The kit's three-state output pads have delay tables only up to 10 pF, which must also hold the pad's
       own 0.25 pF. At the 1.0 board load of 10 pF the load lies beyond the tables, and the electrical check fails
       on both pads in every mode.
     - high
     - The limits give ``tdo`` and ``spi_miso`` a board load of 9 pF, the other outputs keep 10 pF, and the
       integration notes state it. The electrical check runs on a trial swap before the ECO is routed.
     - The electrical check on the trial swap (run 16) and in the ECO's sign-off (run 17); the pad table of the
       integration notes.
   * - DR-24
     - ECO 1. The project's four-state netlist benches count Z as unknown. The reset simulation reports
       ``spi_miso`` and ``tdo`` unknown once both are released, and the scan-shift bench's TAP driver fails on
       ``tdo`` not low under ``trst_n``.
     - medium
     - The ECO patches both benches and the TAP driver: a pull-up on each line, and high impedance is not counted
       as unknown. The reset simulation shows both lines released.
     - The reset simulation and the scan shift on the ECO's final netlist, and their bad cases (run 17).
   * - DR-25
     - ECO 1. With the MISO enable taken from the synchronized select alone, the line is released 17 to 33 ns
       after ``spi_cs_n`` rises, and never if ``clk`` has stopped, so a master that selects another slave at once
       meets two 16 mA drivers.
     - medium
     - The enable is ``~spi_cs_n & ~cs_n_q``: driven after the synchronized select and released by the pin itself.
       The pin-to-pin path through the enable is bounded by one core period.
     - Bench cases that raise ``spi_cs_n`` with ``clk`` stopped and that select the second driver right after
       deselect (run 18); the constrained and exceptions checks (runs 17 and 18).
   * - DR-26
     - Stuck-at patterns. If faults on clock and reset paths are classed ATPG-untestable and ``rst_n`` is held high
       in every pattern, about 22,000 fault classes on clock pins and the clock tree (6.1%) and 4,100 on the reset
       tree (1.1%), with those of the TAP and the SRAM pins, stay in the denominator and can never be detected.
       Test coverage then cannot rise above about 91.6%, under the 95% target.
     - high
     - Faults on clock pins, the clock tree and the scan path are detected by the chain test, a class given only
       from a fault simulation of the chain test's own shift cycles. Capture cycles that pulse ``rst_n`` with the
       clocks stopped test the reset tree.
     - The class table of the coverage report, which names the chain test's fault simulation; the ``rst_n``
       capture patterns in the replay.
   * - DR-27
     - Stuck-at patterns. Calling a fault redundant where the generator's search finds no test under the capture
       constraints (``test_en`` low, ``test_mode`` 1, the held pins, SRAM outputs unknown) removes every ``SCD``
       fault and every ``SCE`` stuck-at 0 from the denominator (27,123 classes, 7.5%), and with them real faults
       such as a reset stuck at 1 or the logic in the shadow of the SRAMs. The coverage is inflated, and nothing
       checks the class.
     - high
     - A fault is redundant only where the search finds no test with every test constraint lifted, or the
       equivalence check proves a planted copy equal to the netlist. Every other untested fault is
       ATPG-untestable with its cause, and a seeded sample of the redundant class is proved equal.
     - The equivalence proofs of the redundant sample; the class counts reconciled with the netlist's pin count.
   * - DR-28
     - Stuck-at patterns. A planted fault may fail at an earlier pattern than the one the generator names, because
       compaction and random fill catch easy faults early, and the replay bench reports only its first 10
       mismatches. A sample drawn from collapsed representatives never tests the collapsing, and a netlist reader
       that skips pins shrinks the fault list unseen.
     - medium
     - A final fault simulation without fault dropping names each fault's first detecting pattern, and a planted
       fault is replayed on scan entry and that pattern alone. The sample is drawn from the uncollapsed faults, and
       the fault total is reconciled with the netlist's pin count.
     - The planted-fault runs, each with its pattern; the fault-list total against the netlist.
   * - DR-29
     - Stuck-at patterns. The replay bench takes about 13 ms a row and stops at 300 s. A pattern is about 1,132
       rows, about 15 s, so 1,000 patterns take about 4 hours in one run and time out.
     - medium
     - The replay has a stated time budget and runs in parallel chunks, each from scan entry. A planted fault is
       replayed with one pattern.
     - The replay's run time against its budget; its chunks passing in ``make signoff``.
   * - DR-30
     - Clock gating. A list of groups taken from module totals, not from load enables, gates registers that do not
       idle: the path-metric rings (1,408 flops) and the survivor-tail ring (256) rotate in 16 of 24 cycles, the
       pilot search's window in 18, and the equalizer's delay chains (920) shift in every cycle. About 2,900 of the
       4,400 flops of such a list fail the rule of at least a useful share of idle cycles.
     - high
     - A census comes first: each register group's load rate is measured in the workload simulation, and the
       power that gating predicts is given group by group. A group that needs a new structure to idle is a change
       of the data path with its own timing and area figures, not a gate.
     - The census table in the specification with the workload run that measured it; the power check of the 2.0
       layout against the prediction.
   * - DR-31
     - Clock gating. A target of 75 mW needs 24 mW saved, while an idle flop costs about 5.6 uW of clock power and
       a leaf of the tree about 2 uW, so the 2,000 to 3,000 flops that idle save only about 12 to 17 mW.
     - high
     - The target is at most 85 mW at the typical corner, predicted by the census before the RTL changes, with
       each share of the power beside 1.1's.
     - The goal on ``power_mw`` in the sign-off configuration; the power check of the 2.0 layout.
   * - DR-32
     - Clock tree. The tree builder balances gated against ungated branches only coarsely (270 to 330 ps of skew
       at 17,000 cells), the kit's gate drives 167 ps of slew into 39 fF, and 1.1 keeps only +0.053 ns of hold in
       ``func`` (into a frame-control store, a gating candidate) and +0.027 ns in ``capture``.
     - medium
     - The spread of ``clk`` arrival at its sinks is budgeted at 1.1's 0.39 ns plus 0.1 ns at the slow and the
       fast corner, measured by the project's clock report after the tree. If the tree builder misses it, every
       ``clk`` group goes behind a gate at one depth, the ungated ones behind a gate held open.
     - The clock report of the 2.0 layout at both corners; hold slack in every mode at both corners.
   * - DR-33
     - Stuck-at patterns. The 1.1 test generator reads only flip-flop and latch groups and a pin's ``function``,
       while the kit's gate is a state table and the spare flop has two outputs, so the netlist model stops.
       Patched naively, a gated flop's capture is decided once with the sequencer idle, the 2,920 gated flops
       capture in no pattern (their D pins alone are 5,840 faults, about 94.4% test coverage), and the enable logic
       is filed under clock faults.
     - high
     - The generator reads the gate's state table and multi-output cells, decides each gated flop's capture per
       pattern from GATE or SCE in the capture frame, keeps the enable logic out of the clock class, and has a bad
       case in which a gated flop's D fault is caught only with its enable justified.
     - The stuck-at run on the 2.0 final netlist, with the gate cells' and enable logic's faults reported as groups;
       the bad case.
   * - DR-34
     - Clock tree. The tree builder may leave a clock net of ten registers or fewer without a tree. A gate over
       the 9-bit sync-threshold register then drives 9 clock pins, over the Liberty fanout limit of 8, with about
       165 ps of rise slew against the 150 ps limit, and the electrical and clock checks fail in every mode.
     - medium
     - After the tree every gate drives only clock buffers: a gated net left without one gets a buffer by
       ``insert_buffer -net``. The project's clock report checks each gate's fanout and slew, with a bad case.
     - The clock report of the 2.0 layout; the electrical and clock checks of the sign-off run.
   * - DR-35
     - Spare cells. The structure check judges constant outputs only at the top's output ports, so an allowance
       for ``spare_*`` matches nothing and fails every run. Spare flops placed at the floorplan, before the scan
       swap, become scan flops, and stitching then stops on a scan flop on no listed clock.
     - medium
     - No allowance is listed for the spares. They are placed after the scan swap and stay off every chain.
     - The structure check and the chain report of the 2.0 layout.
   * - DR-36
     - Testbench. With the bench locked, a survivor cannot get a new test in the locked files, and the sign-off
       command refuses a pending row on the lock. At the release, extra benches do not count and a pending row
       fails, while a row under which nothing fails is itself an error. 1.1's draw has three mutants to spare
       overall and two in control logic, and 2.0 rewrites the load logic of about 3,000 flops.
     - medium
     - Survivors within the bars are recorded in the run records, not in the pending list. A bar that the locked
       bench misses is listed with its figure, and its new tests go into an extra bench of the project's own.
       Before the release the lock is lifted for that merge alone, the diff is read to add checks only, and the
       merged bench is locked again.
     - The mutant draws of the 2.0 RTL with the locked bench; the release run.
   * - DR-37
     - A TAP_SELECT write one to five cycles before the MBIST hold starts its snapshot, and the reset clears it
       before TAP_READY rises. The register file had passed the request on, so nothing sends it again and TAP_READY
       stays 0 after the hold.
     - medium
     - The register file keeps each written selection open until TAP_READY rises and sends an open one again when
       the reset ends.
     - Unit bench snapshot, which sweeps the write from 70 cycles before the MBIST hold and SOFT_RESET to 3 after.
   * - DR-38
     - The documents allowed an SCK low phase of 21.8 ns at 10 MHz. With 25 ns low, the master samples MISO before
       the chip's 36.4 ns have passed and can read the previous bit.
     - medium
     - The interface and the integration notes require each SCK low phase of a read to last at least 50 ns.
     - The interface document, section SPI.
   * - DR-39
     - The 36.4 ns hold only for SCK edges as fast as the constraints' 1 ns input transition. At 2 ns the input
       pad is 0.74 ns slower at the slow corner, and the chip's figure reaches 36.55 ns.
     - medium
     - The integration notes give the board a limit of 1 ns on the SCK transition at the pad.
     - The integration notes, section Board timing.
   * - DR-40
     - The max delays with -ignore_clock_latency leave out the clock's setup uncertainty, so a layout within 0.218
       ns of the bound passed the clock report's SCK-to-MISO check.
     - low
     - The clock report counts the uncertainty, 3% of the period.
     - The clock report of run 28.
   * - DR-41
     - The SPI timing paragraphs still said that each pad path had its own core period, with the figures of run 11.
     - low
     - Both paragraphs describe the shared period and give run 28's figures.
     - The interface document and the integration notes.
   * - DR-42
     - The lock check's claim covered lags inside the pilot only. With random data before the pilot, both windows
       reached 128 at four lags in about one try of 3000, and on the multipath channels a pilot two samples off was
       still a hit in some frames.
     - low
     - The frame-control section states the claim for the pilot and gives the rates beside the pilot and on the
       noisy case's channel. ``model/lock_check.py`` covers the lags before the pilot.
     - ``model/lock_check.py``.
   * - DR-43
     - Nothing said which SYNC_THRESHOLD the lock check uses when it changes between positions 33 and 65.
     - low
     - Each metric is compared with the threshold of its own slot, as the RTL does, and the interface says so under
       Requests that meet.
     - The frame-control section and the interface document.
