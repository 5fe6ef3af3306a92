Floorplan
---------

The chip is a square core inside a ring of 65 pads. Antenna B's four SRAMs fill the south-west corner of the core
and antenna A's four stand above them, so each antenna's memories lie next to its ADC pads. The three survivor
banks stand on the east side beside the output pads, and the trellis logic fills the centre between the two. The
floorplan script derives every size below from the synthesized netlist and the LEF views, finds the pads and
macros by query, and stops when a figure breaks a rule of this section.

Core and die
~~~~~~~~~~~~

The core side is set for 56% utilization, counting standard cells and macros over the core area. We count the
synthesized cells, then the growth that the flow adds before sign-off:

- every flop at the area of its scan twin, which it becomes after the floorplan,
- from release 2.0, the spare cell groups with their tie cells (below), which the flow adds after the scan swap,
- 8% of that for the clock tree, repair and hold buffers.

The side is rounded to whole steps of 30.24 um, which is 8 rows of 3.78 um and 63 sites of 0.48 um, so that rows,
sites and the routing tracks of Metal1 to Metal5 (0.48 um across, 0.42 um up) all start on the core's corner. The
trial netlist of about 68,500 cells gives:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Standard cells as synthesized
     - 1,001,690 um2
   * - Scan flops over plain flops
     - 132,611 um2
   * - Clock tree, repair and hold (8%)
     - 90,744 um2
   * - Eleven SRAMs (six 702.83 x 136.97 um, five 416.64 x 118.78 um)
     - 825,042 um2
   * - Core side, sqrt(2,050,088 / 0.56)
     - 1913.34 um, rounded to 1905.12 um
   * - Expected utilization
     - 56.5%
   * - Core margin, 70 + 70 + 180 + 45 um rounded up to whole steps
     - 393.12 um
   * - Die side, rounded up to whole microns
     - 2692 um

The margin holds, from the die edge inwards, 70 um for the seal ring, the 70 um bond pads, the 180 um pad cells and
a 45 um gap for the core ring and its straps to the pads. The die is rounded to whole microns because the pad
sites are 1 um wide.

The table is derived from the trial synthesis (run 1). The outline was fixed at RTL freeze (commit 4507b87) and
stands in the specification's limits as a goal, a die area of at most 7,246,900 um2, which the 2692 um square
(7,246,864 um2) meets. At freeze the placed cells and the SRAMs fill this core to 55.13% (run 10), and 56% of that
area would give a core of 1890 um, less than one 30.24 um step below the core kept.

Release 2.0 removes the hold multiplexers of the gated registers and adds the gates, their buffers and the spare
cells, so its core is derived again at its own RTL freeze, from the placed cell area of its first layout at the 1.0
outline (run 23):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Standard cells placed with scan, spares and repair, 2.0 netlist at the 1.0 outline
     - 1,112,879 um2 (53.39% of the 1905.12 um core with the SRAMs)
   * - Eleven SRAMs
     - 825,042 um2
   * - Core side, sqrt(1,937,921 / 0.56)
     - 1860.27 um, 61.52 steps, rounded to 62 steps: 1874.88 um
   * - Placed utilization on that core
     - 55.13%
   * - Die side, 1874.88 + 2 x 393.12 um rounded up to whole microns
     - 2662 um
   * - Die area
     - 7,086,244 um2

The next step down, 61 steps (1844.64 um), would fill the core to 56.95%, over the target. The die stays
core-limited: a side between the corners is 2662 - 2 x (140 + 180) = 2022 um long, and the longest side's 18 pads
take 1440 um of it. The floorplan setting ``core_side_fixed`` holds the 2.0 core, and the script's own estimate from
the synthesized netlist, which gives the same 1874.88 um, is only reported.

After placement the check script measures the utilization again from the DEF. At placement it must lie between 50%
and 58%, since the clock tree and the hold buffers are still to come.

Pad ring
~~~~~~~~

There are 45 signal pads, 5 VDD, 5 VSS, 5 IOVDD and 5 IOVSS pads and a corner cell in each corner. Every pad is
80 um wide. A side between the corners is 2692 - 2 x (140 + 180) = 2052 um long, and the longest side holds 18
pads, or 1440 um, so the die is set by the core and not by the pads. The pads of a side are spread evenly, which
leaves an I/O filler between every two pads. The kit's supply pads break its rules where they abut another pad,
so no two pads may touch.

