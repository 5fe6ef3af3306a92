# LAYOUT FLOW
DESIGN_NAME ?= cpmd_chip
FLOW_DIR ?= flow
LAYOUT_DIR ?= build/$(DESIGN_NAME)
NETLIST ?= $(LAYOUT_DIR)/synth/$(DESIGN_NAME).v
SDC_FILE ?= constraints/func.sdc
OPENROAD_EXE ?= openroad

include tools/layout.mk

# STAGES
# Each stage reads the database of the one before it and saves its own under
# $(LAYOUT_DIR)/STAGE/. A stage runs again only when the content of one of its inputs changes:
# inputs.sha256 is rewritten only then, and the database depends on that file alone.
LAYOUT_STAGES := floorplan macros scan_swap grid spares global_place scan_stitch repair place groute \
  cts route eco fill final

floorplan_after :=
macros_after := floorplan
scan_swap_after := macros
grid_after := scan_swap
spares_after := grid
global_place_after := spares
scan_stitch_after := global_place
repair_after := scan_stitch
place_after := repair
groute_after := place
cts_after := place
route_after := cts
eco_after := route
fill_after := eco
final_after := fill

SDC_INPUTS ?= $(wildcard $(dir $(SDC_FILE))*.sdc $(dir $(SDC_FILE))*.tcl)
common_inputs := $(FLOW_DIR)/lib/load.tcl $(FLOW_DIR)/lib/parasitics.tcl $(FLOW_DIR)/$(DESIGN_NAME)/setup.tcl \
  $(SDC_INPUTS) tools/layout.mk
floorplan_inputs := $(FLOW_DIR)/$(DESIGN_NAME)/floorplan.tcl $(NETLIST)
macros_inputs := $(FLOW_DIR)/$(DESIGN_NAME)/floorplan.tcl
scan_swap_inputs := $(FLOW_DIR)/scan/swap.tcl
grid_inputs := $(FLOW_DIR)/$(DESIGN_NAME)/floorplan.tcl
spares_inputs := $(FLOW_DIR)/$(DESIGN_NAME)/floorplan.tcl
scan_stitch_inputs := $(FLOW_DIR)/scan/stitch.tcl $(FLOW_DIR)/scan/scan_enable.tcl
cts_inputs := $(FLOW_DIR)/$(DESIGN_NAME)/clock.tcl $(FLOW_DIR)/lib/modes.tcl
route_inputs := $(FLOW_DIR)/lib/modes.tcl
eco_inputs := $(FLOW_DIR)/lib/modes.tcl

# A stage runs its script in the flow library, unless the block names its own.
eco_script := $(FLOW_DIR)/$(DESIGN_NAME)/eco.tcl
stage_script = $(or $($(1)_script),$(FLOW_DIR)/lib/$(1).tcl)

stage_db = $(LAYOUT_DIR)/$(1)/$(DESIGN_NAME).odb

define layout_stage
$(LAYOUT_DIR)/$(1)/inputs.sha256: $(call stage_script,$(1)) $(common_inputs) $($(1)_inputs) \
    $(if $($(1)_after),$(call stage_db,$($(1)_after))) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE,$$^); echo "$(LAYOUT_VERSION)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call stage_db,$(1)): $(LAYOUT_DIR)/$(1)/inputs.sha256
	DESIGN_NAME=$(DESIGN_NAME) FLOW_DIR=$(FLOW_DIR) STAGE_DIR=$(LAYOUT_DIR)/$(1) \
	NETLIST=$(NETLIST) SDC_FILE=$(SDC_FILE) \
	$(if $($(1)_after),INPUT_DB=$(call stage_db,$($(1)_after))) \
	$(call layout_run,$(call stage_script,$(1))) > $(LAYOUT_DIR)/$(1)/$(1).log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/$(1)/$(1).log; exit 1; }

.PHONY: $(1)
$(1): $(call stage_db,$(1))
endef

$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

# VIEWS
# The placed views serve the checks in CI, the final ones the sign-off run.
$(LAYOUT_DIR)/place/$(DESIGN_NAME).def $(LAYOUT_DIR)/place/$(DESIGN_NAME).v: $(call stage_db,place) ;
$(LAYOUT_DIR)/final/$(DESIGN_NAME).def $(LAYOUT_DIR)/final/$(DESIGN_NAME).v: $(call stage_db,final) ;

