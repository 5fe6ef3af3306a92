# ECO 1: RELEASED TDO AND MISO
# The ECO starts from the 1.0 final database, which make builds from the unchanged RTL and
# scripts and checks against the release's netlist and DEF. The patched sources live in a copy,
# so the 1.0 design stays buildable.
ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch eco/netlist_benches.patch eco/constraints.patch)
ECO_COPIED := rtl tb constraints design.json
ECO_CONFIG := signoff/cpmd_chip_eco1.toml
ECO_SDC := $(ECO_SRC)/constraints/func.sdc
ECO_START_DB := $(call stage_db,final)

.PHONY: eco eco-source eco-bench eco-trial eco-gds eco-signoff

eco: eco-gds eco-synth

# PATCHED COPY
# The copy is made again whenever a patch or a copied source changes.
$(ECO_SRC)/patched: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-source: $(ECO_SRC)/patched

eco-bench: $(ECO_SRC)/patched
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco1_bench

# START DATABASE
# The ECO runs only on the released 1.0 layout: its final netlist and DEF must carry the
# SHA-256 sums recorded for release 1.0.
$(ECO_DIR)/start.sha256: $(LAYOUT_DIR)/final/$(DESIGN_NAME).v $(LAYOUT_DIR)/final/$(DESIGN_NAME).def \
    eco/release_1.0.sha256
	@mkdir -p $(@D)
	sha256sum --check eco/release_1.0.sha256
	cp eco/release_1.0.sha256 $@

# ECO STAGES
# The trial stops after the pad swap and the placement of the new cells, and the sign-off's
# electrical check reads the pads' loads on it before anything is routed. Like the flow's
# stages, each runs again only when the content of one of its inputs changes.
eco_inputs := flow/cpmd_chip/eco.tcl $(FLOW_DIR)/lib/load.tcl $(FLOW_DIR)/lib/modes.tcl \
  $(FLOW_DIR)/$(DESIGN_NAME)/setup.tcl tools/layout.mk $(ECO_START_DB)

# The views' own make run sets ECO_VIEWS, so that only the flow's rules name the ECO's files.
ifndef ECO_VIEWS
$(ECO_DIR)/trial/eco_inputs.sha256 $(ECO_DIR)/final/eco_inputs.sha256: $(ECO_DIR)/%/eco_inputs.sha256: \
    $(ECO_SRC)/patched $(ECO_DIR)/start.sha256 FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(eco_inputs) $(ECO_SRC)/constraints/*; echo "$(LAYOUT_VERSION) $*"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco_run = DESIGN_NAME=$(DESIGN_NAME) FLOW_DIR=$(FLOW_DIR) STAGE_DIR=$(ECO_DIR)/$(1) \
  INPUT_DB=$(ECO_START_DB) SDC_FILE=$(ECO_SDC) $(2) \
  $(call layout_run,flow/cpmd_chip/eco.tcl) > $(ECO_DIR)/$(1)/eco.log 2>&1 \
  || { tail -n 20 $(ECO_DIR)/$(1)/eco.log; exit 1; }

$(ECO_DIR)/trial/$(DESIGN_NAME).odb: $(ECO_DIR)/trial/eco_inputs.sha256
	$(call eco_run,trial,ECO_TRIAL=1)

$(ECO_DIR)/trial/electrical.txt: $(ECO_DIR)/trial/$(DESIGN_NAME).odb $(ECO_CONFIG)
	$(SIGNOFF) run $(ECO_CONFIG) --only electrical -D eco_layout=$(ECO_DIR)/trial \
	  --out build/signoff/eco1_trial > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

eco-trial: $(ECO_DIR)/trial/electrical.txt

$(ECO_DIR)/final/$(DESIGN_NAME).odb: $(ECO_DIR)/final/eco_inputs.sha256 $(ECO_DIR)/trial/electrical.txt
	$(call eco_run,final)
endif

# ECO VIEWS
# The flow's own rules stream the GDS and write the hand-off views from the ECO's database, with
# the patched benches and the 1.0 stitch list for the tester files. The ECO's database is named
# old, so that those rules never start a layout stage in the ECO's folder.
ECO_VARS := ECO_VIEWS=1 LAYOUT_DIR=$(ECO_DIR) BUILD=$(ECO_DIR) SDC_FILE=$(ECO_SDC) \
  READBACK_DIR=$(ECO_DIR)/readback BENCH_DIR=$(ECO_SRC)/tb CHAIN_FILE=$(CHAIN_FILE)
ECO_OLD := -o $(ECO_DIR)/final/$(DESIGN_NAME).odb -o $(ECO_SYNTH_NETLIST)

eco-gds: $(ECO_DIR)/final/$(DESIGN_NAME).odb
	$(MAKE) gds $(ECO_VARS) $(ECO_OLD)

.PHONY: handoff readback eco-clock-report

handoff: eco-gds
	$(MAKE) views $(ECO_VARS) $(ECO_OLD)

readback:
	$(MAKE) views-readback $(ECO_VARS) $(ECO_OLD)

eco-clock-report:
	$(MAKE) clock-report $(ECO_VARS) $(ECO_OLD)
