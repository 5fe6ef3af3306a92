Sintaluta-CPMD integration notes
================================

``cpmd_chip`` is the whole Sintaluta-CPMD demodulator on one flat die in IHP SG13G2, a core of 68,385 cells at
synthesis and eleven SRAMs at 137.5 MHz inside a ring of 65 pads. It signed off with SIGNOFF PASS in run 11, whose
layout is the same, byte for byte, as that of run 10. Every figure below comes from run 11, its sign-off report and
the timing, power and IR-drop files behind it, unless it names another run. Release 1.1 is ECO 1 on that layout,
which makes ``tdo`` and ``spi_miso`` three-state (runs 16 and 17). It adds four cells and changes two pad cells, and
every figure of the 1.0 layout holds for it unless these notes give one of run 17. The ports and registers are those
of the interface document, and these notes add what the board and the tester need beyond it.

Package and board
-----------------

The die is 2692 um square (7.25 mm2) and the core 1905.12 um square (3.63 mm2), from (393.12, 393.12) to
(2298.24, 2298.24) um (run 11). Coordinates are given in um from the lower-left corner of the die, which is the
origin of the GDS and of the LEF abstract. From the die edge inwards lie the 70 um seal ring, the bond pads, the
180 um pad cells and the core ring. Every bond pad is 70 um square, on Metal2 to TopMetal2, with its centre 105 um
from its die edge.

Supplies
~~~~~~~~

The core supply VDD is 1.2 V and the pad supply IOVDD 3.3 V, the typical corner of the kit's views. Timing was
signed off at 1.08 V with 3.0 V (slow, 125 C) and at 1.32 V with 3.6 V (fast, -40 C), and power at 1.2 V with
3.3 V (typical, 25 C). VSS and IOVSS are separate nets on the die. Each of the four supplies has five pads:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12

   * - Side
     - VDD
     - VSS
     - IOVDD
     - IOVSS
     - Signal
     - Pads
   * - West
     - 1
     - 1
     - 1
     - 1
     - 11
     - 15
   * - North
     - 1
     - 1
     - 1
     - 1
     - 12
     - 16
   * - East
     - 1
     - 1
     - 2
     - 2
     - 12
     - 18
   * - South
     - 2
     - 2
     - 1
     - 1
     - 10
     - 16

South has a second core pair because antenna B's memories and MACs sit above it, and east a second I/O pair for
its twelve outputs.

Pads
~~~~

Every input is an ``sg13g2_IOPadIn`` and is timed with 1 ns edges from the board. The board drives every input,
and holds ``test_en`` low outside scan test. ``tdo`` and ``spi_miso`` use the three-state
``sg13g2_IOPadTriOut16mA`` and are released (high impedance) while the TAP does not shift and while the SPI slave
is not selected, so they can share a line with other devices. The chip does not hold a released line at any level:
the board needs a pull-up on each, or another driver. Every other output is an ``sg13g2_IOPadOut16mA`` and is
always driven. Release 1.0 drove ``tdo`` and ``spi_miso`` at all times, low outside data.

The board load may be 10 pF on the always-driven outputs and at most 9 pF on ``tdo`` and ``spi_miso``, because
the three-state pad's delay tables end at 10 pF, which must also hold the pad's own 0.25 pF and its bond pad. Timing
takes exactly those loads. Into 10 pF the always-driven outputs switch in 3.55 to 3.75 ns at the slow corner, 2.26
to 2.45 ns at the typical corner and 1.61 to 1.73 ns at the fast corner, 10% to 90% (run 11).

The table lists the pads clockwise from the south-west corner, as in a package drawing: up the west side, left to
right along the north, down the east side and right to left along the south. The centres are those of the bond
pads in the final layout (run 11). This table and the table of supplies are generated from the hand-off pad list
by ``scripts/pad_table.py`` (with ``--supplies`` for the second), so they are regenerated rather than edited.