$(LAYOUT_DIR)/%/$(DESIGN_NAME).png: $(LAYOUT_DIR)/%/$(DESIGN_NAME).def scripts/picture.tcl
	DESIGN_NAME=$(DESIGN_NAME) FLOW_DIR=$(FLOW_DIR) DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD_EXE) -exit -no_splash scripts/picture.tcl > $(@D)/picture.log 2>&1

.PHONY: picture clock-report FORCE
picture: $(LAYOUT_DIR)/place/$(DESIGN_NAME).png $(LAYOUT_DIR)/final/$(DESIGN_NAME).png
FORCE:

# CLOCK TREES
# Skew and insertion delay of each clock, the spread of clk at its registers and the clock
# gates' loads and slew, one corner a session. CLOCK_STAGE=cts reports the tree before routing,
# on wires estimated from the placement, and CLOCK_SPREAD_BUDGET replaces the block's budget.
CLOCK_STAGE ?= final
CLOCK_CORNERS := slow fast typ
CLOCK_REPORT := $(LAYOUT_DIR)/$(CLOCK_STAGE)/clock_report.txt
CLOCK_SPEF = $(if $(filter final,$(CLOCK_STAGE)),$(LAYOUT_DIR)/final/$(DESIGN_NAME).spef)

$(LAYOUT_DIR)/cts/$(DESIGN_NAME).def: $(call stage_db,cts) ;

$(CLOCK_REPORT): $(LAYOUT_DIR)/$(CLOCK_STAGE)/$(DESIGN_NAME).def scripts/clock_report.tcl \
    $(FLOW_DIR)/$(DESIGN_NAME)/clock.tcl FORCE
	@rm -f $@ $@.part
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  DESIGN_NAME=$(DESIGN_NAME) FLOW_DIR=$(FLOW_DIR) DEF=$< SDC=$(SDC_FILE) SPEF=$(CLOCK_SPEF) CORNER=$$corner \
	  CLOCK_SPREAD_BUDGET=$(CLOCK_SPREAD_BUDGET) $(OPENROAD_EXE) -exit -no_splash scripts/clock_report.tcl \
	    > $(@D)/clock_report.$$corner.log 2>&1 || status=1; \
	  grep -v '^\[' $(@D)/clock_report.$$corner.log >> $@.part; \
	done; \
	mv $@.part $@; \
	grep '^\(PASS\|FAIL\|Error\)' $@; \
	if [ $$status -ne 0 ]; then echo "clock report failed: $@"; exit 1; fi

clock-report: $(CLOCK_REPORT)

# UNIT PICTURE
# The README's picture: cells coloured by unit, SRAMs in a darker shade of their unit, and the
# pad ring, with no wires.
UNIT_PICTURE := $(LAYOUT_DIR)/final/units.png
UNIT_PICTURE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
  $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(SRAM_CELLS:%=$(SRAM_DIR)/lef/%.lef)

$(UNIT_PICTURE): $(LAYOUT_DIR)/final/$(DESIGN_NAME).def scripts/unit_picture.py
	$(PYTHON) scripts/unit_picture.py --def $< $(addprefix --lef ,$(UNIT_PICTURE_LEFS)) --width 480 --out $@

.PHONY: unit-picture
unit-picture: $(UNIT_PICTURE)

# CHIP GDS
# The final DEF is streamed with the kit's own cell layouts, and the seal ring and fill go into
# the design's top cell. The DEF changes only when the final stage runs again.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(SRAM_CELLS:%=$(SRAM_DIR)/lef/%.lef)
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
  $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(SRAM_CELLS:%=$(SRAM_DIR)/gds/%.gds)
KLAYOUT ?= klayout
GDS_THREADS ?= 4
CHIP_GDS := $(LAYOUT_DIR)/final/$(DESIGN_NAME).gds

# $(call stream_gds,DEF,GDS,LOG)
stream_gds = KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(KLAYOUT) -zz -r $(FLOW_DIR)/lib/gds.py \
  -rd def_file=$(1) -rd gds_file=$(2) -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
  -rd "lef_files=$(GDS_LEFS)" -rd "cell_gds_files=$(GDS_CELLS)" -rd seal_ring=1 \
  -rd threads=$(GDS_THREADS) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }

$(CHIP_GDS): $(LAYOUT_DIR)/final/$(DESIGN_NAME).def $(FLOW_DIR)/lib/gds.py
	@mkdir -p $(LAYOUT_DIR)/gds
	$(call stream_gds,$<,$@,$(LAYOUT_DIR)/gds/gds.log)
	mv $@.part $@

.PHONY: gds
gds: $(CHIP_GDS)

include $(FLOW_DIR)/handoff.mk
