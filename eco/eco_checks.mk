# ECO 1 CHECKS
# The project checks run again in a second make with the same settings as the ECO's views: the
# ECO's final database, the patched benches and the 1.0 stitch list, writing under $(ECO_DIR).
# The utilization is held to the 1.0 placement, because the ECO keeps it.
ECO_FINAL := $(ECO_DIR)/final
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_TESTER_DIR := $(ECO_DIR)/tester
ECO_CHECK_MAKE = $(MAKE) --no-print-directory $(ECO_VARS) $(ECO_OLD) PLACED_DEF=$(PLACED_DEF)

.PHONY: eco-checks eco-tester-files eco-tester-replay eco-check-failures eco-chain-order eco-compare-chain-order

eco-checks: eco-chain-order
	$(ECO_CHECK_MAKE) checks atpg-checks atpg-repeat

eco-tester-files: eco-chain-order
	$(ECO_CHECK_MAKE) tester-files

eco-tester-replay: eco-chain-order
	$(ECO_CHECK_MAKE) tester-replay

# SCAN TEST PATTERNS
# The pattern targets of release 1.1 are defined only in the second make, so each name here runs
# its namesake there.
ATPG_TARGETS := atpg-files atpg-replay atpg-planted atpg-redundant atpg-checks atpg-repeat atpg-compare \
  atpg-uniform-probe

.PHONY: $(ATPG_TARGETS) atpg

ifndef ECO_VIEWS
$(ATPG_TARGETS): eco-chain-order
	$(ECO_CHECK_MAKE) $@

atpg: atpg-files
endif

# CHAIN ORDER
# The ECO adds no scan flop and moves none, so the order traced on its netlist must equal the
# 1.0 tester file line for line. The bad cases give eco-compare-chain-order a file of their own.
ECO_ORDER = $(ECO_TESTER_DIR)/chain_order.tsv
RELEASE_ORDER := $(BUILD)/tester/chain_order.tsv
COMPARE_ORDER = cmp -s $(RELEASE_ORDER) $(ECO_ORDER) || { diff $(RELEASE_ORDER) $(ECO_ORDER) | head -n 8; \
  echo "FAIL chain_order: $(ECO_ORDER) differs from $(RELEASE_ORDER)"; exit 1; }; \
  echo "PASS chain_order: $(ECO_ORDER) equals $(RELEASE_ORDER)"

eco-chain-order: $(ECO_SRC)/patched $(RELEASE_ORDER)
	$(ECO_CHECK_MAKE) $(ECO_ORDER)
	@$(COMPARE_ORDER)

eco-compare-chain-order:
	@$(COMPARE_ORDER)

# BAD CASES
# Each ECO check must fail on its bad case in tests/cases/checks/eco.
eco-check-failures: eco-tester-files atpg-files
	ECO_NETLIST=$(ECO_FINAL)/cpmd_chip.v ECO_TESTER=$(ECO_TESTER_DIR) ECO_BENCH=$(ECO_SRC)/tb \
	  ECO_FAILURES=$(ECO_CHECKS_DIR)/failures MAKE="$(MAKE)" EQCHECK=$(EQCHECK) $(SIM_ENV) \
	  tests/cases/checks/eco/expect_failures.sh
