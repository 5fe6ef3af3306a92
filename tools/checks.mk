# PROJECT CHECKS ON THE LAYOUT
# These read what the layout flow left under $(BUILD) and never start it, so run them after
# `make final`. A missing input fails the check.
CHECKS_DIR := $(BUILD)/checks
TESTER_DIR := $(BUILD)/tester
TESTER_FILES := chain_order.tsv mbist_patterns.txt scan_flush_patterns.txt
CHECK_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CHECK_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
CHECK_LEFS := $(CHECK_PLATFORM)/sg13g2_tech.lef $(CHECK_PLATFORM)/sg13g2_stdcell.lef \
  $(CHECK_PLATFORM)/sg13g2_io.lef $(CHECK_PLATFORM)/bondpad_70x70.lef \
  $(CHECK_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(CHECK_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
CHAIN_FILE := $(BUILD)/scan_stitch/chains.tsv
PLACED_DEF := $(BUILD)/place/cpmd_chip.def
FINAL_DEF := $(BUILD)/final/cpmd_chip.def
FINAL_NETLIST := $(BUILD)/final/cpmd_chip.v
BENCH_DIR := tb

.PHONY: checks check-chains check-utilization check-hold-buffers scan-shift reset-x mbist-netlist \
  check-failures tester-files tester-replay

checks: check-chains check-utilization check-hold-buffers scan-shift reset-x mbist-netlist tester-replay

check-chains:
	$(PYTHON) scripts/check_chains.py $(CHAIN_FILE) --netlist $(FINAL_NETLIST)

check-utilization:
	$(PYTHON) scripts/check_utilization.py --placed $(PLACED_DEF) --routed $(FINAL_DEF) \
	  $(addprefix --lef ,$(CHECK_LEFS))

check-hold-buffers:
	$(PYTHON) scripts/check_hold_buffers.py --def $(FINAL_DEF) $(addprefix --lef ,$(CHECK_LEFS))

# SIMULATIONS ON THE FINAL NETLIST
# The simulator runs four-state from X with the kit's cell and macro models (tools/sim/run.sh).
# SIM_KNOWN_START holds the options of a run with every register of the chip starting at {start}
# (0 or 1), which the planted-fault checks fill in.
ATPG_KNOWN_START := --two-state={start} --two-state-module cpmd_chip
SIM_ENV = SIM_THREADS=$(TOOL_THREADS) POPPY=$(POPPY) SIM_KNOWN_START="$(ATPG_KNOWN_START)"
SIM_RUN = $(SIM_ENV) tools/sim/run.sh
SCAN_SEED ?= 1

# The bench checks every flop and lockup latch by instance name, from the chain table traced
# on the final netlist.
scan-shift: $(TESTER_DIR)/chain_order.tsv
	@mkdir -p $(CHECKS_DIR)/scan_shift
	$(PYTHON) $(BENCH_DIR)/scan/write_cell_checks.py $< $(CHECKS_DIR)/scan_shift/scan_chain_order.sv
	$(SIM_RUN) $(CHECKS_DIR)/scan_shift/sim.log 300 scan_shift_tb $(FINAL_NETLIST) $(BENCH_DIR)/tap_master.sv \
	  $(BENCH_DIR)/scan/scan_shift_tb.sv $(CHECKS_DIR)/scan_shift/scan_chain_order.sv +seed=$(SCAN_SEED)

reset-x:
	$(SIM_RUN) $(CHECKS_DIR)/reset_x/sim.log 300 reset_x_tb $(FINAL_NETLIST) $(BENCH_DIR)/reset/reset_x_tb.sv

mbist-netlist:
	$(SIM_RUN) $(CHECKS_DIR)/mbist/sim.log 1800 cpmd_tb $(FINAL_NETLIST) $(sort $(wildcard $(BENCH_DIR)/*.sv)) \
	  +test=mbist +seed=1

# TESTER FILES
# The chain table is traced on the final netlist, and the pattern files are written by benches
# that run the final netlist. A failed step leaves no file behind.
TESTER_WORK := $(TESTER_DIR)/work

# The layout's files are named by their absolute paths, which no layout rule matches, so a newer
# netlist remakes the tester files and make never starts a layout stage for them.
TESTER_NETLIST := $(abspath $(FINAL_NETLIST))
TESTER_STITCH := $(abspath $(CHAIN_FILE))
TESTER_BENCH := $(BENCH_DIR)/tester/tester_pins.sv $(BENCH_DIR)/tester/chip_socket.sv
TESTER_WRITER := $(TESTER_BENCH) $(BENCH_DIR)/tester/pattern_writer.sv

tester-files: $(addprefix $(TESTER_DIR)/,$(TESTER_FILES))

$(TESTER_DIR)/chain_order.tsv: $(TESTER_NETLIST) scripts/trace_chains.py $(TESTER_STITCH)
	@mkdir -p $(TESTER_WORK)
	$(PYTHON) scripts/trace_chains.py $(FINAL_NETLIST) $(addprefix --liberty ,$(SLOW_LIBS)) --output $@.new \
	  --stitch $(CHAIN_FILE) --differences $(TESTER_WORK)/chain_differences.tsv
	mv $@.new $@

$(TESTER_WORK)/scan_chain_order.sv: $(TESTER_DIR)/chain_order.tsv $(BENCH_DIR)/scan/write_cell_checks.py
	@mkdir -p $(@D)
	$(PYTHON) $(BENCH_DIR)/scan/write_cell_checks.py $< $@ --no-cells

$(TESTER_DIR)/mbist_patterns.txt: $(TESTER_NETLIST) $(TESTER_WRITER) $(BENCH_DIR)/tester/mbist_pattern_tb.sv
	@mkdir -p $(TESTER_WORK)
	$(SIM_RUN) $(TESTER_WORK)/mbist_writer/sim.log 300 mbist_pattern_tb $(FINAL_NETLIST) $(TESTER_WRITER) \
	  $(BENCH_DIR)/tester/mbist_pattern_tb.sv +pattern=$@.new
	mv $@.new $@

$(TESTER_DIR)/scan_flush_patterns.txt: $(TESTER_NETLIST) $(TESTER_WRITER) $(BENCH_DIR)/tester/scan_flush_pattern_tb.sv \
  $(TESTER_WORK)/scan_chain_order.sv
	$(SIM_RUN) $(TESTER_WORK)/flush_writer/sim.log 300 scan_flush_pattern_tb $(FINAL_NETLIST) $(TESTER_WRITER) \
	  $(TESTER_WORK)/scan_chain_order.sv $(BENCH_DIR)/tester/scan_flush_pattern_tb.sv +pattern=$@.new
	mv $@.new $@

# The MBIST readout is replayed at two phases of the free-running clk against the cycle grid,
# neither of them the writer's own.
REPLAY = $(SIM_RUN) $(TESTER_WORK)/$(1)/sim.log 300 pattern_replay_tb $(FINAL_NETLIST) $(TESTER_BENCH) \
  $(BENCH_DIR)/tester/pattern_replay_tb.sv +pattern=$(2)

tester-replay: $(TESTER_DIR)/mbist_patterns.txt $(TESTER_DIR)/scan_flush_patterns.txt
	$(call REPLAY,replay_mbist_phase0,$(TESTER_DIR)/mbist_patterns.txt) +clock_phase_ns=0.0
	$(call REPLAY,replay_mbist_phase1,$(TESTER_DIR)/mbist_patterns.txt) +clock_phase_ns=3.6
	$(call REPLAY,replay_scan_flush,$(TESTER_DIR)/scan_flush_patterns.txt)

# Every check above must fail on its bad case in tests/cases/checks.
check-failures: $(addprefix $(TESTER_DIR)/,$(TESTER_FILES))
	$(SIM_ENV) tests/cases/checks/expect_failures.sh

# SCAN TEST PATTERNS
# The test generator writes the raw patterns, the fault list and the coverage report into the
# tester folder. The chunk files start from scan entry each, so each runs alone. Their names are
# known only once the writer has run, so ATPG_FILES may be used in recipes only.
ATPG_RAW := $(TESTER_DIR)/atpg_patterns.raw
ATPG_FAULTS := $(TESTER_DIR)/atpg_faults.tsv
ATPG_LIST := $(TESTER_DIR)/atpg_patterns.list
ATPG_CHUNKS = $(shell cat $(ATPG_LIST))
ATPG_FILES = $(ATPG_CHUNKS) atpg_coverage.txt
ATPG_CHUNK_SIZE := 50
ATPG_CHECKS := $(CHECKS_DIR)/atpg
ATPG_LIBERTY := $(filter %/sg13g2_stdcell_slow_1p08V_125C.lib,$(SLOW_LIBS))

.PHONY: atpg-files atpg-replay atpg-planted atpg-redundant atpg-checks atpg-check-failures atpg-cases

atpg-files: $(ATPG_LIST)

$(ATPG_LIST): $(ATPG_RAW) $(TESTER_DIR)/scan_flush_patterns.txt scripts/atpg/write_tester.py
	$(PYTHON) scripts/atpg/write_tester.py --raw $(ATPG_RAW) --flush $(TESTER_DIR)/scan_flush_patterns.txt \
	  --chunk-size $(ATPG_CHUNK_SIZE) --out-dir $(TESTER_DIR) --list $@

# Eight chunks of 50 patterns took 90 s and 114 s as eight runs of one simulator thread each,
# against 93 s and 115 s with two threads each, so the replays run single-threaded. The simulator
# keeps its compiled netlist in a cache beside each log, 160 MB a run, which goes once the run has
# ended.
ATPG_JOBS := 8
ATPG_SIM_THREADS := 1
ATPG_REPLAY_BUDGET := 1800
ATPG_CHECK_BUDGET := 1800
ATPG_RUN = SIM_THREADS=$(ATPG_SIM_THREADS) POPPY=$(POPPY) $(PYTHON)
ATPG_REPLAY_COMMAND = tools/sim/run.sh {log} $(1) pattern_replay_tb {netlist} $(TESTER_BENCH) \
  $(BENCH_DIR)/tester/pattern_replay_tb.sv +pattern={pattern}

atpg-replay: $(ATPG_LIST)
	$(ATPG_RUN) scripts/atpg/replay_chunks.py --list $(ATPG_LIST) --netlist $(FINAL_NETLIST) \
	  --work $(ATPG_CHECKS)/replay --summary $(ATPG_CHECKS)/replay_summary.txt --jobs $(ATPG_JOBS) \
	  --run-seconds 900 --budget $(ATPG_REPLAY_BUDGET) --remove cache -- $(call ATPG_REPLAY_COMMAND,900)

# PLANTED FAULTS
# A fault credited in the shifts of the first patterns is replayed on patterns 0 to N from each known
# start, which took over 300 s a run on a loaded machine, so each run has 900 s.
# A seeded sample of the detected faults is planted one at a time. A fault of class DC must fail
# the replay of its first detecting pattern alone, which passes on the netlist as it is, and a
# fault of class DT must fail the scan flush. A fault that shows only as unknowns is run again
# with every register of the chip starting at 0, and again at 1.
ATPG_SAMPLE_SEED := 11

atpg-planted: $(ATPG_FAULTS) $(ATPG_RAW) $(TESTER_DIR)/scan_flush_patterns.txt
	$(ATPG_RUN) scripts/atpg/planted_faults.py --faults $(ATPG_FAULTS) --raw $(ATPG_RAW) \
	  --flush $(TESTER_DIR)/scan_flush_patterns.txt --netlist $(FINAL_NETLIST) --liberty $(ATPG_LIBERTY) \
	  --classes DC DT --count 100 --minimum 20 --seed $(ATPG_SAMPLE_SEED) --work $(ATPG_CHECKS)/planted \
	  --table $(ATPG_CHECKS)/planted.txt --jobs $(ATPG_JOBS) --run-seconds 900 --budget $(ATPG_CHECK_BUDGET) \
	  --known-start="$(ATPG_KNOWN_START)" --remove cache -- $(call ATPG_REPLAY_COMMAND,900)

# Each planted redundant fault must be proved equal to the netlist, one checker thread a job.
atpg-redundant: $(ATPG_FAULTS)
	EQCHECK=$(EQCHECK) $(PYTHON) scripts/atpg/redundant_faults.py --faults $(ATPG_FAULTS) --netlist $(FINAL_NETLIST) \
	  --liberty $(ATPG_LIBERTY) --count 20 --seed $(ATPG_SAMPLE_SEED) --work $(ATPG_CHECKS)/redundant \
	  --table $(ATPG_CHECKS)/redundant.txt --jobs $(ATPG_JOBS) --run-seconds 900 --budget $(ATPG_CHECK_BUDGET) \
	  -- $(PROVE_EQUAL) {golden} {candidate} {work} 1 600

atpg-checks: atpg-replay atpg-planted atpg-redundant

# Every pattern check must fail on its bad case in tests/cases/checks/atpg.
atpg-check-failures: $(ATPG_LIST) atpg-cases
	FINAL_NETLIST=$(FINAL_NETLIST) TESTER_DIR=$(TESTER_DIR) ATPG_FAILURES=$(CHECKS_DIR)/atpg_failures \
	  PROVE_EQUAL=$(PROVE_EQUAL) MAKE="$(MAKE)" $(SIM_ENV) tests/cases/checks/atpg/expect_failures.sh

# GENERATOR CASES
# The generator's own cases run on a small gated chip in tests/cases/checks/atpg/gated, so they
# need the compiled generator and the simulator but no layout.
atpg-cases: atpg-engine
	ATPG_ENGINE=$(ATPG_ENGINE) ATPG_CASES=$(CHECKS_DIR)/atpg_cases PYTHON=$(PYTHON) $(SIM_ENV) \
	  tests/cases/checks/atpg/generator_cases.sh
