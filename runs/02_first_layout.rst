Run 2: first layout pass
========================

The layout flow ran from the run 1 netlist through floorplan, macro placement, scan swap, power grid, global
placement, scan stitch, repair, detailed placement, clock tree, routing and fill, on eight threads, with
``constraints/func.sdc``. About 55 s to the placed design and 4 minutes to the final database.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Core and die
     - 1905.12 um and 2692 um square
   * - Utilization
     - 56.5% expected at the floorplan, 55.5% placed, 56.7% routed
   * - Global route of the placed design
     - no overflow ("407 gcell edges exceed the adjusted capacity by 472 tracks; all have free tracks", with 30%
       of capacity held back)
   * - Detailed route
     - 0 violations
   * - Placed clk WNS, register to register
     - +0.624 ns
   * - Routed, extracted
     - clk setup +0.289 ns (slow), worst hold +0.008 ns (fast)
   * - Worst path of all
     - -15.02 ns, TNS -44.4 ns, on three endpoints
   * - Scan
     - 9,029 flops swapped, 107 TAP flops kept off; 8 chains of 1128 to 1129 flops; 6 lockup latches
   * - Sign-off layout checks on the final DEF
     - placement, grid, macros, antenna and routing pass
   * - Early sign-off on the placed DEF
     - SIGNOFF PARTIAL; lock, sdc, constrained and exceptions pass in all five modes

Cause of the -15 ns. The three endpoints are the scan inputs of the first flop of chains fed from
``adc_b_data[0]`` and its neighbours. The functional constraints bound the ADC inputs to one core period as a
crossing, and that bound now reaches the scan data pin, which the timer checks although scan enable is held low.
The fix is a narrow exception on those pins in the functional modes, with its reason.

Other findings. The clock tree has 1.46 to 1.81 ns of latency at the registers and 0.52 ns of skew, unbounded. The
flow repairs hold with the functional SDC alone, so shift-mode hold across the three clock domains gets no repair
yet. Both are open for the timing closure run.

Not run here: DRC, LVS, IR drop, power, timing in modes other than func, GDS.
