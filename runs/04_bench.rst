Run 4: top-level testbench on the RTL
=====================================

``signoff run signoff/cpmd_chip.toml --only lock,design,bench`` on the integrated RTL. The twelve runs take 10 s of
simulation together (282 s with the build).

The first run failed one item::

    fail run/test=spi: BENCH FAIL: FRAME_POSITION reset value: register 0x08 reads 0x03ff, expected 0x0000

Cause. The register passed the frame counter straight through, and the counter sits at 1023 before the first slot
so that the first slot is position 0. The interface document gives a reset value of 0.

Fix. Commit f9b8bd2 captures the position at each slot start in a register that resets to 0. The test was left as
written.

After the fix all twelve runs pass::

    PASS  bench        17 of 17 items passed, 282 s
    figures: bench_symbol_cycles=24 bench_mbist_cycles=5133

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Runs passing
     - 11 of 12
     - 12 of 12
   * - bench_symbol_cycles (limit 24)
     - 24
     - 24
   * - bench_mbist_cycles (limit 29,999)
     - 5,133
     - 5,133

The workload run drained a backlog of 249 samples over 3,904 symbols in 93,696 core cycles, 53 segments, with
OVERFLOW_COUNT read back as zero and all 928 delivered bytes equal to the transmitted data.