.. list-table::
   :header-rows: 1
   :widths: 8 7 18 24 11 16 16

   * - Side
     - Order
     - Port
     - Pad cell
     - Direction
     - Bond pad x (um)
     - Bond pad y (um)
   * - West
     - 1
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - ground
     - 105
     - 413
   * - West
     - 2
     - ``adc_a_data[9]``
     - ``sg13g2_IOPadIn``
     - input
     - 105
     - 546
   * - West
     - 3
     - ``adc_a_data[8]``
     - ``sg13g2_IOPadIn``
     - input
     - 105
     - 679
   * - West
     - 4
     - ``adc_a_data[7]``
     - ``sg13g2_IOPadIn``
     - input
     - 105
     - 812
   * - West
     - 5
     - ``adc_a_data[6]``
     - ``sg13g2_IOPadIn``
     - input
     - 105
     - 945
   * - West
     - 6
     - ``adc_a_data[5]``
     - ``sg13g2_IOPadIn``
     - input
     - 105
     - 1078
   * - West
     - 7
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - power
     - 105
     - 1211
   * - West
     - 8
     - ``adc_clk``
     - ``sg13g2_IOPadIn``
     - input
     - 105
     - 1344
   * - West
     - 9
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - ground
     - 105
     - 1477
   * - West
     - 10
     - ``adc_a_data[4]``
     - ``sg13g2_IOPadIn``
     - input
     - 105
     - 1610
   * - West
     - 11
     - ``adc_a_data[3]``
     - ``sg13g2_IOPadIn``
     - input
     - 105
     - 1743
   * - West
     - 12
     - ``adc_a_data[2]``
     - ``sg13g2_IOPadIn``
     - input
     - 105
     - 1876
   * - West
     - 13
     - ``adc_a_data[1]``
     - ``sg13g2_IOPadIn``
     - input
     - 105
     - 2009
   * - West
     - 14
     - ``adc_a_data[0]``
     - ``sg13g2_IOPadIn``
     - input
     - 105
     - 2142
   * - West
     - 15
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - power
     - 105
     - 2275
   * - North
     - 1
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - ground
     - 405
     - 2587
   * - North
     - 2
     - ``test_en``
     - ``sg13g2_IOPadIn``
     - input
     - 530
     - 2587
   * - North
     - 3
     - ``rst_n``
     - ``sg13g2_IOPadIn``
     - input
     - 655
     - 2587
   * - North
     - 4
     - ``trst_n``
     - ``sg13g2_IOPadIn``
     - input
     - 780
     - 2587
   * - North
     - 5
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - power
     - 905
     - 2587
   * - North
     - 6
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - power
     - 1030
     - 2587
   * - North
     - 7
     - ``clk``
     - ``sg13g2_IOPadIn``
     - input
     - 1155
     - 2587
   * - North
     - 8
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - ground
     - 1280
     - 2587
   * - North
     - 9
     - ``spi_sck``
     - ``sg13g2_IOPadIn``
     - input
     - 1405
     - 2587
   * - North
     - 10
     - ``spi_cs_n``
     - ``sg13g2_IOPadIn``
     - input
     - 1530
     - 2587
   * - North
     - 11
     - ``spi_mosi``
     - ``sg13g2_IOPadIn``
     - input
     - 1655
     - 2587
   * - North
     - 12
     - ``spi_miso``
     - ``sg13g2_IOPadTriOut16mA``
     - output
     - 1780
     - 2587
   * - North
     - 13
     - ``tck``
     - ``sg13g2_IOPadIn``
     - input
     - 1905
     - 2587
   * - North
     - 14
     - ``tms``
     - ``sg13g2_IOPadIn``
     - input
     - 2030
     - 2587
   * - North
     - 15
     - ``tdi``
     - ``sg13g2_IOPadIn``
     - input
     - 2155
     - 2587
   * - North
     - 16
     - ``tdo``
     - ``sg13g2_IOPadTriOut16mA``
     - output
     - 2280
     - 2587
   * - East
     - 1
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - power
     - 2587
     - 2296
   * - East
     - 2
     - ``out_data[0]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2587
     - 2184
   * - East
     - 3
     - ``out_data[1]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2587
     - 2072
   * - East
     - 4
     - ``out_data[2]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2587
     - 1960
   * - East
     - 5
     - ``out_data[3]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2587
     - 1848
   * - East
     - 6
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - ground
     - 2587
     - 1736
   * - East
     - 7
     - ``irq``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2587
     - 1624
   * - East
     - 8
     - ``lock``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2587
     - 1512
   * - East
     - 9
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - ground
     - 2587
     - 1400
   * - East
     - 10
     - ``out_clk``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2587
     - 1288
   * - East
     - 11
     - ``out_valid``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2587
     - 1176
   * - East
     - 12
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - power
     - 2587
     - 1064
   * - East
     - 13
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - power
     - 2587
     - 952
   * - East
     - 14
     - ``out_data[4]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2587
     - 840
   * - East
     - 15
     - ``out_data[5]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2587
     - 728
   * - East
     - 16
     - ``out_data[6]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2587
     - 616
   * - East
     - 17
     - ``out_data[7]``
     - ``sg13g2_IOPadOut16mA``
     - output
     - 2587
     - 504
   * - East
     - 18
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - ground
     - 2587
     - 392
   * - South
     - 1
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - ground
     - 2280
     - 105
   * - South
     - 2
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - power
     - 2155
     - 105
   * - South
     - 3
     - ``adc_b_data[9]``
     - ``sg13g2_IOPadIn``
     - input
     - 2030
     - 105
   * - South
     - 4
     - ``adc_b_data[8]``
     - ``sg13g2_IOPadIn``
     - input
     - 1905
     - 105
   * - South
     - 5
     - ``adc_b_data[7]``
     - ``sg13g2_IOPadIn``
     - input
     - 1780
     - 105
   * - South
     - 6
     - ``adc_b_data[6]``
     - ``sg13g2_IOPadIn``
     - input
     - 1655
     - 105
   * - South
     - 7
     - ``adc_b_data[5]``
     - ``sg13g2_IOPadIn``
     - input
     - 1530
     - 105
   * - South
     - 8
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - power
     - 1405
     - 105
   * - South
     - 9
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - ground
     - 1280
     - 105
   * - South
     - 10
     - ``adc_b_data[4]``
     - ``sg13g2_IOPadIn``
     - input
     - 1155
     - 105
   * - South
     - 11
     - ``adc_b_data[0]``
     - ``sg13g2_IOPadIn``
     - input
     - 1030
     - 105
   * - South
     - 12
     - ``adc_b_data[1]``
     - ``sg13g2_IOPadIn``
     - input
     - 905
     - 105
   * - South
     - 13
     - ``adc_b_data[2]``
     - ``sg13g2_IOPadIn``
     - input
     - 780
     - 105
   * - South
     - 14
     - ``adc_b_data[3]``
     - ``sg13g2_IOPadIn``
     - input
     - 655
     - 105
   * - South
     - 15
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - ground
     - 530
     - 105
   * - South
     - 16
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - power
     - 405
     - 105

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 10 26 22 30

   * - Clock
     - Pad
     - Functional
     - Scan test
     - Notes
   * - ``clk``
     - in, N
     - 137.5 MHz (7.2727 ns)
     - 25 MHz (40 ns), in phase with ``adc_clk``
     - Core, SPI sampling, MBIST.
   * - ``adc_clk``
     - in, W
     - up to 11.1 MHz (90 ns), both edges carry data
     - 25 MHz (40 ns), in phase with ``clk``
     - May stop at any time.
   * - ``tck``
     - in, N
     - up to 20 MHz (50 ns)
     - up to 20 MHz (50 ns)
     - TAP only.
   * - ``out_clk``
     - out, E
     - ``clk`` / 4, 34.375 MHz (29.09 ns)
     - ``clk``
     - Held low while ``rst_n`` is low.

