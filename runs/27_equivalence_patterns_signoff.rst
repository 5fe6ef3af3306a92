Run 27: equivalence on the 2.0 layout, the pattern repeat and a clean sign-off
==============================================================================

Run 25 left four items open on its layout: a full sign-off run that passes, CI's equivalence step,
``make equivalence-1.1`` on the netlist with the gate copies, and the repeat and bad cases of the stuck-at
patterns. All four ran here on run 25's build (commit 75b874c), copied into checkouts of the later commits. No RTL,
flow or constraint file changed since 75b874c, so the layout stages kept their input sums and nothing was laid out
again.

CI equivalence
--------------

CI proves the placed netlist equal to the RTL. On the 2.0 placed netlist the job of release 1.1 ended
inconclusive, so ``make ci`` failed:

::

    diagnosis: no trace: runs made paired registers differ, but no port showed it; 5058 registers of the golden stayed unknown
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, ...

With the clock gates taken as enables and both resets held, the same job used up its search after 2,425 s with
the same 5,058 registers unknown. We then split the proof at the synthesized netlist. That netlist proved equal
to the RTL in 81 s with the job of release 1.1, and the placed netlist proved equal to the synthesized one in 5 s.
Both jobs run in mode ``replace``, whose claim is that every start of the candidate acts as a start of the golden,
so the two claims chain into one for the placed netlist against the RTL. The job that failed differs from the
passing pair only by the placement stages (scan swap and stitching, spare cells, repair), and we did not find
which of them keeps the checker's search from relating the registers.

``make eqcheck`` now runs both jobs, and ``make eqcheck-bad`` ties the core side of the ``tdo`` pad low in copies
of both netlists. Each bad job found the difference:

::

    synthesis: Verdict: EQUIVALENT (exit 0)
    layout: Verdict: EQUIVALENT (exit 0)
    bad/synthesis: Verdict: NOT-EQUIVALENT (exit 1)
    bad/layout: Verdict: NOT-EQUIVALENT (exit 1)

A first bad case, the control registers' gate enable tied low, was not found by the layout job: exit 2 after 34 s,
and exit 2 after 14 minutes with both resets held, since the difference needs an SPI write. It was not kept.

``.ci/run`` then passed from a clean clone of commit d8c5a92 with an empty ``HOME``, in 12 minutes 56 seconds
on the shared machine: bench, mutants and coverage, the flow through placement, both equivalence jobs and their
bad case, the early sign-off and the floorplan and scan check (17 of 17).

Equivalence with release 1.1
----------------------------

``make equivalence-1.1`` proved run 25's final netlist, with its 141 gates and gate copies, equal to the release
1.1 RTL at every port but ``out_data``, in 38 minutes at 4 threads:

::

    synthesis: Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...; golden_x: dont_care ...
    release: Verdict: EQUIVALENT (exit 0): ... the run starts from a reset ...: rst_n=0, trst_n=0, all at once;
      ... clock_gates: as_enables (a library clock gate may stand for the enable of its flip-flops) ...

The claim holds from reset, with ``test_en`` low, without glitches on clocks and resets, and leaves the crossings to
sign-off, as for run 24's netlist.

Stuck-at patterns
-----------------

The generator of the current commit ran on run 25's final netlist at 8 threads, then again into its own folder
(``make atpg-repeat``), 2,211 s and 1,997 s:

::

    FIGURE atpg_patterns 840
    FIGURE atpg_test_coverage 96.42
    FIGURE atpg_fault_coverage 92.79
    PASS atpg_repeat: two runs give the same patterns, faults and report

The pattern file is byte-identical to the one that run 25 replayed, and equal to a run at 4 threads. The fault table
differs from run 25's by the generator's later rule for clock-path faults (a fault on a clock path that the
capture frame cannot test stays ATPG-untestable unless it is a tie stuck at its own value), which takes 182
faults out of the redundant class, 160 of them into the chain-test class. The checks then ran on these files with 4 jobs:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 25
     - Run 27
   * - Test coverage, fault coverage
     - 96.43%, 92.76%
     - 96.42%, 92.79%
   * - Redundant, chain-test detected (uncollapsed)
     - 9,710; 60,616
     - 9,528; 60,776
   * - Replay of 17 chunks
     - 0 mismatches
     - 0 mismatches, 514 s
   * - Planted sample (80 DC, 20 DT)
     - 100 of 100
     - 100 of 100, 2 of them only from known starts, 341 s
   * - Redundant sample
     - 20 of 20 proved equal
     - 20 of 20 proved equal, 23 s
   * - Generator cases on the small gated chip
     - not in the record
     - 6 of 6 as expected
   * - Pattern bad cases
     - not run
     - 5 of 5 failed as expected

The bad cases of release 1.1 named an inverter (``_2428_``) that the 2.0 netlist does not have. The two that plant
a functional inverter now take the first inverter output stuck at 0 that the netlist's own fault table calls
detected by a capture pattern (``_1354_/Y`` here), and claim it as chain-test detected or redundant:

::

    as expected  atpg_unload_flipped: the replay failed: 1 of
    as expected  atpg_planted_undetected: FAIL atpg_planted: 1 not detected
    as expected  atpg_planted_known_start: NOT DETECTED from a known start
    as expected  atpg_redundant_not_equal: FAIL atpg_redundant: 1 of 1 planted faults not proved equal
    as expected  atpg_repeat_changed: FAIL atpg_repeat: a second run differs

