Sintaluta-CPMD interface
========================

The chip takes two antennas of 10-bit I and Q samples from an external downconverter, equalizes and combines
them, detects the multi-h CPM symbols and delivers the decided bits as bytes on a forwarded clock. It is
controlled over SPI and tested through an IEEE 1149.1 TAP. This note gives everything that is seen at the pins
and in the registers. The signal format (symbols, frames, pilots) is in the signal section of the
specification.

Ports
-----

Every signal passes through a pad of the IHP SG13G2 I/O library. Inputs use ``sg13g2_IOPadIn``. ``tdo`` and
``spi_miso`` use the three-state ``sg13g2_IOPadTriOut16mA``, so that other devices can share their lines, and the
other outputs use ``sg13g2_IOPadOut16mA``. The board load is at most 9 pF on ``tdo`` and ``spi_miso`` and 10 pF on
every other output. The three-state pad's delay tables end at 10 pF, and that must also cover the pad's own 0.25 pF
and its bond pad.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Side
     - Function
   * - ``clk``
     - in
     - N
     - Core clock, 137.5 MHz.
   * - ``rst_n``
     - in
     - N
     - Chip reset, asynchronous, active low.
   * - ``adc_clk``
     - in
     - W
     - Forwarded ADC clock, up to 11.1 MHz (90 ns). Both edges carry data.
   * - ``adc_a_data[9:0]``
     - in
     - W
     - Antenna A. I is taken on the rising edge of ``adc_clk``, Q on the next falling edge. Two's complement.
       Scan inputs 0 to 3 in test mode (bits 3:0).
   * - ``adc_b_data[9:0]``
     - in
     - S
     - Antenna B, as antenna A. Scan inputs 4 to 7 in test mode (bits 3:0).
   * - ``out_data[7:0]``
     - out
     - E
     - Decided byte, launched on the rising edge of ``out_clk``. Scan outputs 0 to 7 in test mode.
   * - ``out_valid``
     - out
     - E
     - High for one ``out_clk`` cycle with each byte.
   * - ``out_clk``
     - out
     - E
     - Forwarded output clock, the core clock divided by four (34.375 MHz).
   * - ``lock``
     - out
     - E
     - Pilot lock (STATUS.LOCK). A quasi-static level.
   * - ``irq``
     - out
     - E
     - Interrupt, active high: any bit set in both IRQ_STATUS and IRQ_ENABLE.
   * - ``spi_sck``
     - in
     - N
     - SPI clock, up to 10 MHz, mode 0.
   * - ``spi_cs_n``
     - in
     - N
     - SPI chip select, active low.
   * - ``spi_mosi``
     - in
     - N
     - SPI data in.
   * - ``spi_miso``
     - out
     - N
     - SPI data out, three-state. Driven only while the chip is selected, and then low outside the data phase
       of a read.
   * - ``tck``
     - in
     - N
     - TAP clock, up to 20 MHz.
   * - ``tms``, ``tdi``
     - in
     - N
     - TAP mode select and data in, sampled on the rising edge of ``tck``.
   * - ``tdo``
     - out
     - N
     - TAP data out, three-state, changed on the falling edge of ``tck``. Driven only in Shift-IR and
       Shift-DR.
   * - ``trst_n``
     - in
     - N
     - TAP reset, asynchronous, active low.
   * - ``test_en``
     - in
     - N
     - Scan enable. It acts only while the TAP has selected scan mode.

The remaining 20 pads are five each of core VDD, core VSS, I/O VDD and I/O VSS, spread over all four sides.

Three-state outputs
~~~~~~~~~~~~~~~~~~~

``tdo`` and ``spi_miso`` are driven only while they carry data of this chip and are released (high impedance)
otherwise. The chip does not hold a released line at any level, so an external pull-up or the board's bus must set
it. The previous release drove both lines at all times, low outside data.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Output
     - Driven
     - Released
   * - ``tdo``
     - From the falling ``tck`` edge in Shift-IR or Shift-DR, together with the first bit.
     - At the falling ``tck`` edge in every other state, which is the first falling edge in Exit1-IR or Exit1-DR
       after a shift, and at once when ``trst_n`` falls.
   * - ``spi_miso``
     - While the chip is selected, from the time its synchronized select has followed ``spi_cs_n`` low: two to
       three core cycles after ``spi_cs_n`` falls, well before the first data bit.
     - At once when ``spi_cs_n`` rises, without the core clock, and whenever ``rst_n`` is low.

