# PROJECT CHECKS ON THE LAYOUT
# These read what the layout flow left under $(BUILD) and never start it, so run them after
# `make final`. A missing input fails the check.
CHECKS_DIR := $(BUILD)/checks
CHECK_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CHECK_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
CHECK_LEFS := $(CHECK_PLATFORM)/sg13g2_tech.lef $(CHECK_PLATFORM)/sg13g2_stdcell.lef \
  $(CHECK_PLATFORM)/sg13g2_io.lef $(CHECK_PLATFORM)/bondpad_70x70.lef \
  $(CHECK_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(CHECK_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
CHAIN_FILE := $(BUILD)/scan_stitch/chains.tsv
PLACED_DEF := $(BUILD)/place/cpmd_chip.def
FINAL_DEF := $(BUILD)/final/cpmd_chip.def
FINAL_NETLIST := $(BUILD)/final/cpmd_chip.v

.PHONY: checks check-chains check-utilization check-hold-buffers scan-shift reset-x mbist-netlist \
  check-failures

checks: check-chains check-utilization check-hold-buffers scan-shift reset-x mbist-netlist

check-chains:
	$(PYTHON) scripts/check_chains.py $(CHAIN_FILE) --netlist $(FINAL_NETLIST)

check-utilization:
	$(PYTHON) scripts/check_utilization.py --placed $(PLACED_DEF) --routed $(FINAL_DEF) \
	  $(addprefix --lef ,$(CHECK_LEFS))

check-hold-buffers:
	$(PYTHON) scripts/check_hold_buffers.py --def $(FINAL_DEF) $(addprefix --lef ,$(CHECK_LEFS))

# SIMULATIONS ON THE FINAL NETLIST
# The simulator runs four-state from X with the kit's cell and macro models (tools/sim/run.sh).
SIM_RUN = SIM_THREADS=$(TOOL_THREADS) POPPY=$(POPPY) tools/sim/run.sh
SCAN_SEED ?= 1

# The chain lengths count flops only, because a lockup latch adds no shift cycle.
scan-shift:
	@mkdir -p $(CHECKS_DIR)/scan_shift
	awk -F'\t' 'NR > 1 && $$4 !~ /^sg13g2_dl[lh]/ {count[$$1]++} \
	  END {for (chain in count) print "+chain" chain "=" count[chain]}' $(CHAIN_FILE) \
	  > $(CHECKS_DIR)/scan_shift/lengths.f
	$(SIM_RUN) $(CHECKS_DIR)/scan_shift/sim.log 900 scan_shift_tb $(FINAL_NETLIST) tb/tap_master.sv \
	  tb/scan/scan_shift_tb.sv -f $(CHECKS_DIR)/scan_shift/lengths.f +seed=$(SCAN_SEED)

reset-x:
	$(SIM_RUN) $(CHECKS_DIR)/reset_x/sim.log 300 reset_x_tb $(FINAL_NETLIST) tb/reset/reset_x_tb.sv

mbist-netlist:
	$(SIM_RUN) $(CHECKS_DIR)/mbist/sim.log 1800 cpmd_tb $(FINAL_NETLIST) $(sort $(wildcard tb/*.sv)) \
	  +test=mbist +seed=1

# Every check above must fail on its bad case in tests/cases/checks.
check-failures:
	SIM_THREADS=$(TOOL_THREADS) POPPY=$(POPPY) tests/cases/checks/expect_failures.sh
