Run 13: hand-off views read back by other tools
================================================

``make handoff`` wrote the hand-off views again from the final database of run 10, and ``make readback`` then read
each view once with a tool other than its writer. The views other than the GDS came from the layout tool, so the
readback uses OpenROAD for the abstract, OpenSTA for the timing views and the gdstk Python package for the GDS,
which KLayout streamed. The readback passed 22 of 22 items in 70 s, after one fix to the SPEF described below.

Pad list
--------

``pads.tsv`` now gives, for each of the 65 pads, its side, its order on that side, the port, the direction, the pad
instance and cell, and the centre of its bond pad in um from the die origin. Supplies are listed once per pad, so
VDD, VSS, IOVDD and IOVSS each appear five times, with the direction ``power`` or ``ground``.

The bond pads are the ``bondpad_70x70`` instances of the final database. Each is paired with the pad cell whose
outer edge it touches, and the pairing is confirmed by connection. A signal pad cell must have its ``pad`` pin on
the bond pad's net. A supply pad cell has no ``pad`` pin, so one of its own pins must be on the bond pad's supply
net. A bond pad that touches no pad cell or two of them, a pad cell with two bond pads or none, and a failed
connection all stop the script. All 65 bond pads paired, and every pair also agreed with the instance names
(``IO_BOND_`` and the pad instance). With one bond pad moved 20 um in a scratch session, the script stopped with
``ERROR: bond pad IO_BOND_u_pad_tdo touches 0 pad cells, net 'tdo'``.

Readback
--------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - View
     - Written by
     - Read by
     - Result
   * - Abstract (LEF)
     - layout tool
     - OpenROAD
     - macro 2692 x 2692 um, equal to the final DEF's die. All 49 ports of the final DEF, supplies included, are
       pins with a shape and the same direction, and there is no other pin. All 7 routing layers carry an obstruction
   * - Liberty, slow and fast
     - layout tool
     - OpenSTA
     - each library reads, and all 45 netlist ports are pins with their direction. The 32 ports with an input or
       output delay in the functional constraints have their arcs (below)
   * - SDC, five modes
     - layout tool
     - OpenSTA
     - each reads on the final netlist at the slow corner with no warning. 5 clocks in func, mbist and tap, and 3
       in shift and capture
   * - SPEF, slow and fast
     - layout tool
     - OpenSTA
     - 0 unannotated and 0 partially unannotated drivers on 80,018 nets
   * - GDS
     - KLayout
     - gdstk 1.0.2
     - one top cell, ``cpmd_chip``, 2692 x 2692 um at the origin, equal to the die. The seal ring cell has the same
       outline, because it ends on the die edge

Arcs of the timing models, the same at both corners:

.. list-table::
   :header-rows: 1

   * - Port group
     - Bits
     - Arcs
   * - adc_a_data, adc_b_data
     - 10 + 10 inputs
     - setup 20 and hold 20 from adc_clk per group (both edges)
   * - tdi, tms
     - 2 inputs
     - setup and hold from tck
   * - out_data, out_valid
     - 9 outputs
     - clock to output from clk, 18
   * - tdo
     - 1 output
     - clock to output from tck, 2
   * - spi_sck, spi_cs_n, spi_mosi, rst_n
     - 4 inputs
     - setup from clk
   * - trst_n
     - 1 input
     - setup from tck
   * - spi_miso, irq, lock
     - 3 outputs
     - clock to output from clk, 2 each
   * - clk, adc_clk, tck
     - 3 clock inputs
     - period and pulse width
   * - out_clk, test_en
     - 1 output, 1 input
     - none

Every readback was seen to fail once on a bad copy made at test time. The hand-off section of the bad-case script
was run alone (35 s), without the simulations of ``make check-failures``. The copies were
a LEF with ``SIZE 2690 BY 2692``, a slow Liberty whose TAP arcs name clk instead of tck, a functional SDC with
``tdj`` for ``tdi``, a slow SPEF without its 1000th net, and a GDS of one 2600 x 2692 um rectangle.

::

    FAIL lef size: macro 2690.0 x 2692.0 um, die 2692.0 x 2692.0 um
    FAIL liberty slow budget_arcs: 32 ports with a budget; short of arcs: {tdi setup from 'tck'} ...
    FAIL sdc func log: Warning 366: port_misspelled.sdc line 105, port 'tdj' not found.
    FAIL spef slow annotation: 1 unannotated and 0 partially unannotated drivers, 80018 nets in the netlist
    FAIL gds size: chip 2600.000 x 2692.000 um at (0.000, 0.000), die 2692.000 x 2692.000 um at (0.000, 0.000)

SPEF against the netlist
------------------------

Cause. The first readback of the slow SPEF gave 180 warnings and 45 partially unannotated drivers, one for each
signal pad net::

    Warning 1648: cpmd_chip.slow.spef line 220436, instance IO_BOND_u_pad_adc_a_data_0:pad not found.
    Found 0 unannotated drivers.
    Found 45 partially unannotated drivers.

The extraction keeps the bond pad as a pin of each signal net, between the port and the pad cell, while the netlist
leaves the bond pads out with the other physical cells. OpenSTA could not place those pins, so each port's
parasitic network no longer reached its pad cell's pin, and the bond pad's 0.73 pF hung on a node it did not know.

