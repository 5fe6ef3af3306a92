#!/usr/bin/env bash
set -uo pipefail

log=$1
seconds=$2
tops=$3
shift 3

POPPY=${POPPY:-poppy}
SIM_THREADS=${SIM_THREADS:-4}
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

# KIT MODELS
# Cells and macros run from the kit's own models with their specify blocks off, so the
# netlist carries no delays. Registers and memories start unknown.
models=(
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$KIT/sg13g2_io/verilog/sg13g2_io.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: kit model $file is missing"
    exit 1
  fi
done

top_options=()
IFS=, read -ra top_list <<< "$tops"
for top in "${top_list[@]}"; do
  top_options+=(--top "$top")
done

mkdir -p "$(dirname "$log")"
cache="$(dirname "$log")/cache"

# RUN
# The simulator exits 1 only on $error and failed assertions, so the verdict also needs the
# bench's own PASS line and no FAIL line. A time-out or a crash fails.
timeout "$seconds" "$POPPY" sim "${models[@]}" "$@" "${top_options[@]}" -nospecify \
  --threads "$SIM_THREADS" --build-threads "$SIM_THREADS" --cache "$cache" > "$log" 2>&1
status=$?

grep -v 'names an instance and a net' "$log" | grep -E 'BENCH|FIGURE|flush|ERROR|error:' | tail -n 40
if [ $status -eq 124 ]; then
  echo "FAIL: no verdict within $seconds s ($log)"
  exit 1
fi
if [ $status -ne 0 ] || grep -q 'BENCH FAIL' "$log" || ! grep -q '^BENCH PASS' "$log"; then
  echo "FAIL: exit $status ($log)"
  exit 1
fi
echo "PASS ($log)"