The enable of ``tdo`` is a register on the same falling ``tck`` edge as the data. The enable of ``spi_miso`` is
the synchronized select, a register on ``clk``, gated with ``spi_cs_n`` straight from its input pad, so the line is
taken after the synchronizer and given back without it. The pad's own times are taken from the kit's Liberty at a
load of 9 pF plus the pad's 0.25 pF, for an input slew of 0.1 to 0.33 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 22 16 28

   * - Event
     - Pad, slow corner
     - Pad, fast corner
     - Bound for the chip
   * - ``tdo`` driven after the falling ``tck`` edge
     - 3.98 to 4.30 ns
     - 1.50 to 1.88 ns
     - 25 ns, the output budget
   * - ``tdo`` released after the falling ``tck`` edge
     - 2.07 to 2.70 ns
     - 0.82 to 0.93 ns
     - 25 ns, the output budget
   * - ``spi_miso`` driven after ``spi_cs_n`` falls
     - 3.98 to 4.30 ns
     - 1.50 to 1.88 ns
     - 3 core cycles (21.8 ns) and one core period (7.27 ns)
   * - ``spi_miso`` released after ``spi_cs_n`` rises
     - 2.07 to 2.70 ns
     - 0.82 to 0.93 ns
     - one core period (7.27 ns)

The data path through the three-state pad takes 4.10 to 4.30 ns at the slow corner into the same load, against
4.05 to 4.37 ns for the previous pad into 10 pF, so the budgets of the interface are unchanged. The path from
``spi_cs_n`` through the input pad, the enable gate and the pad's enable to ``spi_miso``, and the enable path from
the select register, are bounded by one core period, and sign-off gives at most 6.52 ns for the pin-to-pin path at
the slow corner (run 17).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk``
     - pin
     - 7.2727 ns
     - Core: data path, SPI sampling, register file, MBIST
   * - ``adc_clk``
     - pin
     - 90 ns or longer
     - ADC capture into the input buffers
   * - ``tck``
     - pin
     - 50 ns or longer
     - TAP
   * - ``clk_div4``
     - ``clk`` / 4
     - 29.09 ns
     - Output registers
   * - ``out_clk``
     - ``clk_div4``, forwarded
     - 29.09 ns
     - Output word timing reference

