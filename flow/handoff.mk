# HAND-OFF VIEWS
HANDOFF_DIR ?= $(LAYOUT_DIR)/handoff
HANDOFF_CORNERS ?= slow fast
HANDOFF_MODES ?= func shift capture mbist tap
FINAL_DB := $(call stage_db,final)

# TESTER_DIR and TESTER_FILES come from the project checks, and so do the scan test patterns.
# Their chunk files are named only once the writer has run, so views copies
# ATPG_FILES in its recipe.
handoff_files := $(DESIGN_NAME).gds $(DESIGN_NAME).v $(DESIGN_NAME).lef pads.tsv mbist_sequence.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_NAME).$(corner).lib $(DESIGN_NAME).$(corner).spef) \
  $(HANDOFF_MODES:%=$(DESIGN_NAME).%.sdc) $(TESTER_FILES)

handoff_atpg_inputs := $(ATPG_LIST) $(TESTER_DIR)/atpg_coverage.txt
handoff_atpg = $(ATPG_FILES)

$(HANDOFF_DIR)/%: LAYOUT_THREADS = 4

$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(CHIP_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_NAME).v: $(LAYOUT_DIR)/final/$(DESIGN_NAME).v
	@mkdir -p $(@D)
	cp $< $@

# TESTER FILES
# The chain order traced on the final netlist stands in for the stitch stage's list.
$(TESTER_FILES:%=$(HANDOFF_DIR)/%): $(HANDOFF_DIR)/%: $(TESTER_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# The tester's MBIST steps are taken word for word from the interface document.
$(HANDOFF_DIR)/mbist_sequence.txt: doc/interface.rst
	@mkdir -p $(@D)
	awk '/^Tester sequences$$/ { found = 1 } found && /^Scan:$$/ { exit } found' $< > $@
	@grep -q '^MBIST:' $@ || { echo "no MBIST sequence in $<"; exit 1; }

# TIMING VIEWS PER CORNER
# The first corner's session also writes the abstract.
define handoff_corner
$(HANDOFF_DIR)/$(DESIGN_NAME).$(1).lib $(HANDOFF_DIR)/$(DESIGN_NAME).$(1).spef &: $(FINAL_DB) \
    $(FLOW_DIR)/lib/handoff.tcl $(FLOW_DIR)/lib/handoff_spef.tcl $(FLOW_DIR)/lib/parasitics.tcl $(SDC_INPUTS)
	@mkdir -p $(HANDOFF_DIR)
	DESIGN_NAME=$(DESIGN_NAME) FLOW_DIR=$(FLOW_DIR) HANDOFF_DIR=$(HANDOFF_DIR) CORNER=$(1) \
	INPUT_DB=$(FINAL_DB) SDC_FILE=$(SDC_FILE) \
	$$(call layout_run,$(FLOW_DIR)/lib/handoff.tcl) > $(HANDOFF_DIR)/$(1).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/$(1).log; exit 1; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

first_corner := $(firstword $(HANDOFF_CORNERS))
$(HANDOFF_DIR)/$(DESIGN_NAME).lef: $(HANDOFF_DIR)/$(DESIGN_NAME).$(first_corner).lib ;

# PAD LIST
$(HANDOFF_DIR)/pads.tsv: $(FINAL_DB) $(FLOW_DIR)/lib/handoff_pads.tcl $(FLOW_DIR)/$(DESIGN_NAME)/setup.tcl
	@mkdir -p $(@D)
	DESIGN_NAME=$(DESIGN_NAME) FLOW_DIR=$(FLOW_DIR) INPUT_DB=$(FINAL_DB) OUTPUT_PADS=$@ \
	$(call layout_run,$(FLOW_DIR)/lib/handoff_pads.tcl) > $(HANDOFF_DIR)/pads.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/pads.log; exit 1; }

