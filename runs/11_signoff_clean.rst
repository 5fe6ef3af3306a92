Run 11: make signoff from a clean checkout
==========================================

A fresh clone of commit 6f1f4e0, with an empty build folder, ran ``make signoff``: synthesis, the layout stages,
the GDS, the whole sign-off command, the project's checks and the clock-tree report, in 71.5 minutes on 15 cores.
The synthesized netlist and the final DEF were identical, byte for byte, to those of run 10, so every figure of run
10 holds for this layout.

::

    PASS  design, size, structure, placement, antenna, equiv, crossings, bench, grid, parasitics, electrical
    PASS  slack, corners, coverage, macros, exceptions, constrained, clocks, sdc, power, routing, ir
    PASS  gatesim      24 of 24 items passed, 1801 s
    PASS  rtl, mutants
    PASS  drc          3 of 3 items passed, 2936 s
    PASS  lvs          25 of 25 items passed, 3423 s
    PASS  goals, record
    N/A   lock         (no locked limits beside the clone, so nothing was compared)
    SIGNOFF PASS cpmd_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clone stood in a folder of its own, where the command finds no locked limits to compare, so ``lock`` was not
applicable there. In the project's own checkout, ``signoff run --only lock`` passed 2 of 2 items on the same
commit. The other checks that were not applicable have nothing to judge in this design: nothing is frozen, no
committed view is rebuilt, there is no hardened block and no project fault is listed.

The project's checks in the same call all passed: chains of 1130 to 1131 flops with a lockup latch at each of five
clock changes, utilization 55.13% placed and 56.89% routed, hold cells 1.93% of the standard-cell area, the scan
shift simulation through every chain, the reset simulation with no unknown control output, and MBIST on the final
netlist in 5,133 cycles. ``make check-failures`` on the same layout saw each of the thirteen bad cases fail its
check. ``make handoff`` wrote every hand-off view from the run 10 layout, which is the same.

CI (``.ci/run``) in a fresh clone of commit 7ad0c49 with an empty ``HOME``, now with coverage, passed in 12 minutes
55 seconds: bench 17 of 17 items, coverage 3 of 3, mutants 2 of 2, equivalence of the placed netlist, early sign-off
and the floorplan and scan check with 0 failed.