``clk``, ``adc_clk`` and ``tck`` are mutually asynchronous. ``adc_clk`` may stop at any time, and is then
simply not sampled.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` low
     - Resets the core clock domain, the output domain and the ADC capture. Registers return to their reset
       values, lock is cleared, the input buffers are emptied and the output FIFO is cleared. While it is low,
       samples are dropped without being counted, SPI frames are ignored with ``spi_miso`` released, and
       ``out_valid``, ``lock`` and ``irq`` are low. The TAP and ``tdo`` are not affected. After release the tap
       stores are initialized (see below) before the first sample is taken.
   * - ``trst_n`` low
     - Resets the TAP alone: Test-Logic-Reset, IR = IDCODE, scan mode off (functional mode), MBIST_CTRL.RUN = 0,
       which ends a running MBIST. ``tdo`` is released at once, and TAP shifts do nothing while it is low. The data
       path and the SPI slave keep running, with ``spi_miso`` as usual.
   * - CTRL.SOFT_RESET = 1
     - A level. Holds the data path (pilot search, equalizer, trellis, traceback, output FIFO) and the ADC capture in
       reset. It reaches the ADC capture asynchronously, so the input buffers are emptied even with ``adc_clk``
       stopped. Lock and TRAINED are cleared, no byte is delivered, and incoming samples are dropped without being
       counted. Registers and the TAP keep their state, except TAP_I, TAP_Q and STATUS.TAP_READY, which read 0
       until the next snapshot. SPI frames and TAP shifts work as usual, and so do ``spi_miso`` and
       ``tdo``. When the bit is cleared, the tap stores are initialized and acquisition starts again on fresh
       samples.

At power-up the registers hold arbitrary values, so ``out_valid``, ``out_data``, ``lock``, ``irq`` and ``tdo`` are
undefined until the chip has been reset: ``rst_n`` low for at least 16 core cycles with ``clk`` running, and
``trst_n`` low for the TAP. A receiver ignores the output word until then. ``tdo`` may be driven until the TAP has
been reset by ``trst_n`` or by five ``tck`` cycles with ``tms`` high. ``spi_miso`` stays released from power-up as
long as ``spi_cs_n`` is high, because its enable needs the select.

Each reset is released synchronously inside its domain. The first SPI frame may start as soon as ``rst_n`` is
high. Its select then passes the two cycles of the reset synchronizer first, so ``spi_miso`` is driven at most five
core cycles (36.4 ns) after ``rst_n`` rises or three after ``spi_cs_n`` falls, whichever comes later. The ADC
capture leaves reset through its synchronizer on ``adc_clk``, so up to four samples after a reset ends are dropped
without being counted. ``trst_n`` is released through a two-flop synchronizer on ``tck``, so the TAP
ignores the first two rising ``tck`` edges after ``trst_n`` rises, and ``tms`` must be held high over them.

Tap initialization. After every reset of the data path (``rst_n``, SOFT_RESET, and the end of MBIST) the equalizer
writes its initial taps to both banks of all four tap stores before the first sample is processed: tap 12 of each
antenna is 0x2000 (0.5) in I and 0 in Q, and every other tap is 0. This takes under 64 core cycles and shows as
STATUS.DP_RESET.

ADC input
---------

Each ``adc_clk`` cycle carries one complex sample an antenna: I is captured on the rising edge and Q on the
following falling edge, at two samples a symbol. The data must be stable 25 ns before and 0 ns after each edge at a
90 ns period. The sample is written into the antenna's input buffer, a two-port SRAM of 256 samples that the
engine reads on the core clock.

The engine processes a symbol in a slot of 24 core cycles. A slot starts only when both input buffers hold at least
two samples, CTRL.RUN is 1 and the data path is out of reset, and it takes two samples from each buffer. The two
buffers therefore always hold the same number of samples. When either buffer is full, the arriving sample of both
antennas is dropped and counted once in OVERFLOW_COUNT. A sample enters the write stage on the ``adc_clk`` edge
after its Q half, and its write pointer reaches the core clock domain on the edge after that. While ``adc_clk`` is
stopped the last two samples may therefore be missing from BUFFER_LEVEL and from the engine. After the engine has
freed room in a full buffer, up to three more samples can be dropped before the capture side sees it. At 90 ns the
antennas deliver a symbol every 24.75 core cycles, so the engine keeps up with 3% in hand.

Samples dropped or repeated while the chip is locked shift the frame. A shift that leaves the pilot within one sample
of its frame position keeps the lock, and the bytes are then wrong until one or two training passes have followed
it. Any other shift is missed at the next two pilots, which sets LOCK_LOST, and acquisition starts again
(specification, section Frame control).

Output port
-----------

Decided bits leave as bytes of four symbols. The first symbol in time is in bits 7:6, and each symbol is given by
its unipolar value U = (a + 3) / 2 (a = -3 gives 00, +3 gives 11). Only data symbols are delivered; pilot symbols
are dropped. Bytes come in bursts of 16 (one 64-symbol traceback segment), at most one byte each ``out_clk`` cycle.

``out_data`` and ``out_valid`` are launched on the rising edge of ``out_clk`` and must be captured by the receiver
on the next rising edge. The chip's output delay budget is 12 ns against ``out_clk`` at the pins, so the receiver has
the rest of the 29.09 ns period for setup. Hold at the receiver is given by the data's clock-to-output against the
bare ``out_clk`` path.

Between bytes ``out_data`` holds the last byte. ``rst_n`` sets it to 0x00 at once. SOFT_RESET puts the data path in
reset within seven core cycles of the 24th rising SCK edge of the write that sets it, and the start of MBIST within
five core cycles of the falling TCK edge in Update-DR that sets MBIST_CTRL.RUN. At the first ``out_clk`` edge after
that, ``out_valid`` falls and ``out_data`` becomes 0x00 until the next byte. A byte launched before that edge, or on
an edge in the same core cycle as the reset, is still taken by the receiver at its next edge.

Bytes are delivered only while the chip is locked and has completed at least one training pass, and only from
symbols that were detected in that state. The first bytes after lock therefore come about two frames after the
pilot was first found.

SPI
---

The SPI slave works in mode 0: ``spi_mosi`` is sampled on the rising edge of ``spi_sck``, and ``spi_miso`` changes
after the falling edge. All SPI pins are sampled on the core clock through two-flop synchronizers.

A frame starts with ``spi_cs_n`` falling and has 24 clock cycles: a command byte {RW, ADDR[6:0]} (RW = 1 for a read)
followed by 16 data bits, most significant bit first. A write takes effect after the 24th rising edge. A read
captures the register after the 8th rising edge, and ``spi_miso`` gives data bit 15 after the 8th falling edge.
``spi_cs_n`` rising before the 24th rising edge ends the frame without a write. Further clock edges before
``spi_cs_n`` rises are ignored. Between frames ``spi_cs_n`` stays high for at least 21.8 ns. While the chip is selected, ``spi_miso`` is driven and is low outside the data
phase of a read. While ``spi_cs_n`` is high the line is released, so a master can select another slave on the same
line as soon as ``spi_cs_n`` has risen.

Timing. ``spi_miso`` changes one core cycle after the synchronized falling edge of ``spi_sck``. From the falling
edge at the pin this takes the input pad path, up to one core period until the first synchronizer stage takes the
edge, three core cycles (the second stage, the edge register and the MISO register) and the path from that
register to the pin. The two pad paths share one core period (7.27 ns), so the chip's delay is at most 5 x 7.27 =
36.4 ns for SCK edges of at most 1 ns at the pin. At 10 MHz the master samples 50 ns after the falling edge, which leaves 13.6 ns for the board in both
directions and the master's setup time. SCK must stay high and low for at least 3 core periods each (21.8 ns) so
that every edge is seen by the synchronizers, and in a read each SCK low phase lasts at least 50 ns (36.4 ns for
the chip and 13.6 ns for the board). A slower SCK adds to the board's margin.

The release of ``spi_miso`` does not wait for ``clk``. With ``clk`` stopped the line is released as soon as
``spi_cs_n`` rises, and a line driven when the clock stopped holds its last bit until then. The synchronized select
keeps its last value while ``clk`` is stopped: a chip that was not selected when the clock stopped does not drive the
line until ``clk`` has run three cycles with ``spi_cs_n`` low, while a chip whose frame was cut by the stop drives
it again at once when it is selected.

Registers
---------

Registers are 16 bits wide. Unused bits read 0. Addresses not listed read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0xC9D1
     - Chip identifier.
   * - 0x01
     - CTRL
     - RW
     - 0x0060
     - [0] RUN: the engine takes samples only while set. [1] SOFT_RESET (see Resets). [5:2] MU_SHIFT: the LMS
       step is 2^-MU_SHIFT, default 8. At the nominal input of about 200 ADC steps the passes converge for
       MU_SHIFT 7 to 11. Smaller values make them diverge, and every byte is then wrong. The smallest usable
       value rises as the input grows, to 8 at 300 steps and 9 at 400 steps. [6] TRAIN_EN: training passes are
       run while set, default 1.
   * - 0x02
     - STATUS
     - RO
     - 0x0000
     - [0] LOCK. [1] TRAINED: a training pass has finished since lock was gained. [2] DP_RESET: the data path is
       in reset or initializing its taps, including the hold during MBIST. [3] TAP_READY: the tap snapshot is valid.
   * - 0x03
     - IRQ_STATUS
     - W1C
     - 0x0000
     - [0] LOCK_GAINED. [1] LOCK_LOST: two pilots in a row were missed (a reset never sets it). [2] OVERFLOW: a
       sample was dropped. [3] TRAIN_DONE: a training pass finished and its taps were made active.
   * - 0x04
     - IRQ_ENABLE
     - RW
     - 0x0000
     - Enables for the IRQ_STATUS bits, same positions.
   * - 0x05
     - OVERFLOW_COUNT
     - RO, write clears
     - 0x0000
     - Number of dropped samples, saturating at 0xFFFF. Any write clears it.
   * - 0x06
     - BUFFER_LEVEL
     - RO
     - 0x0000
     - [8:0] Samples waiting in the input buffer of antenna A (the two buffers are popped together).
   * - 0x07
     - SYNC_THRESHOLD
     - RW
     - 0x0080
     - [8:0] Pilot detection threshold for the correlator metric (maximum 256). Values 257 to 511 are stored,
       and no slot reaches them.
   * - 0x08
     - FRAME_POSITION
     - RO
     - 0x0000
     - [9:0] Frame position of the symbol at the equalizer input in the last slot.
   * - 0x09
     - TAP_SELECT
     - RW
     - 0x0000
     - [4:0] Tap 0 to 23, and 24 to 31 must not be written. [5] Antenna (0 = A, 1 = B). [6] Bank (0 = active, 1 = training). A write starts a
       snapshot read: STATUS.TAP_READY falls and rises again within 64 core cycles. A write made while
       STATUS.DP_RESET is 1, or whose snapshot a reset of the data path cuts short, is kept, and TAP_READY
       rises within 64 core cycles after DP_RESET falls.
   * - 0x0A
     - TAP_I
     - RO
     - 0x0000
     - Snapshot of the selected tap, I part (two's complement, 0x4000 = 1.0).
   * - 0x0B
     - TAP_Q
     - RO
     - 0x0000
     - Snapshot of the selected tap, Q part.

Requests that meet
~~~~~~~~~~~~~~~~~~

- IRQ_STATUS: when a write of 1 clears a bit in the same core cycle as the hardware sets it, the bit stays set.
- OVERFLOW_COUNT: a sample dropped in the same core cycle as the clearing write is counted after the clear, so the
  register then reads 1.
- TAP_SELECT: a second write before TAP_READY rises restarts the snapshot with the new selection. A snapshot taken
  while a training pass writes the selected tap returns either the old or the new value of that tap, never a mix of
  I and Q from different passes. A snapshot of the active bank in the swap slot can return taps 6 to 11 and 18 to 23
  as they were before the pass's last iteration. The snapshot uses only idle cycles of the tap store ports, so it
  never delays the engine.
- SYNC_THRESHOLD: each metric is compared with the value in force in its own slot, so a write between positions
  33 and 65 of a locked frame applies to the lock check's second metric only.
- CTRL.SOFT_RESET and MBIST: the data path is held in reset while either requests it. Writing SOFT_RESET = 0 during
  MBIST takes effect when MBIST ends. Registers stay accessible over SPI during MBIST.
- SPI and TAP: they reach different registers. The TAP's SCAN_MODE and MBIST registers are not visible over SPI,
  and the TAP cannot reach the SPI registers.

TAP
---

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction register, which captures 0101. It has no
boundary-scan register, so EXTEST and SAMPLE/PRELOAD are not implemented. Data registers shift least significant bit
first.

``tdo`` is driven from the falling ``tck`` edge in Shift-IR or Shift-DR up to the falling edge in the state that
follows, and released in every other state, Pause-IR and Pause-DR included. The TAP runs on ``tck`` alone, so
``tdo`` does not depend on ``clk`` or ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - IR
     - Register
     - Length
     - Function
   * - 0x1
     - IDCODE
     - 32
     - 0x10C9D001. Selected in Test-Logic-Reset.
   * - 0x8
     - SCAN_MODE
     - 1
     - test_mode. Updated in Update-DR. Enters and leaves scan mode.
   * - 0x9
     - MBIST_CTRL
     - 1
     - RUN. Updating it from 0 to 1 starts MBIST. Updating it to 0 returns the MBIST to idle and ends a running
       test.
   * - 0xA
     - MBIST_STATUS
     - 29
     - {CYCLES[15:0], PASS[10:0], DONE, RUNNING}, RUNNING in bit 0. Captured in Capture-DR.
   * - 0xF and all others
     - BYPASS
     - 1
     - Captures 0.

test_mode is a register of the TAP itself, used without a synchronizer. It may change only while ``clk`` and
``adc_clk`` are stopped.

MBIST belongs to functional mode. Scan mode bypasses the reset synchronizers, so the ADC capture never
acknowledges the hold that MBIST requests. RUN written 1 while SCAN_MODE is 1 therefore starts no march, and
MBIST_STATUS reads RUNNING = 1 and DONE = 0 until RUN is written 0. Scan mode also returns the write ports of
both input buffers to ``adc_clk``. If scan mode is entered while a march is still in its port A pass, the march goes
on to DONE once ``clk`` runs again, but with ``adc_clk`` stopped both input buffers fail (PASS = 0x7FC), so MBIST
does not report a pass for a macro whose clock it lost. After scan mode is left as in the tester sequence below,
MBIST passes again.

MBIST
-----

MBIST runs March C- (10N operations, N = 256) on every SRAM through its BIST port, on the core clock, with all
eleven macros in parallel and port A before port B on the two-port macros. The data backgrounds are all zeros and
all ones. A test takes about 5,200 core cycles.

When RUN rises, the data path and the ADC capture are put into reset, and BIST_EN rises at the macros only after both
have acknowledged. When the march ends, BIST_EN falls first and the reset is released at least two cycles later, so no
macro is accessed in the cycle before or after BIST_EN changes. The tap stores are then initialized, lock is clear and
acquisition starts again. DONE rises at the end and stays set, with PASS and CYCLES, until RUN is written 0.

MBIST is started and read through the TAP, so ``tdo`` is driven only in the Shift-IR and Shift-DR states of those
accesses. The SPI slave keeps working during MBIST, with ``spi_miso`` as in functional mode.

.. list-table::
   :header-rows: 1

   * - PASS bit
     - Macro
   * - 0, 1
     - Input buffer A, B (two-port)
   * - 2, 3
     - Pilot store A, B (single-port)
   * - 4, 5, 6, 7
     - Tap store A0, A1, B0, B1 (two-port)
   * - 8, 9, 10
     - Survivor bank 0, 1, 2 (single-port)

CYCLES counts core cycles from the start (the synchronized RUN edge) to DONE. While RUNNING is 1 it gives the count
so far. Each bit enters the TCK domain through its own synchronizer, so a bit that changed in the last few core
cycles before Capture-DR may read either value.

Tester sequences
----------------

MBIST:

1. Keep ``clk`` running, ``test_en`` low. ``adc_clk`` may run or stop.
2. Load IR = 0x9 and update MBIST_CTRL with 1.
3. Load IR = 0xA and scan MBIST_STATUS until DONE is 1 (5,131 cycles when ``adc_clk`` has not run since the chip
   was reset and 5,133 otherwise, about 37.3 us at 137.5 MHz).
4. Check PASS = 0x7FF. Load IR = 0x9 and update MBIST_CTRL with 0.

Scan:

1. Enter. Hold ``rst_n`` and ``trst_n`` low with ``clk`` and ``adc_clk`` running, release ``rst_n``, stop both
   clocks, release ``trst_n`` with ``tms`` high, load IR = 0x8, update SCAN_MODE with 1 and raise ``test_en``.
   From here on ``rst_n``, ``trst_n`` and ``spi_cs_n`` stay high and ``tck``, ``tms`` and ``tdi`` low, except for
   ``rst_n`` in a reset capture.
2. Load. Shift 1,131 cycles (the longest chain) with ``test_en`` high and ``clk`` and ``adc_clk`` pulsed together
   at 40 ns (25 MHz). Scan data enters on ``adc_a_data[3:0]`` (chains 0 to 3) and ``adc_b_data[3:0]`` (chains 4
   to 7), and ``adc_a_data[9:4]``, ``adc_b_data[9:4]``, ``spi_sck`` and ``spi_mosi`` are held low. The previous
   pattern's response leaves on ``out_data[7:0]`` and is strobed before each clock edge. The chain order and
   lengths are given with the hand-off files.
3. Measure. One cycle with ``test_en`` low and no clock. The pattern's values are applied to ``adc_a_data[9:0]``,
   ``adc_b_data[9:0]``, ``spi_sck`` and ``spi_mosi``, and ``out_valid``, ``lock``, ``irq`` and ``out_clk`` are
   strobed.
4. Capture. One cycle with the inputs of step 3 and exactly one pulse of one test clock (``clk`` or
   ``adc_clk``). A reset capture instead takes one cycle with ``rst_n`` low and no clock, then one with ``rst_n``
   high and no clock. In scan mode ``rst_n`` resets every domain directly, without its synchronizer, and it does
   not reach the TAP, so scan mode holds.
5. One cycle with ``test_en`` high and no clock, then step 2 for the next pattern.
6. After the last pattern, unload with 1,131 shifts of 0. To leave, lower ``test_en``, update SCAN_MODE with 0 (or
   pulse ``trst_n``), then pulse ``rst_n``.

Scan pins are timed at 16 ns input and 20 ns output delay against a 40 ns period. In scan mode the output
registers run on ``clk`` instead of the divided clock, so ``out_clk`` follows ``clk``. ``spi_miso`` stays released
during scan because ``spi_cs_n`` is high, whatever the chains hold, and ``tdo`` is released while the TAP waits in
Run-Test/Idle.
