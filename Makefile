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
include scripts/checks.mk
include scripts/signoff.mk

clean:
	rm -rf $(BUILD)/*
