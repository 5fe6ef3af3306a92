#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../../.."

CASES=tests/cases/checks/atpg
NETLIST=${FINAL_NETLIST:-build/cpmd_chip/final/cpmd_chip.v}
TESTER=${TESTER_DIR:-build/cpmd_chip/tester}
OUT=${ATPG_FAILURES:-build/cpmd_chip/checks/atpg_failures}
PROVE_EQUAL=${PROVE_EQUAL:?PROVE_EQUAL is not set}
MAKE=${MAKE:-make}
PYTHON=${PYTHON:-python3}
mkdir -p "$OUT"
missed=0

source tests/cases/checks/expect.sh

REPLAY_BENCH=(tb/tester/tester_pins.sv tb/tester/chip_socket.sv tb/tester/pattern_replay_tb.sv)

# SCAN TEST PATTERNS
# The replay case flips the first expected scan-out bit of an unload in a copy of the first
# chunk, so the chunks must have been written first. The fault cases plant the output of an
# inverter in the functional logic, which the scan flush does not reach and which changes the
# function, under a class that it does not have. Cell names change with every synthesis, so the
# inverter is the first one whose output stuck at 0 the netlist's own fault table calls detected
# by a capture pattern.
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
CELL_LIBERTY=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FIRST_CHUNK=$(head -n 1 "$TESTER/atpg_patterns.list" 2>/dev/null)

functional_inverter() {
  local class=$1 pattern=$2 table=$OUT/inverter_$1.tsv
  awk -F'\t' -v OFS='\t' -v class="$class" -v pattern="$pattern" '
    NR == 1 { print; next }
    $2 ~ /^sg13g2_inv_/ && $3 == "Y" && $4 == "0" && $5 == "DC" { $5 = class; $7 = pattern; $8 = 0; print; exit }
  ' "$TESTER/atpg_faults.tsv" > "$table"
  [ "$(wc -l < "$table")" -eq 2 ] || { echo "no detected inverter output in $TESTER/atpg_faults.tsv"; return 1; }
  echo "$table"
}

atpg_unload_flipped() {
  awk -f "$CASES/flip_unload.awk" "$TESTER/${FIRST_CHUNK:?no chunk list in $TESTER}" > "$OUT/atpg_unload_flipped.txt" &&
    tools/sim/run.sh "$OUT/atpg_unload_flipped/sim.log" 900 pattern_replay_tb "$NETLIST" "${REPLAY_BENCH[@]}" \
      +pattern="$OUT/atpg_unload_flipped.txt"
}

atpg_planted_undetected() {
  local faults
  faults=$(functional_inverter DT chain) || return 1
  rm -rf "$OUT/atpg_planted"
  $PYTHON scripts/atpg/planted_faults.py --faults "$faults" \
    --flush "$TESTER/scan_flush_patterns.txt" --netlist "$NETLIST" --liberty "$CELL_LIBERTY" --classes DT --count 1 \
    --minimum 1 --seed 1 --work "$OUT/atpg_planted" --table "$OUT/atpg_planted/table.txt" --jobs 1 \
    --run-seconds 300 --budget 600 --remove cache -- tools/sim/run.sh {log} 300 pattern_replay_tb {netlist} \
    "${REPLAY_BENCH[@]}" +pattern={pattern}
}

# The clear of an output data register stuck inactive: from an unknown start the register shows
# only unknowns during reset, and from a start at 0 the flush passes, so the known-start step must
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
  local faults
  faults=$(functional_inverter RE -) || return 1
  rm -rf "$OUT/atpg_redundant"
  $PYTHON scripts/atpg/redundant_faults.py --faults "$faults" --netlist "$NETLIST" \
    --liberty "$CELL_LIBERTY" --count 20 --seed 1 --work "$OUT/atpg_redundant" \
    --table "$OUT/atpg_redundant/table.txt" --jobs 1 --run-seconds 900 --budget 900 \
    -- "$PROVE_EQUAL" {golden} {candidate} {work} 1 600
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

if [ $missed -ne 0 ]; then
  echo "$missed checks did not fail as expected"
  exit 1
fi
echo "every pattern check failed on its bad case"