The three input clocks are mutually asynchronous, and the constraints take a 50% duty cycle on each. The only
allowance for jitter of the board's clocks is the setup uncertainty of the constraints, 3% of each period (0.218 ns
on ``clk``, 2.7 ns on ``adc_clk``, 1.5 ns on ``tck``), and 50 ps for hold. Sign-off covers ``clk`` at 137.5 MHz.
The engine keeps pace with the ADC only while the ``adc_clk`` period is at least 12 core periods, because it takes
24 core cycles for each symbol and a symbol spans two ``adc_clk`` cycles. With ``adc_clk`` at 90 ns, ``clk`` must
therefore not fall below 133.3 MHz.

``out_clk`` is a branch of the ``clk_div4`` clock tree that clocks the output registers, brought out through its
own pad, so it has the phase of the output word. ``out_data`` and ``out_valid`` change just after each rising edge of
``out_clk``, and the receiver takes them on the next rising edge. ``out_valid`` is high for one ``out_clk`` cycle
with each byte, and bytes come in bursts of 16. ``out_clk`` runs whenever ``clk`` runs and the chip is out of
reset, so the receiver takes a byte only in a cycle with ``out_valid`` high.

Resets
~~~~~~

At power-up every register holds an arbitrary value, the TAP's own included, so ``out_data``, ``out_valid``,
``lock``, ``irq`` and ``tdo`` are undefined until the first reset, and a receiver ignores them until then. The TAP
holds ``test_mode`` and MBIST_CTRL.RUN, so a chip that has seen only ``rst_n`` can start in scan mode or in MBIST.
We therefore reset in this order:

1. Hold ``rst_n`` and ``trst_n`` low from power-up.
2. Release ``trst_n``, holding ``tms`` high over the first two rising ``tck`` edges after it. This clears
   ``test_mode`` and MBIST_CTRL. A board that ties ``trst_n`` high must instead give five ``tck`` cycles with
   ``tms`` high.
3. With ``clk`` running, hold ``rst_n`` low for at least 16 more core cycles, then release it.
4. Set CTRL.RUN over SPI. CTRL resets to 0x0060, with RUN clear, so the engine takes no sample before this write.

``test_mode`` switches the clock multiplexers without a synchronizer, so it is cleared while ``rst_n`` still holds
the core in reset. The first SPI frame may start as soon as ``rst_n`` is high.

Later resets need no order. ``rst_n`` alone resets everything but the TAP. ``trst_n`` alone resets the TAP and
ends a running MBIST while the data path keeps running. CTRL.SOFT_RESET, written over SPI, is a level that holds
the data path and the ADC capture in reset while the registers, SPI and the TAP keep their state. Lock is lost and
no byte is delivered until acquisition starts again after the bit is cleared. The interface document, section
Resets, gives the effect of each in full.

Board timing
------------

ADC inputs
~~~~~~~~~~

Every ``adc_a_data`` and ``adc_b_data`` pin is timed against both edges of ``adc_clk`` with an input delay of
20 ns at most and 0 ns at least, in half periods of 45 ns. At the pads the board must therefore hold each sample
from 20 ns after one ``adc_clk`` edge until the next edge, which captures it. That is at least 25 ns of setup and
0 ns of hold, with I captured on the rising edge and Q on the falling edge. A half period shorter than 45 ns, from a
faster clock or an uneven duty cycle, comes out of the 25 ns. Against these budgets the chip has +16.31 ns of setup
slack at the slow corner and +0.265 ns of hold slack at the fast corner (run 11).

Output word
~~~~~~~~~~~

``out_data`` and ``out_valid`` are timed against ``out_clk`` at its pad, with an output delay of 12 ns at most
and 0 ns at least. The table turns the slacks of run 11, which include 5% OCV and the clock uncertainty, into the
setup and hold that the receiver sees at the pads.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - At the pads, worst bit
     - Slow (1.08 V, 125 C)
     - Fast (1.32 V, -40 C)
   * - ``out_data`` setup slack against 12 ns
     - +12.689 ns (bit 0)
     - +14.767 ns (bit 2)
   * - ``out_data`` setup at the receiver, 12 ns plus slack
     - 24.69 ns
     - 26.77 ns
   * - ``out_data`` hold at the receiver
     - 1.425 ns (bit 7)
     - 0.260 ns (bit 7)
   * - ``out_valid`` setup and hold at the receiver
     - 24.71 ns, 1.975 ns
     - 26.79 ns, 0.521 ns

