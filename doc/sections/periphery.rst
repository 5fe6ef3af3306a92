Periphery
---------

The periphery brings samples in, takes bytes out, and gives the chip its clocks, resets, control registers and
test access. It consists of ``clock_reset``, two ``adc_capture`` and two ``sample_buffer`` units, ``output_port``,
``spi_slave`` with ``reg_file``, ``tap_ctrl`` with ``tap_regs``, and ``mbist_ctrl`` with one ``mbist_collar`` in
every SRAM wrapper. Clock multiplexers, synchronizers and the kept test cells sit behind small
wrappers in ``rtl/lib``, so that the constraints and the scan scripts can find them by instance name.

Clocks
~~~~~~

``clock_reset`` derives every internal clock. In test mode each branch that is not a plain rising-edge copy of a
pad clock is switched to one, so that every scanned register shifts on the rising edge of clk or adc_clk.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Clock
     - Functional source
     - Test mode source
     - Defined on
   * - ``clk``
     - pad, 137.5 MHz
     - pad, 25 MHz
     - port ``clk``
   * - ``adc_clk``
     - pad, up to 11.1 MHz, both edges used
     - pad
     - port ``adc_clk``
   * - Q capture branch
     - inverted adc_clk
     - adc_clk
     - ``u_adc_q_clk_mux/u_mux/X``
   * - ``clk_div4``
     - divider register, clk / 4
     - clk on its own mux input
     - ``u_clock_divider/u_div4_mux/u_mux/X``
   * - ``out_clk``
     - clk_div4, forwarded
     - clk
     - port ``out_clk``
   * - input buffer port A
     - adc_clk, clk while ``bist_en`` is set
     - adc_clk
     - ``u_write_clk_mux/u_mux/X`` in ``sample_buffer``
   * - ``tck``
     - pad, 20 MHz
     - pad
     - port ``tck``

Instance paths are relative to the unit that holds them. The generated clock clk_div4 is defined on the output of
the test multiplexer that follows the divider register, and not on the register itself, because the tree builder
fails on a generated clock at a divider's own output. Both multiplexer inputs carry a clock, so every mode selects
one of them by case analysis on ``test_mode``. The input buffer's multiplexer is selected by ``bist_en`` and
``test_mode`` together, so a scanned ``bist_en`` can never switch the clock of port A during shift.

``clock_divider`` also gives ``div4_rise`` in the clk domain. It is high in the clk cycle that begins with a rising
edge of clk_div4 and is used by ``output_port`` to place its transfers.

Resets
~~~~~~

Every domain has its own reset, asserted asynchronously and released on its own clock. In test mode each
synchronizer is bypassed and the reset comes straight from ``rst_n``, so a shift through the synchronizer flops
never resets a domain.

.. list-table::
   :header-rows: 1
   :widths: 14 14 38 34

   * - Reset
     - Domain
     - Asserted by
     - Holds in reset
   * - ``rst_clk_n``
     - clk
     - ``rst_n``
     - register file, SPI slave, MBIST controller, clock divider
   * - ``rst_dp_n``
     - clk
     - ``rst_clk_n``, CTRL.SOFT_RESET, MBIST hold
     - frame control, equalizer, trellis, input buffer read side, output FIFO
   * - ``rst_adc_n``
     - adc_clk
     - ``rst_dp_n`` source flop (asynchronously)
     - ADC capture and write pointers
   * - ``rst_div_n``
     - clk_div4
     - ``rst_n``
     - output registers
   * - ``rst_tap_n``
     - tck
     - ``trst_n``
     - TAP controller and data registers

The soft reset is taken from one clk register, ``soft_reset_n_q``, which is set from CTRL.SOFT_RESET and the MBIST
controller's hold request. Its output is ``rst_dp_n`` and also the asynchronous input of the ADC reset
synchronizer, so the ADC capture is cleared within a few nanoseconds even while adc_clk is stopped. It is released
two adc_clk rising edges after the soft reset ends. ``clock_reset`` returns two acknowledgements to the MBIST
controller: ``dp_in_reset`` straight from that register and ``adc_in_reset`` through a two-flop synchronizer into
clk.

