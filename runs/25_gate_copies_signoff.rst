Run 25: gate copies and the sign-off at the 2.0 outline
=======================================================

Run 24 missed the spread of ``clk`` arrival at the slow corner by 32 ps. The registers that arrived latest sat
behind gates whose groups spread far: of the 47 gated groups within 400 um (width plus height at placement), none
ended after 1.957 ns, while ten of the 34 wider groups did, up to 2.056 ns (the staging pairs over 1.26 and 1.35 mm,
the SRAM read-data words over 560 to 700 um, the active windows and the training tails). A gate sits at one point
of the tree and drives a wide tree of its own, so its far registers end last. The gate of antenna B's staging pairs
also stood 539 um from the middle of its registers.

The tree stage now cuts the registers of such a gate at the middle of their longer side until every part spans at
most 400 um, gives each part beyond the nearest a copy of the gate on the same clock, enable and scan enable, and
places every gate at the middle of its part; ``repair_design`` then brings the enable and scan enable nets back
within the fanout limit before the tree (commit 82dad74). The tree stage's own report on placement estimates could
not judge this, because its arrivals do not follow the extracted ones register by register, so the change was
judged on the final layout. A cut at the median count and a tree built on the extraction rules were tried and gave
less.

A clean checkout of commit 75b874c then went through the flow from the tree stage on, reusing run 24's stages
before it, whose inputs are unchanged. The sign-off command ran every check with 10 jobs, and the project's checks,
the clock report and the CI steps ran on the same build.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 25
   * - ``clk`` spread, slow (budget 0.49 ns)
     - 0.522 ns, FAIL
     - 0.475 ns
   * - ``clk`` spread, fast
     - 0.234 ns
     - 0.262 ns
   * - Gates and copies
     - 81
     - 141 (34 gates with 60 copies)
   * - Largest fanout of a gate; its loads
     - 2; clock buffers only
     - 2; clock buffers only
   * - Gate slew, typical (limit 0.150 ns)
     - 0.115 ns
     - 0.120 ns
   * - Hold buffers
     - 3.13% of cell area
     - 2.66%

::

    PASS clk_spread_slow: 0.475 ns over 8769 registers (5338 behind gates), 1.435 to 1.910 ns
    PASS clk_spread_fast: 0.262 ns over 8769 registers (5338 behind gates), 0.633 to 0.895 ns
    PASS gate_fanout: 141 gates drive at most 2 pins (limit 8)
    PASS gate_loads: every gate drives clock buffers alone
    PASS gate_slew_typ: at most 0.120 ns at clkbuf_0_..._u_staged_gate_u_gate_copy1_clock/A (limit 0.150 ns)

Only 15 ps of the slow budget is left. The latest register hangs off a clock net that the router took around the
SRAM band, so another build of the same sources can land close to the budget again.

Sign-off
--------

::

    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  slack        105 of 105 items passed
    PASS  power        5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    ERROR lvs          20 of 21 items passed
            error run: magic had not finished after 60 minutes (patience = 3 triples every time-out)
    PASS  drc          3 of 3 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL cpmd_chip (not signed off): 27 passed; failed: lvs; not applicable: lock, frozen, rebuilt, levels, faults, record

The layout extraction of LVS did not finish within its hour. The machine ran the generator, the equivalence work
and a second sign-off beside it, about 30 jobs on 15 cores, and the same extraction had passed on run 23's layout.
The configuration now doubles every time-out (``patience = 2``), and LVS alone then passed on this layout in 45
minutes (``PASS lvs 26 of 26 items passed``, 197,128 instances, 71,837 nets and 49 ports compared). No single run
has passed every check on this layout yet.
The run was made with ``--record``, so ``runs/signoff.csv`` now holds release 2.0's figures in place of release
1.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23 (1.0 outline)
     - Run 25 (2.0 outline)
   * - Setup slack, func, mbist and tap, slow
     - +0.447 ns
     - +0.453 ns
   * - Setup slack, shift and capture, slow
     - +1.062 ns
     - +1.095 ns
   * - Hold slack, fast, every mode
     - +0.096 ns
     - +0.070 ns
   * - Hold slack, slow
     - +0.292 ns
     - +0.223 ns
   * - Power at the workload
     - 76.04 mW
     - 76.73 mW
   * - Of it sequential, clock tree, other logic
     - 34.60, 15.08, 14.89 mW
     - 34.64, 15.92, 14.69 mW
   * - Static IR drop, VDD
     - 0.38%
     - 0.37%
   * - Standard-cell area, routed
     - 1,199,600 um2
     - 1,193,120 um2
   * - Mutants, all and control; coverage of lines and branches
     - 93.3%, 75%; 99.45%, 99.15%
     - the same

The gate copies and their buffers add 0.84 mW to the clock tree against run 23, still 8.3 mW under the goal and
within 10% of the census's 15.47 mW.

Project checks
--------------

