# Full-scale flag ECO on release 1.1's routed database

ECO_BUILD = $(BUILD)/full_scale
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCH = eco/full_scale.patch
ECO_DESIGN_JSON = eco/design.json
ECO_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN_JSON) 2>/dev/null)
ECO_SOURCE_TREES = rtl model scripts tb tests

.PHONY: eco-source eco-synth

eco-source: $(ECO_SRC)/applied
eco-synth: $(ECO_BUILD)/synth/$(DESIGN).v

# Patched copy
# The testbench copy is made before patching, so that the patch changes a copy and the
# locked testbench stays as it is in both trees.
$(ECO_BUILD)/source.sha: FORCE
	$(call stage_key,$(ECO_PATCH) $(shell git ls-files $(ECO_SOURCE_TREES) 2>/dev/null),patch -p1)

$(ECO_SRC)/applied: $(ECO_BUILD)/source.sha
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	git ls-files -z $(ECO_SOURCE_TREES) | xargs -0 cp --parents -t $(ECO_SRC)
	cp tb/chest_tb.sv $(ECO_SRC)/tb/chest_full_scale_tb.sv
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	@touch $@

$(ECO_RTL_FILES): $(ECO_SRC)/applied ;

# Synthesis of the patched copy, by the same script and settings as release 1.1
ECO_SYNTHESIS = $(call synthesis_command,$(ECO_RTL_FILES),$(ECO_BUILD)/synth)
ECO_SYNTH_INPUTS = $(ECO_RTL_FILES) $(FUNC_SDC) $(COMMON_SDC) tools/synth.tcl $(MACRO_LIBS) $(MACRO_LEFS)

$(ECO_BUILD)/synth/inputs.sha: $(ECO_SRC)/applied FORCE
	$(call stage_key,$(ECO_SYNTH_INPUTS),$(ECO_SYNTHESIS))

$(ECO_BUILD)/synth/$(DESIGN).v: $(ECO_BUILD)/synth/inputs.sha
	$(call run_stage,full_scale/synth,$(ECO_SYNTHESIS))
	python3 scripts/count_cells.py $@ -o $(ECO_BUILD)/synth/units.txt
	@cat $(ECO_BUILD)/synth/units.txt

