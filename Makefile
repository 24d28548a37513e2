# Rupert-TRG build: tests, model, flow stages and sign-off

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
THREADS ?= 8

.PHONY: all test ci model cases units bench-verilator fourstate floorplan-check signoff handoff clean

all: test

# model self-checks and generated cases
model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py --out tests/cases

# unit benches
units:
	$(MAKE) -C tests/unit/front
	$(MAKE) -C tests/unit/fit
	$(MAKE) -C tests/unit/compare
	$(MAKE) -C tests/unit/ring
	$(MAKE) -C tests/unit/lane

# four-state reset simulation (Icarus)
fourstate:
	bash scripts/fourstate.sh

include flow/flow.mk

# the test command that CI runs
test:
	bash scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/*
