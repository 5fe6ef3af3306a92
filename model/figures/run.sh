#!/bin/sh
# Model and RTL runs behind the specification's figures on MU_SHIFT, the first passes, slips while
# locked, the reset delays and the MBIST cycles. Results go to build/figures; about 45 minutes on
# four workers.
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../.." && pwd)
OUT=${OUT:-$ROOT/build/figures}
mkdir -p "$OUT"
cd "$HERE"

# MU_SHIFT RANGE BY AMPLITUDE
python3 mu_range.py "$OUT/mu_range.jsonl" --amplitudes 200 300 400 500 --workers 4
python3 mu_range.py "$OUT/mu_range_between.jsonl" --amplitudes 250 350 450 --mu 5 6 7 8 9 10 11 12 13 --workers 4
python3 mu_range.py "$OUT/mu_range_seeds.jsonl" --amplitudes 200 --mu 6 7 11 12 --kinds workload \
  --seeds 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31 32 33 34 35 --workers 4
python3 summarize_mu_range.py "$OUT/mu_range.jsonl" "$OUT/mu_range_between.jsonl" > "$OUT/mu_range_summary.txt"
python3 summarize_mu_range.py "$OUT/mu_range_seeds.jsonl" > "$OUT/mu_range_seeds_summary.txt"

# FIRST PASSES
python3 first_passes.py "$OUT/first_passes.jsonl" --mu 6 7 8 9 10 11 --workers 4
python3 first_passes.py "$OUT/first_passes_long.jsonl" --mu 6 7 8 9 10 11 --frames 14 \
  --unresolved "$OUT/first_passes.jsonl" --workers 4
python3 summarize_first_passes.py "$OUT/first_passes.jsonl" "$OUT/first_passes_long.jsonl" \
  > "$OUT/first_passes_summary.txt"

# SLIPS
python3 slips.py "$OUT/slips.jsonl" --mu 6 7 8 11 --workers 4
python3 summarize_slips.py "$OUT/slips.jsonl" > "$OUT/slips_summary.txt"

# RESET DELAYS AND MBIST CYCLES
STDCELL=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
IO=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog
mkdir -p "$OUT/delay/logs"
cd "$ROOT"
verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -Wno-MULTIDRIVEN --assert -j 4 --Mdir "$OUT/delay/obj" --top-module delay_tb -o Vdelay_tb \
  "$HERE/delay_tb.sv" tb/spi_master.sv tb/tap_master.sv tb/adc_source.sv -Itb \
  rtl/lib/*.sv rtl/mem/*.sv rtl/*.sv \
  "$STDCELL/sg13g2_stdcell.v" "$STDCELL/sg13g2_udp.v" "$IO/sg13g2_io.v" \
  "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$OUT/delay/build.log" 2>&1
for phase in 0.0 0.5 1.3 2.1 2.9 3.7 4.5 5.3 6.1 6.9; do
  "$OUT/delay/obj/Vdelay_tb" +test=delays +phase_ns=$phase > "$OUT/delay/logs/delays_phase$phase.log"
done
for phase in 0.0 1.3 3.7 5.3; do
  "$OUT/delay/obj/Vdelay_tb" +test=output +phase_ns=$phase > "$OUT/delay/logs/output_phase$phase.log"
done
python3 "$HERE/summarize_sims.py" "$OUT/delay/logs" > "$OUT/delay_summary.txt"