Fix. The hand-off session now writes each bond pad pin as an internal node of its net, so the wire and the
capacitance stay in the net and no reader looks for the instance. The timing model is still made from the
unchanged extraction in the layout tool, and the Liberty files came out byte for byte as before.

.. list-table::
   :header-rows: 1

   * - Slow and fast SPEF in OpenSTA
     - Before
     - After
   * - Warnings on reading
     - 180
     - 0
   * - Unannotated drivers
     - 0
     - 0
   * - Partially unannotated drivers
     - 45
     - 0

The netlist itself links in OpenSTA without a warning only when the I/O corner cells have a model. The kit's timing
libraries have none, so the readback copies the corner's entry from the kit's placeholder I/O library. Reading the
whole placeholder library instead gave 48 warnings on the tristate pad cells.

Hand-off run
------------

``make -n handoff`` lists every layout stage, because each stage's input checksum is recomputed on every call. The
checksums were recomputed into a scratch folder and matched all twelve stages, but the chip GDS would have been
streamed again, since ``flow/lib/gds.py`` is newer than it. The hand-off was therefore run with the final database,
DEF, netlist and GDS held as they were (``-o`` for each), and took 29 s. It rewrote the Liberty, SPEF and SDC views,
the abstract and the pad list. The LEF, Liberty and SDC files are identical to the views that stood there before.

The hand-off GDS is still the copy that stood there before this run. The chip GDS in the final folder was streamed
again after that copy was made, and differs from it in bytes. This run did not compare the two beyond the checks above, and
only the hand-off copy was read back.

Not checked
-----------

- The scan budgets (16 ns in, 20 ns out) are not in the timing models, which are written from the functional
  constraints. They were checked only as constraints, in the shift SDC's readback.
- out_clk has no arc from clk in the models, so an integrator must relate the output word to out_clk at the chip
  boundary. The arc values themselves were not compared with the sign-off timing.
- The slow and fast SPEF differ only in the rounding of 253 of 3,937,873 lines, because the extraction has one set of
  rules. The corner in the file name is the corner of the session that wrote it.
- The LEF's obstructions cover each layer whole, pins included. Pin access was not checked.
- The SDCs were read at the slow corner only. The func and tap SDCs are identical, as are their sources.
- The GDS readback covers the top cell and its outline. Its layers were checked only by the sign-off DRC and LVS
  of run 11.
- ``chains.tsv`` and ``mbist_sequence.txt`` were not read by a tester program. The tester files were copied only
  with a stand-in definition of ``TESTER_FILES`` into a scratch folder.

Tester files
------------

``make tester-files`` traced the chains on the final netlist of run 10 and wrote the two pattern files from
simulations of it, in 21 s. ``make scan-shift`` and ``make tester-replay`` then ran the traced file and the patterns
against the same netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - Chain trace
     - 8 chains, 1131 flops in chain 0 and 1130 in the others, lockup latches on chains 0 to 3 and 7, every parity 0
     - 5 s
   * - Scan shift from the traced file
     - 27,138 checks by instance name (3 loads of 9,046 flops and latches), 0 wrong; 3,394 to 3,395 scan-out bits
       a chain, 0 wrong
     - 44 s
   * - MBIST pattern replay, clk phases 0.0 and 3.6 ns
     - 4,574 rows, 59,382 strobes, 0 mismatches
     - 22 s with the flush
   * - Scan flush pattern replay
     - 1,289 rows, 2,655 strobes, 0 mismatches
     -
   * - MBIST replays at clk phases 0.6, 2.2, 4.7 and 6.9 ns, by hand
     - 0 mismatches
     - 15 s each

The trace passed through 349 buffers, 190 hold delay cells, 72 inverters and the 8 input pads. The inverters come
in pairs, so no parity is 1. The traced order equals the stitch stage's list in every instance, position and cell.
Only the clock of the 11 ``clk_div4`` flops in chain 1 differs, because in scan mode the divider's clock mux selects
``clk``. The MBIST pattern reads CYCLES = 5131 with ``adc_clk`` held low, where the testbench, which runs
``adc_clk``, reads 5,133.

Each check failed on its bad case in ``make check-failures``:

::

    scan_order_swapped      BENCH FAIL: after the first load, chain 5, bit 600 (...a_dout[7]$_DFFE_PP_) holds 1, expected 0
    scan_order_parity       BENCH FAIL: after the first load, chain 2, bit 100 (...reference_i[1][7]$_DFFE_PP_) holds 1, expected 0
    scan_order_short        BENCH FAIL: chain 5 scan-out after shift edge 1129 is x, expected 1
    replay_mbist_pass_flag  BENCH FAIL: ...: row 4481, tdo is 1, expected L
    replay_flush_bit        BENCH FAIL: ...: row 1203, out_data[0] is 0, expected H
    trace_no_driver         FAIL scan_data: ... SCD: net scan_lockup_0_0_q has no driver
    trace_loop              FAIL scan_out: out_data[0]: loop through net _0543_

The simulations run without delays, so the strobe times rest on the pin budgets and the static timing. The chain
trace bad cases name nets and instances of this netlist, and a new layout may need new ones. No capture pattern and
no test pattern generation was run, so the stuck-at coverage of scan is unknown.
