#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../../.."

CASES=tests/cases/checks/atpg
GATED=$CASES/gated
OUT=${ATPG_CASES:-build/cpmd_chip/checks/atpg_cases}
ENGINE=${ATPG_ENGINE:-build/atpg/engine}
PYTHON=${PYTHON:-python3}
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
CELL_LIBERTY=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IO_LIBERTY=$KIT/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
NETLIST=$GATED/gated_chip.v
REPLAY_BENCH=(tb/tester/tester_pins.sv tb/tester/chip_socket.sv tb/tester/pattern_replay_tb.sv)
rm -rf "$OUT"
mkdir -p "$OUT"
missed=0

source tests/cases/checks/expect.sh

# A step that must pass before the cases mean anything.
must_pass() {
  local name=$1
  shift
  if "$@" > "$OUT/$name.log" 2>&1; then
    echo "passed  $name"
  else
    echo "FAILED  $name ($OUT/$name.log)"
    missed=$((missed + 1))
  fi
}

# Prints the class of one fault of a fault table, and fails unless it is (or, with !, is not) the
# wanted class.
require_class() {
  local table=$1 instance=$2 pin=$3 stuck=$4 wanted=$5
  local found
  found=$(awk -F'\t' -v instance="$instance" -v pin="$pin" -v stuck="$stuck" \
    '$1 == instance && $3 == pin && $4 == stuck { print $5 }' "$table")
  if [ -z "$found" ]; then
    echo "FAIL atpg_case: $instance/$pin stuck-at $stuck is not in $table"
    return 1
  fi
  echo "$instance/$pin stuck-at $stuck is $found"
  if [ "${wanted#!}" != "$wanted" ]; then
    [ "$found" != "${wanted#!}" ] && return 0
  else
    [ "$found" = "$wanted" ] && return 0
  fi
  echo "FAIL atpg_case: $instance/$pin stuck-at $stuck is $found, wanted $wanted"
  return 1
}

generate() {
  local folder=$1
  shift
  mkdir -p "$folder"
  "$ENGINE" --model "$OUT/atpg_model.txt" --flush "$OUT/scan_flush_patterns.txt" --threads 2 --seed 1 \
    --raw "$folder/atpg_patterns.raw" --faults "$folder/atpg_faults.tsv" --report "$folder/atpg_coverage.txt" "$@"
}

# Writes the chunk files of a generator run, whatever its verdict, and replays the first.
replay() {
  local folder=$1
  $PYTHON scripts/atpg/write_tester.py --raw "$folder/atpg_patterns.raw" --flush "$OUT/scan_flush_patterns.txt" \
    --chunk-size 50 --out-dir "$folder" --list "$folder/atpg_patterns.list" &&
    tools/sim/run.sh "$folder/replay/sim.log" 300 pattern_replay_tb "$NETLIST" "${REPLAY_BENCH[@]}" \
      +pattern="$folder/atpg_patterns_00.txt"
}

planted() {
  local folder=$1
  shift
  awk -F'\t' 'NR == 1' "$folder/atpg_faults.tsv" > "$OUT/planted_faults.tsv"
  for fault in "$@"; do
    awk -F'\t' -v fault="$fault" '$1 "/" $3 "/" $4 == fault' "$folder/atpg_faults.tsv" >> "$OUT/planted_faults.tsv"
  done
  rm -rf "$OUT/planted"
  $PYTHON scripts/atpg/planted_faults.py --faults "$OUT/planted_faults.tsv" --raw "$folder/atpg_patterns.raw" \
    --flush "$OUT/scan_flush_patterns.txt" --netlist "$NETLIST" --liberty "$CELL_LIBERTY" --classes DC DT \
    --count 3 --minimum 1 --seed 1 --work "$OUT/planted" --table "$OUT/planted/table.txt" --jobs 2 \
    --run-seconds 300 --budget 600 --known-start="${SIM_KNOWN_START:?SIM_KNOWN_START is not set}" --remove cache \
    -- tools/sim/run.sh {log} 300 pattern_replay_tb {netlist} "${REPLAY_BENCH[@]}" +pattern={pattern}
}

# THE SMALL GATED CHIP
# One gate (u_window_gate) clocks w0 to w3 from GATE = e0 & e1 with SCE on the scan enable. The
# generator must capture those flops only where the enable is 1: the fault on the window's data
# (u_window_xor/X) is seen only with e0 and e1 loaded high. The gate's stuck output stops four
# flops in both chains and is credited to the chain test by simulation. u_clk_leaf_b clocks b0,
# the last flop of chain 0, and u_hold_reg, a register off the chains that opens chain 0's output,
# so its stuck output may be credited only with u_hold_reg known, which the credit must refuse.
must_pass gated_flush $PYTHON $GATED/write_flush.py --length 5 --output "$OUT/scan_flush_patterns.txt"
must_pass gated_model $PYTHON scripts/atpg/build_model.py "$NETLIST" --liberty "$CELL_LIBERTY" --liberty "$IO_LIBERTY" \
  --chains $GATED/chain_order.tsv --output "$OUT/atpg_model.txt"
must_pass gated_generator generate "$OUT/enable"
must_pass gated_replay replay "$OUT/enable"
must_pass gated_window_fault require_class "$OUT/enable/atpg_faults.tsv" u_window_xor X 1 DC
must_pass gated_stopped_credit require_class "$OUT/enable/atpg_faults.tsv" u_window_gate GCLK 0 DT
must_pass gated_spare_unused require_class "$OUT/enable/atpg_faults.tsv" spare_0_dfrbp Q_N 0 UN
must_pass gated_register_credit require_class "$OUT/enable/atpg_faults.tsv" u_clk_leaf_b X 0 '!DT'
must_pass gated_planted planted "$OUT/enable" u_window_xor/X/1 u_window_gate/GCLK/0 u_window_gate/CLK/1

# A generator that ignores the enable: with every gated flop capturing in every pattern its
# expected unloads are wrong wherever the enable is 0, and with none capturing it misses the
# window's data fault and expects a hold where the enable is 1. Its own replay of the first
# patterns and the simulator's replay of its chunk must both fail.
expect gated_capture_always 1 "does not replay the first patterns" generate "$OUT/always" --gated-capture always
expect gated_capture_always_replay 1 "the replay failed" replay "$OUT/always"
expect gated_capture_never 1 "does not replay the first patterns" generate "$OUT/never" --gated-capture never
expect gated_capture_never_replay 1 "the replay failed" replay "$OUT/never"
expect gated_capture_never_missed 1 "u_window_xor/X stuck-at 1 is AU, wanted DC" \
  require_class "$OUT/never/atpg_faults.tsv" u_window_xor X 1 DC

# A fault table that credits u_clk_leaf_b's stuck output to the chain test.
credited() {
  awk -F'\t' 'BEGIN { OFS = "\t" } $1 == "u_clk_leaf_b" && $3 == "X" && $4 == "0" { $5 = "DT"; $6 = "held_start" } 1' \
    "$OUT/enable/atpg_faults.tsv" > "$OUT/credited_faults.tsv" &&
    require_class "$OUT/credited_faults.tsv" u_clk_leaf_b X 0 '!DT'
}
expect gated_register_credited 1 "u_clk_leaf_b/X stuck-at 0 is DT, wanted !DT" credited

if [ $missed -ne 0 ]; then
  echo "$missed generator cases did not go as expected"
  exit 1
fi
echo "every generator case went as expected"
