Run 18: release 1.1
===================

Release 1.1 is ECO 1 on the 1.0 layout. A first clean checkout, of commit b30b8a2 with an empty build folder, ran
``make signoff``: it rebuilt 1.0 from synthesis, found its netlist and DEF equal to release 1.0 by their SHA-256
sums, ran the trial swap, its electrical check and the ECO, and then failed the sign-off command on the record
check alone:

::

    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 99.301, recorded as 97.121 (within 1.94)
    SIGNOFF FAIL cpmd_chip_eco1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The ECO's power had been recorded in run 17, whose copy still had the 1.0 testbench. The patched testbench's
workload gives the pads more activity (pad power 6.73 mW against 4.55), while every layout figure stayed within its
2%. ``signoff run --only power --record`` on the project's ECO layout gave the same 99.301 mW, and commit 02a3e7d
holds it. The release candidate is that commit.

A second clean checkout, of 02a3e7d with an empty build folder, then ran ``make signoff`` and ``signoff run
signoff/cpmd_chip_eco1.toml --release -j 12`` on that build.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make signoff`` of b30b8a2: synthesis, 1.0 layout and its check, trial, ECO, sign-off command
     - 68.0 min on 15 cores
     - SIGNOFF FAIL on record (power) alone; the make stopped there
   * - ``signoff run --only power --record`` on the project's build
     - 8.4 min
     - power_mw 99.301, committed in 02a3e7d
   * - ``make signoff`` of 02a3e7d: the same, then ``make eco-checks``, the clock report, the hand-off and its
       readback
     - 80.2 min on 15 cores
     - SIGNOFF PASS, 31 checks passed; every project check passed; 22 of 22 readback items
   * - ``signoff run --release``
     - 57.3 min, 12 jobs
     - SIGNOFF PASS, 31 checks passed, nothing open or pending

Both clean builds found the 1.0 netlist and DEF equal to release 1.0 (``sha256sum --check`` gave OK for both), and
the ECO added the same four cells and rerouted the same 13 nets. The sign-off's figures equal those of run 17 except
power (99.30 mW) and the bench's coverage (99.46% of lines, 99.21% of branches) and control mutants (80%, with
survivor 90 now caught), which come from the patched testbench.

A release run on the first build, started at low priority while the second build ran, was stopped unfinished
once the second build had passed. ``make check-failures`` (27 of 27) and ``make eco-check-failures`` (10 of 10) ran
in the project's own build at b30b8a2, not in these clones, and ``make mutant-proofs`` was not run again, since
the modules of its three mutants are unchanged.

Project checks and hand-off
---------------------------

::

    PASS chain_order: build/eco1/tester/chain_order.tsv equals build/cpmd_chip/tester/chain_order.tsv
    27138 cell checks by name, 0 wrong
    released lines checked at 7302 sample points
    outputs at the end: out_data 00000000 out_valid 0 out_clk 0 lock 0 irq 0 spi_miso z tdo z
    59382 strobes, 9007 of them released, 0 mismatches   (MBIST, clk phase 0.00 and 3.60 ns)
    3851 strobes, 2505 of them released, 0 mismatches    (scan flush)
    PASS hold_buffers: 1788 cells, 23985 um2, 1.93% of 1239981 um2 of standard cells (limit 8%)
    PASS liberty slow ports: 45 of 45 netlist ports in the model; missing: none; wrong direction: none; three-state: spi_miso tdo
    22 passed, 0 failed

The MBIST simulation of the sign-off's testbench on the ECO's final netlist passed too.

Two builds, one set of views
----------------------------