Over both corners, the word changes at the pads between 0.26 ns and 4.40 ns (29.09 - 24.69) after a rising edge of
``out_clk``. The receiver's own setup and hold, and the board's skew between ``out_clk`` and the data lines, must
fit into 24.69 ns of setup and 0.26 ns of hold. A longer ``out_clk`` trace adds to setup and takes from hold, so
``out_clk`` may reach the receiver later than the data by no more than 0.26 ns less the receiver's hold time, and
the data later than ``out_clk`` by no more than 24.69 ns less its setup time.

SPI
~~~

In mode 0 at 10 MHz the master samples ``spi_miso`` on the rising SCK edge 50 ns after the falling edge that
changed it. That time is shared as follows:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Share
     - Time
   * - Chip, falling SCK at its pad to ``spi_miso`` at its pad
     - 36.4 ns at most
   * - Board, SCK to the chip and ``spi_miso`` back, and the master's setup
     - 13.6 ns
   * - Total, half an SCK period
     - 50 ns

The chip's share is five core periods. Up to one passes from the SCK edge at the pad until the first synchronizer
stage takes it, and three more until the MISO register changes. The constraints give the two pad paths the fifth
period together: 1.85 ns from ``spi_sck`` to the synchronizer with its setup time, and 5.42 ns from the MISO
register's clock pin to ``spi_miso`` into the 9 pF load. Both registers are fixed beside their pads, and the clock
report checks that the MISO register's clock arrival, with the clock's setup uncertainty, stays within the two
paths' slack of the synchronizer's. On the layout of run 28 this bounds the chip's share to 36.14 ns at the slow
corner and 32.63 ns at the fast corner. The figure holds for SCK edges of at most 1 ns at the pad, the transition
that the constraints give every input. A slower SCK edge adds its extra input pad delay to the chip's share. In a
read each SCK low phase must therefore last at least 50 ns, whatever the SCK period, and a slower SCK adds the
rest of its half period to the board's share.
``spi_mosi`` and ``spi_cs_n`` are sampled on the same core clock edges as ``spi_sck``, so each must be stable from
before a rising SCK edge until one core period (7.27 ns) after it, widened by the board's skew against SCK and by
the skew of the pad paths, which is under 2.2 ns (run 11). SCK must stay high and low for at least 21.8 ns each,
and ``spi_cs_n`` high for at least 21.8 ns between frames.

``spi_miso`` is driven while the chip is selected and released while ``spi_cs_n`` is high. The enable is the
synchronized select, gated with ``spi_cs_n`` straight from its pad, so the line is taken two to three core cycles
after ``spi_cs_n`` falls, long before the first data bit, and released by ``spi_cs_n`` rising without waiting for
``clk``. The path from ``spi_cs_n`` through the enable to ``spi_miso`` is bounded by one core period too, and takes
at most 6.52 ns at the slow corner and 3.20 ns at the fast corner into 9 pF (+0.756 and +4.08 ns against 7.27 ns,
run 17). A master may therefore select another slave on the same line 7.27 ns after raising ``spi_cs_n``.

TAP
~~~

``tms`` and ``tdi`` are timed with 20 ns of input delay against the rising edge of ``tck`` at 50 ns, so the
tester presents them at least 30 ns before a rising edge and holds them until the edge. ``tdo`` changes after the
falling edge and is timed with 25 ns of output delay against the next falling edge, where the tester strobes it.
In run 17 these paths have +25.05 ns (``tms``) and +26.30 ns (``tdi``) of setup slack at the slow corner and
+0.157 ns (``tdi``) of hold slack at the fast corner, as in run 11. ``tdo`` is driven from the falling ``tck`` edge
that starts Shift-IR or Shift-DR and released at the falling edge that leaves them, by an enable register on the
same edge as the data, and at once while ``trst_n`` is low. The same 25 ns output budget bounds data, enable and
release. Into 9 pF ``tdo`` has +15.96 ns of setup slack (slow), and +4.29 ns (slow) and +2.11 ns (fast) of hold
slack, the hold now from the enable register (run 17).

``lock`` and ``irq`` are levels, which the board reads without a clock. ``rst_n`` and ``trst_n`` are asynchronous.

Power
-----

Power was analysed at the typical corner (1.2 V, 3.3 V, 25 C) with extracted parasitics and the activity of the
testbench's sustained workload: both antennas at full rate and pilot training overlapped, simulated for 1.19 ms at
a 7.272 ns clock without cell delays (run 11).

.. list-table::
   :header-rows: 1
   :widths: 18 12 34 36

   * - Rail
     - Voltage
     - Power and mean current
     - Static IR drop
   * - VDD
     - 1.2 V
     - 92.6 mW, 77.2 mA
     - 5.78 mV (0.48%)
   * - VSS
     - 0 V
     - 77.2 mA
     - 4.22 mV (0.35%)
   * - IOVDD, IOVSS
     - 3.3 V
     - 3.98 mW, 1.2 mA, into the 10 pF loads
     - not analysed
   * - Pad cells, other
     - VDD, IOVDD
     - 0.58 mW, not split by rail
     - not analysed
   * - Chip
     -
     - 97.1 mW
     -

Of the core's share, the clock tree takes 21.1 mW, the registers 50.9 mW, the other logic 15.8 mW and the SRAMs
4.8 mW. ``out_clk`` alone takes 3.74 mW of the 3.98 mW that the output loads cost. Leakage is 0.017 mW at 25 C.

The IR drop is static, with the supply ideal at the pin shapes of the five pads of each rail on TopMetal2 and at the
workload's power (run 11). The worst points are a clock buffer near (1244, 1697) for VDD and a buffer near (1142,
938) for VSS. The specification allows 1.6% per rail at the workload's power, which is 2% at 1.25 times it. Scaled by
1.25, the drops are 0.60% and 0.44%.

