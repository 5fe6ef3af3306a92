Run 28: three repairs of release 2.0, a new layout and its sign-off
===================================================================

Three faults of release 2.0 were repaired in one change and laid out once. A TAP_SELECT write made while the data
path was held in reset (SOFT_RESET, or the MBIST hold) was lost, so TAP_READY never rose. After 161 dropped samples
the chip kept a false lock, because the pilot correlates with itself up to 144 at a lag of 161 or 162 samples, over
the default threshold of 128, and every byte was wrong. And no constraint bounded the 36.4 ns that the interface
promises from a falling SCK edge to ``spi_miso``: each pad path had its own core period, so a passing layout could
take 43.6 ns. Run 25's layout, rebuilt from commit 6a78790, takes 37.38 ns by this run's clock report.

The RTL repairs change registers and logic in two units, so they were laid out by a new run from synthesis rather
than by ECO on run 25's database. The outline, the floorplan and every flow stage but those named below are as in run
25. The release-1.1 equivalence proof, which these repairs end, runs at commit 6a78790 (``tools/README.rst``).

Repairs and their tests
-----------------------

- TAP_SELECT. The register file keeps each written selection open until TAP_READY rises and sends it again when
  the data-path reset ends. A first version held only writes made during the reset. The review of the repairs
  (DR-37) showed a write one to five cycles before the MBIST hold still lost, and the unit bench ``snapshot``,
  which sweeps the write from 70 cycles before each hold to 3 after it, failed 10 writes on that version and 19 on
  the RTL before it. It passes now, and so does the extra bench's ``test=tap_select_reset``, which fails on commit
  6a78790.
- Lock check. While locked, a pilot is a hit only when the window at position 33 and a second window at position
  65, on pilot samples 68 to 131, both reach the threshold. ``model/lock_check.py`` gives at most 112 in both for any
  lag of two samples or more within the pilot. The unit vector set ``slips`` (161, 1 and 2 dropped samples) and
  the extra bench's ``test=slipped_pilot`` fail on the old RTL and pass. The locked testbench's cases did not
  change, and it passes 17 of 17.
- SPI bound. The constraints share one core period: 1.85 ns for ``spi_sck`` to the first synchronizer stage with
  its setup time, and 5.4227 ns from the MISO register's clock pin to ``spi_miso``. The flow fixes both registers
  beside their pads, clocks the stage through one extra buffer and the MISO register from the level above its leaf.
  The clock report checks that the clock arrivals, which the shares leave out, and the setup uncertainty stay within
  the two paths' slack, and gives the figure. Its bad case swaps the two registers' clocks.

The layout runs
---------------

The first layout of the repaired RTL (pad registers fixed) missed the ``clk`` spread: 0.569 ns at the slow corner
against 0.49 ns. The tree builder had left six gated nets without buffers, and the leaf buffers that the flow adds
below such a gate put its registers one level below every other sink. Such a gate now takes its clock from the
level above. That layout then gave a spread of 0.400 ns and an SCK-to-MISO figure of 36.13 ns, by the clock report
of the time, which did not yet count the uncertainty.

The first clean ``make signoff`` (commit ba90eeb) failed one endpoint of 19,588 in ``slack``:

::

    fail setup/func/slow_1p08V_125C: -0.17294 ns (at least 0), u_core.u_equalizer.control[45]$_DFF_PN0_/Q to
      u_core.u_equalizer.g_antenna[0].u_antenna.first_sample[1][11]$_DFF_P_/D; 1 of 19588 endpoints miss

The flow read +0.525 ns on the same path. Sign-off's SPEF carries ``*C_UNIT 1.12 PF`` at the slow corner and 0.88 at
the fast one (maximum and minimum RC). With that scale the flow read -0.013 ns. The remaining 0.16 ns comes from
sign-off's own extraction: the flow's extraction commands on the same DEF gave the flow's values, and we did not
find the setting that differs. The final stage, the post-route ECO and the hand-off views now take the
corner scale, and the ECO keeps 0.2 ns of setup in hand. With the scale and the uncertainty counted, the SCK-to-MISO
figure of that layout was 36.41 ns, which the MISO register's earlier clock brought under the bound.

The second clean build (commit ca3b774) was stopped in its ECO: a SPEF read for a corner had reached only the first
mode's scenes, so the test modes were timed without wires and the ECO repaired 0.53 ns of false hold misses with
1,317 cells. Every scene now reads its corner's copy. The third clean build (commit 025afef) passed every check of
the sign-off command but ``record``, whose figures had moved with the repairs. The command's ``--record`` then
wrote ``runs/signoff.csv`` on that build, and the run gave SIGNOFF PASS. Its clock report first failed the spread at
0.638 ns, because the MISO register, clocked one level early on purpose, was the earliest sink. The report now
leaves both SPI pad registers out of the spread and shows them apart, and reads the corner scale only for the SPI
figure, since the spread budget is measured as release 1.1's was.

On that build the project's checks, the stuck-at patterns with their replay, planted and redundant samples and
repeat, and the hand-off views passed, and the readback failed on the hand-off SPEF at both corners:

::

    FAIL spef slow annotation: 1 unannotated and 0 partially unannotated drivers, 1456 open spare-cell outputs left out

The unannotated driver was the MISO register's former leaf buffer (``clkbuf_leaf_259__0489_``), left driving
nothing when the register took its clock from the level above. A raised pad register now removes such a buffer, as a
raised gate already did, and the last build (commit d673448) is the layout that this run hands off.

The signed-off build
--------------------