::

    PASS placed_utilization: 55.17% against 56% +- 2 points
    PASS hold_buffers: 2805 cells, 31767 um2, 2.66% of 1193120 um2 of standard cells (limit 8%)
    PASS chain_balance: 1130 to 1131 flops, spread 0.09% (limit 2%)
    27147 cell checks by name, 0 wrong                                         (scan shift)
    outputs at the end: out_data 00000000 out_valid 0 out_clk 0 lock 0 irq 0 spi_miso z tdo z
    59382 strobes, 9007 of them released, 0 mismatches                         (MBIST, both clk phases)
    3849 strobes, 2505 of them released, 0 mismatches                          (scan flush)
    PASS spare_cells: 104 groups of 1664 cells, fixed, tied off in their groups, none on a chain

The MBIST bench on the final netlist passed with every flag set (0x7ff) in 5,133 cycles, and the floorplan and scan
check of CI passed all 17 of its items on the placed DEF. The early sign-off on the placed DEF gave SIGNOFF PARTIAL
with its three checks passing.

The equivalence step of CI, the placed netlist against the RTL with the job of the 1.1 flow, came out inconclusive
("no relation between the registers was found; name the reset"), where the same job had proved a placed netlist of
the same RTL equal in an earlier build. The cause is not known yet, and the step fails CI until its job is mended.

Stuck-at patterns
-----------------

The test generator of commit 75b874c ran on this final netlist at 6 threads (``make atpg``), in about 90 minutes
of wall time on the loaded machine, most of it in the chain test's fault simulation (59 minutes) and the shifts of
the first patterns.

::

    faults                  495538 (2 per pin, equal to the pin count)
    DC  detected by a capture pattern      399033   80.53%
    DT  detected by the chain test          60616   12.23%
    RE  redundant                            9710    1.96%
    UN  unused (no output observed)          9152    1.85%
    AU  ATPG-untestable                     16802    3.39%
    AB  aborted                               225    0.05%
    Fault coverage            92.76%  (DC + DT) / all faults
    Test coverage             96.43%  (DC + DT) / (all faults - RE - UN)
    Patterns                  840 (capture on clk 752, adc_clk 75, reset 13)
    Tester time at 25 MHz     38151.0 us

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Faults
     - DC
     - DT
     - RE
     - AU
   * - Clock gate cells
     - 141
     - 1,128
     - 348
     - 499
     - 148
     - 132
   * - Gate enable logic
     - 133
     - 726
     - 719
     - 0
     - 7
     - 0
   * - D pins behind gates
     - 5,336
     - 10,672
     - 9,711
     - 0
     - 1
     - 960

The chain-test credit comes from simulation alone: 27,249 faults from the scan flush run from unknown, 29,254 with
the stopped element nearest scan-out held at 0 and at 1 and every other register unknown, and 4,113 from the shifts
of the first patterns. Release 1.1's argued credit of uniform starts is gone. The spare cells' 9,152 faults form the
class UN, in the fault coverage and out of the test coverage. The enable logic of the gates is tested by capture
patterns (719 of its 726 faults), not filed with the clock faults. The test coverage meets the specification's 95%
without an argued credit (1.1: 95.43% with 7,452 argued faults, 94.06% without).

Every pattern was replayed on the final netlist in the simulator (``make atpg-replay``), 17 chunks from scan entry,
8 at a time:

::

    FIGURE atpg_replay 17 chunks, 973381 rows, 7429192 strobes, 0 mismatches, 333.9 s wall

The planted sample (seed 11) first left two faults without a verdict: both are ``SCE`` stuck-at-0 faults credited in
the shifts of the first patterns, whose replays of patterns 0 to 2 from known starts were killed at their 300 s
limit on the loaded machine. With 900 s a run (commit 37676f3) the sample passed, and the redundant sample passed
the first time:

::

    FIGURE atpg_planted 100 faults (80 of 399033 DC, 20 of 60616 DT): 100 detected, 3 of them only from known
      starts (3 replayed from them), 0 not detected, 0 without verdict; 38 of 38 unplanted replays pass; 582.4 s wall
    FIGURE atpg_redundant 20 of 9710 RE faults: 20 proved equal, 0 not proved; 21.2 s wall

The generator was not run a second time on this netlist to compare its files, and the pattern checks' bad cases
(``make atpg-check-failures``) were not run on it. The generator's later commits (22803ff and after) were not used
for these figures.

The generator of commit 22803ff keeps a clock-path fault that the capture frame cannot test as AU (cause clock)
instead of RE, and credits a gate's CLK stuck at 1 to the chain test where both stuck GCLK faults are. Run on the
same inputs it gives 96.42% test coverage and 92.79% fault coverage with the same 840 patterns (raw file
5a23971eb0ec51c9): the figures above had 140 gate CLK faults in the redundant class, none of them in the
redundant sample. Its redundant sample has not been run under the new rule.