A first pass of the bad cases ran by mistake under ``make -n``, which still runs a recipe that calls make. Four
cases failed as expected there, and the repeat case did not, because its inner make only printed its commands. The
whole target then ran again without ``-n`` and gave the five lines above.

Sign-off
--------

The sign-off command ran every check of ``signoff/cpmd_chip.toml`` on the same layout with 10 jobs, beside the
pattern checks (4 jobs) and nothing else, and passed in 45 minutes. LVS, which had timed out in run 25 with about
30 jobs on the machine, ended 2,681 s into the run:

::

    PASS  slack        105 of 105 items passed, 966 s
    PASS  power        5 of 5 items passed, 1158 s
    PASS  ir           2 of 2 items passed, 1697 s
    PASS  mutants      2 of 2 items passed, 2266 s
    PASS  lvs          26 of 26 items passed, 2681 s
    PASS  drc          3 of 3 items passed, 2716 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cpmd_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The checkout had no copy of the locked files beside it, so ``lock`` was not applicable there; ``signoff run --only
lock`` passed on the project's own checkout (3 of 3 items). The figures equal run 25's in ``runs/signoff.csv``
(setup +0.453 ns, hold +0.070 ns, 76.73 mW).

Hand-off views
--------------

On run 25's build, ``make handoff readback`` then wrote the views and read each back with another tool. The SPEF
readback failed at both corners:

::

    FAIL spef slow annotation: 1456 unannotated and 0 partially unannotated drivers, 70377 nets in the netlist

The 1,456 drivers are the outputs of the 104 spare groups (ten single-output cells and two flops with ``Q`` and
``Q_N`` each), which stay unconnected until a metal-only change uses them. A pin without a net has no parasitics,
so the timer counts it. The readback now takes the open outputs of ``spare_*`` cells out of that count and names
them. The readback then passed (22 passed, 0 failed), and its bad case, a SPEF with one net removed, still fails
with ``1 unannotated ... 1456 open spare-cell outputs left out``.

Project bad cases
-----------------

``make check-failures`` ran each project check on its bad case on run 25's build, for the first time on a 2.0
layout.
Three of the 42 cases did not fail as meant, because they leaned on figures of release 1.x:

::

    NOT AS EXPECTED  readback_lef_size: exit 0, wanted 1 and 'FAIL lef size'
    NOT AS EXPECTED  scan_order_short: exit 1, wanted 1 and 'chain 5 scan-out after shift edge'
    NOT AS EXPECTED  trace_loop: exit 1, wanted 1 and 'FAIL scan_out: out_data[0]: loop through net'

The LEF case replaced a size of 2692 um, which the 2.0 view no longer has. The short chain table deleted chain
5's bit 1129, its last flop in 1.1 but not in 2.0 (1,131 flops), so the table reader refused the gap before the
shift bench ran. The loop case tied the scan-out multiplexer's input to a 1.1 net name, which is another net in
2.0. The cases now take 2 um off whatever size the LEF has, drop chain 5's last flop whatever its bit, and feed
the multiplexer its own output net. Then every case failed as expected (42 of 42, 8 minutes).

Clean build
-----------

A clean clone of commit 83faf03 then ran ``make -j2 signoff`` with an empty build folder. Synthesis and every
layout stage took 8 minutes, and the synthesized, placed and final netlists, the final DEF and the GDS came out
byte-identical to run 25's. The sign-off command gave SIGNOFF PASS again, with the same figures, in 52 minutes. The
project's checks, the tester files and the generator followed, and the generator's files equal those above. Under
``-j2`` the readback started before any hand-off view existed and failed on all 22 of its inputs, which stopped
the target. ``make signoff`` now runs the readback in a make of its own after the hand-off (commit 9d41e02). The
clone was brought to that commit, whose changes since 83faf03 touch no input of the layout, the checks or the
generator, and the rest of the target ran with ``make -j3 checks clock-report atpg-checks atpg-repeat handoff``
and ``make readback``:

::

    PASS placed_utilization: 55.17% against 56% +- 2 points
    PASS hold_buffers: 2805 cells, 31767 um2, 2.66% of 1193120 um2 of standard cells (limit 8%)
    PASS netlist: all 9049 elements found with their cells, 9043 scan flops
    PASS clk_spread_slow: 0.475 ns over 8769 registers (5338 behind gates), 1.435 to 1.910 ns
    PASS clk_spread_fast: 0.262 ns over 8769 registers (5338 behind gates), 0.633 to 0.895 ns
    PASS gate_fanout: 141 gates drive at most 2 pins (limit 8)
    FIGURE atpg_replay 17 chunks, 973381 rows, 7429192 strobes, 0 mismatches, 309.3 s wall
    PASS atpg_planted: every one of 100 planted faults detected
    PASS atpg_redundant: 20 planted faults proved equal
    PASS atpg_repeat: two runs give the same patterns, faults and report
    PASS spef slow annotation: 0 unannotated and 0 partially unannotated drivers, 1456 open spare-cell outputs left out
    22 passed, 0 failed

The scan shift through every chain, the four-state reset simulation, MBIST on the final netlist (5,133 cycles)
and the MBIST and flush tester replays passed as well. The whole target took 88 minutes to the stop and 36 more for
the rest, on the machine with nothing else running.

Not run or open
---------------

- ``make signoff`` ran from a clean checkout in two parts, around the readback's place in the target, not in one
  call.
- ``signoff run --release`` has not run. The extra bench's two tests are not yet in the locked bench (DR-36).
