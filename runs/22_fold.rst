Run 22: ECO 1 folded into the sources
=====================================

Release 2.0 starts from the sources of release 1.1. ECO 1's patches to the RTL, the testbench, the netlist benches
and the constraints were applied to the main sources (commit 821ef78), and the patched testbench equals the locked
copy of release 1.1's byte for byte. The ECO machinery (``eco/``, the check of the 1.0 rebuild and the ECO's own
sign-off configuration) left the tree, and the flow gained a post-route ECO stage between routing and fill.

Equivalence with the 1.1 final netlist
--------------------------------------

Release 1.1 was rebuilt from commit e0e6578 in a separate clone: ``make eco`` rebuilt 1.0, found its netlist and DEF
equal to release 1.0's sums, and applied the ECO. The final netlist has the release 1.1 SHA-256 (f184a42f57f82555).
The sign-off command's power check on that layout gave 99.301 mW, as in run 18, and its per-instance table feeds the
census of the specification's clock-gating section.

The folded RTL of commit 125d6d7 was then proved equal to that netlist at the ports by the equivalence step of the
flow (``make eqcheck EQCHECK_NETLIST=...``), with ``test_en`` held low and the scan outputs cut from both sides as in
CI:

::

    No difference was found.
    Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one), assuming inputs held at
    constants: test_en=0; ... boxes, compared at their pins alone: 47; instances dropped: 20 in the golden,
    24 in the candidate

The run took under a minute. It is the starting point that the gated RTL of release 2.0 is compared against.

First post-route ECO stage
--------------------------

The folded sources went through the whole flow in the project's build, the new ``eco`` stage included. The stage
extracts the routed database, repairs slew and load, setup and hold in every mode at both corners, legalizes the
changed cells with every other cell locked, routes again the nets of the cells it added, resized or moved, and
times the result on extracted wires again.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before (ns)
     - Hold before (ns)
     - Setup after (ns)
     - Hold after (ns)
   * - func, mbist, tap slow
     - +0.378
     - +0.225
     - +0.374
     - +0.382
   * - func, mbist, tap fast
     - +2.035
     - +0.075
     - +2.035
     - +0.171
   * - shift, capture slow
     - +1.051
     - +0.225
     - +1.056
     - +0.382
   * - shift, capture fast
     - +4.602
     - +0.075
     - +4.604
     - +0.171

The routed layout already met every check here, yet the stage added or resized 1,706 cells and routed 3,333 nets
again, with no router violation left. It had taken the placement's hold margin of 0.16 ns, which allows for the
estimate's error and is not needed on extracted wires. The stage now repairs hold to 20 ps (commit fcf7cad), so it
leaves a layout alone that already meets its checks. The sign-off command was not run on this layout, which is not
a release.
