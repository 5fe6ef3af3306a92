# Sintaluta-CPMD build
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/cpmd_chip.toml
BUILD := build/cpmd_chip

.PHONY: all model bench function mutants mutant-proofs coverage early check-floorplan ci signoff signoff-1.0 \
  handoff-1.0 readback-1.0 clean

all: ci

include tools/tools.mk
include tools/checks.mk
include flow/flow.mk
include eco/eco.mk
include eco/eco_checks.mk
include scripts/atpg/atpg.mk

# REFERENCE MODEL AND TEST CASES
model:
	$(PYTHON) model/make_cases.py

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff/coverage

mutant-proofs:
	$(PYTHON) scripts/mutant_proofs/prove.py

# CONSTRAINTS ON THE PLACED DESIGN
early: $(BUILD)/place/cpmd_chip.def
	$(SIGNOFF) run $(CONFIG) --early $< --out build/signoff/early

check-floorplan: $(BUILD)/place/cpmd_chip.def
	$(PYTHON) scripts/check_floorplan.py --def $< --setup flow/cpmd_chip/setup.tcl

# CONTINUOUS INTEGRATION
ci: function eco-bench place equivalence early check-floorplan atpg-engine

# FULL SIGN-OFF
# Release 1.1 is the ECO on the 1.0 layout, which make builds and checks against release 1.0
# first. The 1.0 sign-off stands while that layout's netlist and DEF are unchanged.
signoff: eco
	$(SIGNOFF) run $(ECO_CONFIG) --out build/signoff/cpmd_chip_eco1
	$(MAKE) eco-checks eco-clock-report handoff readback

signoff-1.0: gds
	$(SIGNOFF) run $(CONFIG) --out build/signoff/cpmd_chip
	$(MAKE) checks clock-report handoff-1.0 readback-1.0

handoff-1.0: views

readback-1.0: views-readback

clean:
	rm -rf build/cpmd_chip build/eco1 build/signoff