Test
----

Scan
~~~~

Scan is entered through the TAP with ``clk`` and ``adc_clk`` stopped, by updating SCAN_MODE (IR 0x8) with 1. The
tester then shifts with ``test_en`` high and ``clk`` and ``adc_clk`` pulsed together at 40 ns, and captures with
``test_en`` low and one pulse of one clock, or with a pulse of ``rst_n`` while the clocks stand. ``rst_n`` stays
high otherwise, and leaving scan mode ends with a pulse of ``rst_n``. The steps are in the interface document,
section Tester sequences.

There are eight chains of 9,041 flops in all, with five lockup latches, one at each change of clock domain along
a chain. A full load takes 1,131 shift cycles, 45.2 us at 25 MHz. The domains are
the functional ones, from the stitch stage's list of run 11. In shift every flop runs on ``clk`` or ``adc_clk``, as
the traced chain order gives.

.. list-table::
   :header-rows: 1
   :widths: 8 18 16 10 10 38

   * - Chain
     - Scan in
     - Scan out
     - Flops
     - Latches
     - Domains from scan in
   * - 0
     - ``adc_a_data[0]``
     - ``out_data[0]``
     - 1131
     - 1
     - adc_clk 130, clk 1001
   * - 1
     - ``adc_a_data[1]``
     - ``out_data[1]``
     - 1130
     - 1
     - clk 1119, clk_div4 11
   * - 2
     - ``adc_a_data[2]``
     - ``out_data[2]``
     - 1130
     - 1
     - adc_clk 4, clk 1126
   * - 3
     - ``adc_a_data[3]``
     - ``out_data[3]``
     - 1130
     - 1
     - adc_clk 1, clk 1129
   * - 4
     - ``adc_b_data[0]``
     - ``out_data[4]``
     - 1130
     - 0
     - clk 1130
   * - 5
     - ``adc_b_data[1]``
     - ``out_data[5]``
     - 1130
     - 0
     - clk 1130
   * - 6
     - ``adc_b_data[2]``
     - ``out_data[6]``
     - 1130
     - 0
     - clk 1130
   * - 7
     - ``adc_b_data[3]``
     - ``out_data[7]``
     - 1130
     - 1
     - adc_clk 130, clk 1000

Scan inputs and ``test_en`` are timed with 16 ns of input delay, and the scan outputs with 20 ns of output delay,
against the rising edge of ``clk`` at 40 ns. In run 11 the scan inputs have +15.74 ns of setup slack (slow) and
+0.112 ns of hold slack (fast), and the scan outputs +8.65 ns and +2.37 ns. ``test_en`` has +16.10 ns of setup
slack and +0.027 ns of hold slack in capture at the fast corner, the smallest hold margin of the chip. The tester
must therefore never change a scan input or ``test_en`` before the clock edge at the pads.

MBIST
~~~~~

MBIST runs with ``clk`` at up to 137.5 MHz and ``test_en`` low. It is started by updating MBIST_CTRL (IR 0x9)
with 1 and read through MBIST_STATUS (IR 0xA), 29 bits {CYCLES[15:0], PASS[10:0], DONE, RUNNING} with RUNNING
shifted out first. A good chip shows DONE = 1 and PASS = 0x7FF after 5,133 core cycles, 37.3 us at 137.5 MHz,
which the testbench measured on the RTL and on the final netlist (run 11), or after 5,131 when ``adc_clk`` has not
run since the chip was reset. The ADC capture has then not left its reset and acknowledges the hold at once, while
otherwise its new reset first passes a two-flop synchronizer on ``clk`` (run 28). The data path is held in reset during
the march and starts acquisition again when it ends. DONE, PASS and CYCLES stay until MBIST_CTRL is updated with 0,
which returns the controller to idle. The interface document gives the pass bit of each macro in section MBIST and
the steps in section Tester sequences.

Tester files
~~~~~~~~~~~~

``make eco-tester-files`` writes three files from the ECO's final netlist, and ``make handoff`` copies them into the
hand-off folder. ``make eco-tester-replay`` replays both pattern files against that netlist in the simulator and
compares every strobe, a Z strobe as a pad that reads high impedance with no load. Both passed with no mismatch
(run 17), and each failed on a copy with one released strobe flipped. Release 1.0's files, written by ``make
tester-files``, had no Z strobe and failed on a copy with one expected value flipped (run 13). A tester needs a way
to tell high impedance for the Z strobes, for example a load to mid supply or two strobes against a switched load;
where it has none, a Z on ``tdo`` and ``spi_miso`` can be read as X.

``chain_order.tsv`` gives the eight chains as traced on the final netlist, from each scan-in pad through buffers,
delay cells, inverters and multiplexers to the scan-out pad. It is tab-separated with the columns chain, position,
bit, kind, instance, cell, clock, edge and parity. Each chain starts with a scan_in row and ends with a scan_out row
naming its pins, with one row for each flop or lockup latch between them, in shift order. Position counts flops and
latches from 0, and bit counts flops only, so a chain of n flops needs n shift clocks and bit k holds the value
applied k shifts before the last one. A lockup latch adds no shift. Clock and edge give the pin and edge that clock
the cell in scan mode (for a latch, the level at which it is open). Parity is 1 where the cell holds the complement
of the applied bit, and the scan_out row gives the parity of the unloaded bits. On this netlist every parity is 0,
chain 0 has 1131 flops and chains 1 to 7 have 1130. The scan shift simulation loads three patterns from this file
and checks all 9,046 flops and latches by instance name. The order traced on the ECO's netlist is the same file,
line for line (run 17).

