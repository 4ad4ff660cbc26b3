# GC recompression engine: build, test and sign-off
#
# make lint          RTL lint of both levels
# make model         regenerate the test vectors from the reference model
# make ci            what CI runs on every landing
# make signoff       every level from a clean checkout to GDS, then the sign-off command

SHELL := /bin/bash
PYTHON ?= python3
BUILD := build

LANE_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))
SIM_MODELS := $(sort $(wildcard tb/models/*.v))

.PHONY: all lint lint-lane lint-top model model-test ci signoff

all: lint

lint: lint-lane lint-top

lint-lane:
	verilator --lint-only -Wall -Wno-fatal --top-module gcr_lane $(LANE_RTL) $(SIM_MODELS)

lint-top:
	verilator --lint-only -Wall -Wno-fatal --top-module gcr_top $(TOP_RTL) $(SIM_MODELS)

model:
	$(PYTHON) model/make_cases.py tests/cases

model-test:
	cd model && $(PYTHON) -m unittest

include tools/tools.mk
-include flow/flow.mk
