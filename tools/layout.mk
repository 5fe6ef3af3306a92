# PLACE AND ROUTE
# laypnr reads the flow's OpenROAD scripts unchanged.
LAYPNR ?= laypnr
LAYOUT_THREADS ?= 8
LAYOUT_VERSION := $(shell $(LAYPNR) -version 2>/dev/null)

# $(call layout_run,SCRIPT)
layout_run = $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) $(1)

# TREE BUILDER
# Left unbounded, laypnr's tree builder spends skew on setup slack. -max_skew asks every tree to
# stay within 0.2 ns, so hold repair and the port registers see a balanced tree.
export CTS_TOOL_OPTIONS := -max_skew 0.2
