# Full-scale flag ECO: function sign-off, patched testbench and reset X check

ECO_CONFIG = signoff/chest_eco.toml
ECO_FUNCTION_OUT = $(BUILD)/signoff/eco_function
ECO_BENCH_WORK = $(ECO_BUILD)/bench
ECO_BENCH_TOP = chest_full_scale_tb
ECO_BENCH_FILE = $(ECO_SRC)/tb/chest_full_scale_tb.sv
ECO_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
ECO_SIM_THREADS = 4

.PHONY: eco-function eco-bench eco-reset-xcheck

eco-function: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(ECO_FUNCTION_OUT)

# Every run of the patched testbench, as the configuration's extra bench lists them.
# A release counts no extra bench, so this target stands for it there.
eco-bench: THREADS = $(ECO_SIM_THREADS)
eco-bench: eco-source
	@rm -rf $(ECO_BENCH_WORK)
	@mkdir -p $(ECO_BENCH_WORK)
	@$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(["$(ECO_SRC)/rtl/macros/%s.v" % m for m in d["macros"]] + d["files"] + sys.argv[2:]))' \
	  $(ECO_DESIGN_JSON) $(ECO_CELL_MODELS) $(ECO_BENCH_FILE) > $(ECO_BENCH_WORK)/files.f
	@$(PYTHON) -c 'import sys, tomllib; c = tomllib.load(open(sys.argv[1], "rb")); print("\n".join([b["plusargs"] for b in c["extra_bench"] if b["top"] == sys.argv[2]][0]))' \
	  $(ECO_CONFIG) $(ECO_BENCH_TOP) > $(ECO_BENCH_WORK)/runs.txt
	@command='$(subst {files},$(ECO_BENCH_WORK)/files.f,$(subst {top},$(ECO_BENCH_TOP),$(SIMULATOR)))'; \
	runs=0; failed=0; \
	while read -r plusargs; do \
	  runs=$$((runs + 1)); log=$(ECO_BENCH_WORK)/run_$$runs.log; \
	  $$command $$plusargs +period_ns=0.709 > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "pass  $$plusargs"; \
	  else \
	    echo "FAIL  $$plusargs (exit $$status, $$log)"; grep -m 5 '^ERROR' $$log; failed=$$((failed + 1)); \
	  fi; \
	done < $(ECO_BENCH_WORK)/runs.txt; \
	echo "eco-bench: $$((runs - failed)) of $$runs runs passed"; \
	test $$runs -gt 0 && test $$failed -eq 0

# The reset check resolves file names against its design file's folder, and
# eco/design.json names them from the project root as sign-off does, so the check
# reads a copy whose names start in the patched tree.
eco-reset-xcheck: THREADS = $(ECO_SIM_THREADS)
eco-reset-xcheck: eco-source
	@$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; d["files"] = [f[len(p):] if f.startswith(p) else f for f in d["files"]]; print(json.dumps(d, indent=2))' \
	  $(ECO_DESIGN_JSON) $(ECO_SRC) > $(ECO_SRC)/design.json
	$(PYTHON) scripts/reset_xcheck.py --simulator '$(SIMULATOR)' --design $(ECO_SRC)/design.json --work $(CHECKS)/eco_reset_xcheck

# Model tests of the patched copy
.PHONY: eco-model-test
eco-model-test: eco-source
	cd $(ECO_SRC) && PYTHONPATH=$(CURDIR)/$(ECO_SRC)/model $(PYTHON) -m pytest -q tests
