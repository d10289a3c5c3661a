# Formal proofs, each into $(BUILD)/formal/<proof>/

FORMAL_DIR = $(BUILD)/formal
PYTHON ?= python3
SBY ?= sby

# Keep the default goal of the including Makefile
FORMAL_DEFAULT_GOAL := $(.DEFAULT_GOAL)

.PHONY: formal-lane-cycles formal-symbol-close

# Lane cycles mutant against the lane sequencer. LANE_CYCLES_STUCK=0 gives a
# mutant that is not equivalent, on which the target must fail.
LANE_CYCLES_DIR = $(FORMAL_DIR)/lane_cycles
LANE_CYCLES_STUCK ?= 1

formal-lane-cycles:
	@mkdir -p $(LANE_CYCLES_DIR)
	$(PYTHON) tests/formal/lane_cycles/mutate_lane_ctrl.py --stuck-at $(LANE_CYCLES_STUCK) \
	  rtl/lane_ctrl.sv $(LANE_CYCLES_DIR)/lane_ctrl_mutant.sv
	@rm -f $(LANE_CYCLES_DIR)/run_prove/status $(LANE_CYCLES_DIR)/run_cover/status
	@LANE_CTRL_MUTANT=$(abspath $(LANE_CYCLES_DIR)/lane_ctrl_mutant.sv) $(SBY) -f -j 2 \
	  --prefix $(LANE_CYCLES_DIR)/run tests/formal/lane_cycles/lane_cycles.sby \
	  > $(LANE_CYCLES_DIR)/sby.log 2>&1; status=$$?; \
	  grep -E 'summary: (engine|successful|  failed|  reached|counterexample)|DONE' $(LANE_CYCLES_DIR)/sby.log; \
	  test $$status -eq 0 || exit 1
	@for task in prove cover; do \
	  read verdict rest < $(LANE_CYCLES_DIR)/run_$$task/status || exit 1; \
	  test "$$verdict" = PASS || { echo "formal-lane-cycles: $$task $$verdict"; exit 1; }; \
	done
	@echo "formal-lane-cycles: PASS"

# Symbol close mutant against capture and common phase. SYMBOL_CLOSE_STUCK=0
# gives a mutant that is not equivalent, on which the target must fail.
SYMBOL_CLOSE_DIR = $(FORMAL_DIR)/symbol_close
SYMBOL_CLOSE_STUCK ?= 1

formal-symbol-close:
	@mkdir -p $(SYMBOL_CLOSE_DIR)
	$(PYTHON) tests/formal/symbol_close/mutate_phase.py --stuck-at $(SYMBOL_CLOSE_STUCK) \
	  rtl/phase.sv $(SYMBOL_CLOSE_DIR)/phase_mutant.sv
	@rm -f $(SYMBOL_CLOSE_DIR)/run_prove/status $(SYMBOL_CLOSE_DIR)/run_cover/status
	@PHASE_MUTANT=$(abspath $(SYMBOL_CLOSE_DIR)/phase_mutant.sv) $(SBY) -f -j 2 \
	  --prefix $(SYMBOL_CLOSE_DIR)/run tests/formal/symbol_close/symbol_close.sby \
	  > $(SYMBOL_CLOSE_DIR)/sby.log 2>&1; status=$$?; \
	  grep -E 'summary: (engine|successful|  failed|  reached|counterexample)|DONE' $(SYMBOL_CLOSE_DIR)/sby.log; \
	  test $$status -eq 0 || exit 1
	@for task in prove cover; do \
	  read verdict rest < $(SYMBOL_CLOSE_DIR)/run_$$task/status || exit 1; \
	  test "$$verdict" = PASS || { echo "formal-symbol-close: $$task $$verdict"; exit 1; }; \
	done
	@echo "formal-symbol-close: PASS"

.DEFAULT_GOAL := $(FORMAL_DEFAULT_GOAL)
