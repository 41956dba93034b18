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
include scripts/idle_power.mk

# Every level to GDS, the partition first because the top reads its views
# and its verdict. The layout is signed off at both grades: the
# specification's 1.06 GHz and the 1.2 GHz grade (the _1200 configurations).
# Both partition runs go beside the top's layout, on four jobs each, and
# then both top runs side by side on six jobs each, which took about 16 GB
# together on the layouts of runs P9 and T9.
SIGNOFF_PART_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 6
# a release run adds --release here, which bars any open item
SIGNOFF_RUN_FLAGS ?=
SIGNOFF_CONFIGS := tle_part tle_part_1200 tle_top tle_top_1200
SIGNOFF_RUNS := $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))
signoff_log = $(BUILD)/signoff_$(1).log
signed_off = tail -n 1 $(call signoff_log,$(1)) | grep -q '^SIGNOFF PASS '

.PHONY: $(SIGNOFF_RUNS) signoff-verdicts

# The sign-off runs and the scripts go through make, so that make -n
# signoff lists them without running them. The scripts run with -k, so that
# one failing script still leaves the figures of the rest.
signoff:
	$(MAKE) part-gds part-views
	$(MAKE) --no-print-directory -j 3 -O signoff-run-tle_part signoff-run-tle_part_1200 top-gds
	@$(call signed_off,tle_part) && $(call signed_off,tle_part_1200) \
	  || { echo "a partition run is not signed off, so neither top is run"; exit 1; }
	$(MAKE) --no-print-directory -j 2 -O signoff-run-tle_top signoff-run-tle_top_1200
	$(MAKE) -k signoff-scripts CHECKS_TOP_STAGE=final; \
	  $(MAKE) --no-print-directory signoff-verdicts SIGNOFF_SCRIPTS_STATUS=$$?

# A failing run does not stop make: the verdicts are judged afterwards.
$(SIGNOFF_RUNS): signoff-run-%:
	signoff run signoff/$*.toml -j $(if $(filter tle_part%,$*),$(SIGNOFF_PART_JOBS),$(SIGNOFF_TOP_JOBS)) \
	  $(SIGNOFF_RUN_FLAGS) > $(call signoff_log,$*) 2>&1; tail -n 1 $(call signoff_log,$*)

SIGNOFF_SCRIPTS_STATUS ?= 0

signoff-verdicts:
	@misses=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  grep -h '^SIGNOFF' $(BUILD)/signoff_$$config.log || echo "no verdict in $(BUILD)/signoff_$$config.log"; \
	  tail -n 1 $(BUILD)/signoff_$$config.log | grep -q '^SIGNOFF PASS ' || misses=$$((misses + 1)); \
	done; \
	[ $(SIGNOFF_SCRIPTS_STATUS) -eq 0 ] || echo "a sign-off script failed"; \
	[ $$misses -eq 0 ] || echo "$$misses of $(words $(SIGNOFF_CONFIGS)) sign-off runs are not SIGNOFF PASS"; \
	[ $(SIGNOFF_SCRIPTS_STATUS) -eq 0 ] && [ $$misses -eq 0 ]

clean:
	rm -rf $(BUILD)/*
