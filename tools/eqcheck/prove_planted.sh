#!/usr/bin/env bash
set -uo pipefail

golden=$1
candidate=$2
job_dir=$(realpath -m "$3")
threads=${4:-1}
seconds=${5:-900}

EQCHECK=${EQCHECK:-eqcheck}
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

# INPUTS
# The checker refuses inputs in its working folder and paths through a link, so both netlists
# are copied one level below the real job folder.
rm -rf "$job_dir"
mkdir -p "$job_dir/in"
cp "$golden" "$job_dir/in/golden.v" && cp "$candidate" "$job_dir/in/candidate.v" || exit 5

# JOB
# Both sides are the same netlist but for the fault, so every register is paired by name. No
# input is held, because a redundant fault must be invisible in every mode, scan included. The
# three clocks are asynchronous, which needs the rule against new pulses off.
libraries=(
  "$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$KIT/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
  "$KIT/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$KIT/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$job_dir/planted.yaml" <<EOF
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'cpmd_chip'
verilog_design2_top: 'cpmd_chip'
liberty_files: [${quoted%, }]
registers: paired
clock: ['clk', 'adc_clk', 'tck']
control_rule: off
report_json: report.json
log_file: eqcheck.log
threads: $threads
budget_wall_s: $seconds
EOF

# RUN
# Only exit 0 is a proof. Exit 1 is a difference and 2 is no answer within the budget.
cd "$job_dir" && timeout $((seconds + 60)) "$EQCHECK" --config planted.yaml > run.log 2>&1
status=$?
grep -h 'Verdict' run.log | sed 's/^.*\] //' | tail -n 1
if [ $status -eq 124 ]; then
  echo "FAIL: no verdict within $((seconds + 60)) s ($job_dir/run.log)"
fi

# The copies are kept only for a job that failed.
if [ $status -eq 0 ]; then
  rm -rf "$job_dir/in"
fi
exit $status
