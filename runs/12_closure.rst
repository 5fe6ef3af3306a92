Run 12: closure of the sign-off result
======================================

Run 11 signed the chip off. This run closes what a reading of that result as a block hand-off still found: the
outline joins the locked limits as a goal, every mutant survivor has a test or an equivalence argument, the RTL
assertions hold from every start, and the documents no longer claim clock gating. The RTL changed only in its
assertions, and the synthesized netlist stayed byte-identical (SHA-256 35d9201e...4d0f9ab before and after), so the
layout of run 10 stands. The whole sign-off run on it is given at the end.

Outline in the limits
---------------------

The limits now hold the goal ``die_area_um2`` at most 7,246,900 um2, the 2692 um square die around the 1905.12 um
core fixed at RTL freeze. ``signoff lock`` passed with the copied limits, and the goal item passed on the layout of
run 10 (7,246,864 um2). The derivation stands once in the floorplan section of the specification.

Mutant survivors
----------------

Run 10 left eight survivors. Three got new tests in the top-level testbench, inside the existing runs, so the bench
keeps its twelve runs. The figures below come from ``signoff run --only mutants,coverage`` on commit e2a8b55, whose
draw is the same as run 11's: the same 52 mutants with the same changes, plus mutant 111, drawn again after mutant
90 (the SPI chip-select flop without reset) was proved equivalent in this run, as in run 10.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - This run
   * - Mutants caught, all (bar 85%)
     - 26 of 30, 86.7%
     - 29 of 30, 96.7%
   * - Mutants caught, control (bar 70%)
     - 16 of 20, 80%
     - 16 of 20, 80%
   * - Lines covered
     - 98.9%
     - 99.3%
   * - Branches covered
     - 97.7%
     - 98.1%

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Outcome
   * - 7
     - antenna B's rounding constant 8704 for 8192
     - Caught by ``test=controls``. A new case, ``carrier``, keeps the pilots and replaces the data with an
       unmodulated carrier and one ADC step of noise, so many paths keep nearly equal metrics. All 1264 delivered
       bytes are compared with the model's, and the mutant fails at byte 103 (0x5d for 0x63).
   * - 11
     - a bit of the best-state comparison
     - Caught by the same phase, at byte 272 (0x63 for 0xcd). The existing noisy case changed no byte for 7 or 11,
       even at 6 dB. The seed of the carrier case was chosen in a scratch copy of the model with both mutants
       applied, which predicted 25 and 32 changed bytes, and the RTL failed at exactly those first bytes.
   * - 12
     - the input buffer's write-clock select stuck in functional position
     - Caught by ``test=mbist``. The interface document now states what MBIST_CTRL.RUN does while SCAN_MODE is 1,
       and the bench checks it through the TAP. Entering scan mode during a march must end with PASS = 0x7FC; the
       mutant gives 0x7FD.
   * - 28
     - combiner saturation at 126 for 127
     - Survives, proved equivalent. ``make mutant-proofs`` shows the mutated combiner equal to the original at all
       six outputs in every cycle after reset, for the whole module. Every register drives an output, so no
       further invariant was needed. SBY (smtbmc, Yices) proved it by k-induction at depth 4 in under 1 s.
   * - 91
     - the traceback's result flag set again after an output
     - Survives, equivalent at the ports by argument (below).
   * - 98
     - the read window without its upper bound (``front >= 9``)
     - Survives, proved equivalent on a cut of the trellis (below), under the invariant that ``front`` never
       exceeds 24, proved in the same run. k-induction at depth 2, 321 s.
   * - 106
     - the tail-capture bit of antenna A without reset
     - Survives, equivalent at the ports by argument (below).
   * - 108
     - the symbol counter without its wrap at 24
     - Survives, proved equivalent on the same cut, with invariants that tie the two counters and let the ACS and
       write step numbers differ only while those stages are idle. k-induction at depth 2, 282 s.

The proofs of 98 and 108 read ``trellis``, ``path_metrics`` and ``survivor_memory`` whole. The branch metric unit,
the survivor tail, the four ACS units, the traceback and the three survivor banks are cut to their ports: both
copies get the same free values at their outputs, and every input pin of them is compared. They assume a reset in
the first cycle and that the twelve registers without a reset power up alike in both copies, since they are the
same flops in the chip. A cut at the trellis's own submodule boundary fails 108 falsely, because ``write_step``
differs while ``write_active`` is low and reaches ``path_metrics`` and ``survivor_memory``, which ignore it then.
The proofs fail on a non-equivalent edit: saturation at 125 fails the combiner proof (a bad case of
``make check-failures``), a changed ``tilt`` constant fails the trellis proof in its base case, and ``front == 23``
leaves it undecided, which the script counts as a failure.

