# TOOL COMMANDS
GATESYN ?= gatesyn
POPPY ?= poppy
EQCHECK ?= eqcheck
TCLSH ?= tclsh
TOOL_THREADS ?= 4

# LIBRARIES
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := \
  $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# SOURCES
RTL_FILES := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/mem/*.sv)) $(sort $(wildcard rtl/*.sv))
SDC_FILES := $(wildcard constraints/*.sdc constraints/*.tcl)

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/cpmd_chip.v

.PHONY: synth eqcheck equivalence

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl design.json $(RTL_FILES) $(SDC_FILES)
	@mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(TOOL_THREADS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

# EQUIVALENCE
# The project's Makefile calls the step by its function.
equivalence: eqcheck

# The checker refuses inputs in its working folder and paths through a link, so the job runs in
# the real build folder with its inputs one level below.
EQCHECK_NETLIST ?= $(BUILD)/place/cpmd_chip.v
EQCHECK_DIR = $(realpath $(BUILD))/eqcheck
SCAN_OUTPUTS := out_data

eqcheck: $(EQCHECK_NETLIST) $(SYNTH_NETLIST)
	@mkdir -p $(BUILD)/eqcheck/reference
	$(GATESYN) ref --top cpmd_chip $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	  --findings $(BUILD)/eqcheck/reference/cpmd_chip.v.findings -o $(BUILD)/eqcheck/reference/cpmd_chip.v $(RTL_FILES) \
	  > $(BUILD)/eqcheck/reference.log 2>&1 || { tail -20 $(BUILD)/eqcheck/reference.log; exit 1; }
	$(TCLSH) tools/eqcheck/prepare.tcl $(EQCHECK_NETLIST) $(BUILD)/eqcheck/reference/cpmd_chip.v $(EQCHECK_DIR) $(TOOL_THREADS)
	cd $(EQCHECK_DIR) && $(EQCHECK) --config cpmd_chip.yaml

# ECO SYNTHESIS
# The patched copy is synthesized by the same script from inside the copy, so it reads the
# copy's design.json and constraints. Its netlist is the equivalence reference of the ECO.
ECO_SYNTH_DIR := build/eco1/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/cpmd_chip.v

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_NETLIST)

ifndef ECO_VIEWS
$(ECO_SYNTH_NETLIST): tools/synth.tcl build/eco1/src/patched
	@mkdir -p $(ECO_SYNTH_DIR)
	cd build/eco1/src && $(GATESYN) $(abspath tools/synth.tcl) $(abspath $(ECO_SYNTH_DIR)) $(TOOL_THREADS) \
	  > $(abspath $(ECO_SYNTH_DIR))/synth.log 2>&1 || { tail -20 $(abspath $(ECO_SYNTH_DIR))/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(ECO_SYNTH_DIR)/synth.log
endif
