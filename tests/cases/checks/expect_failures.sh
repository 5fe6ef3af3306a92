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

source tests/cases/checks/expect.sh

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

# SPARE CELLS
# Copies of the placed DEF and its chain table, with one spare flop left movable, one spare
# input left open and one spare flop put on a chain.
PLACED_DEF=build/cpmd_chip/place/cpmd_chip.def
PLACED_CHAINS=build/cpmd_chip/scan_stitch/chains.tsv
sed '/^ *- spare_0_flop_0 /s/+ FIXED/+ PLACED/' $PLACED_DEF > $OUT/spare_placed.def
sed 's/( spare_3_mux2 S ) //' $PLACED_DEF > $OUT/spare_open.def
{ cat $PLACED_CHAINS; printf '7\t9999\tspare_5_flop_1\tsg13g2_dfrbp_1\tclk\n'; } > $OUT/spare_on_chain.tsv
expect spare_placed 1 "FAIL spare_cells: spare_0_flop_0 is PLACED" $PYTHON scripts/check_floorplan.py \
  --def $OUT/spare_placed.def --setup flow/cpmd_chip/setup.tcl --chains $PLACED_CHAINS
expect spare_open 1 "FAIL spare_cells: spare_3_mux2/S is not tied off" $PYTHON scripts/check_floorplan.py \
  --def $OUT/spare_open.def --setup flow/cpmd_chip/setup.tcl --chains $PLACED_CHAINS
expect spare_on_chain 1 "FAIL spare_cells: spare_5_flop_1 is on a chain" $PYTHON scripts/check_floorplan.py \
  --def $PLACED_DEF --setup flow/cpmd_chip/setup.tcl --chains $OUT/spare_on_chain.tsv

# CLOCK REPORT
# One session of the clock report at the slow corner with its spread budget lowered to 0.1 ns,
# one at the typical corner on a copy of the final DEF in which a register's clock pin hangs
# on a clock gate's own net, and one at the slow corner on a copy in which the MISO register
# takes the delayed clock of the spi_sck synchronizer and the synchronizer the tree's.
CLOCK_RUN=(env DESIGN_NAME=cpmd_chip FLOW_DIR=flow SDC=constraints/func.sdc)
$PYTHON $CASES/gate_drives_register.py build/cpmd_chip/final/cpmd_chip.def $OUT/gate_drives_register.def \
  > $OUT/gate_drives_register.txt
$PYTHON $CASES/sync_clock_swapped.py build/cpmd_chip/final/cpmd_chip.def $OUT/sync_clock_swapped.def \
  > $OUT/sync_clock_swapped.txt
expect clock_spread_budget 1 "FAIL clk_spread_slow" "${CLOCK_RUN[@]}" DEF=build/cpmd_chip/final/cpmd_chip.def \
  SPEF=build/cpmd_chip/final/cpmd_chip.spef CORNER=slow CLOCK_SPREAD_BUDGET=0.1 \
  ${OPENROAD_EXE:-openroad} -exit -no_splash scripts/clock_report.tcl
expect clock_gate_register 1 "FAIL gate_loads" "${CLOCK_RUN[@]}" DEF=$OUT/gate_drives_register.def SPEF= CORNER=typ \
  ${OPENROAD_EXE:-openroad} -exit -no_splash scripts/clock_report.tcl
expect spi_clock_swapped 1 "FAIL spi_sck_to_miso_slow" "${CLOCK_RUN[@]}" DEF=$OUT/sync_clock_swapped.def SPEF= \
  CORNER=slow ${OPENROAD_EXE:-openroad} -exit -no_splash scripts/clock_report.tcl

# HAND-OFF VIEWS
# Each bad view is a copy of the hand-off view with one fault, so `make handoff readback` must
# have run first; it also sets up the readback's own Python.
HANDOFF=build/cpmd_chip/handoff
FINAL_DEF=build/cpmd_chip/final/cpmd_chip.def
BAD_VIEWS=build/readback/bad
READBACK_PYTHON=build/readback/venv/bin/python
READBACK=($PYTHON scripts/readback/readback.py --log-dir $BAD_VIEWS --gds-python $READBACK_PYTHON)
mkdir -p $BAD_VIEWS
awk '!done && /^  SIZE / { sub(/SIZE [0-9.]+/, "SIZE " ($2 - 2)); done = 1 } 1' $HANDOFF/cpmd_chip.lef > $BAD_VIEWS/size_wrong.lef
sed 's/related_pin : "tck"/related_pin : "clk"/' $HANDOFF/cpmd_chip.slow.lib > $BAD_VIEWS/tap_arcs_on_clk.lib
sed 's/get_ports {tdi}/get_ports {tdj}/' $HANDOFF/cpmd_chip.func.sdc > $BAD_VIEWS/port_misspelled.sdc
awk '/^\*D_NET /{skip = ++nets == 1000} !skip; /^\*END/{skip = 0}' $HANDOFF/cpmd_chip.slow.spef \
  > $BAD_VIEWS/net_missing.spef
$READBACK_PYTHON -c "import gdstk; library = gdstk.Library(); cell = library.new_cell('cpmd_chip'); \
cell.add(gdstk.rectangle((0, 0), (2600, 2692))); library.write_gds('$BAD_VIEWS/narrow.gds')"
expect readback_lef_size 1 "FAIL lef size" "${READBACK[@]}" lef --lef $BAD_VIEWS/size_wrong.lef \
  --tech-lef "$LEF_DIR/sg13g2_tech.lef" --def $FINAL_DEF
expect readback_liberty_arcs 1 "FAIL liberty slow budget_arcs" "${READBACK[@]}" liberty --corner slow \
  --liberty $BAD_VIEWS/tap_arcs_on_clk.lib --netlist $HANDOFF/cpmd_chip.v --budget-sdc $HANDOFF/cpmd_chip.func.sdc
expect readback_sdc_port 1 "port 'tdj' not found" "${READBACK[@]}" sdc --mode func \
  --sdc $BAD_VIEWS/port_misspelled.sdc --netlist $HANDOFF/cpmd_chip.v
expect readback_spef_net 1 "FAIL spef slow annotation: 1 unannotated" "${READBACK[@]}" spef --corner slow \
  --spef $BAD_VIEWS/net_missing.spef --netlist $HANDOFF/cpmd_chip.v
expect readback_gds_size 1 "FAIL gds size" "${READBACK[@]}" gds --gds $BAD_VIEWS/narrow.gds --def $FINAL_DEF

# MUTANT PROOFS
expect mutant_saturation_125 1 "FAIL saturation_125" $PYTHON scripts/mutant_proofs/prove.py \
  $CASES/mutant_saturation_125.tsv

# A combiner whose sum gate never closes must fail, which shows that a register behind a closed
# gate keeps its value in the proofs.
expect mutant_gate_always_open 1 "FAIL sum_gate_always_open" $PYTHON scripts/mutant_proofs/prove.py \
  $CASES/mutant_gate_always_open.tsv

# SIMULATIONS
# The scan shift and replay cases corrupt a copy of a tester file, so `make tester-files` must
# have run first.
TESTER=build/cpmd_chip/tester
REPLAY_BENCH=(tb/tester/tester_pins.sv tb/tester/chip_socket.sv tb/tester/pattern_replay_tb.sv)

# Runs the scan shift bench on a copy of the chain table made by the given command.
scan_order_case() {
  local name=$1
  shift
  mkdir -p "$OUT/$name"
  "$@" "$TESTER/chain_order.tsv" > "$OUT/$name.tsv" &&
    $PYTHON tb/scan/write_cell_checks.py "$OUT/$name.tsv" "$OUT/$name/scan_chain_order.sv" &&
    tools/sim/run.sh "$OUT/$name/sim.log" 300 scan_shift_tb "$NETLIST" tb/tap_master.sv tb/scan/scan_shift_tb.sv \
      "$OUT/$name/scan_chain_order.sv" +seed=1
}

# Replays a copy of a pattern file with one expected value flipped.
replay_flipped() {
  local name=$1 file=$2
  shift 2
  awk "$@" -f $CASES/flip_strobe.awk "$TESTER/$file" > "$OUT/$name.txt" &&
    tools/sim/run.sh "$OUT/$name/sim.log" 300 pattern_replay_tb "$NETLIST" "${REPLAY_BENCH[@]}" +pattern="$OUT/$name.txt"
}

expect scan_order_swapped 1 "chain 5, bit 600" scan_order_case scan_order_swapped \
  awk -v chain=5 -v bit=600 -f $CASES/chain_order_swap.awk
expect scan_order_parity 1 "chain 2, bit 100" scan_order_case scan_order_parity \
  awk -v chain=2 -v bit=100 -f $CASES/chain_order_parity.awk
expect scan_order_short 1 "chain 5 scan-out after shift edge" scan_order_case scan_order_short \
  awk -F '\t' '{ line[NR] = $0 } $1 == 5 && $4 == "flop" { last = NR } END { for (row = 1; row <= NR; row++) if (row != last) print line[row] }'
expect replay_mbist_pass_flag 1 "tdo is 1, expected L" replay_flipped replay_mbist_pass_flag mbist_patterns.txt \
  -v label=MBIST_STATUS -v count=2 -v offset=5 -v pin=tdo
expect replay_flush_bit 1 "out_data[0] is 0, expected H" replay_flipped replay_flush_bit scan_flush_patterns.txt \
  -v label="0011 flush" -v count=1 -v offset=1131 -v "pin=out_data[0]"
expect reset_x_unreset_tdo 1 "tdo unknown" tools/sim/run.sh $OUT/reset/sim.log 300 reset_x_tb \
  $CASES/reset_x_unreset_tdo.v tb/reset/reset_x_tb.sv

# THREE-STATE OUTPUTS
# Each case runs a copy of the final netlist with one pad enable tied or left open, or changes one
# released strobe in a copy of a tester file.
netlist_case() {
  local name=$1 edit=$2 top=$3
  shift 3
  sed -f "$CASES/$edit.sed" "$NETLIST" > "$OUT/$name.v" &&
    tools/sim/run.sh "$OUT/$name/sim.log" 300 "$top" "$OUT/$name.v" "$@"
}

expect replay_tdo_released 1 "tdo is z, expected H" replay_flipped replay_tdo_released mbist_patterns.txt \
  -v label=IDCODE -v count=1 -v offset=0 -v pin=tdo -v released=H
expect replay_miso_released 1 "spi_miso is z, expected L" replay_flipped replay_miso_released \
  scan_flush_patterns.txt -v label="0011 flush" -v count=1 -v offset=100 -v pin=spi_miso -v released=L
expect writer_tdo_enable_high 1 "tdo is 0 at a strobe, where the chip releases it" netlist_case \
  writer_tdo_enable_high tdo_enable_high mbist_pattern_tb tb/tester/tester_pins.sv tb/tester/chip_socket.sv \
  tb/tester/pattern_writer.sv tb/tester/mbist_pattern_tb.sv +pattern="$OUT/writer_tdo_enable_high.txt"
expect reset_tdo_enable_high 1 "tdo driven at" netlist_case reset_tdo_enable_high tdo_enable_high reset_x_tb \
  tb/reset/reset_x_tb.sv
expect reset_miso_enable_open 1 "spi_miso unknown at" netlist_case reset_miso_enable_open miso_enable_open reset_x_tb \
  tb/reset/reset_x_tb.sv
expect mbist_stuck_bit 1 "MBIST pass flags 0x6ff" tools/sim/run.sh $OUT/mbist/sim.log 1800 cpmd_tb,mbist_stuck_bit \
  "$NETLIST" tb/*.sv $CASES/mbist_stuck_bit.sv +test=mbist +seed=1

# SCAN SHIFT WITH RELEASED LINES
# The TAP driver or the bench, whichever sees it first, fails on a driven tdo.
SCAN_ORDER=$OUT/scan/scan_chain_order.sv
mkdir -p "$OUT/scan"
$PYTHON tb/scan/write_cell_checks.py "$TESTER/chain_order.tsv" "$SCAN_ORDER" > "$OUT/scan/write.log" 2>&1 ||
  { echo "FAIL: cannot write $SCAN_ORDER"; exit 1; }
SCAN_BENCH=(tb/tap_master.sv tb/scan/scan_shift_tb.sv "$SCAN_ORDER" +seed=1)

scan_bench_case() {
  local name=$1
  sed -f "$CASES/$name.sed" tb/scan/scan_shift_tb.sv > "$OUT/$name.sv" &&
    tools/sim/run.sh "$OUT/$name/sim.log" 300 scan_shift_tb "$NETLIST" tb/tap_master.sv "$OUT/$name.sv" \
      "$SCAN_ORDER" +seed=1
}

expect scan_tdo_enable_high 1 "BENCH FAIL: tdo" netlist_case scan_tdo_enable_high tdo_enable_high scan_shift_tb \
  "${SCAN_BENCH[@]}"
expect scan_miso_enable_high 1 "BENCH FAIL: spi_miso pad 0, where it must be released" netlist_case \
  scan_miso_enable_high miso_enable_high scan_shift_tb "${SCAN_BENCH[@]}"
expect scan_miso_no_pullup 1 "BENCH FAIL: spi_miso line z, where the pull-up" scan_bench_case scan_miso_no_pullup

# CHAIN TRACE
# Each case traces a copy of the final netlist with one scan path broken.
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
LIBERTY=(--liberty "$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  --liberty "$KIT/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
  --liberty "$KIT/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
  --liberty "$KIT/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib")

trace_case() {
  local name=$1
  sed -f "$CASES/$name.sed" "$NETLIST" > "$OUT/$name.v" &&
    $PYTHON scripts/trace_chains.py "$OUT/$name.v" "${LIBERTY[@]}" --output "$OUT/$name.tsv"
}

expect trace_no_driver 1 "net scan_lockup_0_0_q has no driver" trace_case trace_no_driver
expect trace_unknown_cell 1 "scan_lockup_0_0 is a sg13g2_dllrq_9, which no library given defines" \
  trace_case trace_unknown_cell
expect trace_loop 1 "FAIL scan_out: out_data[0]: loop through net" trace_case trace_loop
expect trace_open_end 1 "FAIL chain_order: chain 3 stops at" trace_case trace_open_end
expect trace_gate_closed 1 "the clock gate is not held open in scan shift" trace_case trace_gate_closed

if [ $missed -ne 0 ]; then
  echo "$missed checks did not fail as expected"
  exit 1
fi
echo "every check failed on its bad case"
