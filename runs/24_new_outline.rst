Run 24: the gated RTL at the 2.0 outline
========================================

With the RTL frozen at 4af516d, the core was derived again from run 23's placed cell area (floorplan section of
the specification): 1874.88 um in a 2662 um die. A clean checkout of commit fcbb851 went through the whole flow to
the GDS, and the project's checks and clock report ran on the final netlist. The sign-off command was started on
this layout and stopped after its first checks (structure, antenna, placement, equiv, bench and grid passed),
because the clock report had already failed and the next layout was on its way (run 25).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, mbist, tap slow
     - +0.421
     - +0.169
   * - func, mbist, tap fast
     - +1.871
     - +0.100
   * - shift, capture slow
     - +0.976
     - +0.169
   * - shift, capture fast
     - +4.587
     - +0.100

These are the post-route ECO stage's figures on extracted wires. The stage added or resized 17 cells and routed 32
nets again, with no router violation left.

::

    PASS placed_utilization: 55.17% against 56% +- 2 points
    PASS hold_buffers: 3208 cells, 37386 um2, 3.13% of 1195719 um2 of standard cells (limit 8%)
    PASS chain_balance: 1130 to 1131 flops, spread 0.09% (limit 2%)
    27147 cell checks by name, 0 wrong                                         (scan shift)
    outputs at the end: out_data 00000000 out_valid 0 out_clk 0 lock 0 irq 0 spi_miso z tdo z
    59382 strobes, 9007 of them released, 0 mismatches                         (MBIST, both clk phases)
    3849 strobes, 2505 of them released, 0 mismatches                          (scan flush)
    FAIL clk_spread_slow: 0.522 ns over 8769 registers (5338 behind gates), 1.534 to 2.056 ns, from
         ...g_antenna[0].u_antenna.second_sample[1][13]$_DFF_P_/CLK to ...g_antenna[0].u_antenna.staged_newest[19]$_DFF_P_/CLK
    PASS clk_spread_fast: 0.234 ns over 8769 registers (5338 behind gates), 0.669 to 0.903 ns
    PASS gate_slew_liberty_slow: at most 0.171 ns at clkbuf_0_u_core_u_equalizer__00288_/A

The MBIST bench on the final netlist passed, as did the four-state reset simulation.

Clock spread
------------

The spread misses its budget by 32 ps at the slow corner. The late end is a register of the staging pair of antenna
A's active window, the early end one of its sample registers. Gated and ungated registers have about the same median
arrival (1.800 and 1.791 ns on a layout of the same netlist), so the plan's fallback of putting every group behind
a gate at one depth would not move the spread. The cause lies inside the gated groups: 23 of the 81 groups spread
over more than 500 um at placement (the SRAM read-data words about 700 um, the staging pairs 1.1 to 1.3 mm), and
their far registers sit at the ends of long subtrees below a single gate. The same netlist at the 1.0 outline
happened to come out at 0.466 ns (run 23), so the figure sits at the edge of the budget.

The fix is in the tree stage, not the RTL: before the tree is built, a gate whose registers spread over more than
400 um of width plus height gets copies, one for each part of its registers beyond the nearest, on the same clock,
enable and scan enable, each placed at the middle of its part (commit 82dad74). On this outline 34 gates get 60
copies, and a layout with them measured 0.475 ns at the slow corner and 0.262 ns at the fast one, with the sign-off
command's equiv, rtl and structure checks passing. Run 25 is the sign-off of that layout.