Every hand-off view of this build has the same SHA-256 as the one written from the same sources in the project's
own build (runs 16 and 17, with the hand-off made at b30b8a2), GDS included, which run 15 made repeatable:

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256 (first 16 digits), both builds
   * - ``cpmd_chip.gds``
     - 2637d22c191b8b2e
   * - ``cpmd_chip.v``
     - f184a42f57f82555
   * - ``cpmd_chip.lef``
     - e59c46bcf6124e61
   * - ``pads.tsv``
     - eaaa92b9ff82f855
   * - ``mbist_sequence.txt``
     - 3f55166ef6dc768d
   * - ``cpmd_chip.slow.lib``
     - add6fad183af1da8
   * - ``cpmd_chip.slow.spef``
     - 0def56079a5f9bac
   * - ``cpmd_chip.fast.lib``
     - 39dc2aea71c45652
   * - ``cpmd_chip.fast.spef``
     - 2a16a4872659f305
   * - ``cpmd_chip.func.sdc``
     - 9ed692370cd9a3b1
   * - ``cpmd_chip.shift.sdc``
     - fc2b621838c7c9ee
   * - ``cpmd_chip.capture.sdc``
     - 26a469928fd22000
   * - ``cpmd_chip.mbist.sdc``
     - 7739d4ed15267661
   * - ``cpmd_chip.tap.sdc``
     - 9ed692370cd9a3b1
   * - ``chain_order.tsv``
     - ec9859a79a200a35
   * - ``mbist_patterns.txt``
     - 7aa9fb898d6a405c
   * - ``scan_flush_patterns.txt``
     - 6de09376c31eda67

Release run
-----------

Every check's line, as printed (notes left out):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 106 s
    PASS  bench        17 of 17 items passed, 213 s
    PASS  placement    3 of 3 items passed, 453 s
    PASS  equiv        6 of 6 items passed, 465 s
    PASS  crossings    22 of 22 items passed, 488 s
    PASS  antenna      1 of 1 items passed, 499 s
    PASS  coverage     3 of 3 items passed, 600 s
    PASS  grid         11 of 11 items passed, 602 s
    PASS  parasitics   3 of 3 items passed, 646 s
    PASS  electrical   46 of 46 items passed, 649 s
    PASS  slack        105 of 105 items passed, 693 s
    PASS  corners      21 of 21 items passed, 703 s
    PASS  macros       11 of 11 items passed, 735 s
    PASS  frozen       7 of 7 items passed, 989 s
    PASS  exceptions   3 of 3 items passed, 1301 s
    PASS  clocks       49 of 49 items passed, 1311 s
    PASS  constrained  40 of 40 items passed, 1313 s
    PASS  gatesim      24 of 24 items passed, 1316 s
    PASS  sdc          54 of 54 items passed, 1321 s
    PASS  power        5 of 5 items passed, 1457 s
    PASS  routing      6 of 6 items passed, 1579 s
    PASS  mutants      2 of 2 items passed, 1696 s
    PASS  ir           2 of 2 items passed, 1823 s
    PASS  rtl          7 of 7 items passed, 2068 s
    PASS  drc          3 of 3 items passed, 3004 s
    PASS  lvs          26 of 26 items passed, 3416 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        41 of 41 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cpmd_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults

Sign-off run inside make signoff
--------------------------------

::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  placement    3 of 3 items passed, 81 s
    PASS  structure    7 of 7 items passed, 99 s
    PASS  antenna      1 of 1 items passed, 157 s
    PASS  grid         11 of 11 items passed, 214 s
    PASS  bench        17 of 17 items passed, 280 s
    PASS  crossings    22 of 22 items passed, 359 s
    PASS  equiv        6 of 6 items passed, 386 s
    PASS  parasitics   3 of 3 items passed, 405 s
    PASS  electrical   46 of 46 items passed, 412 s
    PASS  slack        105 of 105 items passed, 477 s
    PASS  corners      21 of 21 items passed, 493 s
    PASS  macros       11 of 11 items passed, 512 s
    PASS  coverage     3 of 3 items passed, 571 s
    PASS  frozen       7 of 7 items passed, 594 s
    PASS  exceptions   3 of 3 items passed, 596 s
    PASS  constrained  40 of 40 items passed, 599 s
    PASS  clocks       49 of 49 items passed, 600 s
    PASS  sdc          54 of 54 items passed, 601 s
    PASS  gatesim      24 of 24 items passed, 958 s
    PASS  power        5 of 5 items passed, 1149 s
    PASS  mutants      2 of 2 items passed, 1260 s
    PASS  ir           2 of 2 items passed, 1415 s
    PASS  routing      6 of 6 items passed, 1416 s
    PASS  rtl          7 of 7 items passed, 1717 s
    PASS  drc          3 of 3 items passed, 2770 s
    PASS  lvs          26 of 26 items passed, 3141 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        41 of 41 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cpmd_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults
