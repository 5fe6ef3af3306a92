# HAND-OFF VIEWS
HANDOFF_DIR ?= $(LAYOUT_DIR)/handoff
HANDOFF_CORNERS ?= slow fast
HANDOFF_MODES ?= func shift capture mbist tap
FINAL_DB := $(call stage_db,final)

handoff_files := $(DESIGN_NAME).gds $(DESIGN_NAME).v $(DESIGN_NAME).lef pads.tsv chains.tsv \
  mbist_sequence.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_NAME).$(corner).lib $(DESIGN_NAME).$(corner).spef) \
  $(HANDOFF_MODES:%=$(DESIGN_NAME).%.sdc)

$(HANDOFF_DIR)/%: LAYOUT_THREADS = 4

$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(CHIP_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_NAME).v: $(LAYOUT_DIR)/final/$(DESIGN_NAME).v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/chains.tsv: $(LAYOUT_DIR)/scan_stitch/chains.tsv
	@mkdir -p $(@D)
	cp $< $@

# The tester's MBIST steps are taken word for word from the interface document.
$(HANDOFF_DIR)/mbist_sequence.txt: doc/interface.rst
	@mkdir -p $(@D)
	awk '/^Tester sequences$$/ { found = 1 } found && /^Scan:$$/ { exit } found' $< > $@
	@grep -q '^MBIST:' $@ || { echo "no MBIST sequence in $<"; exit 1; }

# TIMING VIEWS PER CORNER
# The first corner's session also writes the abstract and the pad list.
define handoff_corner
$(HANDOFF_DIR)/$(DESIGN_NAME).$(1).lib $(HANDOFF_DIR)/$(DESIGN_NAME).$(1).spef &: $(FINAL_DB) \
    $(FLOW_DIR)/lib/handoff.tcl $(SDC_INPUTS)
	@mkdir -p $(HANDOFF_DIR)
	DESIGN_NAME=$(DESIGN_NAME) FLOW_DIR=$(FLOW_DIR) HANDOFF_DIR=$(HANDOFF_DIR) CORNER=$(1) \
	INPUT_DB=$(FINAL_DB) SDC_FILE=$(SDC_FILE) \
	$$(call layout_run,$(FLOW_DIR)/lib/handoff.tcl) > $(HANDOFF_DIR)/$(1).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/$(1).log; exit 1; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

first_corner := $(firstword $(HANDOFF_CORNERS))
$(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_DIR)/pads.tsv: $(HANDOFF_DIR)/$(DESIGN_NAME).$(first_corner).lib ;

# CONSTRAINTS PER MODE
$(HANDOFF_DIR)/$(DESIGN_NAME).%.sdc: constraints/%.sdc $(wildcard constraints/*.tcl) $(FINAL_DB) \
    $(FLOW_DIR)/lib/handoff_sdc.tcl
	@mkdir -p $(@D)
	DESIGN_NAME=$(DESIGN_NAME) FLOW_DIR=$(FLOW_DIR) INPUT_DB=$(FINAL_DB) SDC_FILE=$< OUTPUT_SDC=$@ \
	$(call layout_run,$(FLOW_DIR)/lib/handoff_sdc.tcl) > $(HANDOFF_DIR)/$*.sdc.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/$*.sdc.log; exit 1; }

.PHONY: handoff
handoff: $(handoff_files:%=$(HANDOFF_DIR)/%)
	cd $(HANDOFF_DIR) && sha256sum $(handoff_files) > SHA256SUMS