The two pattern files share one text format. Lines that start with ``#`` are comments and name the steps. The
header gives the tester period and the strobe time in ns. A ``pulse`` line gives a pin and the times in the period
at which its pulse rises and falls, and a ``free`` line gives a free-running clock and its period. The ``inputs``
and ``outputs`` lines list the columns. After ``vectors``, each row is one tester cycle with one character a
column (spaces only aid reading). An input takes 0 or 1, and on a pulse pin 1 gives one pulse and 0 holds the pin
low. Inputs other than pulse pins change at 0 ns. An output takes L or H, Z where the line must be released (high
impedance), or X where it is not compared. The file ends with ``end``.

``mbist_patterns.txt`` runs MBIST through the TAP from power-up at a 50 ns period, one row a TCK cycle, with TCK
high from 25 to 50 ns and outputs strobed at 40 ns. It resets the chip and the TAP, reads IDCODE, sets
MBIST_CTRL.RUN, checks RUNNING, and waits 4,364 TCK cycles in Run-Test/Idle, which covers the specification's
30,000 core cycles. The readout then expects RUNNING 0, DONE 1, PASS 0x7FF and CYCLES 5131, and the pattern ends by
clearing RUN. ``adc_clk`` is held low. ``clk`` is not in the table. It is a free-running tester clock at 137.5 MHz,
started before the first row with any phase to the pattern. The readout does not depend on that phase, because the
march runs on ``clk`` alone from its synchronized start, its length is fixed while ``adc_clk`` stands, and the
status is held once DONE is set. Replays at six ``clk`` phases gave the same strobes (run 13). The testbench of the
sign-off, which runs ``adc_clk``, reads 5,133 cycles instead.

``scan_flush_patterns.txt`` enters scan mode through the TAP and flushes 0011 through all eight chains at a 40 ns
period, one row a shift. It resets the chip with the clocks running, stops them, updates SCAN_MODE with 1 (IR 0x8),
raises ``test_en`` and shifts 1,195 cycles of 0011 into ``adc_a_data[3:0]`` and ``adc_b_data[3:0]``. It leaves scan
mode with a ``trst_n`` pulse and a chip reset. ``clk``, ``adc_clk`` and ``tck`` are pulse pins, high from 20 to
40 ns in a row with a 1, and ``clk`` and ``adc_clk`` pulse together. During the TAP steps ``tck`` pulses in every
second row while ``clk`` stands. Outputs are strobed at 15 ns, before the row's own edge, so the strobe of row k
sees the state after k edges. ``out_data[c]`` is compared from the row equal to chain c's length on, and
``out_clk`` is never compared.

In the files of release 1.1, ``tdo`` is strobed Z in every row where the TAP is not in Shift-IR or Shift-DR, and
``spi_miso`` is strobed Z in every compared row of both files, since neither selects the SPI slave (9,007 of 59,382
strobes of the MBIST file and 2,505 of 3,851 of the flush file, run 17). Read as L, every Z of the MBIST file gives
the file of release 1.0.

The simulations have no delays, so the strobe times rest on the pin budgets and the static timing, not on these
runs. The scan outputs are strobed 35 ns after their launching edge against a 20 ns output budget, and ``tdo`` 40 ns
(MBIST) or 55 ns (flush) after its falling TCK edge against 25 ns. The files are cycle tables, not STIL, and may
need converting for a given tester.

Stuck-at patterns
~~~~~~~~~~~~~~~~~

Release 1.1 also hands off stuck-at scan patterns and their coverage report, made by the project's test generator
from the ECO's final netlist. The specification gives the fault model, the target and the checks that prove the
patterns in section Test.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``atpg_patterns_00.txt``, ``atpg_patterns_01.txt``, ...
     - The patterns in chunks of about 50, in the cycle-table format above. Each file starts with scan entry and
       ends by leaving scan mode.
   * - ``atpg_coverage.txt``
     - The coverage report: the count of each fault class, fault and test coverage, the pattern count, the tester
       time at 25 MHz and the causes of the untestable faults. From release 2.0 it also counts the clock gates,
       their enable logic and the data pins of the gated flops as groups of their own.

The classes are those of the specification: detected by a capture pattern (DC) or by the chain test (DT),
redundant (RE), unused (UN), ATPG-untestable (AU, with its cause), aborted (AB) and undetected (UD). The chain test
is credited only where its simulation shows the fault. Fault coverage counts every fault, while test coverage leaves
out the redundant and unused faults.

Each pattern file runs alone from power-up, so the tester may apply the files in any order, or repeat one. A file
opens with the flush pattern's rows up to and including the two that raise ``test_en`` (72 rows), which reset the
chip with the clocks running, stop them and select scan mode through the TAP. Each pattern then has a load of 1,131
shift rows (which also unloads the previous pattern), a measure row, a capture of one or two rows and one row with
``test_en`` high and no clock. Comment lines ``# pattern K load`` and ``# pattern K capture clk`` (or ``adc_clk``,
``rst_n``) introduce the rows of each pattern. After the last pattern the file unloads with 1,131 shifts of 0 and
ends with the flush pattern's rows that leave scan mode. The steps are in the interface document, section Tester
sequences.

