#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../../.."

CASES=tests/cases/checks/eco
NETLIST=${ECO_NETLIST:?ECO_NETLIST is not set}
TESTER=${ECO_TESTER:?ECO_TESTER is not set}
BENCH=${ECO_BENCH:?ECO_BENCH is not set}
OUT=${ECO_FAILURES:?ECO_FAILURES is not set}
MAKE=${MAKE:-make}
PYTHON=${PYTHON:-python3}
mkdir -p "$OUT"
missed=0

source tests/cases/checks/expect.sh

# Simulates a copy of the ECO netlist with one pad enable broken by the named edit.
netlist_case() {
  local name=$1 edit=$2 top=$3
  shift 3
  sed -f "$CASES/$edit.sed" "$NETLIST" > "$OUT/$name.v" &&
    tools/sim/run.sh "$OUT/$name/sim.log" 300 "$top" "$OUT/$name.v" "$@"
}

# TESTER PATTERNS
# The replay cases change one released strobe in a copy of an ECO pattern file, so the ECO's
# tester files must have been written first.
REPLAY_BENCH=($BENCH/tester/tester_pins.sv $BENCH/tester/chip_socket.sv $BENCH/tester/pattern_replay_tb.sv)

replay_changed() {
  local name=$1 file=$2
  shift 2
  awk "$@" -f tests/cases/checks/flip_strobe.awk "$TESTER/$file" > "$OUT/$name.txt" &&
    tools/sim/run.sh "$OUT/$name/sim.log" 300 pattern_replay_tb "$NETLIST" "${REPLAY_BENCH[@]}" +pattern="$OUT/$name.txt"
}

expect replay_tdo_released 1 "tdo is z, expected H" replay_changed replay_tdo_released mbist_patterns.txt \
  -v label=IDCODE -v count=1 -v offset=0 -v pin=tdo -v released=H
expect replay_miso_released 1 "spi_miso is z, expected L" replay_changed replay_miso_released \
  scan_flush_patterns.txt -v label="0011 flush" -v count=1 -v offset=100 -v pin=spi_miso -v released=L
expect writer_tdo_enable_high 1 "tdo is 0 at a strobe, where the chip releases it" netlist_case \
  writer_tdo_enable_high tdo_enable_high mbist_pattern_tb $BENCH/tester/tester_pins.sv $BENCH/tester/chip_socket.sv \
  $BENCH/tester/pattern_writer.sv $BENCH/tester/mbist_pattern_tb.sv +pattern="$OUT/writer_tdo_enable_high.txt"

# SCAN TEST PATTERNS
# The replay case flips the first expected scan-out bit of an unload in a copy of the first
# chunk, so the chunks must have been written first. The fault cases plant the output of an
# inverter in the functional logic, which the scan flush does not reach and which changes the
# function, under a class that it does not have.
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
CELL_LIBERTY=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FIRST_CHUNK=$(head -n 1 "$TESTER/atpg_patterns.list" 2>/dev/null)

atpg_unload_flipped() {
  awk -f "$CASES/flip_unload.awk" "$TESTER/${FIRST_CHUNK:?no chunk list in $TESTER}" > "$OUT/atpg_unload_flipped.txt" &&
    tools/sim/run.sh "$OUT/atpg_unload_flipped/sim.log" 900 pattern_replay_tb "$NETLIST" "${REPLAY_BENCH[@]}" \
      +pattern="$OUT/atpg_unload_flipped.txt"
}

atpg_planted_undetected() {
  rm -rf "$OUT/atpg_planted"
  $PYTHON scripts/atpg/planted_faults.py --faults "$CASES/atpg_faults_undetected.tsv" \
    --flush "$TESTER/scan_flush_patterns.txt" --netlist "$NETLIST" --liberty "$CELL_LIBERTY" --classes DT --count 1 \
    --minimum 1 --seed 1 --work "$OUT/atpg_planted" --table "$OUT/atpg_planted/table.txt" --jobs 1 \
    --run-seconds 300 --budget 600 --remove cache -- tools/sim/run.sh {log} 300 pattern_replay_tb {netlist} \
    "${REPLAY_BENCH[@]}" +pattern={pattern}
}

# The clear of the out_valid register stuck inactive: from an unknown start out_valid shows only
# unknowns during reset, and from a start at 0 the flush passes, so the known-start step must
# refuse the chain-test credit.
atpg_planted_known_start() {
  rm -rf "$OUT/atpg_known_start"
  $PYTHON scripts/atpg/planted_faults.py --faults "$CASES/atpg_faults_known_start.tsv" \
    --flush "$TESTER/scan_flush_patterns.txt" --netlist "$NETLIST" --liberty "$CELL_LIBERTY" --classes DT --count 1 \
    --minimum 1 --seed 1 --work "$OUT/atpg_known_start" --table "$OUT/atpg_known_start/table.txt" --jobs 2 \
    --run-seconds 300 --budget 900 --known-start="${SIM_KNOWN_START:?SIM_KNOWN_START is not set}" --remove cache \
    -- tools/sim/run.sh {log} 300 pattern_replay_tb {netlist} "${REPLAY_BENCH[@]}" +pattern={pattern}
}

