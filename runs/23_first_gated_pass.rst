Run 23: first full pass of the gated RTL at the 1.0 outline
===========================================================

The gated RTL of commit 4af516d (81 clock gates over 5,336 ``clk`` flops, hold multiplexers removed) went through
the whole flow at the 1.0 outline (core 1905.12 um, die 2692 um) from a clean checkout of commit 021e156 with the
chain tracer of 0e6d21f: synthesis, scan swap, spare cells, placement, stitching, the tree with its gates, routing,
the post-route ECO stage, fill and the GDS with seal ring and fill. The sign-off command then ran every check on
``signoff/cpmd_chip.toml`` with 8 jobs in about 80 minutes, and the project's checks ran on the final netlist.

Sign-off
--------

::

    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  record       11 of 17 items passed
            fail power_mw: 76.041, recorded as 97.123 (within 1.94)
            fail synth_cells: 56832, recorded as 68385 (within 1.37e+03)
    SIGNOFF FAIL cpmd_chip (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Every check but ``record`` passed. ``record`` compares with the figures of release 1.0 in ``runs/signoff.csv``,
which clock gating changes on purpose (power, cells, area, wire length, and three more exceptions from ECO 1's
three-state outputs); the 2.0 figures are recorded once the release layout is final. ``lock`` was not applicable
because the run read a clone outside the project folder; ``signoff lock`` in the project passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs 17, 18)
     - This run
   * - Setup slack, func, mbist and tap, slow
     - +0.332 ns
     - +0.447 ns
   * - Setup slack, shift and capture, slow
     - +1.427 ns
     - +1.062 ns
   * - Hold slack, fast, every mode
     - +0.053 ns (capture +0.027)
     - +0.096 ns
   * - Hold slack, slow
     - +0.255 ns
     - +0.292 ns (mbist +0.357)
   * - Synthesized cells
     - 68,385
     - 56,832
   * - Standard-cell area, routed
     - 1,239,905 um2
     - 1,199,600 um2
   * - Static IR drop, VDD
     - 0.48%
     - 0.38%
   * - Coverage of lines and branches
     - 99.46%, 99.21%
     - 99.45%, 99.15%
   * - Mutants, all and control
     - 96.7%, 80%
     - 93.3% (28 of 30), 75% (15 of 20)

Mutant survivors of this draw, within both bars: 12 (``pilot_search.sv:212``, ``best_half[0]`` stuck at 1), 23
(``combiner.sv:29``, a bit of the saturation constant), 92 (``traceback.sv:92``), 98 and 107 (``trellis.sv:48`` and
``:43``, the slot counter's wrap), 106 (``pilot_search.sv:167``) and 109 (``mem_2p_256x32.sv:116``). Mutants 98 and
106 survived in release 1.0 as well (run 12). 18 mutants were set aside by the command's rule (idle RAM pins, unused
reads, scan mode) and redrawn.

Power against the census
------------------------

The power check ran the locked workload on the final netlist at the typical corner. Every share lies within 10% of
the census's prediction in the specification's clock-gating section.

.. list-table::
   :header-rows: 1

   * - Share
     - 1.1, run 18 (mW)
     - Predicted (mW)
     - This run (mW)
     - Against prediction
   * - Sequential
     - 50.88
     - 33.52
     - 34.60
     - +3.2%
   * - Clock tree, with the gates
     - 21.10
     - 15.47
     - 15.08
     - -2.5%
   * - Other logic
     - 15.83
     - 15.83
     - 14.89
     - -5.9%
   * - SRAMs
     - 4.76
     - 4.76
     - 4.74
     - -0.4%
   * - Pads
     - 6.73
     - 6.73
     - 6.73
     - 0%
   * - Total
     - 99.30
     - 76.3
     - 76.04
     - -0.3%

Other logic came out 0.9 mW under the prediction, which kept it at 1.1's figure: the hold multiplexers that gating
removed no longer switch. The goal of at most 85 mW is met by 9 mW.

Project checks
--------------

::

    PASS chain_balance: 1130 to 1131 flops, spread 0.09% (limit 2%)
    PASS lockup_latches: 5 changes of clock, a lockup latch at each
    PASS tap_registers: none of the 108 TAP registers is a scan flop or on a chain
    27144 cell checks by name, 0 wrong                                         (scan shift)
    outputs at the end: out_data 00000000 out_valid 0 out_clk 0 lock 0 irq 0 spi_miso z tdo z
    59382 strobes, 9007 of them released, 0 mismatches                         (MBIST, clk phase 0.00 and 3.60 ns)
    3849 strobes, 2505 of them released, 0 mismatches                          (scan flush)
    PASS hold_buffers: 3467 cells, 39472 um2, 3.29% of 1199600 um2 of standard cells (limit 8%)
    FAIL placed_utilization: 53.39% against 56% +- 2 points

The chain tracer first failed every gated flop (5,337), because it stopped at a clock gate's output. It now
follows the clock through a gate that scan shift holds open by its test pin (commit 0e6d21f), and fails on a gate
whose test pin is tied low. The MBIST bench on the final netlist passed (``mbist_cycles`` 5,131 in the tester
pattern), and so did the four-state reset simulation. The placed utilization fails at the 1.0 outline, which is
what the RTL freeze then corrects.

The clock report of this layout gave a spread of ``clk`` arrival of 0.466 ns at the slow corner and 0.258 ns at
the fast one, within the budget of 0.49 ns; every gate drives only clock buffers, with at most 0.172 ns of slew
at the slow corner.

Outcome
-------

The layout met every timing, layout and function check of the sign-off at the 1.0 outline, and the power is
within 0.3% of the census. No RTL change followed, so the RTL was frozen at 4af516d and the outline derived again
from this run's placed cell area (1,112,879 um2), which gives the 1874.88 um core of the floorplan section.
The stuck-at patterns were not generated on this layout.
