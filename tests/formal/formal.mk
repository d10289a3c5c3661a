# Formal proofs, each into $(BUILD)/formal/<proof>/

FORMAL_DIR = $(BUILD)/formal
PYTHON ?= python3
SBY ?= sby

# Keep the default goal of the including Makefile
FORMAL_DEFAULT_GOAL := $(.DEFAULT_GOAL)

.PHONY: formal-lane-cycles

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

.DEFAULT_GOAL := $(FORMAL_DEFAULT_GOAL)
