Run 10: the whole sign-off run
==============================

The chip was rebuilt from synthesis to GDS from commit 0f831e5 on a new machine, with eight layout threads. The
RTL is that of commit 4507b87, so the netlist differs from run 9 only by the reset of the tap snapshot registers.
Synthesis took under a minute, the layout stages six and a half minutes and the GDS with the region fill two
minutes. The sign-off command then ran
every check in one call (``signoff run signoff/cpmd_chip.toml -j 12 --record``, 47 minutes).

::

    PASS  lock, design, size, structure, equiv, bench, placement, crossings, grid, coverage, antenna, macros
    PASS  parasitics, electrical, slack, corners, exceptions, constrained, clocks, sdc, power, routing, rtl
    PASS  ir, mutants, goals
    FAIL  gatesim      24 of 25 items passed, 1544 s
          fail pending/*: nothing fails under the pending row cpmd_chip:gatesim: remove the row
    FAIL  drc          3 of 4 items passed, 2285 s
          fail pending/*: nothing fails under the pending row cpmd_chip:drc: remove the row
    FAIL  lvs          25 of 26 items passed, 2799 s
          fail pending/*: nothing fails under the pending row cpmd_chip:lvs: remove the row
    FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row cpmd_chip:record: remove the row
    SIGNOFF FAIL cpmd_chip (not signed off): 26 passed; failed: gatesim, drc, lvs, record

Every check passed on the design. The four failures are the rule that a pending row under which nothing fails must
go, so the rows were removed after the run and ``runs/signoff.csv`` was written by it. A second whole run without
them is run 11.

Gate simulation
---------------

Cause. The byte checker of the testbench counted ``out_valid`` from time 0. From a random or all-ones start the
output registers strobe ``out_valid`` for a few nanoseconds before the testbench first asserts ``rst_n``, and the
checker took that byte into its first segment. The workload-type runs then reported that the bytes after a start
matched no data segment, and the controls run reported bytes without a training pass. A monitor bound into the
trellis and frame control showed one byte at 4 ns and none after reset until training had passed.

Fix. The checker takes bytes only once reset has been applied (commit b8aaba9). The reset checks of the testbench
still require ``out_valid`` low while ``rst_n`` is low. ``doc/interface.rst`` now states that the outputs are
undefined until the first reset. With the tap snapshot reset of run 9, all twelve runs pass on the RTL from seeds 1
to 3 and from all ones, and gate simulation passes on the synthesized and final netlists.

The RTL's assertions fire before the first reset from a random start (the tap store's read-and-write check at
4 ns), so the RTL runs from random starts were made with assertions off. The netlist runs carry no assertions.

Metal fill
----------

Run 9's GDS failed the global Metal2 minimum and windows of Metal1 to Metal4, because fill cells on a fixed grid
found little room between the core's wires. Each layer's fill is now the squares of a 5 um grid, less 0.43 um
around the layer's wires and pins, opened to the 1 um minimum width (commit 0f831e5). The densities below were read
from the GDS with a short KLayout count over 400 um tiles, which is not part of the project; the deck's own verdict
is the DRC line above.

.. list-table:: Metal density, whole die and thinnest 800 um window
   :header-rows: 1

   * - Layer
     - Fill cells on grids
     - Region fill
     - Limits
   * - Metal1
     - 35.6%, 24.8%
     - 38.6%, 27.3%
     - 35% to 60%, window 25% to 75%
   * - Metal2
     - 27.6%, 17.6%
     - 38.7%, 30.2%
     - same
   * - Metal3
     - 44.3%, 19.4%
     - 48.6%, 32.1%
     - same
   * - Metal4
     - 46.0%, 23.2%
     - 50.6%, 34.8%
     - same
   * - Metal5
     - 46.8%, 26.5%
     - 52.3%, 39.3%
     - same

The first column was measured on the first GDS of this run, whose fill was made of cells on fixed grids as in
run 9.

Figures
-------

.. list-table:: Worst slack (ns) by mode and corner
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - func, mbist, tap
     - +0.332
     - +0.255
     - +1.913
     - +0.053
   * - shift
     - +1.429
     - +0.255
     - +4.784
     - +0.053
   * - capture
     - +1.429
     - +0.255
     - +4.784
     - +0.027

Worst paths, from the timing reports::

    func slow  setup +0.332  ...g_antenna[1].u_antenna.g_unit[1].u_store.u_sram.a_dout[0]/Q
                             -> ...g_antenna[1].u_antenna.g_unit[1].u_mac.first_imag[26]/D
    func slow  setup +0.354  ...g_unit[1].u_mac.updated_tap[1]/Q -> ...g_unit[1].u_mac.second_imag[25]/D
    func fast  hold  +0.053  u_core.u_frame_control.u_store_b.address_q[1]/Q -> u_store_b.u_mem.u_sram/A_ADDR[1]
    capture fast hold +0.027 test_en -> ...g_antenna[0].u_antenna.g_unit[0].u_mac.first_imag[26]/SCE

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at synthesis (sign-off's count)
     - 68,385
   * - Standard-cell area, synthesized, placed, routed
     - 998,985 um2, 1,176,060 um2, 1,239,905 um2
   * - Utilization, placed and routed (own script)
     - 55.13%, 56.89%
   * - Die, core
     - 7.25 mm2 (2692 um square), 3.63 mm2 (1905.12 um square)
   * - Power at the workload
     - 97.1 mW
   * - Static IR drop
     - VDD 0.48% (5.8 mV), VSS 0.35% (4.2 mV), limit 1.6%
   * - Wire length
     - 3.85 m
   * - bench_symbol_cycles, bench_mbist_cycles
     - 24, 5,133
   * - Mutants caught
     - 26 of 30 (86.7%) of all, 16 of 20 (80%) of the control draw
   * - DRC, LVS
     - no marker (812 Pad.fR markers inside the kit's pad cells are not counted), LVS 25 of 25 items

Own checks (``make checks`` and ``make clock-report`` on the same layout): eight chains of 1130 to 1131 flops
(0.09%), a lockup latch at each of five clock changes, no chain ending on a synchronizer's first stage, TAP registers
off the chains; the scan shift simulation through every chain with 0011 and random flushes; no unknown control
output after reset; MBIST on the final netlist in 5,133 cycles with every pass flag; hold cells 1.93% of the
standard-cell area. The clock report gives a latency of 1.33 to 1.72 ns on ``clk``'s rising edge (0.39 ns from the
earliest scan lockup latch to the latest SRAM clock pin), 1.44 to 1.87 ns on ``adc_clk`` and 4.54 to 5.04 ns on
``clk_div4`` including its source latency.

Mutant survivors
----------------

The same eight mutants survive as in run 9. None was given a new test here; each reason below comes from reading the
RTL, not from a simulation.

- 7: the rounding constant of antenna B's first output becomes 8704 instead of 8192, a bias of 1/32 LSB at the
  trellis input that flips no decision in the cases.
- 11: a bit of the best-state comparison, which only chooses between two nearly equal starting states.
- 12: the input buffer's clock-mux select in test mode, which differs only when MBIST runs in scan mode, a case the
  interface does not define.
- 28: saturation at ``> 126`` instead of ``> 127`` in the combiner, which gives 127 either way.
- 91: the traceback's result flag set again after an output. Its only effect is a second ``pilot_phase_valid`` with
  the same phase in the segment after a pilot, which changes nothing downstream.
- 98 and 108: the trellis's symbol counter allowed past 24. The counter never passes 24 in the unmutated design, so
  both are equivalent.
- 106: the tail-capture control bit loses its reset. The captured tail is overwritten by the next real capture
  before it is used, so only a start from a random state could show it.
