# chest: model, tests, implementation flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
export PYTHONPATH := $(CURDIR)/model

include flow/flow.mk
include tests/formal/formal.mk

.PHONY: all ci test model-test unit-test bench bench-1500 function early early-1500 early-1410 signoff grade-checks clean

all: flow

# Model and vectors
model-test:
	$(PYTHON) -m pytest -q tests

# Unit benches
unit-test:
	bash tests/unit/despread/run.sh $(BUILD)/unit/despread
	$(PYTHON) tests/unit/front/run_front.py --work $(BUILD)/unit/front
	bash tests/unit/lane/run.sh $(BUILD)/unit/lane
	bash tests/unit/ctrl/run.sh $(BUILD)/unit/ctrl
	SIMULATOR='$(SIMULATOR)' bash tests/unit/macro_gates/run.sh $(BUILD)/unit/macro_gates
	SIMULATOR='$(SIMULATOR)' bash tests/unit/split_gate/run.sh $(BUILD)/unit/split_gate
	SIMULATOR='$(SIMULATOR)' bash tests/unit/buffer/run.sh $(BUILD)/unit/buffer

# Speed grades
# One layout is signed off at two grades: 1.41 GHz under signoff/chest.toml and
# 1.5 GHz under signoff/chest_1500.toml. Each grade has its own functional
# constraints and design file; design_1500.json is written by scripts/grade_design.py.

# Sign-off groups that need only the sources
# The bench runs at each grade's period; coverage and mutants, which repeat the same
# runs on the same RTL many times, run at the 1.41 GHz grade here and at both in
# make signoff.
bench:
	signoff run signoff/chest.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/bench

bench-1500:
	signoff run signoff/chest_1500.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/bench_1500

function:
	signoff run signoff/chest.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/function

# Constraints and taps on the placed design, at both grades
early: early-1500 early-1410

early-1500: $(BUILD)/place/$(DESIGN).def
	signoff run signoff/chest_1500.toml --early $(BUILD)/place/$(DESIGN).def -j 4 --out $(BUILD)/signoff/early_1500

early-1410: $(BUILD)/place/$(DESIGN).def
	signoff run signoff/chest.toml --early $(BUILD)/place/$(DESIGN).def -j 4 --out $(BUILD)/signoff/early

test: model-test unit-test bench

# Every step stops make on failure, so reaching the last line means all passed.
# Each group's steps share the machine, side by side, to keep the run near half an
# hour: the function group, the 1.5 GHz grade's bench and the flow, with the
# floorplan check and the early sign-off of both grades once placement is done.
CI_FIRST = model-test unit-test reset-xcheck formal-lane-cycles formal-symbol-close
CI_TOGETHER = function bench-1500 route check-floorplan early
CI_LAST = check-route scan-check equiv
CI_STEPS = $(CI_FIRST) $(CI_TOGETHER) $(CI_LAST)

ci:
	$(MAKE) -j 3 $(CI_FIRST)
	$(MAKE) -j 5 $(CI_TOGETHER)
	$(MAKE) -j 3 $(CI_LAST)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Own checks on the routed block
CHECK_LAYOUT ?= $(ROUTED)/$(DESIGN).def
CHECKS ?= $(BUILD)/checks
CHECK_VIEWS ?= $(VIEW_DIR)
CHECK_CHAINS ?= $(BUILD)/scan/chains.txt
# The power sources stand in the part that both grades share.
CHECK_CONFIG ?= signoff/$(DESIGN)_block.toml

.PHONY: unit-breakdown checks clock-report clock-insertion loop-report loop-report-place macro-gates flat-timing lockup-hops port-slack liberty-boundary utilization vt-share ir-sources reset-xcheck

checks: clock-report clock-insertion loop-report macro-gates flat-timing lockup-hops port-slack liberty-boundary utilization vt-share ir-sources reset-xcheck scan-check formal-lane-cycles formal-symbol-close

clock-report loop-report clock-insertion: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS)
	@LAYOUT_FILE=$(CHECK_LAYOUT) EXTRACTED_SPEF=$(CHECKS)/$@.spef $(TIMING_REPORT) scripts/$(subst -,_,$@).tcl \
	  > $(CHECKS)/$@.log 2>&1; status=$$?; tail -14 $(CHECKS)/$@.log; exit $$status

# Macro clock gates on the routed wires at the slow corner
macro-gates: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS)
	@LAYOUT_FILE=$(CHECK_LAYOUT) LIB_CORNERS=slow EXTRACTED_SPEF=$(CHECKS)/macro-gates.spef $(TIMING_REPORT) scripts/macro_gates.tcl \
	  > $(CHECKS)/macro-gates.log 2>&1; status=$$?; grep -v '^\[WARNING' $(CHECKS)/macro-gates.log | tail -14; exit $$status