The inputs in the pattern rows:

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Input
     - Shift rows
     - Measure and capture rows
   * - ``test_en``
     - 1
     - 0
   * - ``clk``, ``adc_clk``
     - one pulse each, together
     - none, or one pulse of one of them in a clock capture
   * - ``adc_a_data[3:0]``, ``adc_b_data[3:0]``
     - scan in, chains 0 to 3 and 4 to 7
     - the pattern's values
   * - ``adc_a_data[9:4]``, ``adc_b_data[9:4]``, ``spi_sck``, ``spi_mosi``
     - 0
     - the pattern's values
   * - ``rst_n``
     - 1
     - 1, low in the first row of a reset capture
   * - ``trst_n``, ``spi_cs_n``
     - 1
     - 1
   * - ``tck``, ``tms``, ``tdi``
     - 0
     - 0

The outputs are strobed at 15 ns as in the flush pattern, before the row's own clock edge. In the shift rows
``out_data[c]`` gives the previous pattern's response from chain c, one bit a row, and the measure row strobes
``out_valid``, ``lock``, ``irq`` and ``out_clk``. ``tdo`` and ``spi_miso`` are X in every pattern row, while the
rows of scan entry and leave keep the flush pattern's strobes, Z included.

A pattern takes 1,134 rows, or 1,135 with a reset capture: the 1,131 shifts of its load (45.2 us at 40 ns) and three
or four more rows, 45.4 us in all. Each file adds its 72 rows of scan entry and, at its end, the 1,131 unload rows
and the leave rows, about 49 us. The pattern count, the tester time of the whole set and the coverage figures are
in the coverage report. Every pattern file is replayed on the ECO's final netlist in the simulator, like the other
tester files.

Spare cells
~~~~~~~~~~~

From release 2.0 the core carries about 100 groups of spare cells for metal-only changes, each of two NAND2, two
NOR2, two inverters, one MUX2, one A21OI, one O21AI, one BUF4 and two flops with reset. The groups are fixed on an
even grid over the standard-cell area, clear of the core edge and the macros, and every cell is named
``spare_*``. Their inputs, clocks and resets are tied low through tie cells of their own group and their outputs
are open, so the spare flops rest in reset with no clock. They are not scan cells and lie on no chain, so the chain
order and the scan patterns do not see them. Their faults, and those of their tie cells, are the class UN in the
coverage report, because no output of theirs is observed. A change that uses them moves the needed inputs from their tie net to
new nets on the routing layers and leaves the base layers as they are.

Hand-off views
--------------

``make handoff`` writes every view from the ECO's final layout into ``build/eco1/handoff``, with a SHA-256 sum of
each in ``SHA256SUMS``, and ``make readback`` reads each view once with a tool other than its writer. It fails on
any miss and on any warning of the reader. The table describes the views as run 13 read them from release 1.0
(``make handoff-1.0``, ``build/cpmd_chip/handoff``). Release 1.1 adds the three-state outputs: the abstract gives
``tdo`` and ``spi_miso`` as ``DIRECTION OUTPUT TRISTATE``, and the timing models give each a ``three_state``
function of the pin that releases it (``!trst_n`` and ``spi_cs_n``). The rest of each enable is internal (the TAP
state, the synchronized select), so a timer that reads the model takes the lines as driven in states where the
interface document releases them. The Liberty readback requires exactly the ports of three-state pads in the
netlist to be three-state in the model. Release 1.1 also hands off the stuck-at pattern files and their coverage
report, described under Stuck-at patterns.

.. list-table::
   :header-rows: 1
   :widths: 14 24 34 28

   * - View
     - File
     - How it is made
     - Read back by
   * - Layout
     - ``cpmd_chip.gds``
     - The final DEF streamed by KLayout with the kit's cell layouts, its seal ring and fill.
     - gdstk: one top cell ``cpmd_chip``, 2692 um square at the origin, equal to the die.
   * - Netlist
     - ``cpmd_chip.v``
     - Copy of the final netlist, with pads, scan chains and the repair and hold buffers, without fill, I/O
       filler or bond pad cells.
     - OpenSTA links it with the kit's libraries in every timing readback.
   * - Abstract
     - ``cpmd_chip.lef``
     - Written from the final database, 2692 um square, with every layer obstructed, a Metal5 pin at the outer
       edge of every signal pad cell and the supply pins on TopMetal2 over their bond pads.
     - OpenROAD: size equal to the die, all 49 ports pins with their direction, all 7 routing layers obstructed.
   * - Timing models
     - ``cpmd_chip.slow.lib``, ``cpmd_chip.fast.lib``
     - Written at each corner from the routed and extracted design and the functional constraints. They leave
       out path exceptions with ``-through`` or ``-to``, so they may be tighter than the chip.
     - OpenSTA: all 45 ports with their direction, and the setup, hold or clock-to-output arcs of all 32 ports
       with a budget.
   * - Parasitics
     - ``cpmd_chip.slow.spef``, ``cpmd_chip.fast.spef``
     - Extracted from the final database with the kit's nominal rules, the bond pad pins written as internal
       nodes. The two files differ only in rounding, while the sign-off scales the capacitance by 1.12 and 0.88
       for its slow and fast corners.
     - OpenSTA: all 80,018 nets annotated.
   * - Constraints
     - ``cpmd_chip.func.sdc`` and the shift, capture, mbist and tap files
     - Each mode's constraints read on the final database and written out as one file that sources nothing.
     - OpenSTA, on the final netlist: no warning in any mode.
   * - Pad list
     - ``pads.tsv``
     - Each bond pad paired with the pad cell that it touches and checked by connection, with side, order, port,
       direction, instance, cell and bond pad centre.
     - The same session stops unless all 65 pads pair one to one. The tables above are generated from it.
   * - Chain order
     - ``chain_order.tsv``
     - Traced on the final netlist (see Tester files).
     - The scan shift simulation on the final netlist.
   * - Patterns
     - ``mbist_patterns.txt``, ``scan_flush_patterns.txt``
     - Written from simulations of the final netlist (see Tester files).
     - The replay testbench on the final netlist.
   * - MBIST sequence
     - ``mbist_sequence.txt``
     - The MBIST steps of the interface document, section Tester sequences, copied word for word.
     - Not read back.

