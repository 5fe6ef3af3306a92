# Sintaluta-CPMD build
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/cpmd_chip.toml
BUILD := build/cpmd_chip

.PHONY: all model figures census bench function mutants mutant-proofs coverage early check-floorplan ci signoff handoff \
  readback atpg clean

all: ci

include tools/tools.mk
include tools/checks.mk
include flow/flow.mk
include scripts/atpg/atpg.mk

# REFERENCE MODEL AND TEST CASES
model:
	$(PYTHON) model/make_cases.py

# Model and RTL runs behind the specification's figures on MU_SHIFT, slips and reset delays.
figures:
	model/figures/run.sh

# Load rate of every clk register group, and each clock gate's open share, in the workload run.
census:
	scripts/census/run.sh build/census 4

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
ci: function place equivalence equivalence-bad early check-floorplan atpg-engine

# FULL SIGN-OFF
# Every stage from synthesis to the GDS, the sign-off command on the final layout, then the
# project's own checks, the scan test patterns, the hand-off views and their readback. The readback
# reads only the hand-off folder and names no view as a prerequisite, so it runs in a make of its
# own after the views are written, also under make -j.
signoff: gds
	$(SIGNOFF) run $(CONFIG) --out build/signoff/cpmd_chip
	$(MAKE) checks clock-report atpg-checks atpg-repeat handoff
	$(MAKE) readback

handoff: views

atpg: atpg-files

readback: views-readback

clean:
	rm -rf build/cpmd_chip build/signoff build/atpg build/readback