# The loop report on the placement, with ideal clocks and estimated wires
loop-report-place: $(BUILD)/place/$(DESIGN).def
	@mkdir -p $(CHECKS)
	@LAYOUT_FILE=$(BUILD)/place/$(DESIGN).odb IDEAL_CLOCKS=1 $(TIMING_REPORT) scripts/loop_report.tcl \
	  > $(CHECKS)/loop-report-place.log 2>&1; status=$$?; tail -14 $(CHECKS)/loop-report-place.log; exit $$status

# Flat timing: one session a mode, on the routed wires
FLAT_TIMING_SDCS ?= $(CHECK_SDC) $(SHIFT_SDC)

flat-timing: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS)
	@for sdc in $(FLAT_TIMING_SDCS); do \
	  log=$(CHECKS)/flat-timing_$$(basename $$sdc .sdc).log; \
	  LAYOUT_FILE=$(CHECK_LAYOUT) TIMING_SDC=$$sdc EXTRACTED_SPEF=$(CHECKS)/flat-timing.spef $(TIMING_REPORT) scripts/flat_timing.tcl \
	    > $$log 2>&1; status=$$?; grep -v '^\[WARNING' $$log | tail -9; \
	  test $$status -eq 0 || exit 1; \
	done

# Hold of the scan hops between the clocks: shift mode, fast corner alone
lockup-hops: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS)
	@LAYOUT_FILE=$(CHECK_LAYOUT) TIMING_SDC=$(SHIFT_SDC) LIB_CORNERS=fast SCAN_CHAINS=$(CHECK_CHAINS) \
	  EXTRACTED_SPEF=$(CHECKS)/lockup-hops.spef $(TIMING_REPORT) scripts/lockup_hops.tcl \
	  > $(CHECKS)/lockup-hops.log 2>&1; status=$$?; grep -v '^\[WARNING' $(CHECKS)/lockup-hops.log | tail -9; exit $$status

# Port groups of the routed block, a session a corner, beside the Liberty models' figures
port-slack: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS)
	@for corner in slow fast; do \
	  log=$(CHECKS)/port-slack_$$corner.log; \
	  rm -f $(CHECKS)/port-slack_$$corner.txt; \
	  LAYOUT_FILE=$(CHECK_LAYOUT) LIB_CORNERS=$$corner EXTRACTED_SPEF=$(CHECKS)/port-slack.spef \
	    PORT_SLACK_TABLE=$(CHECKS)/port-slack_$$corner.txt \
	    $(TIMING_REPORT) scripts/port_slack.tcl > $$log 2>&1; status=$$?; \
	  grep -v '^\[WARNING' $$log | tail -6; \
	  test $$status -eq 0 || exit 1; \
	done