atpg_redundant_not_equal() {
  rm -rf "$OUT/atpg_redundant"
  $PYTHON scripts/atpg/redundant_faults.py --faults "$CASES/atpg_faults_not_redundant.tsv" --netlist "$NETLIST" \
    --liberty "$CELL_LIBERTY" --count 20 --seed 1 --work "$OUT/atpg_redundant" \
    --table "$OUT/atpg_redundant/table.txt" --jobs 1 --run-seconds 900 --budget 900 \
    -- tools/eqcheck/prove_planted.sh {golden} {candidate} {work} 1 600
}

# A copy of the generator's three files with one byte added to the pattern file must not compare
# equal with the tester folder.
atpg_repeat_changed() {
  local copy="$OUT/atpg_repeat_changed"
  rm -rf "$copy" && mkdir -p "$copy" &&
    cp "$TESTER/atpg_patterns.raw" "$TESTER/atpg_faults.tsv" "$TESTER/atpg_coverage.txt" "$copy/" &&
    printf '\n' >> "$copy/atpg_patterns.raw" &&
    $MAKE --no-print-directory -s atpg-compare ATPG_COMPARE_DIR="$copy"
}

expect atpg_unload_flipped 1 "the replay failed: 1 of" atpg_unload_flipped
expect atpg_planted_undetected 1 "FAIL atpg_planted: 1 not detected" atpg_planted_undetected
expect atpg_planted_known_start 1 "NOT DETECTED from a known start" atpg_planted_known_start
expect atpg_redundant_not_equal 1 "FAIL atpg_redundant: 1 of 1 planted faults not proved equal" \
  atpg_redundant_not_equal
expect atpg_repeat_changed 2 "FAIL atpg_repeat: a second run differs" atpg_repeat_changed

# RESET
expect reset_tdo_enable_high 1 "tdo driven at" netlist_case reset_tdo_enable_high tdo_enable_high reset_x_tb \
  $BENCH/reset/reset_x_tb.sv
expect reset_miso_enable_open 1 "spi_miso unknown at" netlist_case reset_miso_enable_open miso_enable_open reset_x_tb \
  $BENCH/reset/reset_x_tb.sv

# SCAN SHIFT
# The chain table comes from the ECO's tester files. The bench cases run a copy of the patched
# bench with the named edit.
SCAN_ORDER=$OUT/scan/scan_chain_order.sv
mkdir -p "$OUT/scan"
$PYTHON $BENCH/scan/write_cell_checks.py "$TESTER/chain_order.tsv" "$SCAN_ORDER" > "$OUT/scan/write.log" 2>&1 ||
  { echo "FAIL: cannot write $SCAN_ORDER"; exit 1; }
SCAN_BENCH=($BENCH/tap_master.sv $BENCH/scan/scan_shift_tb.sv "$SCAN_ORDER" +seed=1)

scan_bench_case() {
  local name=$1
  sed -f "$CASES/$name.sed" $BENCH/scan/scan_shift_tb.sv > "$OUT/$name.sv" &&
    tools/sim/run.sh "$OUT/$name/sim.log" 300 scan_shift_tb "$NETLIST" $BENCH/tap_master.sv "$OUT/$name.sv" \
      "$SCAN_ORDER" +seed=1
}

# The TAP driver or the bench, whichever sees it first, fails on the driven tdo.
expect scan_tdo_enable_high 1 "BENCH FAIL: tdo" netlist_case scan_tdo_enable_high tdo_enable_high scan_shift_tb \
  "${SCAN_BENCH[@]}"
expect scan_miso_enable_high 1 "BENCH FAIL: spi_miso pad 0, where it must be released" netlist_case \
  scan_miso_enable_high miso_enable_high scan_shift_tb "${SCAN_BENCH[@]}"
expect scan_miso_no_pullup 1 "BENCH FAIL: spi_miso line z, where the pull-up" scan_bench_case scan_miso_no_pullup

# CHAIN ORDER
swap_order() {
  awk -v chain=5 -v bit=600 -f tests/cases/checks/chain_order_swap.awk "$TESTER/chain_order.tsv" \
    > "$OUT/chain_order_swapped.tsv" &&
    $MAKE --no-print-directory -s eco-compare-chain-order ECO_ORDER="$OUT/chain_order_swapped.tsv"
}

expect chain_order_swapped 2 "FAIL chain_order" swap_order
expect chain_order_missing 2 "FAIL chain_order" $MAKE --no-print-directory -s eco-compare-chain-order \
  ECO_ORDER="$OUT/no_such_order.tsv"

if [ $missed -ne 0 ]; then
  echo "$missed checks did not fail as expected"
  exit 1
fi
echo "every ECO check failed on its bad case"
