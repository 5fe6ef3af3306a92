Run 16: ECO 1 on the 1.0 layout
===============================

ECO 1 makes ``tdo`` and ``spi_miso`` three-state. ``make eco`` rebuilt the 1.0 layout from the unchanged RTL and
scripts (its netlist and DEF carried the SHA-256 sums of release 1.0), applied the patches to a copy, and ran
``flow/cpmd_chip/eco.tcl`` on the 1.0 final database: first as a trial that stops after placement, then in full.

Trial swap
----------

The trial swaps ``u_pad_tdo`` and ``u_pad_spi_miso`` to ``sg13g2_IOPadTriOut16mA`` in place, adds the four cells
and legalizes them, and the sign-off's electrical check then reads the placed database with the ECO's constraints
(9 pF on the two lines). The first trial failed on fanout alone, in every mode and corner:

::

  FAIL  electrical   31 of 46 items passed, 388 s
          fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer3483/X 9 (at most 8)

The TDO enable flop had taken its reset from the net of the ``tdo`` flop, which already held eight loads. The script
now follows the TAP reset up its buffer tree and takes the net of that tree with the fewest loads (``_0638_``, three
pins). The second trial passed every item, and the capacitance items hold the two three-state pads to their tables:

::

  PASS  electrical   46 of 46 items passed, 439 s
          note: 14 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged

The board load of the sign-off is the SDC's 9 pF against the tables' 10 pF. The layout's own extraction adds 1.64 pF
of pad and bond-pad metal on each pad net, which the kit's tables do not separate from the pad's own 0.25 pF.

Routing
-------

71 fill cells under the two groups were removed, the new cells were placed in the core's top row beside the pads
(the TDO group at x 2275.7 to 2278.1 um, the MISO gate at x 1781.8 um), and the 13 nets whose pins changed were
routed again with the incremental router:

::

  _0123_ _0125_ _0124_ (state flops)  u_core.u_tap_ctrl.shift_state_low_bits  u_core.u_tap_ctrl.shift_state
  _0638_ (TAP reset)  u_core.u_tap_ctrl.tdo_en  _0939_ (falling tck)  _0491_ (spi_cs_n pad)
  u_core.u_spi_slave._003_ (cs_n_q)  u_core.u_spi_slave.spi_miso_en  net3688 (tdo c2p)  net7492 (spi_miso c2p)

The detailed router finished with 0 violations in a few seconds, the antenna check found 0 net and 0 pin
violations, and the refill placed 71 fill cells. The script's own timing on its extraction matched 1.0 at +0.395 ns
setup (slow) and +0.058 ns hold (fast).

Timing of the new paths
-----------------------

A first timing run on the ECO showed that the new pin-to-pin path from ``spi_cs_n`` through the MISO enable to
``spi_miso`` takes about 6.5 ns at the slow corner, for +0.774 ns against its 7.27 ns bound. That is well above the
+0.332 ns of the functional modes, but below the +1.429 ns that shift and capture had in release 1.0, which would
break the ECO's target of slack within 10 ps of 1.0 in every mode. A false path from ``spi_cs_n`` to ``spi_miso`` in
shift and capture was not enough: the same slack remained on the bond pad's pin, and the path from ``cs_n_q``
through the enable gave +0.993 ns.

The tester holds ``spi_cs_n`` high through scan test, so the pad's enable stays low in those modes. The ECO's shift
and capture constraints therefore carry ``set_false_path -through [get_pins u_pad_spi_miso/c2p_en]``, with that
reason. In the functional, MBIST and TAP modes both enable paths stay bounded by one core period.

.. list-table::
   :header-rows: 1

   * - Constraint in shift and capture
     - Shift and capture setup, slow
     - Worst path
   * - none (release 1.0)
     - +1.429 ns
     - ``rst_n`` recovery
   * - false path from ``spi_cs_n`` to ``spi_miso``
     - +0.774 ns
     - ``spi_cs_n`` to the bond pad pin of ``spi_miso``
   * - false path through ``u_pad_spi_miso/c2p_en``
     - +1.427 ns (run 17)
     - ``rst_n`` recovery, as in 1.0
