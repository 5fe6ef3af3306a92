# PLACE AND ROUTE
# laypnr reads the flow's OpenROAD scripts unchanged.
LAYPNR ?= laypnr
LAYOUT_THREADS ?= 8
LAYOUT_VERSION := $(shell $(LAYPNR) -version 2>/dev/null)

# $(call layout_run,SCRIPT)
layout_run = $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) $(1)
