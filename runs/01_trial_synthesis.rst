Run 1: trial synthesis
======================

The first synthesis of the full RTL (n = 2 MAC units an antenna), at the slow corner with the technology LEF for
wire estimates, four threads, about 40 s. The RTL was the first complete integration, before the reset-bypass and
MBIST-flag fixes of commit ef4522e, which changed a handful of cells.

::

    68499 cells, 9136 of them registers, area 2891910.1; the clock of 7.27 ns is met with 0.010 ns to spare,
    by an estimate of the layout (wires, clock tree, buffers at the ports)

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area without its SRAMs (um2)
   * - equalizer
     - 48,540
     - 658,740
   * - trellis
     - 13,264
     - 223,198
   * - frame_control
     - 3,669
     - 58,264
   * - periphery (capture, buffers, output, SPI, registers, TAP, MBIST, clocks)
     - 3,026
     - about 75,000
   * - pads, corners and SRAMs
     - 80
     - 1,890,642

Logic cells, without buffers, ties, pads and macros, are 65,723 (975,828 um2), against a plan of 32,000.

Cause. The equalizer forms 48 complex products of a 16-bit tap and a 10-bit sample in each MAC unit every slot,
which needs two complex multipliers a unit, 32 real multipliers in all, and the sample windows that feed them. The
plan's estimate left this out.

Decision. The function stays as specified. The planned size in the specification is corrected to about 68,000
cells, which is still under the sign-off size check (1.5 times the specification's 64,000). The floorplan derives
the core from this netlist: 1905 um at 56% utilization instead of 1.70 mm.

Not checked here: timing with wires and scan (run 2).