Each signal port has its pin on its pad's bond edge on Metal5, the top signal layer, so that no signal shape lies
above Metal5. The supply pads feed the core ring directly.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Side
     - Pads in order (west and east from bottom to top, south and north from left to right)
   * - West
     - IOVSS, adc_a_data[9:5], VDD, adc_clk, VSS, adc_a_data[4:0], IOVDD
   * - South
     - VDD, VSS, adc_b_data[3:0], adc_b_data[4], IOVSS, IOVDD, adc_b_data[5] to [9], VDD, VSS
   * - East
     - IOVSS, out_data[7:4], IOVDD, VDD, out_valid, out_clk, VSS, lock, irq, IOVSS, out_data[3:0], IOVDD
   * - North
     - IOVSS, test_en, rst_n, trst_n, IOVDD, VDD, clk, VSS, spi_sck, spi_cs_n, spi_mosi, spi_miso, tck, tms,
       tdi, tdo

Every side has at least one core VDD and VSS pair. South has two, because antenna B's band and its MACs sit above
it, and east has a second IOVDD and IOVSS pair for the twelve 16 mA outputs. The data bits of a side are ordered
for the scan chains (see below), with antenna B's pads in the west part of the south side under its band.

Two registers are fixed in the core row next to their pads before global placement: the MISO register beside
``spi_miso`` and the first synchronizer stage of ``spi_sck`` beside its pad. The two pad paths share one core period
(interface, section SPI), and the output pad alone takes about 4.7 ns into the board load at the slow corner. The
placement script finds each register from its pad pin.

Macro bands
~~~~~~~~~~~

Every SRAM has its signal pins on its lower long edge and its supply bars upright on Metal4. The macros are placed
in R0, with the pins facing down, or in MX, with the pins facing up, and never turned, so that the Metal5 straps of
the grid cross the bars. Two macros face each other across a channel where their pins meet. The script finds each
macro by its master and its path in the netlist:

.. list-table::
   :header-rows: 1
   :widths: 20 46 12 22

   * - Role
     - Path
     - Master
     - Orientation
   * - Input buffer A, B
     - ``u_core.u_sample_buffer_a``, ``_b``
     - 2P
     - A R0, B MX
   * - Pilot store A, B
     - ``u_core.u_frame_control.u_store_a``, ``_b``
     - 1P
     - A MX, B R0
   * - Tap store A0, A1
     - ``u_core.u_equalizer.g_antenna[0]``, ``g_unit[0]``, ``[1]``
     - 2P
     - A0 R0, A1 MX
   * - Tap store B0, B1
     - ``u_core.u_equalizer.g_antenna[1]``, ``g_unit[0]``, ``[1]``
     - 2P
     - B0 MX, B1 R0
   * - Survivor bank 0, 1, 2
     - ``u_core.u_trellis.u_survivor_memory.g_bank[n]``
     - 1P
     - 0 MX, 1 R0, 2 MX

Antenna B's band starts 40 um above the core's bottom edge. From the bottom it holds the input buffer, the
sample-window channel, the pilot store, a 10 um gap where the two backs meet, tap store B0, the MAC channel and tap
store B1. Antenna A's band is the mirror image from the top edge down, so the two bands meet back to back. Both
bands stand 40 um from the west edge, which leaves room for the wires from the west pads and lets signals enter
every channel from its west end. The MAC and window logic fills the channels and the rows east of the bands.

The height left after the macros, the edge margins and the back gaps is shared equally by the four band channels
and the gap between the bands, each rounded down to the 0.42 um track pitch:

.. code-block:: text

   fixed   = 2 x (3 x 136.97 + 118.78 + 10)             = 1078.90 um
   spare   = 1905.12 - 2 x 40 - 1078.90                  =  746.22 um
   channel = spare / 5, rounded down                     =  149.10 um

Each band is then 837.9 um deep and 702.83 um wide. The rule is 80 um at least wherever a pin edge faces logic,
because a 2P edge carries about 375 pins and 40 um channels do not route with this many SRAMs (DR-15).

The survivor banks stand 40 um from the east edge, centred on the core's height. Banks 0 and 1 face each other
across a channel of the same width, and bank 2 stands back to back on bank 1 and faces the traceback logic above
the stack. The stack is 3 x 118.78 + 149.10 + 10 = 515.4 um tall.

Rows are cut 5 um beside every macro and 10 um along its long edges. After placement the check script holds the
layout to these rules again: no overlap, R0 or MX only, origins on the 5 nm grid, every pin edge at least 80 um
from the next macro or the core edge, no cell in a keep-out, antenna B south-west of the middle, antenna A above it
and the survivor banks east of it.

Power grid
~~~~~~~~~~

