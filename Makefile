# Carline-TLE build
#
# make test      the checks that CI runs
# make signoff   every level from a clean checkout to GDS, then sign-off

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := $(ROOT)/build

.PHONY: all test signoff clean

all: test

include tools/tools.mk
include tb/bench.mk
include flow/part.mk
include flow/top.mk
include flow/eco.mk
include flow/views.mk
include scripts/record.mk
include scripts/census.mk
include tests/proofs/proofs.mk
include scripts/checks.mk
include scripts/signoff.mk

# Every level to GDS, the partition first because the top reads its views
# and its verdict. The top's layout runs beside the partition's sign-off.
SIGNOFF_RUN_JOBS ?= 8
# a release run adds --release here, which bars any open item
SIGNOFF_RUN_FLAGS ?=

signoff:
	$(MAKE) part-gds part-views
	signoff run signoff/tle_part.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_RUN_FLAGS) > $(BUILD)/signoff_tle_part.log 2>&1 & part=$$!; \
	  $(MAKE) top-gds; flow=$$?; wait $$part; tail -n 1 $(BUILD)/signoff_tle_part.log; [ $$flow -eq 0 ]
	signoff run signoff/tle_top.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_RUN_FLAGS) > $(BUILD)/signoff_tle_top.log 2>&1; \
	  tail -n 1 $(BUILD)/signoff_tle_top.log
	$(MAKE) signoff-scripts CHECKS_TOP_STAGE=final
	@grep -h '^SIGNOFF' $(BUILD)/signoff_tle_part.log $(BUILD)/signoff_tle_top.log
	@grep -q '^SIGNOFF PASS' $(BUILD)/signoff_tle_part.log && grep -q '^SIGNOFF PASS' $(BUILD)/signoff_tle_top.log \
	  || { echo "a level is not signed off"; exit 1; }

clean:
	rm -rf $(BUILD)/*
