#!/usr/bin/env bash
set -uo pipefail

job=$1
name=$2
EQCHECK=${EQCHECK:-eqcheck}

# Only exit 0 of the checker is a proof. Exit 1 is a difference and 2 no answer.
(cd "$job" && "$EQCHECK" --config cpmd_chip.yaml > run.log 2>&1)
status=$?
echo "$name: $(grep -h 'Verdict' "$job/run.log" | sed 's/^.*\] //' | tail -n 1)"
if [ $status -ne 0 ]; then
  grep -h 'diagnosis' "$job/run.log" | sed 's/^.*\] //' | cut -c1-300
fi
exit $status
