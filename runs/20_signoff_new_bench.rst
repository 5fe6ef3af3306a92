Run 20: ECO 1 sign-off with the strengthened testbench
======================================================

``make signoff`` ran in the project's own build at commit f58ce69, which holds the testbench checks of run 19.
The 1.0 layout and the ECO's database were up to date and were not rebuilt. The patched copy was made again from the
changed testbench and synthesized again as the equivalence reference (68,698 cells, as in run 18). The whole
target took 57.9 minutes on 15 cores, while CI ran from a clean clone beside it.

::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  placement    3 of 3 items passed, 82 s
    PASS  structure    7 of 7 items passed, 113 s
    PASS  antenna      1 of 1 items passed, 170 s
    PASS  bench        17 of 17 items passed, 343 s
    PASS  grid         11 of 11 items passed, 394 s
    PASS  equiv        6 of 6 items passed, 398 s
    PASS  crossings    22 of 22 items passed, 408 s
    PASS  parasitics   3 of 3 items passed, 478 s
    PASS  electrical   46 of 46 items passed, 500 s
    PASS  slack        105 of 105 items passed, 572 s
    PASS  corners      21 of 21 items passed, 573 s
    PASS  coverage     3 of 3 items passed, 651 s
    PASS  frozen       7 of 7 items passed, 669 s
    PASS  macros       11 of 11 items passed, 748 s
    PASS  exceptions   3 of 3 items passed, 752 s
    PASS  constrained  40 of 40 items passed, 752 s
    PASS  clocks       49 of 49 items passed, 753 s
    PASS  sdc          54 of 54 items passed, 755 s
    PASS  gatesim      24 of 24 items passed, 1032 s
    PASS  power        5 of 5 items passed, 1078 s
    PASS  mutants      2 of 2 items passed, 1213 s
    PASS  routing      6 of 6 items passed, 1230 s
    PASS  ir           2 of 2 items passed, 1324 s
    PASS  rtl          7 of 7 items passed, 1742 s
    PASS  drc          3 of 3 items passed, 2495 s
    PASS  lvs          26 of 26 items passed, 3013 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        41 of 41 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cpmd_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults

The new checks pass on the synthesized and final netlists from three random starts and from all ones (gatesim, 24
items). Every recorded figure is unchanged, power included, because the workload run is unchanged. The configured
mutant draw gives 96.7% and 80%, as in run 18. After the sign-off command, ``make eco-checks``, the clock report,
the hand-off and its readback (22 of 22) passed, and all 17 hand-off views have the SHA-256 sums of the release 1.1
build of run 18.

Beside it, ``.ci/run`` passed from a clean clone of f58ce69 with an empty HOME in 24.0 minutes, at low priority
next to this run. The 1.0 configuration's bench, coverage and mutants passed there (96.7% and 80%).

For the base configuration, ``signoff run signoff/cpmd_chip.toml --only gatesim`` on the 1.0 netlists of run 14
passed 24 of 24 items with the new testbench, so the checks hold on both releases' netlists. The rest of the 1.0
sign-off was not run again, because its netlist and DEF are unchanged.

Shared TAP state machine
------------------------

After this run the TAP driver of the testbench and the patched pattern writer were made to share one copy of the
IEEE 1149.1 state machine (``tb/tap_states.svh``), and the two ECO patches were written again from the patched
sources. The checks that use either file were run again on that tree:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench, 1.0 and patched (``--only bench``)
     - 17 of 17 items each
   * - ``make eco-checks`` on the ECO's netlist
     - every check passed; scan shift 0 wrong in all 8 chains; ``spi_miso z tdo z`` after reset
   * - Tester patterns written again from the ECO's netlist
     - MBIST and scan-flush files byte for byte as before (SHA-256), replays with 0 mismatches
   * - ``make scan-shift`` on the 1.0 netlist
     - 0 wrong in all 8 chains
   * - ``make eco-check-failures``, ``make check-failures``
     - 10 of 10 and 27 of 27 bad cases failed as expected

``signoff run signoff/cpmd_chip_eco1.toml --only gatesim`` on the ECO's netlists then passed 24 of 24 items with
the shared file, and ``.ci/run`` passed from a clean clone of commit 38d1c88 with an empty HOME in 19.0 minutes
(bench of both configurations, mutants of 1.0 at 96.7% and 80%, layout to placement, equivalence, early sign-off
and the floorplan check). The rest of the sign-off was not run again after this change.