What each reset does on its own:

- ``rst_n`` resets every domain except the TAP. The registers return to their reset values, SPI frames are
  ignored with ``spi_miso`` released, ADC samples are dropped without being counted, and ``out_valid`` is low from
  the first clk_div4 edge of the reset.
- The soft reset (CTRL.SOFT_RESET or the MBIST hold) clears the data path, both input buffers' pointers, the ADC
  capture and the output FIFO. It keeps the registers, the SPI slave and the TAP. Lock and training status are
  lost, samples are dropped and not counted, and ``out_valid`` falls at the next clk_div4 edge because the staging
  register is cleared. STATUS.DP_RESET reads 1 until the soft reset has ended and the tap initialization is done.
- ``trst_n`` puts the TAP into Test-Logic-Reset, selects IDCODE and clears SCAN_MODE and MBIST_CTRL. Clearing
  MBIST_CTRL aborts a running MBIST. The TDO enable is cleared at once, so ``tdo`` is released. The core keeps
  running.

ADC capture and input buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each antenna's ``adc_capture`` takes I on the rising edge of adc_clk and Q on the following falling edge. At the
next rising edge the pair is sign-extended into one word {I[15:0], Q[15:0]} and registered together with its
address and write enable, which drive port A of the input buffer directly. The first rising edge after the reset
only primes the capture, so no word holds an unset half.

Pointers are nine bits wide for 256 samples. The write pointer crosses to clk in Gray code and is published one
adc_clk cycle after it advances, which is the edge on which the word is written, so the read side never sees an
address ahead of its data. The read pointer crosses back in Gray code and is published on the clk edge that issues
the read. The read side in ``sample_buffer`` converts the synchronized write pointer to binary, registers it, and
registers ``level`` as that pointer less the read pointer after the current pop. ``level`` therefore already
counts a pop in the cycle after it.

A pop in cycle c reads the buffer at the read pointer and gives ``sample`` with ``sample_valid`` in cycle c + 2.
Frame control pops both buffers together, so their pointers stay equal.

A sample is dropped when either buffer is full, in both antennas at once, so the two buffers always hold the same
sample times. Each drop flips ``overflow_toggle`` of the capture, and the register file counts the edges of antenna
A's toggle after a two-flop synchronizer. The toggle falls back to zero when the capture is reset, and the register
file ignores its edges while ``dp_in_reset`` is set, so a reset is never counted as a drop.

Output port
~~~~~~~~~~~

Bytes from the trellis enter an eight-entry FIFO in clk. In the cycle marked by ``div4_rise`` the FIFO head moves to
a staging register, with ``stage_valid`` showing whether there was one. The staging register thus changes one clk
cycle after each rising edge of clk_div4 and is stable for three clk cycles before the next one, where the output
registers take it. ``out_valid`` is high for exactly one out_clk cycle per byte.

The output registers launch ``out_data`` and ``out_valid`` on the rising edge of clk_div4, and ``out_clk`` is the
clk_div4 net itself, so the receiver captures on the next rising edge of ``out_clk``. The trellis delivers at most
one byte in four clk cycles, which equals the drain rate, and an assertion checks that the FIFO never overflows.

Each ``out_data`` bit leaves through a kept multiplexer, ``g_scan_out[i].u_scan_out_mux/u_mux``, which passes the
output register in functional mode and its A1 input in test mode. A1 is tied low in the RTL, and scan insertion
connects chain end i to it.

SPI slave
~~~~~~~~~

The slave samples ``spi_sck``, ``spi_cs_n`` and ``spi_mosi`` on clk through two-flop synchronizers. The SCK edges
are detected and registered as one-cycle pulses, and MOSI and CS_N are delayed by the same register so that each
rising-edge pulse sees the MOSI value sampled together with SCK.

