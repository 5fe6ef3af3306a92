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

.PHONY: synth eqcheck eqcheck-bad equivalence equivalence-bad equivalence-1.1 equivalence-1.1-bad

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl design.json $(RTL_FILES) $(SDC_FILES)
	@mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(TOOL_THREADS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

# EQUIVALENCE
# The project's Makefile calls the step by its function.
equivalence: eqcheck
equivalence-bad: eqcheck-bad

# The checker refuses inputs in its working folder and paths through a link, so each job runs in
# the real build folder with its inputs one level below.
EQCHECK_NETLIST ?= $(BUILD)/place/cpmd_chip.v
EQCHECK_DIR = $(realpath $(BUILD))/eqcheck
EQCHECK_REFERENCE := $(BUILD)/eqcheck/reference/cpmd_chip.v
SCAN_OUTPUTS := out_data

eqcheck_job = $(TCLSH) tools/eqcheck/prepare.tcl $(2) $(3) $(EQCHECK_DIR)/$(1) $(TOOL_THREADS) || exit 5; \
  EQCHECK=$(EQCHECK) tools/eqcheck/run_job.sh $(EQCHECK_DIR)/$(1) $(1)

$(EQCHECK_REFERENCE): $(RTL_FILES)
	@mkdir -p $(@D)
	$(GATESYN) ref --top cpmd_chip $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	  --findings $@.findings -o $@ $(RTL_FILES) > $(BUILD)/eqcheck/reference.log 2>&1 \
	  || { tail -20 $(BUILD)/eqcheck/reference.log; exit 1; }

# The proof runs in two steps, the synthesized netlist against the RTL and the placed netlist
# against the synthesized one. Both claim that every start of their candidate acts as a start of
# their golden, so together they prove the placed netlist against the RTL. In one step the checker
# found no relation between the registers of the 2.0 placed netlist and the RTL in 2,425 s, while
# the two steps take about 80 and 5 s.
eqcheck: $(EQCHECK_NETLIST) $(SYNTH_NETLIST) $(EQCHECK_REFERENCE)
	@$(call eqcheck_job,synthesis,$(SYNTH_NETLIST),$(EQCHECK_REFERENCE))
	@$(call eqcheck_job,layout,$(EQCHECK_NETLIST),$(SYNTH_NETLIST))

# Bad case: copies of both netlists with the core side of the tdo pad tied low. Each step has to
# find the difference (exit 1).
EQCHECK_BAD := $(BUILD)/eqcheck/bad
tdo_tied_low = sed -E -z "s/(u_pad_tdo +\([^;]*\.c2p\()[^)]*\)/\11'b0)/" $(1) > $(2) && grep -q "c2p(1'b0)" $(2)

eqcheck-bad: $(EQCHECK_NETLIST) $(SYNTH_NETLIST) $(EQCHECK_REFERENCE)
	@mkdir -p $(EQCHECK_BAD)
	@$(call tdo_tied_low,$(SYNTH_NETLIST),$(EQCHECK_BAD)/synthesized.v)
	@$(call tdo_tied_low,$(EQCHECK_NETLIST),$(EQCHECK_BAD)/placed.v)
	@$(call eqcheck_job,bad/synthesis,$(EQCHECK_BAD)/synthesized.v,$(EQCHECK_REFERENCE)); test $$? -eq 1
	@$(call eqcheck_job,bad/layout,$(EQCHECK_BAD)/placed.v,$(SYNTH_NETLIST)); test $$? -eq 1

# EQUIVALENCE WITH RELEASE 1.1
# Release 2.0 keeps the function of release 1.1 at the ports. The 1.1 sources come from their
# commit, so the check runs from a clean clone. The 2.0 netlist is the final one unless named.
RELEASE_1_1 := 125d6d7
RELEASE_1_1_NETLIST ?= $(BUILD)/final/cpmd_chip.v

equivalence-1.1: $(RELEASE_1_1_NETLIST)
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) TCLSH=$(TCLSH) \
	  tools/eqcheck/against_release.sh $(RELEASE_1_1) $< $(BUILD)/release_1.1 $(TOOL_THREADS) "$(SCAN_OUTPUTS)"

# Bad case: the copy of the netlist has the enable of the control registers' gate tied low, so no
# register write lands. The 1.1 RTL still proves against its netlist, and the release job has to
# find the difference (exit 1).
equivalence-1.1-bad: $(RELEASE_1_1_NETLIST)
	@mkdir -p $(BUILD)/release_1.1_bad
	sed -E -z "s/(u_reg_file\.u_control_gate\.u_gate +\([^;]*\.GATE\()[^)]*\)/\11'b0)/" $< > $(BUILD)/release_1.1_bad/cpmd_chip.v
	grep -q "GATE(1'b0)" $(BUILD)/release_1.1_bad/cpmd_chip.v
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) TCLSH=$(TCLSH) tools/eqcheck/against_release.sh $(RELEASE_1_1) \
	  $(BUILD)/release_1.1_bad/cpmd_chip.v $(BUILD)/release_1.1_bad/work $(TOOL_THREADS) "$(SCAN_OUTPUTS)"; test $$? -eq 1

# A planted copy of the final netlist is proved equal to it by this script, which the pattern
# checks and their bad cases call by the variable's name.
PROVE_EQUAL := tools/eqcheck/prove_planted.sh
