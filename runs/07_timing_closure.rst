Run 7: timing closure in all five modes
=======================================

Six layout runs on the current netlist (the RTL after the reset-bypass fixes), each followed by the sign-off
command's timing group (``--only slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics``) on the
final DEF, in scratch folders. Setup is at the slow corner and hold is the worst of any corner; f/m/t stands for
func, mbist and tap, which give equal slacks, and s/c for shift and capture.

.. list-table::
   :header-rows: 1
   :widths: 8 30 9 9 9 9 7 5 12 10

   * - Layout
     - Change
     - Setup f/m/t
     - Setup s/c
     - Hold f/m/t
     - Hold s/c
     - TNS
     - DRC
     - Cell area (um2)
     - Hold buffers
   * - 1
     - new netlist, functional SDC only
     - -14.754
     - n/a
     - -0.023
     - n/a
     - -44.0
     - 0
     - 1,174,202
     - 995 (1.25%)
   * - 1, sign-off
     - first SDC fixes
     - +0.164
     - +1.271
     - -0.046
     - -1.390
     - n/a
     - 0
     - same
     - same
   * - 3
     - all modes in repair, repair on global routes, case analysis on chain heads
     - +0.312
     - +1.398
     - +0.050
     - +0.050
     - 0
     - 0
     - 1,169,292
     - 1,491 (1.75%)
   * - 4
     - hold margin 0.13 ns
     - +0.320
     - +1.374
     - +0.067
     - +0.067
     - 0
     - 0
     - 1,169,528
     - 1,500 (1.80%)
   * - 5
     - chain ends per domain, crossing entries
     - +0.207
     - +1.100
     - +0.041
     - +0.041
     - 0
     - 0
     - 1,176,217
     - 1,411 (1.69%)
   * - 6
     - hold margin 0.16 ns
     - +0.272
     - +1.235
     - +0.085
     - +0.013
     - 0
     - 0
     - 1,179,999
     - 1,650 (1.87%)

Every layout routed with no global-route overflow and no detailed-route violation, at 57% utilization after
routing.

Causes and fixes:

- The -15 ns paths ran from ``adc_b_data[0]`` into the scan input of a chain's first flop. The one-period bound on the
  ADC inputs reached those pins in the functional modes. A false path would remove the crossing bound, which the
  constrained check forbids, so the chain heads' scan inputs are held at 0 by case analysis in func, mbist and tap,
  where scan enable is low.
- The flow repaired hold with the functional SDC alone, so shift, capture and mbist hold failed (down to -1.39 ns
  in shift). Repair now reads all five modes as scenes at both corners.
- Hold was lost between the global-route estimate and extraction by 50 to 90 ps at the fast corner, so the route
  stage repairs on the global routes before the detailed route, and the hold margin went to 0.16 ns.
- An SRAM read-data net (``B_DOUT[28]``) carried 78.8 fF against a 64 fF limit; repair keeps 20% of each
  capacitance limit in hand.
- 1,053 scan-enable nets shared their buffers' names and the parasitics check could not read them; they are renamed.
- A chain changed clock domain right after a synchronizer's first stage, which the crossings check failed; each
  domain in a chain now ends on a flop that is not a first stage.

Sign-off on layout 6::

    PASS  slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics
    PASS  crossings    22 of 22 items passed
    PASS  structure    7 of 7 items passed
    setup_slack_ns=0.272 hold_slack_ns=0.013 clock_latency_ns=2.55 clock_skew_ns=1.32 port_skew_ns=1.07

The worst setup path is the recovery of the data-path reset from ``soft_reset_n_q`` through its buffer tree to the
equalizer's window flops. The worst hold path is shift and capture at the fast corner, +13 ps from
``adc_b_data[1]`` into chain 5's first scan input. It passes sign-off, which already counts 50 ps of hold
uncertainty, but it misses the project's wish of 50 ps beyond that. Repair on extracted parasitics after the
detailed route was not tried.

Not run on these layouts: bench on the netlist, equivalence, scan shift simulation, DRC, LVS, power and IR drop.
