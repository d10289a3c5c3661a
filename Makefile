# chest: model, tests, implementation flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
export PYTHONPATH := $(CURDIR)/model

include flow/flow.mk

.PHONY: all ci test model-test unit-test bench early signoff clean

all: flow

# Model and vectors
model-test:
	$(PYTHON) -m pytest -q tests

# Unit benches
unit-test:
	bash tests/unit/despread/run.sh $(BUILD)/unit/despread
	$(PYTHON) tests/unit/front/run_front.py --work $(BUILD)/unit/front

# Sign-off groups that need only the sources
bench:
	signoff run signoff/chest.toml --only lock,design,bench

# Constraints and taps on the placed design
early: $(BUILD)/place/$(DESIGN).def
	signoff run signoff/chest.toml --early $(BUILD)/place/$(DESIGN).def

test: model-test unit-test bench

ci: test place early

signoff: flow
	signoff run signoff/chest.toml

clean:
	rm -rf $(BUILD)/*
