Run 14: release 1.0
===================

Release 1.0 is commit 4995966. A fresh clone of it, beside the locked limits and with an empty build folder, ran
``make signoff``, and then ``signoff run signoff/cpmd_chip.toml --release -j 12`` on that build. Both gave SIGNOFF
PASS with nothing open, and the release report marks the run as a release.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make signoff``: synthesis, layout, GDS, the sign-off command, ``make checks``, clock report, hand-off and
       readback
     - 63.7 min on 15 cores
     - SIGNOFF PASS, 30 checks passed; every project check passed; 22 of 22 readback items
   * - ``signoff run --release``
     - 55.5 min, 12 jobs
     - SIGNOFF PASS, 30 checks passed, nothing open or pending
   * - ``make check-failures``
     - 5.6 min
     - each of the 27 checks failed on its bad case
   * - ``make mutant-proofs``
     - 12.0 min
     - 3 of 3 mutants proved equal to the original

The synthesized netlist, the final netlist and the final DEF are byte for byte those of runs 10 to 13, so every
layout figure of those runs holds for the release. The release GDS was streamed anew and differs in bytes from the
one in the project's own build. The two were not compared with each other, and the DRC and LVS of the release run
read the release GDS. ``make check-failures`` and ``make mutant-proofs`` ran in the same clone while the release run
was going.

Release run
-----------

Every check's line, as printed (notes left out):

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 88 s
    PASS  equiv        6 of 6 items passed, 504 s
    PASS  bench        17 of 17 items passed, 527 s
    PASS  placement    3 of 3 items passed, 570 s
    PASS  crossings    22 of 22 items passed, 600 s
    PASS  grid         11 of 11 items passed, 647 s
    PASS  antenna      1 of 1 items passed, 647 s
    PASS  coverage     3 of 3 items passed, 1270 s
    PASS  parasitics   3 of 3 items passed, 1380 s
    PASS  electrical   46 of 46 items passed, 1382 s
    PASS  corners      21 of 21 items passed, 1389 s
    PASS  slack        105 of 105 items passed, 1390 s
    PASS  macros       11 of 11 items passed, 1626 s
    PASS  routing      6 of 6 items passed, 1792 s
    PASS  exceptions   3 of 3 items passed, 1911 s
    PASS  constrained  40 of 40 items passed, 1913 s
    PASS  clocks       49 of 49 items passed, 1913 s
    PASS  sdc          54 of 54 items passed, 1914 s
    PASS  power        5 of 5 items passed, 2036 s
    PASS  gatesim      24 of 24 items passed, 2157 s
    PASS  ir           2 of 2 items passed, 2320 s
    PASS  rtl          7 of 7 items passed, 2396 s
    PASS  mutants      2 of 2 items passed, 2404 s
    PASS  drc          3 of 3 items passed, 2902 s
    PASS  lvs          25 of 25 items passed, 3313 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cpmd_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off run inside make signoff
--------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  placement    3 of 3 items passed, 69 s
    PASS  structure    7 of 7 items passed, 94 s
    PASS  antenna      1 of 1 items passed, 145 s
    PASS  crossings    22 of 22 items passed, 257 s
    PASS  equiv        6 of 6 items passed, 486 s
    PASS  parasitics   3 of 3 items passed, 628 s
    PASS  electrical   46 of 46 items passed, 632 s
    PASS  slack        105 of 105 items passed, 768 s
    PASS  grid         11 of 11 items passed, 795 s
    PASS  bench        17 of 17 items passed, 863 s
    PASS  corners      21 of 21 items passed, 866 s
    PASS  coverage     3 of 3 items passed, 990 s
    PASS  exceptions   3 of 3 items passed, 1028 s
    PASS  clocks       49 of 49 items passed, 1030 s
    PASS  constrained  40 of 40 items passed, 1031 s
    PASS  sdc          54 of 54 items passed, 1031 s
    PASS  macros       11 of 11 items passed, 1265 s
    PASS  power        5 of 5 items passed, 1387 s
    PASS  routing      6 of 6 items passed, 1415 s
    PASS  gatesim      24 of 24 items passed, 1458 s
    PASS  ir           2 of 2 items passed, 1661 s
    PASS  mutants      2 of 2 items passed, 1678 s
    PASS  rtl          7 of 7 items passed, 1858 s
    PASS  drc          3 of 3 items passed, 2417 s
    PASS  lvs          25 of 25 items passed, 2877 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    SIGNOFF PASS cpmd_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The clone stood beside the locked limits, so ``lock`` compared them and passed, and ``record`` compared the 17
figures with ``runs/signoff.csv``. The checks that were not applicable have nothing to judge in this design: nothing
is frozen, no committed view is rebuilt, there is no hardened block and no project fault is listed.

The project's checks in the same call: chains of 1130 to 1131 flops (0.09% apart) with a lockup latch at each of
five clock changes and no TAP register on a chain, utilization 55.13% placed, hold buffers 1.93% of the
standard-cell area, the scan shift from the traced chain order, the reset simulation from X, MBIST on the final
netlist, the two tester patterns written and replayed (MBIST at two clock phases), the clock-tree report, and the
readback of every hand-off view.

Contents
--------

- The RTL (``rtl/``), its testbench (``tb/``) and reference model (``model/``), and the test cases.
- Constraints for the five modes (``constraints/``), and the synthesis, scan, floorplan, grid, placement, clock,
  routing, fill, GDS and hand-off scripts (``flow/``, ``tools/``).
- The sign-off configuration with the specification's limits (``signoff/``), the project's checks (``scripts/``)
  and their bad cases (``tests/cases/checks``).
- The documents: specification, interface, integration notes and design review (``doc/``), and the run records
  (``runs/``).
- ``make handoff`` writes, from the release build: the chip GDS with seal ring and fill, the final netlist, the LEF
  abstract, Liberty and SPEF for the slow and fast corners, an SDC for each mode, the pad list with bond pad
  centres, the traced chain order, the MBIST and scan-flush tester patterns and the MBIST sequence, with their
  SHA-256 sums. These views are built, not committed.

The hand-off of the release build, from its ``SHA256SUMS``:

::

    9a4add917cf2bb8ece26aa1339bf0585370b07965f7b043074b02f26ad4ed5d7  cpmd_chip.gds
    69b4cb47acfb7c9874fe0f93ebe4b6f32443e5e6d38c365c810edbab5e182265  cpmd_chip.v
    9c175a7d523f5be86c8d5235f6a46050a95b36a87de41103dca5d5169c1436c6  cpmd_chip.lef
    9aac9bfe51e2a9e3a5c0dcab9602f40b205326243b8bae2f20923243049018c5  pads.tsv
    ec9859a79a200a355c5b7e4a18cae90fc616a74a24522f42191307181523adf8  chain_order.tsv
    a076c6a517429188ada60994e6b372a65b02bc62756bb2956e0d1d4fae5af019  mbist_patterns.txt
    08d93759dea8f52a337d4aaa5db134df6a2ba6dcf5bb1fe8b1ff7407f8575db7  scan_flush_patterns.txt

What the release does not cover is listed in the README's open items and in the integration notes, section Not
analysed.