The arguments for 91 and 106 were worked out from the RTL and the model, and no proof was run:

- 91: with the mutant, an output slot that had no traceback repeats the last result. Bytes would need that last
  traceback to be a data one with decoding on, which never happens: while decoding runs, every segment end but the
  one at position 191 starts a traceback, and the last before that slot is always the frame's pilot traceback. The
  only effect is extra ``pilot_phase_valid`` pulses with the same phase, at frame positions 215, 23, 87 and later.
  Frame control reads those pulses only when a training pass starts, at position 160 while locked, and in every
  locked frame the real pulse arrives at position 151, with no extra pulse between 151 and 160.
- 106: while reset is held the bit loads 0 on the next clock edge, so the only change is one extra load of the
  tail registers when the bit is 1 as reset begins. Those registers are read only by training iterations 1 and
  later, and every pass after a reset starts at iteration 0, which overwrites them first.

Catching 7 and 11 rests on the one carrier case and its seed.

Assertions from every start
---------------------------

The assertions of nine modules are now disabled until a ``reset_seen`` flag is set by the module's data path
reset. The flag is read by the assertions alone, and synthesis removes it. All twelve bench runs were built with
Verilator (``--x-initial unique``) and run from random starts with seeds 1 to 3 and from all ones, with assertions
on, before and after the change, each with the testbench of its own commit (the later one holds the new tests):

.. list-table::
   :header-rows: 1

   * - Start
     - Before (commit 336e80c)
     - After (commit e2a8b55)
   * - Random, seed 1
     - 1 of 12 pass (``reset_trst``). The others fail on the tap store's port B check at 4 ns
     - 12 of 12
   * - Random, seeds 2 and 3
     - 24 of 24
     - 24 of 24
   * - All ones
     - 0 of 12 pass: the trellis's ``y_valid`` spacing check at 4 ns, and at 3.68 us in ``reset_trst``, which
       applies ``trst_n`` first
     - 12 of 12

The first form of the flag, a flop with an asynchronous set and no else arm, passed synthesis and Verilator but
stopped the mutant check's RTL reader in all nine files (``simple if-else pattern expected``). It was rewritten in
the plain if-else form (commit d21fa67) before the figures above were taken.

Clock gating
------------

The design has no clock gating. The wrapper ``rtl/lib/clock_gate.sv`` was instantiated nowhere and is removed, and
the specification now says that registers loaded once a slot hold their value through enable muxes. At the workload
the registers take 50.9 mW and the clock tree 21.1 mW of 97.1 mW (typical corner, run 11), which makes gating the
first power-recovery job. The synthesized netlist after the removal is byte-identical to the one before.

Whole sign-off run
------------------

``signoff run signoff/cpmd_chip.toml -j 12 --record`` on commit d325784, with the copied limits, on the layout of
run 10 (the netlist and the final DEF unchanged), took 51 minutes:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design, size, structure, equiv, placement, bench, crossings, antenna, grid, coverage, power
    PASS  parasitics, electrical, slack, corners, macros, routing, rtl, ir, exceptions, constrained, clocks, sdc
    PASS  gatesim      24 of 24 items passed, 2060 s
    PASS  mutants      2 of 2 items passed, 2344 s
    PASS  drc          3 of 3 items passed, 2674 s
    PASS  lvs          25 of 25 items passed, 3047 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cpmd_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure equals run 10's: setup slack +0.332 ns and hold slack +0.027 ns (capture, fast) at worst, power
97.1 mW, IR drop 0.48%, 24 core cycles a symbol and 5,133 MBIST cycles. The rewritten ``runs/signoff.csv`` is
identical to the committed one. Gate simulation passed on both netlists from every start with the longer mbist and
controls runs. The bench and mutant figures are those of the mutant table above. CI (``.ci/run``) on a fresh clone
of the same commit, with an empty ``HOME``, passed in 16 minutes 15 seconds while this run was going.

What was not run here: the layout was not rebuilt (the release run rebuilds it from a clean checkout), and the
arguments for 91 and 106 have no proof.
