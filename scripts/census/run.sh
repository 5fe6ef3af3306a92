#!/usr/bin/env bash
# Usage: scripts/census/run.sh OUTDIR [THREADS]
# Builds the locked bench under tests/census/census_top.sv and runs +test=workload from the
# repository root. Writes OUTDIR/census.log and the table OUTDIR/census.tsv, and where the RTL
# has clock gates, the enabled share of each gate to OUTDIR/gates.tsv.
set -euo pipefail

out=${1:?usage: scripts/census/run.sh OUTDIR [THREADS]}
threads=${2:-2}
root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

cd "$root"
mkdir -p "$out"
rtl=(rtl/lib/*.sv rtl/mem/*.sv rtl/*.sv)
census=(tests/census/census_group.sv tests/census/census_top.sv)
if [ -f rtl/lib/clock_gate.sv ]; then
  census+=(tests/census/gate_counter.sv)
fi

# BUILD
verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-MULTIDRIVEN --assert -j "$threads" --top-module census_top \
  --Mdir "$out/obj" -o Vcensus_top -Itb \
  "${models[@]}" "${rtl[@]}" tb/*.sv "${census[@]}" \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "FAIL: census build"; exit 1; }

# RUN
status=0
timeout 600 "$out/obj/Vcensus_top" +test=workload +period_ns=7.2727 > "$out/census.log" 2>&1 || status=$?
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$out/census.log"; then
  tail -20 "$out/census.log"
  echo "FAIL: workload run (exit $status)"
  exit 1
fi

# TABLE
awk '
  $1 == "CENSUS_CYCLES" { total = $2 }
  $1 == "CENSUS" { name[++n] = $2; flops[n] = $3; enabled[n] = $4; cycles[n] = $5 }
  END {
    if (n == 0 || total == 0) { print "FAIL: no census lines" > "/dev/stderr"; exit 1 }
    for (i = 1; i <= n; i++) {
      if (cycles[i] != total) { print "FAIL: group " name[i] " counted a different span" > "/dev/stderr"; exit 1 }
      printf "%s\t%d\t%d\t%d\t%.4f\n", name[i], flops[i], enabled[i], cycles[i], enabled[i] / cycles[i]
    }
  }' "$out/census.log" | sort > "$out/census.body"
{ printf 'group\tflops\tenabled\tcycles\tload_rate\n'; cat "$out/census.body"; } > "$out/census.tsv"
rm "$out/census.body"
if [ -f rtl/lib/clock_gate.sv ]; then
  awk '$1 == "GATE" { sub(/\.u_gate_counter$/, "", $2); printf "%s\t%d\t%d\t%.4f\n", $2, $3, $4, $3 / $4 }' \
    "$out/census.log" | sort > "$out/gates.body"
  if [ ! -s "$out/gates.body" ]; then
    echo "FAIL: no gate lines"
    exit 1
  fi
  { printf 'gate\tenabled\tcycles\tload_rate\n'; cat "$out/gates.body"; } > "$out/gates.tsv"
  rm "$out/gates.body"
  echo "gates: $(($(wc -l < "$out/gates.tsv") - 1)) in $out/gates.tsv"
fi
grep -E '^FIGURE' "$out/census.log"
column -t "$out/census.tsv"
echo "PASS: census of $(($(wc -l < "$out/census.tsv") - 1)) groups over $(awk '$1 == "CENSUS_CYCLES" {print $2}' "$out/census.log") cycles"
