Runs
====

Every run that decided something, in order. Timing is at the slow corner with 5% derates and 3% setup
uncertainty unless the record says otherwise. Area is standard-cell area without macros and pads.

.. list-table::
   :header-rows: 1
   :widths: 6 16 12 9 9 9 9 8 10 12

   * - Run
     - What
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 1
     - Trial synthesis of the full RTL (:doc:`01_trial_synthesis`)
     - synthesis
     - +0.01 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 68,499
     - 997,956
   * - 2
     - First layout pass on the full netlist (:doc:`02_first_layout`)
     - final (routed, filled)
     - clk +0.62 placed, +0.29 routed; -15.0 on scan inputs
     - -44.4
     - +0.008 (fast)
     - 0
     - 0 (router)
     - 68,499 + scan and tree
     - 1,230,882 routed
   * - 3
     - Netlist checks on run 2 (:doc:`03_netlist_checks`)
     - checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 4
     - Top-level testbench on the RTL (:doc:`04_bench`)
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 5
     - First mutant run (:doc:`05_mutants`)
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 6
     - Mutant run with model comparisons (:doc:`06_mutants_tests`)
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 7
     - Timing closure in all five modes (:doc:`07_timing_closure`)
     - final (routed, filled)
     - +0.272 (f/m/t), +1.235 (s/c)
     - 0
     - +0.013 (s/c, fast)
     - 0
     - 0 (router)
     - about 70,000
     - 1,179,999
   * - 8
     - CI from a clean clone (:doc:`08_ci_clone`)
     - placement, equivalence, early sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 9
     - Sign-off of the final layout (:doc:`09_signoff_final`)
     - GDS; all checks but the decks
     - +0.392 (f/m/t), +1.291 (s/c)
     - 0
     - +0.041 (s/c, fast)
     - 0
     - 0 (router); decks not finished
     - 68,371
     - 1,237,365
   * - 10
     - The whole sign-off run (:doc:`10_signoff_whole`)
     - GDS; every check
     - +0.332 (f/m/t), +1.429 (s/c)
     - 0
     - +0.027 (capture, fast)
     - 0
     - 0 (DRC deck), LVS clean
     - 68,385
     - 1,239,905
   * - 11
     - make signoff from a clean checkout (:doc:`11_signoff_clean`)
     - GDS; every check, SIGNOFF PASS
     - +0.332 (f/m/t), +1.429 (s/c)
     - 0
     - +0.027 (capture, fast)
     - 0
     - 0 (DRC deck), LVS clean
     - 68,385
     - 1,239,905
   * - 12
     - Closure: outline goal, mutant survivors, assertions, whole sign-off run (:doc:`12_closure`)
     - every check on the run 10 layout
     - +0.332 (f/m/t), +1.429 (s/c)
     - 0
     - +0.027 (capture, fast)
     - 0
     - 0 (DRC deck), LVS clean
     - 68,385
     - 1,239,905
   * - 13
     - Hand-off views read back, tester files (:doc:`13_handoff_views`)
     - hand-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 68,385
     - 1,239,905
   * - 14
     - Release 1.0: make signoff from a clean checkout, then the release run (:doc:`14_release`)
     - GDS; every check, release SIGNOFF PASS
     - +0.332 (f/m/t), +1.429 (s/c)
     - 0
     - +0.027 (capture, fast)
     - 0
     - 0 (DRC deck), LVS clean
     - 68,385
     - 1,239,905
   * - 15
     - The chip GDS made repeatable by sorting each tile's fill (:doc:`15_gds_order`)
     - GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 68,385
     - 1,239,905
   * - 16
     - ECO 1 on the 1.0 layout: trial swap, electrical check, routing of 13 nets (:doc:`16_eco1_layout`)
     - ECO routed, filled
     - +0.395 (flow's own)
     - 0
     - +0.058 (fast, flow's own)
     - n/a
     - 0 (router)
     - 68,385 + 4
     - 1,239,981
   * - 17
     - ECO 1 sign-off with the ECO's record (:doc:`17_eco1_signoff`)
     - every check, SIGNOFF PASS
     - +0.332 (f/m/t), +1.427 (s/c)
     - 0
     - +0.027 (capture, fast)
     - 0
     - 0 (DRC deck), LVS clean
     - 68,385 + 4
     - 1,239,981
   * - 18
     - Release 1.1: make signoff from clean checkouts, then the release run (:doc:`18_release_1_1`)
     - GDS; every check, release SIGNOFF PASS
     - +0.332 (f/m/t), +1.427 (s/c)
     - 0
     - +0.027 (capture, fast)
     - 0
     - 0 (DRC deck), LVS clean
     - 68,385 + 4
     - 1,239,981
   * - 19
     - Two further mutant draws and the testbench checks for their survivors (:doc:`19_mutant_draws`)
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 20
     - ECO 1 sign-off with the strengthened testbench (:doc:`20_signoff_new_bench`)
     - every check, SIGNOFF PASS; hand-off and readback
     - +0.332 (f/m/t), +1.427 (s/c)
     - 0
     - +0.027 (capture, fast)
     - 0
     - 0 (DRC deck), LVS clean
     - 68,385 + 4
     - 1,239,981
   * - 21
     - Stuck-at patterns of the 1.1 hand-off (:doc:`21_stuck_at_patterns`)
     - generator, replay, samples
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 79,402 (cells in the fault list)
     - n/a
   * - 22
     - ECO 1 folded into the sources; equivalence with the 1.1 final netlist; first post-route ECO stage
       (:doc:`22_fold`)
     - final (routed, filled)
     - +0.374 (f/m/t), +1.056 (s/c)
     - 0
     - +0.171 (fast)
     - n/a
     - 0 (router)
     - 68,729 synthesized
     - n/a
   * - 23
     - First full pass of the gated RTL at the 1.0 outline (:doc:`23_first_gated_pass`)
     - GDS; every check
     - +0.447 (f/m/t), +1.062 (s/c)
     - 0
     - +0.096 (fast)
     - n/a
     - 0 (DRC deck), LVS clean
     - 56,832
     - 1,199,600
   * - 24
     - The gated RTL at the 2.0 outline (:doc:`24_new_outline`)
     - GDS; project checks; sign-off stopped early
     - +0.421 (f/m/t), +0.976 (s/c)
     - 0
     - +0.100 (fast)
     - n/a
     - 0 (router)
     - 56,832
     - 1,195,719
   * - 25
     - Gate copies for the clock spread; sign-off and patterns at the 2.0 outline (:doc:`25_gate_copies_signoff`)
     - GDS; every check; stuck-at patterns
     - +0.453 (f/m/t), +1.095 (s/c)
     - 0
     - +0.070 (fast)
     - n/a
     - 0 (DRC deck); LVS timed out
     - 56,832
     - 1,193,120
   * - 26
     - Mutant proofs on the gated RTL, with a model of the gate cell (:doc:`26_mutant_proofs_gated`)
     - proofs, 5 of 5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 27
     - CI equivalence in two steps, equivalence with 1.1, pattern repeat and bad cases, and SIGNOFF PASS from a
       clean clone, which rebuilt run 25's layout byte for byte (:doc:`27_equivalence_patterns_signoff`)
     - GDS; every check; stuck-at patterns; hand-off
     - +0.453 (f/m/t), +1.095 (s/c)
     - 0
     - +0.070 (fast)
     - n/a
     - 0 (DRC deck), LVS clean
     - 56,832
     - 1,193,120
   * - 28
     - Three repairs (TAP_SELECT held through a data-path reset, the lock check's second window, the shared SPI
       period), sign-off's corner capacitance in the flow, and a new layout and sign-off (:doc:`28_repairs_signoff`)
     - GDS; every check; stuck-at patterns; hand-off
     - +0.187 (every mode)
     - 0
     - +0.079 (fast)
     - n/a
     - 0 (DRC deck), LVS clean
     - 56,852
     - 1,202,945
   * - 29
     - Metal fill as separate rectangles within the kit's filler width and space, and sign-off with the kit's
       extra rules (:doc:`29_fill_rules`)
     - GDS; every check; stuck-at patterns; hand-off
     - +0.187 (every mode)
     - 0
     - +0.079 (fast)
     - n/a
     - 0 (DRC deck with the extra rules), LVS clean
     - 56,852
     - 1,202,945

RTL freeze
----------

Release 1.0's RTL was frozen at commit 4507b87. At run 10 its standard cells take 998,985 um2 at synthesis and 1,176,060 um2
placed, 55.13% of the 1905.12 um core with the SRAMs. 56% of that placed area gives a core side of 1890 um; the core
keeps its 1905.12 um side. Later RTL changes need a reason from a report, a review or a failing test. Since the
freeze, only the assertions have changed (run 12), and the synthesized netlist stayed byte-identical.