The core grid is on TopMetal1 (upright) and TopMetal2 (across), over the macros as well:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Part
     - Layer
     - Width
     - Pitch of each net
   * - Core ring, 6 um outside the core, 4 um apart
     - TopMetal1, TopMetal2
     - 10 um
     - one ring
   * - Core straps
     - TopMetal1, TopMetal2
     - 5 um
     - 60.48 um
   * - Row rails
     - Metal1
     - 0.44 um
     - 3.78 um
   * - Macro straps
     - Metal5
     - 2 um
     - 16.8 um

The ring takes the supply pins of the pads, so every pad's core supply feeds it. The Metal1 rails join TopMetal1
wherever a strap crosses them. Each SRAM has a grid of its own: Metal5 straps across the whole macro join its
Metal4 bars (VDD!, VDDARRAY! and VSS!) and rise to the TopMetal1 straps above. The VDD! bars cover only the lower
39 to 47 um of a macro, so the 16.8 um pitch puts at least two straps of each net across them. Signals stay on
Metal1 to Metal5, and the macro straps take about 30% of Metal5's tracks, over the macros only. IHP's cells need
no tap cells.

Spare cell grid
~~~~~~~~~~~~~~~

The spare stage places the groups of section Spare cells after the power grid and before global placement. A
group takes two rows of 29.76 um: the ten gates and three of its four tie-low cells in one row, the two flops and
the fourth tie cell in the other, 216 um2 in all. A tie cell drives at most eight inputs, the kit's fanout limit. A
group may stand only where it keeps 30 um from the core edge and from every macro, which keeps it out of the
halos, out of the 40 um margin that carries the pad wires and out of the ends of the band channels, where the
wires of the macro pins gather.

The groups lie on a square grid centred on the core. Its pitch starts from the free area, counted on a 10 um
raster of group centres and shared equally among 100 groups. Grid lines fall into the channels or onto the macros
unevenly, so the count of groups that fit does not follow the pitch smoothly, and the pitch is then taken within
10% of that first value, in steps of 1%, where the count comes nearest 100. The gated netlist gets 104 groups at a
pitch of 135.7 um, 1,664 cells and 22,500 um2. The cells are fixed and dont_touch, so no repair removes them.
After placement the check script finds every group complete, fixed, tied off within its own group and on no chain.

Scan chains and pad order
~~~~~~~~~~~~~~~~~~~~~~~~~

The flow swaps every flop but the TAP's for its scan twin after the floorplan, and stitches eight chains by
location after the first global placement. The core is cut into eight horizontal stripes of equal flop counts, with
chain 0 at the top and chain 7 at the bottom. A chain runs through its stripe in lanes that turn at each side, one
clock domain after the other (adc_clk, clk, the clk_div4 branch), with an sg13g2_dllrq_1 lockup latch at each
change of domain. The lane height for n flops over a stripe W wide and H high is sqrt(3 W H / n), rounded to an
odd count of lanes, so the chain ends on the east side. A chain never ends on a synchronizer's first stage.

Chains 0 to 3 start at adc_a_data[0] to [3], which stand from the top of the west side downwards, and chains 4 to 7
start at adc_b_data[0] to [3] in the west part of the south side. Chain n ends in the scan multiplexer of
out_data[n], and out_data[0] to [3] stand from the top of the east side downwards, out_data[4] to [7] below them.
The stitch step writes its chain order to ``scan_stitch/chains.tsv`` (chain, position, instance, cell and clock).
The tester's chain order is traced again on the final netlist and handed off as ``chain_order.tsv``. The scan enable reaches every scan flop through a tree of sg13g2_buf_4 with a fanout of 8 at most, built
from the scan_en cell by splitting the loads along the longer side of their box.

With the trial netlist the chains hold 1128 or 1129 flops each (a spread of 0.09%, against 2% allowed), with six
lockup latches in all, and the enable tree has 1292 buffers on four levels.

The stitch takes each flop's clock domain from the timer, which passes ``clk`` through a clock gate from CLK to
GCLK, so a gated flop joins the ``clk`` part of its chain like any other. Synthesis buffers scan_en on its way to
the gates' SCE pins. The stitch traces each SCE pin back to scan_en through those buffers and inverter pairs,
stops if it sees the inverse, and moves the pin onto the enable tree, and the synthesis cells left driving nothing
are removed. With the gated netlist the chains hold 1130 or 1131 flops each (0.09%) with five lockup latches, and
the enable tree has 1305 buffers on four levels for 9,043 flops and 81 gates.