One ``make signoff`` on a clean clone of commit d673448, alone on the machine but for CI, laid the design out in
about 10 minutes and ran the sign-off command, the project's checks, the clock report, the stuck-at patterns with
their checks and repeat, the hand-off views and their readback:

::

    PASS  slack        105 of 105 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          26 of 26 items passed, 1028 s
    PASS  drc          3 of 3 items passed, 865 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cpmd_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS clk_spread_slow: 0.476 ns over 8770 registers (5338 behind gates), 1.631 to 2.106 ns; budget 0.490 ns
    PASS spi_sck_to_miso_slow: 36.135 ns at most (five core periods 36.364 ns)
    FIGURE atpg_patterns 780
    FIGURE atpg_test_coverage 96.35
    FIGURE atpg_fault_coverage 92.73
    FIGURE atpg_replay 16 chunks, 904115 rows, 6905644 strobes, 0 mismatches, 54.8 s wall
    PASS atpg_planted: every one of 100 planted faults detected
    PASS atpg_redundant: 20 planted faults proved equal
    PASS atpg_repeat: two runs give the same patterns, faults and report
    22 passed, 0 failed                     (readback of the hand-off views)

The record check passed on the figures that ``--record`` wrote on the build of commit 025afef, since removing one
buffer moved none of them by 2%. ``.ci/run`` passed from a clean clone of the same commit with an empty ``HOME`` in
6 minutes 36 seconds, beside the sign-off run. ``make check-failures`` on the build had each of its 43 checks fail
on its bad case, the new one among them:

::

    as expected  spi_clock_swapped: FAIL spi_sck_to_miso_slow
    every check failed on its bad case

``make atpg-check-failures`` first missed one case. Its planted fault, the clear of ``out_valid`` stuck inactive and
claimed as chain-test detected, is seen from both known starts on this netlist, so the claim was no longer a bad
one. The case now makes the same claim for the clear of ``data_q[0]`` of the output port, and every pattern check
and generator case then failed as expected:

::

    as expected  atpg_planted_known_start: NOT DETECTED from a known start
    every pattern check failed on its bad case

::

    PASS clk_spread_slow: 0.475 ns over 8770 registers (5338 behind gates), 1.629 to 2.104 ns; budget 0.490 ns
      SPI pad registers, left out: ...spi_miso$_DFFE_PN0P_/CLK 1.501 to 1.659 ns; ...stage1[2]$_DFF_PN0_/CLK 1.819 to 2.011 ns
    PASS spi_sck_to_miso_slow: 36.145 ns at most (five core periods 36.364 ns); clock of ...spi_miso$_DFFE_PN0P_/CLK
      -0.168 ns after ...stage1[2]$_DFF_PN0_/CLK, pad path slack 0.156 and 0.113 ns, uncertainty 0.218 ns
    PASS spi_sck_to_miso_fast: 32.634 ns at most (five core periods 36.364 ns)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 25
     - Run 28
   * - Setup slack, worst mode and corner
     - +0.453 ns
     - +0.187 ns (the ``spi_sck`` share)
   * - Hold slack, fast corner
     - +0.070 ns
     - +0.079 ns
   * - ``clk`` spread, slow and fast
     - 0.475 ns, 0.262 ns
     - 0.476 ns, 0.239 ns
   * - SCK to ``spi_miso``, slow corner
     - 37.38 ns (not bounded)
     - 36.14 ns
   * - Power at the workload, typical corner
     - 76.73 mW
     - 77.25 mW
   * - Standard-cell area, routed
     - 1,193,120 um2
     - 1,202,945 um2
   * - Placed utilization, hold buffers
     - 55.17%, 2.66%
     - 55.07%, 2.64%
   * - Static IR drop, VDD and VSS
     - 0.37%, 0.30%
     - 0.37%, 0.28%
   * - Mutants, configured draw (all, control)
     - 93.3%, 75%
     - 93.3%, 85% (with the extra bench)
   * - Cells at synthesis
     - 56,832
     - 56,852

Review of the repairs
---------------------

The repairs were reviewed once after they were written (DR-37 to DR-43). Besides the lost write of DR-37 and the
uncertainty of DR-40, the review gave the documents a 50 ns SCK low phase in a read and a 1 ns limit on the SCK edge
(at 2 ns the chip's figure reaches 36.55 ns on a first layout of this run), and narrowed the lock check's claim to
what the model shows.

Specification figures
---------------------

``make figures`` runs the model and a chip bench for the figures that the specification gained: the MU_SHIFT range
(7 to 11 converge at 200 ADC steps, 8 to 12 at 300, 9 to 12 from 400), the wrong bits on the first passes' taps,
592 slips while locked (the lock is kept exactly when the pilot ends within one sample of its position, and lost at
the second missed pilot otherwise), the reset delays (the data path enters reset on the sixth core clock edge after
the 24th rising SCK edge of the SOFT_RESET write, and on the fourth after the Update-DR edge of MBIST_CTRL.RUN) and
the MBIST cycles (5,131 when ``adc_clk`` has not run since reset, 5,133 otherwise). It took about 45 minutes on
four workers and reproduced the first runs' summaries byte for byte.

Not run or open
---------------

- The lock check of the sign-off command is not applicable in a clone outside the project's folder; it passes in
  the working copy.
- The mutant draw with ``--seed 3`` was not run on the repaired RTL.
- The configured draw of the build of commit 025afef left the lock check's miss count alive. The signed-off build
  has ``test=one_missed_pilot`` and ``test=first_check_missed``, and its draw catches 17 of 20 in control logic.
