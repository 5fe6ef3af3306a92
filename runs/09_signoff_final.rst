Run 9: sign-off of the final layout
===================================

The layout was rebuilt from commit 5689818 (the corner cells placed by the floorplan) through GDS, on eight
threads, and the sign-off command ran every check but the decks on it (``--only`` with all other checks, ten
cores, 26 minutes). DRC and LVS of the same GDS ran in a call of their own. DRC took 36 minutes; LVS had not
finished when this record was written.

::

    PASS  lock, design, bench, coverage, mutants, size, equiv, rtl, structure, crossings
    PASS  placement, macros, grid, routing, antenna, power, ir
    PASS  corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals
    FAIL  gatesim      8 of 24 items passed, 1091 s
    SIGNOFF FAIL cpmd_chip (not signed off): 26 passed; failed: gatesim;
      not applicable: frozen, rebuilt, levels, faults; not run: drc, lvs, record

.. list-table:: Worst slack (ns) by mode and corner
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - func, mbist, tap
     - +0.392
     - +0.321
     - +1.997
     - +0.054
   * - shift, capture
     - +1.291
     - +0.319
     - +4.836
     - +0.041

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (synthesis, logic cells)
     - 68,371, 65,494
   * - Standard-cell area, macros
     - 1,237,365 um2, 825,042 um2
   * - Utilization (sign-off's count)
     - 56.8%
   * - Die, core
     - 7.25 mm2 (2692 um square), 3.63 mm2 (1905 um square)
   * - Power at the workload (typical corner)
     - 96.1 mW (clock 20.0, sequential 50.8, combinational 16.0, macros 4.7, pads 4.6)
   * - Static IR drop, worst rail
     - 0.47% (5.7 mV), limit 1.6%
   * - Clock latency, skew, port skew
     - 2.92 ns, 1.25 ns, 1.10 ns
   * - Wire length, router violations
     - 3.88 m, 0
   * - bench_symbol_cycles, bench_mbist_cycles
     - 24, 5,133
   * - Mutants caught
     - 86.7% of all, 80% of control

Gate simulation. From the first random start and from all ones, the synthesized and final netlists fail most runs,
for example::

    fail synth/test=spi: fails from seed1, seed2, seed3, ones: BENCH FAIL: TAP_I reset value: register 0x0a
         reads 0xe6c3, expected 0x0000
    fail synth/test=workload: fails from seed1, ones: BENCH FAIL: the 16 bytes delivered after a (re)start
         match no segment of data.hex
    fail synth/test=controls: fails from seed1, ones: BENCH FAIL: bytes were delivered without a training pass

The RTL passes every run from the simulator's default start, so these are registers without a reset whose power-up
value reaches an output after reset: the tap snapshot registers behind TAP_I and TAP_Q, and state of the data path
such as the trellis's wrapping path metrics and the traceback's per-segment flags. This is a design fault, listed
in ``signoff/pending``.

After the run. The failures were reproduced on the RTL from random starts (``+verilator+rand+reset+2``, seeds 1 to
3, and all ones). Commit 4507b87 resets the tap snapshot registers, after which the spi run passes from every start.
The byte failures remain from seeds 1 and 2 and from all ones. Forcing the unreset registers of the trellis,
traceback, path metrics, branch metrics, frame control and pilot search to zero at power-up did not change them, so
the equalizer's pipeline and LMS registers and the SRAMs' power-up contents are the next suspects. The fix has not
been through synthesis or layout.

The project's own checks on the same layout (``make checks``) all pass: eight chains of 1130 to 1131 flops with a
lockup latch at each of five clock changes, placed utilization 55.3% and routed 56.8%, hold cells 1.87% of cell
area, the scan shift simulation through every chain with the 0011 and random flushes (the chain 2 fault of run 3 is
gone), no unknown control output after reset, and MBIST on the final netlist in 5,133 cycles with every flag set.

DRC of the final GDS, without the kit's extra rules::

    FAIL  drc          3 of 8 items passed, 2143 s
          fail rule/M1Fil.h: 1 window    fail rule/M2.j: global Metal2 under 35%
          fail rule/M2Fil.h: 11 windows  fail rule/M3Fil.h: 5 windows    fail rule/M4Fil.h: 2 windows
          note: not counted: 812 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_*)

The front-end, well and back-end rules found nothing else, and the poly density that failed on the first GDS
(13.1% against 15%) now passes. The windows that fail lie over the routed logic, where the fill keeps its distance
from dense signal wiring; denser Metal2 to Metal4 fill in those windows is the next step.
