Run 17: ECO 1 sign-off and record
=================================

``signoff run signoff/cpmd_chip_eco1.toml --record -j 12`` ran on the ECO's database of run 16 in the project's own
build, at commit f32c361 with the working tree of that moment. It gave SIGNOFF PASS in 52.3 minutes and wrote the
ECO's rows of ``runs/signoff.csv``. The copy that it read had the RTL, constraints and netlist-bench patches but not
yet the testbench patch, so its bench, coverage, mutant and gate-simulation figures are those of the 1.0 testbench
on the patched RTL; run 18 repeats them with the patched testbench.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 368 s
    PASS  bench        17 of 17 items passed, 419 s
    PASS  placement    3 of 3 items passed, 428 s
    PASS  grid         11 of 11 items passed, 494 s
    PASS  crossings    22 of 22 items passed, 513 s
    PASS  antenna      1 of 1 items passed, 517 s
    PASS  frozen       7 of 7 items passed, 748 s
    PASS  coverage     3 of 3 items passed, 1173 s
    PASS  parasitics   3 of 3 items passed, 1348 s
    PASS  electrical   46 of 46 items passed, 1349 s
    PASS  slack        105 of 105 items passed, 1363 s
    PASS  corners      21 of 21 items passed, 1366 s
    PASS  power        5 of 5 items passed, 1386 s
    PASS  macros       11 of 11 items passed, 1518 s
    PASS  routing      6 of 6 items passed, 1945 s
    PASS  exceptions   3 of 3 items passed, 1948 s
    PASS  clocks       49 of 49 items passed, 1950 s
    PASS  constrained  40 of 40 items passed, 1950 s
    PASS  gatesim      24 of 24 items passed, 1951 s
    PASS  sdc          54 of 54 items passed, 1951 s
    PASS  ir           2 of 2 items passed, 2084 s
    PASS  mutants      2 of 2 items passed, 2359 s
    PASS  rtl          7 of 7 items passed, 2526 s
    PASS  drc          3 of 3 items passed, 2819 s
    PASS  lvs          26 of 26 items passed, 3120 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        41 of 41 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cpmd_chip_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

ECO targets
-----------

The frozen check found the ports, pins, pin order, outline and placement unchanged and one clock-tree change, the
TDO enable flop, which ``[frozen]`` lists. Its figures and the slack goals, against release 1.0 (run 14):

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Run 17
   * - cells_added
     - 4
     - 4
   * - cells_resized (the two pads)
     - 2
     - 2
   * - cells_removed, cells_moved
     - 0
     - 0, 0
   * - nets_rerouted
     - 13
     - 13
   * - Setup slack, func, mbist, tap (slow, fast)
     - at least 1.0 less 10 ps
     - +0.332, +1.913 ns, equal to 1.0
   * - Setup slack, shift, capture (slow, fast)
     - at least 1.0 less 10 ps
     - +1.427, +4.783 ns, 2.0 and 0.6 ps below 1.0
   * - Hold slack, every mode (slow)
     - at least 1.0 less 10 ps
     - +0.255 ns, equal to 1.0 within 0.01 ps
   * - Hold slack, fast: func, mbist, tap, shift; capture
     - at least 1.0 less 10 ps
     - +0.053, +0.027 ns, equal to 1.0 within 0.01 ps

The worst path of every functional mode is still the SRAM read of 1.0 (+0.332 ns). The new pin-to-pin path from
``spi_cs_n`` through the MISO enable has +0.756 ns against its 7.27 ns bound (func, slow), and the shift and capture
modes lose 2 ps on the ``rst_n`` recovery path. ``tdo`` keeps +4.29 ns of output hold (slow, shift) from the enable
flop. The electrical check passed all 46 items with the two three-state pads held to their tables at 9 pF.

Other figures: 79,402 placed cells (4 more than 1.0), 56.90% routed utilization, 97.12 mW (1.0: 97.12), IR drop
0.48% on VDD, DRC without marker and LVS 26 of 26 items. The synthesized reference of the patched RTL has 68,698
cells, 313 more than the 1.0 netlist, which synthesis gives for the changed RTL; the layout takes only the four new
cells from the ECO script, and the equivalence check proves it against that reference.

Mutants
-------

96.7% of all and 75% of the control mutants were caught (1.0: 96.7% and 80%). The survivors are 1.0's 28, 91, 98,
106 and 108, and a new one, 90: ``cs_n_q is never reset`` in the SPI slave. With the 1.0 testbench nothing
observes it. With the three-state pad the select decides whether ``spi_miso`` is released while ``rst_n`` is low,
which the patched testbench checks (run 18).

Project checks on the ECO's netlist
-----------------------------------

``make eco-checks``, ``make eco-tester-files``, ``make eco-tester-replay`` and ``make eco-check-failures`` ran on the
final netlist of run 16 with the patched benches, from the same patches as this run plus the testbench patch:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Chain order traced on the ECO netlist
     - equal to the 1.0 file line for line
   * - Chains against the 1.0 stitch list
     - all 9,046 elements found, 9,041 scan flops, 0 failed
   * - Utilization, hold buffers
     - 55.13% placed, 56.90% routed; hold buffers 1.93%
   * - Scan shift through every chain
     - 27,138 cell checks by name, 0 wrong; released lines checked at 7,302 sample points
   * - Four-state reset simulation
     - ``spi_miso z tdo z`` at the pads, 1 and 1 on the pulled-up lines; no control output unknown
   * - MBIST on the netlist
     - pass
   * - MBIST pattern replay at two ``clk`` phases
     - 59,382 strobes, 9,007 of them released, 0 mismatches, at each phase
   * - Scan-flush pattern replay
     - 3,851 strobes, 2,505 of them released, 0 mismatches
   * - Bad cases
     - all ten fail as expected, among them a flipped released strobe of each line, a pad enable tied high or left
       open, a missing pull-up and a swapped chain order

The 1.0 reset simulation on the ECO netlist reports ``spi_miso`` and ``tdo`` unknown, and the 1.0 scan bench stops
on ``tdo is high while trst_n is low``, which is the finding DR-24 that the patched benches cover. The new MBIST
pattern file equals the 1.0 file once every Z is read as L, and the flush file differs from 1.0 only in the
``spi_miso`` column.