# CONSTRAINTS PER MODE
$(HANDOFF_DIR)/$(DESIGN_NAME).%.sdc: $(dir $(SDC_FILE))%.sdc $(SDC_INPUTS) $(FINAL_DB) \
    $(FLOW_DIR)/lib/handoff_sdc.tcl
	@mkdir -p $(@D)
	DESIGN_NAME=$(DESIGN_NAME) FLOW_DIR=$(FLOW_DIR) INPUT_DB=$(FINAL_DB) SDC_FILE=$< OUTPUT_SDC=$@ \
	$(call layout_run,$(FLOW_DIR)/lib/handoff_sdc.tcl) > $(HANDOFF_DIR)/$*.sdc.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/$*.sdc.log; exit 1; }

.PHONY: views
views: $(handoff_files:%=$(HANDOFF_DIR)/%) $(handoff_atpg_inputs)
	rm -f $(HANDOFF_DIR)/atpg_patterns_*.txt
	cp $(addprefix $(TESTER_DIR)/,$(handoff_atpg)) $(HANDOFF_DIR)/
	cd $(HANDOFF_DIR) && sha256sum $(handoff_files) $(handoff_atpg) > SHA256SUMS

# READBACK
# Each view is read once by a tool other than its writer. The readback reads only what stands
# in $(HANDOFF_DIR), so a missing view fails it and no layout stage is started.
READBACK_DIR ?= build/readback
READBACK_VENV := $(READBACK_DIR)/venv
STA_EXE ?= sta
GDSTK_VERSION := 1.0.2
readback_run = $(PYTHON) scripts/readback/readback.py --log-dir $(READBACK_DIR) \
  --summary $(READBACK_DIR)/summary.txt --design $(DESIGN_NAME) --flow-dir $(FLOW_DIR) \
  --openroad $(OPENROAD_EXE) --sta $(STA_EXE) --gds-python $(READBACK_VENV)/bin/python
handoff_netlist := $(HANDOFF_DIR)/$(DESIGN_NAME).v
budget_mode := $(basename $(notdir $(SDC_FILE)))

$(READBACK_VENV)/bin/python:
	$(PYTHON) -m venv $(READBACK_VENV)
	$(READBACK_VENV)/bin/pip install --quiet gdstk==$(GDSTK_VERSION) || { rm -rf $(READBACK_VENV); exit 1; }

.PHONY: views-readback
views-readback: $(READBACK_VENV)/bin/python
	@mkdir -p $(READBACK_DIR)
	@rm -f $(READBACK_DIR)/summary.txt
	@status=0; \
	$(readback_run) lef --lef $(HANDOFF_DIR)/$(DESIGN_NAME).lef --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  --def $(LAYOUT_DIR)/final/$(DESIGN_NAME).def || status=1; \
	$(foreach corner,$(HANDOFF_CORNERS), \
	$(readback_run) liberty --corner $(corner) --liberty $(HANDOFF_DIR)/$(DESIGN_NAME).$(corner).lib \
	  --netlist $(handoff_netlist) --budget-sdc $(HANDOFF_DIR)/$(DESIGN_NAME).$(budget_mode).sdc || status=1; \
	$(readback_run) spef --corner $(corner) --spef $(HANDOFF_DIR)/$(DESIGN_NAME).$(corner).spef \
	  --netlist $(handoff_netlist) || status=1;) \
	$(foreach mode,$(HANDOFF_MODES), \
	$(readback_run) sdc --mode $(mode) --sdc $(HANDOFF_DIR)/$(DESIGN_NAME).$(mode).sdc \
	  --netlist $(handoff_netlist) || status=1;) \
	$(readback_run) gds --gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds --def $(LAYOUT_DIR)/final/$(DESIGN_NAME).def \
	  || status=1; \
	echo "$$(grep -c '^PASS' $(READBACK_DIR)/summary.txt) passed, $$(grep -c '^FAIL' $(READBACK_DIR)/summary.txt) failed" \
	  | tee -a $(READBACK_DIR)/summary.txt; \
	exit $$status
