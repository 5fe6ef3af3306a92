# STUCK-AT PATTERNS
ATPG_SOURCES := $(sort $(wildcard scripts/atpg/*.cpp scripts/atpg/*.hpp))
ATPG_ENGINE := build/atpg/engine
CXXFLAGS_ATPG := -O2 -std=c++17 -pthread -Wall

.PHONY: atpg-engine atpg-generate

atpg-engine: $(ATPG_ENGINE)

$(ATPG_ENGINE): $(ATPG_SOURCES)
	@mkdir -p $(@D)
	$(CXX) $(CXXFLAGS_ATPG) -o $@.new $(filter %.cpp,$^)
	mv $@.new $@

# The generator runs on the final netlist, its traced chain order and the scan flush pattern,
# with a pinned thread count and seed, so one netlist gives one set of files.
ATPG_THREADS ?= 8
ATPG_GENERATOR_SEED ?= 1
ATPG_MODEL := $(TESTER_WORK)/atpg_model.txt
ATPG_OUTPUT_NAMES := atpg_patterns.raw atpg_faults.tsv atpg_coverage.txt
ATPG_OUTPUTS := $(addprefix $(TESTER_DIR)/,$(ATPG_OUTPUT_NAMES))

$(ATPG_MODEL): $(TESTER_NETLIST) $(TESTER_DIR)/chain_order.tsv scripts/atpg/build_model.py scripts/trace_chains.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/atpg/build_model.py $(FINAL_NETLIST) $(addprefix --liberty ,$(SLOW_LIBS)) \
	  --chains $(TESTER_DIR)/chain_order.tsv --output $@.new
	mv $@.new $@

# Timings go to the log only, so that the report repeats byte for byte.
atpg_run = $(ATPG_ENGINE) --model $(ATPG_MODEL) --flush $(TESTER_DIR)/scan_flush_patterns.txt \
  --threads $(ATPG_THREADS) --seed $(ATPG_GENERATOR_SEED) --raw $(1)/atpg_patterns.raw.new \
  --faults $(1)/atpg_faults.tsv.new --report $(1)/atpg_coverage.txt.new > $(1)/atpg.log 2>&1 \
  || { tail -n 20 $(1)/atpg.log; exit 1; }; \
  for file in $(ATPG_OUTPUT_NAMES); do mv $(1)/$$file.new $(1)/$$file; done

$(ATPG_OUTPUTS) &: $(ATPG_ENGINE) $(ATPG_MODEL) $(TESTER_DIR)/scan_flush_patterns.txt
	$(call atpg_run,$(TESTER_DIR))
	@grep -E '^(FIGURE|PASS)' $(TESTER_DIR)/atpg.log

atpg-generate: $(ATPG_OUTPUTS)

# A second run into its own folder must give the same files. atpg-compare compares a folder of
# such files with the tester folder alone, and its bad case gives it a folder of its own.
ATPG_REPEAT := $(TESTER_WORK)/repeat
ATPG_COMPARE_DIR ?= $(ATPG_REPEAT)

atpg_compare = (cd $(TESTER_DIR) && sha256sum $(ATPG_OUTPUT_NAMES)) > $(1)/first.sha256 \
  && (cd $(1) && sha256sum --check --quiet first.sha256) \
  && echo "PASS atpg_repeat: two runs give the same patterns, faults and report" \
  || { echo "FAIL atpg_repeat: a second run differs ($(1))"; exit 1; }

atpg-repeat: $(ATPG_OUTPUTS)
	@mkdir -p $(ATPG_REPEAT)
	$(call atpg_run,$(ATPG_REPEAT))
	@$(call atpg_compare,$(ATPG_REPEAT))

atpg-compare:
	@$(call atpg_compare,$(ATPG_COMPARE_DIR))