# Cones of the new and changed registers
ECO_CELL_LEFS = $(foreach vt,$(LAYOUT_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
ECO_SCOPES = u_readout/ u_ctrl/ u_apb/

$(ECO_BUILD)/edit/cones.txt: $(ECO_BUILD)/synth/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v eco/cones.py
	@mkdir -p $(@D)
	python3 eco/cones.py --old $(BUILD)/synth/$(DESIGN).v --new $< $(addprefix --lef ,$(ECO_CELL_LEFS)) \
	  $(addprefix --scope ,$(ECO_SCOPES)) -o $@.new > $(@D)/cones_log.txt || { cat $(@D)/cones_log.txt; exit 1; }
	@mv $@.new $@
	@head -1 $(@D)/cones_log.txt

# Edit and placement of the new cells
ECO_RELEASE_DB = $(BUILD)/final/$(DESIGN).odb
ECO_EDIT_INPUTS = $(ECO_BUILD)/edit/cones.txt $(ECO_RELEASE_DB) $(BUILD)/scan/chains.txt $(FUNC_SDC) $(SHIFT_SDC) $(COMMON_SDC) \
	flow/setup.tcl flow/write_views.tcl eco/edit.tcl
ECO_EDIT_SESSION = env RELEASE_DB=$(ECO_RELEASE_DB) CONE_FILE=$(ECO_BUILD)/edit/cones.txt SCAN_CHAINS=$(BUILD)/scan/chains.txt \
	$(ECO_LAYOUT) eco/edit.tcl

.PHONY: eco-place
eco-place: $(ECO_BUILD)/place/$(DESIGN).odb

$(ECO_BUILD)/place/inputs.sha: $(ECO_BUILD)/edit/cones.txt $(BUILD)/final/$(DESIGN).def FORCE
	$(call stage_key,$(ECO_EDIT_INPUTS),$(ECO_EDIT_SESSION))

$(ECO_BUILD)/place/$(DESIGN).odb: $(ECO_BUILD)/place/inputs.sha
	$(call run_stage,full_scale/edit,$(ECO_EDIT_SESSION))
	@grep '^eco:' $(ECO_BUILD)/edit/log.txt

# Equivalence of the placed ECO netlist with the patched RTL, before routing
ECO_EQUIV_DIR = $(ECO_BUILD)/equiv_place
ECO_PLACE_NETLIST = $(ECO_BUILD)/place/$(DESIGN)_logic.v

.PHONY: eco-equiv-place
eco-equiv-place: $(ECO_EQUIV_DIR)/result.txt

$(ECO_PLACE_NETLIST): $(ECO_BUILD)/place/$(DESIGN).odb ;

$(ECO_EQUIV_DIR)/result.txt: $(ECO_PLACE_NETLIST) $(ECO_BUILD)/synth/$(DESIGN).v $(ECO_RTL_FILES) tools/equiv_job.py tools/tools.mk
	@rm -rf $@ $(ECO_EQUIV_DIR)/in $(ECO_EQUIV_DIR)/job.yaml $(ECO_EQUIV_DIR)/report.json
	@mkdir -p $(ECO_EQUIV_DIR)/in
	$(EQUIV_REFERENCE) -o $(ECO_EQUIV_DIR)/in/reference.v --findings $(ECO_EQUIV_DIR)/in/findings.txt $(ECO_RTL_FILES) \
	  > $(ECO_EQUIV_DIR)/reference_log.txt 2>&1 || { tail -20 $(ECO_EQUIV_DIR)/reference_log.txt; exit 1; }
	$(EQUIV_JOB) --folder $(ECO_EQUIV_DIR) --netlist $(ECO_PLACE_NETLIST) --stages $(ECO_BUILD)/synth/stages
	@echo "equiv: log in $(ECO_EQUIV_DIR)/log.txt"
	@start=$$(date +%s); \
	( cd "$$(readlink -f $(ECO_EQUIV_DIR))" && $(EQUIV_CHECK) ) > $(ECO_EQUIV_DIR)/log.txt 2>&1; status=$$?; \
	$(EQUIV_RESULT) --folder $(ECO_EQUIV_DIR) --netlist $(ECO_PLACE_NETLIST) --status $$status --seconds $$(( $$(date +%s) - start ))
	@grep '^verdict' $@ > $(ECO_EQUIV_DIR)/verdict.txt
	@cat $@

# Incremental routing, after the placed netlist is proved
# The key reads the verdict alone, because the result also gives the proof's time.
ECO_ROUTE_INPUTS = $(ECO_BUILD)/place/$(DESIGN).odb $(ECO_EQUIV_DIR)/verdict.txt $(FUNC_SDC) $(SHIFT_SDC) $(COMMON_SDC) \
	flow/setup.tcl flow/write_views.tcl eco/route.tcl

.PHONY: eco-route
eco-route: $(ECO_BUILD)/route/$(DESIGN).odb

$(ECO_BUILD)/route/inputs.sha: $(ECO_BUILD)/place/$(DESIGN).odb $(ECO_EQUIV_DIR)/result.txt FORCE
	$(call stage_key,$(ECO_ROUTE_INPUTS),$(ECO_LAYOUT) eco/route.tcl)

$(ECO_BUILD)/route/$(DESIGN).odb: $(ECO_BUILD)/route/inputs.sha
	$(call run_stage,full_scale/route,$(ECO_LAYOUT) eco/route.tcl)
	@grep '^eco:' $(ECO_BUILD)/route/log.txt

# Hold and setup repair, fill
ECO_HOLD_MARGIN ?= 8
ECO_REPAIR_INPUTS = $(ECO_BUILD)/route/$(DESIGN).odb $(FUNC_SDC) $(SHIFT_SDC) $(COMMON_SDC) \
	flow/setup.tcl flow/write_views.tcl eco/repair.tcl
ECO_REPAIR_SESSION = env ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) LIB_CORNERS=fast $(ECO_LAYOUT) eco/repair.tcl

.PHONY: eco-repair eco-final eco-flow
eco-repair: $(ECO_BUILD)/eco/$(DESIGN).odb

$(ECO_BUILD)/eco/inputs.sha: $(ECO_BUILD)/route/$(DESIGN).odb FORCE
	$(call stage_key,$(ECO_REPAIR_INPUTS),$(ECO_REPAIR_SESSION))

$(ECO_BUILD)/eco/$(DESIGN).odb: $(ECO_BUILD)/eco/inputs.sha
	$(call run_stage,full_scale/eco,$(ECO_REPAIR_SESSION))
	@grep '^eco:' $(ECO_BUILD)/eco/log.txt
	@cat $(ECO_BUILD)/eco/summary.txt

# Final views, GDS and picture, by the release's own scripts on the ECO's folder
ECO_FINAL_INPUTS = $(ECO_BUILD)/eco/$(DESIGN).odb $(FUNC_SDC) $(SHIFT_SDC) $(COMMON_SDC) \
	flow/setup.tcl flow/write_views.tcl flow/final.tcl

$(ECO_BUILD)/final/inputs.sha: $(ECO_BUILD)/eco/$(DESIGN).odb FORCE
	$(call stage_key,$(ECO_FINAL_INPUTS),$(ECO_LAYOUT) flow/final.tcl)

$(ECO_BUILD)/final/$(DESIGN).def: $(ECO_BUILD)/final/inputs.sha
	$(call run_stage,full_scale/final,$(ECO_LAYOUT) flow/final.tcl)
	@cat $(ECO_BUILD)/final/summary.txt

$(ECO_BUILD)/final/$(DESIGN).gds: $(ECO_BUILD)/final/$(DESIGN).def scripts/stream_gds.py
	$(STREAM) --def $< --top $(DESIGN) --output $@ > $(ECO_BUILD)/final/stream_log.txt 2>&1 || { cat $(ECO_BUILD)/final/stream_log.txt; rm -f $@; exit 1; }
	@tail -1 $(ECO_BUILD)/final/stream_log.txt

$(ECO_BUILD)/final/$(DESIGN).png: $(ECO_BUILD)/final/$(DESIGN).def scripts/layout_picture.tcl
	@rm -f $@
	env PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_HEIGHT=600 $(PICTURE) scripts/layout_picture.tcl > $(ECO_BUILD)/final/picture_log.txt 2>&1 || { tail -20 $(ECO_BUILD)/final/picture_log.txt; exit 1; }
	@tail -1 $(ECO_BUILD)/final/picture_log.txt

eco-final: $(ECO_BUILD)/final/$(DESIGN).gds $(ECO_BUILD)/final/$(DESIGN).png
eco-flow: eco-final

# Hand-off views of the ECO, made as the release's are
ECO_VIEW_DIR = $(ECO_BUILD)/views
ECO_VIEW_FILES = $(addprefix $(ECO_VIEW_DIR)/$(DESIGN),.gds .lef .v .spef _SS.lib _FF.lib _func.sdc _shift.sdc)
ECO_VIEW_INPUTS = $(ECO_BUILD)/final/$(DESIGN).def flow/setup.tcl flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC) $(COMMON_SDC)
ECO_VIEW_SESSION = env VIEW_DIR='$(ECO_VIEW_DIR)' VIEW_STEP=$(1) LIB_CORNERS='$(2)' $(ECO_LAYOUT) flow/views.tcl \
	> $(ECO_VIEW_DIR)/log_$(1).txt 2>&1 || { tail -20 $(ECO_VIEW_DIR)/log_$(1).txt; exit 1; }