# Port timing of the hand-off Liberty models in a one-cell wrapper, a session a corner,
# against the block's own port slack of the same corner
liberty-boundary: $(CHECK_VIEWS)/$(DESIGN)_SS.lib $(CHECK_VIEWS)/$(DESIGN)_FF.lib scripts/liberty_boundary.tcl port-slack
	@mkdir -p $(CHECKS)/liberty-boundary
	@for pair in SS:slow FF:fast; do \
	  corner=$${pair%%:*}; block=$(CHECKS)/port-slack_$${pair##*:}.txt; \
	  log=$(CHECKS)/liberty-boundary/$$corner.log; \
	  MODEL_LIB=$(CHECK_VIEWS)/$(DESIGN)_$$corner.lib MODEL_CORNER=$$corner BOUNDARY_DIR=$(CHECKS)/liberty-boundary \
	    BLOCK_SLACKS=$$block \
	    $(TIMING_REPORT) scripts/liberty_boundary.tcl > $$log 2>&1; status=$$?; \
	  grep -v '^\[\|^read \|^generated-by' $$log | tail -12; \
	  test $$status -eq 0 && grep -q '^liberty boundary passed' $$log || exit 1; \
	done

# Utilization, keep-outs, pin sides, macro orientation, chains and layers on the routed layout
# Cells of despread, derotation and the lane by part, from the synthesized netlist
unit-breakdown: $(BUILD)/synth/$(DESIGN).v
	$(PYTHON) scripts/unit_breakdown.py $< -o $(BUILD)/synth/parts.txt
	@cat $(BUILD)/synth/parts.txt

utilization: $(CHECK_LAYOUT)
	$(PYTHON) scripts/check_floorplan.py $(CHECK_LAYOUT) $(foreach lef,$(FLOORPLAN_LEFS),--lef $(lef)) --flow flow

vt-share: $(CHECK_LAYOUT)
	$(PYTHON) scripts/vt_share.py $(CHECK_LAYOUT)

ir-sources: $(CHECK_LAYOUT)
	$(PYTHON) scripts/ir_sources.py $(CHECK_LAYOUT) --check $(CHECK_CONFIG) > /dev/null

reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py --simulator '$(SIMULATOR)' --design $(DESIGN_JSON) --work $(CHECKS)/reset_xcheck

# Sign-off of the whole block, then the own checks (SIGNOFF_FLAGS=--release for a release)
SIGNOFF_FLAGS ?=

# Both grades judge the one layout in turn (a whole sign-off takes too much memory to
# run two side by side). The own checks run at the implementation grade (1.5 GHz),
# and those that take the period run again at 1.41 GHz in build/checks_1410. The
# checks take their grade from CHECK_SDC, never from FUNC_SDC, which the flow's stage
# keys hold: a FUNC_SDC given here rebuilt the whole block at 709 ps.
GRADE_CHECKS = clock-report loop-report macro-gates flat-timing port-slack liberty-boundary

signoff: flow views
	signoff run signoff/chest_1500.toml -j 4 $(SIGNOFF_FLAGS)
	signoff run signoff/chest.toml -j 4 $(SIGNOFF_FLAGS)
	$(MAKE) checks extra-bench
	$(MAKE) grade-checks

grade-checks:
	$(MAKE) $(GRADE_CHECKS) extra-bench CHECK_SDC=$(FUNC_SDC_1410) CHECKS=$(BUILD)/checks_1410 \
	  EXTRA_BENCH_WORK=$(BUILD)/extra_bench_1410 EXTRA_BENCH_DESIGN=design.json

# Runs of the configuration's extra bench, which a release does not count
# The runs take the core period of the grade's design file, as sign-off's bench does.
EXTRA_BENCH_WORK ?= $(BUILD)/extra_bench
EXTRA_BENCH_DESIGN ?= design_1500.json
EXTRA_BENCH_CELLS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

.PHONY: extra-bench
extra-bench: THREADS = 4
extra-bench:
	@rm -rf $(EXTRA_BENCH_WORK)
	@mkdir -p $(EXTRA_BENCH_WORK)
	@$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(["rtl/macros/%s.v" % m for m in d["macros"]] + d["files"] + sys.argv[2:]))' \
	  $(DESIGN_JSON) $(EXTRA_BENCH_CELLS) > $(EXTRA_BENCH_WORK)/files.f
	@$(PYTHON) -c 'import sys, tomllib; c = tomllib.load(open(sys.argv[1], "rb")); b = c["extra_bench"]; assert len(b) == 1; print(b[0]["top"]); print("\n".join(b[0]["files"])); print("\n".join(b[0]["plusargs"]))' \
	  signoff/$(DESIGN)_block.toml > $(EXTRA_BENCH_WORK)/bench.txt
	@top=$$(sed -n 1p $(EXTRA_BENCH_WORK)/bench.txt); sed -n 2p $(EXTRA_BENCH_WORK)/bench.txt >> $(EXTRA_BENCH_WORK)/files.f; \
	sed -n '3,$$p' $(EXTRA_BENCH_WORK)/bench.txt > $(EXTRA_BENCH_WORK)/runs.txt; \
	command='$(subst {files},$(EXTRA_BENCH_WORK)/files.f,$(SIMULATOR))'; command=$${command/\{top\}/$$top}; \
	period=$$($(PYTHON) -c 'import json, sys; c = [c for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"]; assert len(c) == 1; print(c[0]["period_ns"])' $(EXTRA_BENCH_DESIGN)) || exit 1; \
	echo "extra-bench: core period $$period ns from $(EXTRA_BENCH_DESIGN)"; \
	runs=0; failed=0; \
	while read -r plusargs; do \
	  runs=$$((runs + 1)); log=$(EXTRA_BENCH_WORK)/run_$$runs.log; \
	  $$command $$plusargs +period_ns=$$period > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "pass  $$plusargs"; \
	  else \
	    echo "FAIL  $$plusargs (exit $$status, $$log)"; grep -m 5 '^ERROR' $$log; failed=$$((failed + 1)); \
	  fi; \
	done < $(EXTRA_BENCH_WORK)/runs.txt; \
	echo "extra-bench: $$((runs - failed)) of $$runs runs passed"; \
	test $$runs -gt 0 && test $$failed -eq 0

clean:
	rm -rf $(BUILD)/*

# Power by unit and kind from a whole sign-off run, with the workload's clock gate and
# macro duties, for the run record
POWER_RUN ?= $(BUILD)/signoff/chest
POWER_TABLE ?= $(BUILD)/signoff/power_table.rst
POWER_LIMITS ?= signoff/chest.limits.toml

.PHONY: power-table
power-table:
	$(PYTHON) scripts/power_table.py $(POWER_RUN) --limits $(POWER_LIMITS) -o $(POWER_TABLE)