Timing of the final database with the hand-off constraints and parasitics gives worst functional slacks of
+0.395 ns setup and +0.109 ns hold at the slow corner and +1.907 ns and +0.058 ns at the fast corner (run 11). They
differ from the sign-off's figures mainly because the sign-off scales its parasitics for each corner.

Not analysed
------------

Electromigration
~~~~~~~~~~~~~~~~

No current-density check was run on the grid, the signal wires or the pads, because the sign-off has none and the
project adds none. At the workload the core draws 77.2 mA, on average 15.4 mA a pad. The most loaded pads are
``vdd_4`` and ``vss_4`` on the west side, with 20.5 mA and 21.7 mA in the grid segments next to them, the largest
currents of the IR analysis (run 11). At 1.25 times the workload they would carry 25.6 mA and 27.1 mA. These
currents have not been compared with the kit's limits for the pad cells and the top metals.

Dynamic IR drop
~~~~~~~~~~~~~~~

Only static drop was analysed. The core draws 0.56 nC from VDD in an average core cycle (77.2 mA x 7.27 ns), and
the clock tree, which switches at every edge, takes 21.1 mW of its 92.6 mW. How far VDD falls at an edge depends
on the on-die capacitance, which no run measured, and on the package and board inductance and decoupling, which the
board team must supply.

Simultaneous switching outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No analysis was run. On the east side ``out_data``, ``out_valid`` and ``out_clk``, ten outputs, can switch after the
same edge of ``clk_div4``. Each moves 10 pF by up to 3.6 V at the fast corner, 360 pC for the ten, and 80% of that
moves within the 1.61 ns edge of run 11, so the side draws about 180 mA (0.8 x 360 pC / 1.61 ns) while the edges
last. If the two IOVDD pads of the east side carry a rising edge alone, that is 90 mA each, and the same holds for
the two IOVSS pads on a falling edge. The bounce is L x dI/dt, for which the board team must supply the inductance of
the bond wires and package leads of those pads.

Crosstalk
~~~~~~~~~

No crosstalk analysis was run. The timing counts the coupling capacitance between wires as load to ground, and no
delay change or glitch from a switching neighbour was computed. The margins that crosstalk would have to fit into
are the smallest slacks of run 11: +0.332 ns setup (functional, slow) and +0.027 ns hold (``test_en`` in capture,
fast).

Other gaps
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Item
     - Reason
     - Figure, or what is needed
   * - Output slew and load
     - The kit's views allow the 16 mA output pad 2.10 pF (slow), 4.21 pF (typical) and 6.50 pF (fast). Sign-off
       holds the 14 outputs only to the range of their delay tables, up to 15 pF for the always-driven pad and
       10 pF for the three-state pad of ``tdo`` and ``spi_miso``, and does not judge their slew.
     - 10 pF gives edges of 3.55 to 3.75 ns at the slow corner (run 11), which the board and receiver must
       accept.
   * - Power at the slow and fast corners
     - Power is analysed at the typical corner only.
     - Leakage is 0.017 mW at 25 C (run 11). No figure at 125 C.
   * - Glitch power
     - The activity comes from a simulation without cell delays.
     - Not estimated.
   * - IR drop of IOVDD and IOVSS, and of the pads' own current
     - The analysis covers the core grid only.
     - 1.2 mA mean on IOVDD into the loads (run 11).
   * - Temperature
     - No thermal analysis was run.
     - 97.1 mW at the workload (run 11). The board team supplies the package's thermal resistance.
   * - ESD and latch-up
     - The chip relies on the kit's pad cells, and no chip-level check was run.
     - None.
   * - DRC inside the kit's cells and SRAMs
     - They are black boxes to the deck, and 812 markers where a bond pad meets its pad cell were not counted
       (run 29).
     - None.
   * - Antenna rules at the pads
     - The LEF views of the bond pad and the output pad carry no gate area.
     - None.
   * - Scan fault coverage
     - Only stuck-at faults are graded, by the test generator on the final netlist of release 1.1. No
       transition-fault patterns are made, because capture runs at the 25 MHz test clock.
     - Stuck-at figures in the coverage report. Transition-fault coverage unknown.
   * - Equivalence in scan mode
     - The netlists were compared with ``test_en`` low and the scan output multiplexers in functional position
       only, and 462 of the 30,067 compare points against the RTL rest on 20,000 random cycles rather than a proof
       (run 11).
     - Scan shift is covered by the flush simulation.
   * - Gate simulation with delays
     - The netlist simulations ran without cell or wire delays, and timing rests on static analysis.
     - None.
   * - Clock-domain crossings
     - Checked by structure only. Gray coding, pulse widths and data stability are left to the testbench, and
       crossings inside the two-port SRAMs are not seen.
     - None.