# $(call ECO_MODEL_TRIM,corner)
define ECO_MODEL_TRIM
env MODEL_LIB=$(ECO_VIEW_DIR)/$(DESIGN)_$(1).lib MODEL_CORNER=$(1) BOUNDARY_DIR=$(ECO_VIEW_DIR)/trim_$(1) \
	  PORT_SLACKS_OUT=$(ECO_VIEW_DIR)/$(DESIGN)_$(1).readings.txt $(TIMING_REPORT) scripts/liberty_boundary.tcl \
	  > $(ECO_VIEW_DIR)/log_trim_$(1).txt 2>&1 || { tail -20 $(ECO_VIEW_DIR)/log_trim_$(1).txt; exit 1; }
	python3 scripts/model_variation.py $(ECO_VIEW_DIR)/$(DESIGN)_$(1).lib $(ECO_VIEW_DIR)/$(DESIGN)_$(1).measured.txt \
	  --trim $(ECO_VIEW_DIR)/$(DESIGN)_$(1).readings.txt > $(ECO_VIEW_DIR)/trim_$(1).txt || { cat $(ECO_VIEW_DIR)/trim_$(1).txt; exit 1; }
	@head -1 $(ECO_VIEW_DIR)/trim_$(1).txt
endef

.PHONY: eco-views eco-release-views
eco-views: $(ECO_VIEW_FILES)

