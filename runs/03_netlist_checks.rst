Run 3: the project's netlist checks
===================================

The project's own checks (``make checks``) read the stitched chain file, the placed and routed DEF and the final
netlist of run 2, in 75 s. Each check had first been seen to fail on its bad case under ``tests/cases/checks``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - check-chains
     - pass
     - 8 chains of 1128 to 1129 flops (0.09% spread); a lockup latch at each of 6 clock changes; no chain ends on a
       synchronizer's first stage; none of the 107 TAP registers is scanned
   * - check-utilization
     - pass
     - placed 55.52% against 56% +/- 2 points; routed 56.65%
   * - check-hold-buffers
     - pass
     - 975 hold cells, 14,020 um2, 1.14% of 1,230,882 um2 (limit 8%)
   * - scan-shift
     - **fail**
     - chain 2: 32 of 66 bits wrong in the 0011 flush and 37 of 66 in the random flush; the other seven chains pass
   * - reset-x
     - pass
     - all 14 control output bits are 0 or 1 from 1 us into reset until 4,000 cycles after release
   * - mbist-netlist
     - pass
     - ``FIGURE mbist_cycles 5133``, every pass flag set

Cause of the scan failure. The ADC domain's reset synchronizer took its asynchronous reset from the soft-reset
flop, which is itself on chain 2. In shift mode, scan data reached that flop and cleared the synchronizer's two
flops, which sit at positions 2 and 3 of the same chain. A probe showed their reset low on 394 of 400 shift cycles.
With that reset held off in a scratch simulation, all eight chains passed both flushes.

Fix. Commit f89b790 gives every reset synchronizer its reset from the pin through a kept mux in test mode, as its
output already was. The scan-shift simulation has not yet been repeated on a netlist with the fix.

Not checked: shift-mode hold with delays (the simulations are zero-delay), and the cell order inside each chain
against the tester's file.