- The eighth rising edge latches the command {rw, addr[6:0]}. For a read, the register is captured into the
  transmit shift register in the next clk cycle.
- The 8th to 23rd falling edges shift the read data out on ``spi_miso``, MSB first. The 24th falling edge, a write
  command and CS_N high all set the MISO register low.
- The 24th rising edge of a write gives a one-cycle write strobe with the 16 data bits.
- CS_N high clears the bit counter, so a short frame writes nothing. Edges after the 24th are ignored.

The ``spi_miso`` pad is three-state. Its enable is ``~spi_cs_n & ~cs_n_q``, the select pin from its input pad gated
with the registered, synchronized select. The line is taken two to three clk cycles after CS_N falls, once
``cs_n_q`` follows, which is long before the first data bit. It is released within a few nanoseconds of CS_N
rising, without a clk edge, so a stopped clk or a master that selects another slave at once finds the line free.
The gate cannot glitch, because on each edge of the select one input moves well before the other. ``rst_clk_n``
sets ``cs_n_q``, which releases the line during ``rst_n``. During scan the tester holds ``spi_cs_n`` high, and the
line stays released whatever the chains shift through ``cs_n_q``.

``spi_miso`` changes one clk cycle after the registered falling-edge pulse. The falling SCK edge is sampled at the
first clk edge after it, up to one clk period later, and the second synchronizer stage, the edge register and the
MISO register add three more. The MISO register therefore changes at most four clk periods (29.1 ns) after SCK
falls, which the SPI testbench measures. The path from that register through the pad is bounded by one more core
period in the constraints, so the chip's delay is at most 5 x 7.27 = 36.4 ns. The master samples MISO on the next
rising SCK edge, 50 ns after the falling edge at 10 MHz, which leaves 13.6 ns for the board and the master's setup
time. MISO holds its value for at least three clk periods after a falling edge, so the master's hold at the
earlier rising edge is never at risk.

Register file
~~~~~~~~~~~~~

All registers are in clk and reset by ``rst_clk_n`` only, so the soft reset keeps them. The read data is a
multiplexer on ``reg_addr`` and is captured by the SPI slave one cycle after the command is complete. Writes take
effect in the cycle after the strobe.

Where an access meets an event in the same clk cycle:

- A hardware event and a write-one-to-clear of the same IRQ_STATUS bit: the bit stays set.
- A drop and the clearing write of OVERFLOW_COUNT: the count restarts at 1.
- A read is a snapshot of the cycle after the command byte. An event in that cycle or later shows in the next read.

``irq`` is registered from the OR of the enabled status bits, so it follows a change one cycle later. A write to
TAP_SELECT also gives a one-cycle ``tap_select_write`` pulse that starts the equalizer's tap snapshot.

TAP
~~~

``tap_ctrl`` holds the IEEE 1149.1 state machine and the 4-bit instruction register, and ``tap_regs`` the data
registers. The instruction register captures 0101. Shift registers move on the rising edge of TCK. The
instruction, SCAN_MODE and MBIST_CTRL are updated on the falling edge in Update-IR or Update-DR, and TDO is
launched on the falling edge. TDO is low outside Shift-IR and Shift-DR. The pad is three-state, and its enable is a
falling-edge flop of its own, set in Shift-IR and Shift-DR and cleared in every other state and by the TAP reset. It
changes on the same edge as TDO, so the line is taken with the first bit and released half a TCK period after
Exit1-IR or Exit1-DR is entered.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - IR
     - Register
     - Length
     - Capture and update
   * - 0x1
     - IDCODE
     - 32
     - captures 0x10C9D001. Selected in Test-Logic-Reset.
   * - 0x8
     - SCAN_MODE
     - 1
     - captures and updates ``test_mode``
   * - 0x9
     - MBIST_CTRL
     - 1
     - captures and updates RUN
   * - 0xA
     - MBIST_STATUS
     - 29
     - captures {cycles[15:0], pass[10:0], done, running}, running shifted out first. Update does nothing.
   * - others
     - BYPASS
     - 1
     - captures 0