$(ECO_VIEW_DIR)/$(DESIGN)_SS.lib $(ECO_VIEW_DIR)/$(DESIGN).lef $(ECO_VIEW_DIR)/$(DESIGN).v $(ECO_VIEW_DIR)/$(DESIGN)_func.sdc &: $(ECO_VIEW_INPUTS) scripts/view_header.py scripts/model_variation.py scripts/liberty_boundary.tcl
	@mkdir -p $(ECO_VIEW_DIR)
	$(call ECO_VIEW_SESSION,slow,slow)
	python3 scripts/view_header.py $(ECO_VIEW_DIR)/$(DESIGN)_SS.lib --target eco-views
	python3 scripts/model_variation.py $(ECO_VIEW_DIR)/$(DESIGN)_SS.lib $(ECO_VIEW_DIR)/$(DESIGN)_SS.measured.txt
	$(call ECO_MODEL_TRIM,SS)
	python3 scripts/view_header.py $(ECO_VIEW_DIR)/$(DESIGN).lef --target eco-views

$(ECO_VIEW_DIR)/$(DESIGN)_FF.lib: $(ECO_VIEW_INPUTS) scripts/view_header.py scripts/model_variation.py scripts/liberty_boundary.tcl
	@mkdir -p $(ECO_VIEW_DIR)
	$(call ECO_VIEW_SESSION,fast,fast)
	python3 scripts/view_header.py $@ --target eco-views
	python3 scripts/model_variation.py $@ $(ECO_VIEW_DIR)/$(DESIGN)_FF.measured.txt
	$(call ECO_MODEL_TRIM,FF)

$(ECO_VIEW_DIR)/$(DESIGN)_shift.sdc: $(ECO_VIEW_INPUTS)
	@mkdir -p $(ECO_VIEW_DIR)
	$(call ECO_VIEW_SESSION,shift,slow)

$(ECO_VIEW_DIR)/$(DESIGN).gds: $(ECO_BUILD)/final/$(DESIGN).gds
	@mkdir -p $(ECO_VIEW_DIR)
	cp $< $@

$(ECO_VIEW_DIR)/$(DESIGN).spef: $(ECO_BUILD)/final/$(DESIGN).def
	@mkdir -p $(ECO_VIEW_DIR)
	cp $(ECO_BUILD)/final/$(DESIGN).spef $@

# Committed views of the ECO, beside release 1.1's
eco-release-views: $(addprefix $(ECO_VIEW_DIR)/,$(RELEASE_VIEWS))
	@mkdir -p views/full_scale
	cp $^ views/full_scale/

# Scan shift through the eight chains with the new registers
$(ECO_BUILD)/eco/scan_check.txt: $(ECO_BUILD)/eco/$(DESIGN).odb scripts/scan_shift_check.py tests/scan/scan_shift_tb.sv
	python3 scripts/scan_shift_check.py --netlist $(ECO_BUILD)/eco/$(DESIGN)_logic.v --chains $(ECO_BUILD)/edit/chains.txt \
	  --models $(wildcard rtl/macros/*.v) --cells $(PLATFORM_DIR)/verilog/stdcell --simulator '$(SCAN_SIMULATOR)' \
	  --work $(ECO_BUILD)/scan/check > $@.new 2>&1 || { tail -20 $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -3 $@

# Own checks on the ECO's layout
ECO_CHECK_TARGETS = clock-report clock-insertion loop-report flat-timing lockup-hops port-slack liberty-boundary \
	utilization vt-share ir-sources

.PHONY: eco-checks eco-scan-check
eco-scan-check: $(ECO_BUILD)/eco/scan_check.txt

eco-checks: eco-flow eco-views eco-scan-check
	$(MAKE) $(ECO_CHECK_TARGETS) CHECK_LAYOUT=$(ECO_BUILD)/eco/$(DESIGN).def CHECKS=$(ECO_BUILD)/checks \
	  CHECK_VIEWS=$(ECO_VIEW_DIR) CHECK_CHAINS=$(ECO_BUILD)/edit/chains.txt CHECK_CONFIG=signoff/chest_eco.toml
