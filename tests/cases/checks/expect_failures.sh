#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."

CASES=tests/cases/checks
OUT=build/cpmd_chip/checks/failures
NETLIST=${FINAL_NETLIST:-build/cpmd_chip/final/cpmd_chip.v}
PYTHON=${PYTHON:-python3}
LEF_DIR=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lef
LEFS=(--lef "$LEF_DIR/sg13g2_tech.lef" --lef "$LEF_DIR/sg13g2_stdcell.lef")
mkdir -p "$OUT"
missed=0

# Runs a check that must exit with the given status and print the given line.
expect() {
  local name=$1 status=$2 line=$3
  shift 3
  "$@" > "$OUT/$name.log" 2>&1
  local actual=$?
  if [ "$actual" -eq "$status" ] && grep -qF -- "$line" "$OUT/$name.log"; then
    echo "as expected  $name: $line"
  else
    echo "NOT AS EXPECTED  $name: exit $actual, wanted $status and '$line' ($OUT/$name.log)"
    missed=$((missed + 1))
  fi
}

# CHAINS
expect chains_good 0 "0 failed" $PYTHON scripts/check_chains.py $CASES/chains_good.tsv
expect chains_missing_lockup 1 "FAIL lockup_latches" $PYTHON scripts/check_chains.py $CASES/chains_missing_lockup.tsv
expect chains_first_stage_end 1 "FAIL chain_ends" $PYTHON scripts/check_chains.py $CASES/chains_first_stage_end.tsv
expect chains_tap_register 1 "FAIL tap_registers" $PYTHON scripts/check_chains.py $CASES/chains_tap_register.tsv
expect chains_unbalanced 1 "FAIL chain_balance" $PYTHON scripts/check_chains.py $CASES/chains_unbalanced.tsv
expect chains_missing_file 1 "FAIL input" $PYTHON scripts/check_chains.py $CASES/no_such_file.tsv

# AREA
expect utilization_low 1 "FAIL placed_utilization" $PYTHON scripts/check_utilization.py \
  --placed $CASES/utilization_low.def --routed $CASES/utilization_low.def "${LEFS[@]}"
expect hold_heavy 1 "FAIL hold_buffers" $PYTHON scripts/check_hold_buffers.py --def $CASES/hold_heavy.def "${LEFS[@]}"
expect hold_unreadable 1 "FAIL input" $PYTHON scripts/check_hold_buffers.py --def $CASES/chains_good.tsv "${LEFS[@]}"

# FLOORPLAN
expect floorplan_small 1 "FAIL utilization" $PYTHON scripts/check_floorplan.py \
  --def $CASES/utilization_low.def --setup flow/cpmd_chip/setup.tcl

# SIMULATIONS
expect scan_lengths_wrong 1 "chain 5 (length 1000)" tools/sim/run.sh $OUT/scan/sim.log 900 scan_shift_tb \
  "$NETLIST" tb/tap_master.sv tb/scan/scan_shift_tb.sv -f $CASES/scan_lengths_wrong.f +seed=1
expect reset_x_unreset_tdo 1 "tdo unknown" tools/sim/run.sh $OUT/reset/sim.log 300 reset_x_tb \
  $CASES/reset_x_unreset_tdo.v tb/reset/reset_x_tb.sv
expect mbist_stuck_bit 1 "MBIST pass flags 0x6ff" tools/sim/run.sh $OUT/mbist/sim.log 1800 cpmd_tb,mbist_stuck_bit \
  "$NETLIST" tb/*.sv $CASES/mbist_stuck_bit.sv +test=mbist +seed=1

if [ $missed -ne 0 ]; then
  echo "$missed checks did not fail as expected"
  exit 1
fi
echo "every check failed on its bad case"
