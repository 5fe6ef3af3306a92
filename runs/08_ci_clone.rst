Run 8: CI from a clean clone
============================

``.ci/run`` ran in a fresh clone of commit 88ac2de with an empty ``HOME`` and no build link, so every result was
built from committed files.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Function (lock, design, bench, mutants)
     - SIGNOFF PARTIAL; bench 12 of 12, mutants 26 of 30 and 16 of 20; lock not applicable in a clone without the
       locked folder
   * - Synthesis and layout through placement
     - passed
   * - Equivalence of the placed netlist with the RTL
     - failed, then passed after two fixes to the job
   * - Early sign-off on the placed DEF
     - SIGNOFF PARTIAL; sdc 54 of 54, constrained 40 of 40, exceptions 3 of 3
   * - Floorplan check
     - 16 items passed, 0 failed (utilization 55.3%, chains of 1130 to 1131 flops)

The equivalence step had been tried only on the synthesized netlist. On the placed one it failed twice:

::

    Verdict: REJECTED (exit 3): candidate-unparsable in/net.v:20: expected a name
    Verdict: NOT-EQUIVALENT (exit 1)
    why: the designs differ at u_core.u_sample_buffer_a.u_mem.u_sram.A_BIST_ADDR[6];
         leaves: u_pad_test_en.p2c = 1

The first came from cutting the scan output out of the module header when it is the last port, which left a comma
(commit 5bb829f). The second came from the checker keeping pads as boxes: ``test_en`` was held low at the port, but
the scan enables of the stitched netlist hung on the box's output and were free. The job now turns the ``test_en``
pad into a wire on both sides (commit 252876b). A check of the synthesized netlist had passed throughout, and a walk
of the placed netlist showed every scan-enable pin on the scan-enable cell's output with even inversion, so the
netlist itself was right. After both fixes::

    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: test_en=0

The whole CI took about 30 minutes, most of it the mutant check (16 minutes).