``trst_n`` is asserted asynchronously and released through a synchronizer on TCK, so the TAP stays in
Test-Logic-Reset for the first two rising TCK edges after ``trst_n`` rises. Testers hold TMS high over those
edges. Test-Logic-Reset, reached by ``trst_n`` or by TMS, clears SCAN_MODE and MBIST_CTRL.

``test_mode`` is the SCAN_MODE register itself and reaches the core without a synchronizer. It changes only while
the tester holds clk and adc_clk still, which is the reason its crossing is listed as static. The TAP registers are
not scanned, the TDO enable included. The MBIST status enters the TCK domain through one two-flop synchronizer per
bit. The controller holds cycles and pass flags still once done is set, so a status read with done set is
consistent.

MBIST
~~~~~

``mbist_ctrl`` runs March C- with N = 256 on all eleven macros at once, port A first and then port B:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0). It issues one operation a cycle, 2,560 a
port. The single-port macros take part in the port A pass and idle in the port B pass.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Action
   * - IDLE
     - waits for a rising RUN after its two-flop synchronizer
   * - HOLD
     - requests the soft reset and waits for ``dp_in_reset`` and ``adc_in_reset``
   * - ENABLE
     - ``bist_en`` is high, the bus carries one clear and then stays idle for one cycle
   * - MARCH
     - one operation a cycle, port A, then port B
   * - DRAIN
     - four idle cycles while the last reads reach the comparators
   * - DISABLE
     - ``bist_en`` is low, the soft reset is held for two more cycles
   * - RELEASE
     - the soft reset request ends, and the tap initialization of the data path follows
   * - DONE
     - done is set until RUN falls

The macros allow no access in the cycle before and in the cycle after BIST_EN changes, and the ENABLE and DRAIN
states leave at least one idle cycle on each side at every macro pin. RUN falling in any state from HOLD to MARCH
aborts the run through DRAIN, DISABLE and RELEASE, and the controller returns to IDLE. The cycle count starts at 1
on the synchronized start and stops when DONE is reached. The MBIST testbench measures 5,133 cycles, against the
specification's limit of 30,000.

The command bus is registered in the controller and again in each collar.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Bits
     - Field
     - Meaning
   * - 13
     - clear
     - sets the pass flag. Driven during reset and once at every start.
   * - 12
     - port
     - 0 for port A, 1 for port B
   * - 11
     - men
     - an operation in this cycle
   * - 10
     - wen
     - write
   * - 9
     - ren
     - read and compare
   * - 8
     - data
     - data background, all zeros or all ones
   * - 7:0
     - addr
     - word address

Pass flags are numbered: 0 and 1 the input buffers A and B, 2 and 3 the pilot stores A and B, 4 to 7 the tap stores
A0, A1, B0 and B1, and 8 to 10 the survivor banks 0 to 2. They read 1 until a run finds a fault and are valid once
done is set.

SRAM wrappers and collar
~~~~~~~~~~~~~~~~~~~~~~~~

``mem_1p_256x32`` and ``mem_2p_256x32`` hold the macro, one read data register per port and an ``mbist_collar``.
A_DLY and B_DLY are tied to 1 and the bit masks to all ones. A request presented in cycle c is sampled by the
macro at the end of c, and its word is registered at the end of c + 1, so ``dout`` is valid in cycle c + 2 and
holds until the next read on that port. The register exists because the macro's clock-to-output is 5.3 ns at the
slow corner, which leaves no room for logic in the same cycle. Each BIST clock pin shares its port's clock net,
because the macro's timing views time the read data from A_CLK and B_CLK only.

The collar registers BIST_EN and the command next to the macro, so every BIST input comes from a flop. An expected
value travels three stages behind each read (collar register, macro access, read data register) and is compared
with the registered word of the port that was read. A mismatch clears the sticky pass flag until the next clear.
