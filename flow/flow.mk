# Flow stages

DESIGN ?= chest
BUILD ?= build
# The block is implemented at the 1.5 GHz grade, and the 1.41 GHz grade signs off the
# same layout.
FUNC_SDC ?= flow/constraints/chest_1500_func.sdc
FUNC_SDC_1410 ?= flow/constraints/chest_func.sdc
# Functional constraints of the grade that the project checks judge
CHECK_SDC ?= $(FUNC_SDC)
SHIFT_SDC ?= flow/constraints/chest_shift.sdc
COMMON_SDC ?= flow/constraints/chest_common.sdc flow/constraints/func_mode.sdc
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
# Routed result, after the hold ECO
ROUTED = $(BUILD)/eco
EQUIV_NETLIST ?= $(ROUTED)/$(DESIGN)_logic.v
EQUIV_DIR ?= $(BUILD)/equiv
VIEW_DIR = $(BUILD)/views
VIEW_FILES = $(addprefix $(VIEW_DIR)/$(DESIGN),.gds .lef .v .spef _SS.lib _FF.lib _1500_func.sdc _func.sdc _shift.sdc)

include tools/tools.mk

FLOORPLAN_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(LAYOUT_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)

.PHONY: synth floorplan place cts route eco final flow views release-views check-floorplan check-route scan-check equiv FORCE

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).def
place: $(BUILD)/place/$(DESIGN).def $(BUILD)/place/floorplan_check.txt
cts: $(BUILD)/cts/$(DESIGN).def
route: $(ROUTED)/$(DESIGN).def
eco: $(ROUTED)/$(DESIGN).def
final: $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).png
flow: final check-floorplan check-route
check-floorplan: $(BUILD)/place/floorplan_check.txt
check-route: $(ROUTED)/check.txt
scan-check: $(ROUTED)/scan_check.txt
equiv: $(EQUIV_DIR)/result.txt
views: $(VIEW_FILES)

# Stage keys
# A key hashes the inputs and the command, and is rewritten only when it differs, so
# a stage runs again on a changed input or setting but not on a touched file.
# $(call stage_key,input files,command)
define stage_key
	@mkdir -p $(@D)
	@test -n "$(strip $(1))" || { echo "$@: no input files"; exit 1; }
	@{ printf '%s\n' '$(subst ','"'"',$(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Stage run with its log
# $(call run_stage,stage,command)
define run_stage
	@mkdir -p $(BUILD)/$(1)
	@echo "$(1): log in $(BUILD)/$(1)/log.txt"
	@start=$$(date +%s); \
	if $(2) > $(BUILD)/$(1)/log.txt 2>&1; then \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$(1)/runtime.txt; \
	else \
	  tail -40 $(BUILD)/$(1)/log.txt; echo "$(1) failed"; exit 1; \
	fi
endef

# Synthesis
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) $(COMMON_SDC) tools/synth.tcl $(MACRO_LIBS) $(MACRO_LEFS)

$(BUILD)/synth/inputs.sha: FORCE
	@test -n "$(strip $(RTL_FILES))" || { echo "no RTL files: $(DESIGN_JSON) lists none"; exit 1; }
	$(call stage_key,$(SYNTH_INPUTS),$(SYNTHESIS))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	$(call run_stage,synth,$(SYNTHESIS))
	python3 scripts/count_cells.py $@ -o $(BUILD)/synth/units.txt
	@cat $(BUILD)/synth/units.txt

# Floorplan
FLOORPLAN_INPUTS = $(BUILD)/synth/$(DESIGN).v $(FUNC_SDC) $(COMMON_SDC) \
	flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/pin_table.tcl flow/pdn.tcl

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call stage_key,$(FLOORPLAN_INPUTS),$(LAYOUT) flow/floorplan.tcl)

$(BUILD)/floorplan/$(DESIGN).def: $(BUILD)/floorplan/inputs.sha
	$(call run_stage,floorplan,$(LAYOUT) flow/floorplan.tcl)
	@grep -E "^(sized )?outline" $(BUILD)/floorplan/log.txt

# Placement
PLACE_INPUTS = $(BUILD)/floorplan/$(DESIGN).def $(FUNC_SDC) $(COMMON_SDC) \
	flow/setup.tcl flow/write_views.tcl flow/place.tcl flow/scan_stitch.tcl

$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/$(DESIGN).def FORCE
	$(call stage_key,$(PLACE_INPUTS),$(LAYOUT) flow/place.tcl)

$(BUILD)/place/$(DESIGN).def: $(BUILD)/place/inputs.sha
	$(call run_stage,place,$(LAYOUT) flow/place.tcl)
	python3 scripts/count_cells.py $(BUILD)/place/$(DESIGN).v -o $(BUILD)/place/units.txt
	@cat $(BUILD)/place/summary.txt

$(BUILD)/place/floorplan_check.txt: $(BUILD)/place/$(DESIGN).def scripts/check_floorplan.py flow/setup.tcl flow/pdn.tcl flow/pin_table.tcl
	python3 scripts/check_floorplan.py $< $(foreach lef,$(FLOORPLAN_LEFS),--lef $(lef)) --flow flow --pins flow/pin_table.tcl > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# Clock tree
CTS_INPUTS = $(BUILD)/place/$(DESIGN).def $(FUNC_SDC) $(SHIFT_SDC) $(COMMON_SDC) \
	flow/setup.tcl flow/write_views.tcl flow/cts.tcl

$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(DESIGN).def FORCE
	$(call stage_key,$(CTS_INPUTS),$(LAYOUT) flow/cts.tcl)

$(BUILD)/cts/$(DESIGN).def: $(BUILD)/cts/inputs.sha
	$(call run_stage,cts,$(LAYOUT) flow/cts.tcl)
	@cat $(BUILD)/cts/summary.txt

# Routing
ROUTE_INPUTS = $(BUILD)/cts/$(DESIGN).def $(FUNC_SDC) $(SHIFT_SDC) $(COMMON_SDC) \
	flow/setup.tcl flow/write_views.tcl flow/route.tcl

$(BUILD)/route/inputs.sha: $(BUILD)/cts/$(DESIGN).def FORCE
	$(call stage_key,$(ROUTE_INPUTS),$(LAYOUT) flow/route.tcl)

$(BUILD)/route/$(DESIGN).def: $(BUILD)/route/inputs.sha
	$(call run_stage,route,$(LAYOUT) flow/route.tcl)
	python3 scripts/count_cells.py $(BUILD)/route/$(DESIGN)_logic.v -o $(BUILD)/route/units.txt
	@cat $(BUILD)/route/summary.txt

# Hold ECO
# The margin covers the 4 ps by which this stage read the worst input path better
# than sign-off did (run T8).
ECO_HOLD_MARGIN ?= 8
ECO_INPUTS = $(BUILD)/route/$(DESIGN).def $(FUNC_SDC) $(SHIFT_SDC) $(COMMON_SDC) \
	flow/setup.tcl flow/write_views.tcl flow/eco.tcl
ECO_SESSION = env ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) LIB_CORNERS=fast $(LAYOUT) flow/eco.tcl

$(ROUTED)/inputs.sha: $(BUILD)/route/$(DESIGN).def FORCE
	$(call stage_key,$(ECO_INPUTS),$(ECO_SESSION))

$(ROUTED)/$(DESIGN).def: $(ROUTED)/inputs.sha
	$(call run_stage,eco,$(ECO_SESSION))
	python3 scripts/count_cells.py $(ROUTED)/$(DESIGN)_logic.v -o $(ROUTED)/units.txt
	@cat $(ROUTED)/summary.txt

# Routed-result check
PENDING = $(wildcard signoff/pending)
CHECK_ROUTE_INPUTS = $(ROUTED)/$(DESIGN).def $(FUNC_SDC) $(SHIFT_SDC) $(COMMON_SDC) flow/setup.tcl \
	scripts/check_route.tcl scripts/check_route.py $(PENDING)

$(ROUTED)/check.txt: $(CHECK_ROUTE_INPUTS)
	@rm -f $@ $(ROUTED)/check_items.txt
	-$(CHECK_ROUTE) scripts/check_route.tcl > $(ROUTED)/check_log.txt 2>&1
	python3 scripts/check_route.py --items $(ROUTED)/check_items.txt --log $(ROUTED)/check_log.txt \
	  $(if $(PENDING),--pending $(PENDING)) --design $(DESIGN) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# Scan shift simulation
$(ROUTED)/scan_check.txt: $(ROUTED)/$(DESIGN).def scripts/scan_shift_check.py tests/scan/scan_shift_tb.sv
	python3 scripts/scan_shift_check.py --netlist $(ROUTED)/$(DESIGN)_logic.v --chains $(BUILD)/scan/chains.txt \
	  --models $(wildcard rtl/macros/*.v) --cells $(PLATFORM_DIR)/verilog/stdcell --simulator '$(SCAN_SIMULATOR)' \
	  --work $(BUILD)/scan/check > $@.new 2>&1 || { tail -20 $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -3 $@

# Final views, GDS and picture
FINAL_INPUTS = $(ROUTED)/$(DESIGN).def $(FUNC_SDC) $(SHIFT_SDC) $(COMMON_SDC) \
	flow/setup.tcl flow/write_views.tcl flow/final.tcl

$(BUILD)/final/inputs.sha: $(ROUTED)/$(DESIGN).def FORCE
	$(call stage_key,$(FINAL_INPUTS),$(LAYOUT) flow/final.tcl)

$(BUILD)/final/$(DESIGN).def: $(BUILD)/final/inputs.sha
	$(call run_stage,final,$(LAYOUT) flow/final.tcl)
	@cat $(BUILD)/final/summary.txt

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).def scripts/stream_gds.py
	$(STREAM) --def $< --top $(DESIGN) --output $@ > $(BUILD)/final/stream_log.txt 2>&1 || { cat $(BUILD)/final/stream_log.txt; rm -f $@; exit 1; }
	@tail -1 $(BUILD)/final/stream_log.txt

$(BUILD)/final/$(DESIGN).png: $(BUILD)/final/$(DESIGN).def scripts/layout_picture.tcl
	@rm -f $@
	env PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_HEIGHT=600 $(PICTURE) scripts/layout_picture.tcl > $(BUILD)/final/picture_log.txt 2>&1 || { tail -20 $(BUILD)/final/picture_log.txt; exit 1; }
	@tail -1 $(BUILD)/final/picture_log.txt

# Equivalence with the RTL
# The checker runs in the real folder behind the build link, because it refuses a
# path through a symbolic link.
EQUIV_INPUTS = $(EQUIV_NETLIST) $(BUILD)/synth/$(DESIGN).v $(RTL_FILES) tools/equiv_job.py tools/tools.mk

$(ROUTED)/$(DESIGN)_logic.v: $(ROUTED)/$(DESIGN).def ;

$(EQUIV_DIR)/result.txt: $(EQUIV_INPUTS)
	@rm -rf $@ $(EQUIV_DIR)/in $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/report.json
	@mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REFERENCE) -o $(EQUIV_DIR)/in/reference.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES) \
	  > $(EQUIV_DIR)/reference_log.txt 2>&1 || { tail -20 $(EQUIV_DIR)/reference_log.txt; exit 1; }
	$(EQUIV_JOB) --folder $(EQUIV_DIR) --netlist $(EQUIV_NETLIST) --stages $(BUILD)/synth/stages
	@echo "equiv: log in $(EQUIV_DIR)/log.txt"
	@start=$$(date +%s); \
	( cd "$$(readlink -f $(EQUIV_DIR))" && $(EQUIV_CHECK) ) > $(EQUIV_DIR)/log.txt 2>&1; status=$$?; \
	$(EQUIV_RESULT) --folder $(EQUIV_DIR) --netlist $(EQUIV_NETLIST) --status $$status --seconds $$(( $$(date +%s) - start ))
	@cat $@

# Hand-off views
VIEW_INPUTS = $(BUILD)/final/$(DESIGN).def flow/setup.tcl flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC) $(COMMON_SDC)
# $(call VIEW_SESSION,step,corners[,log name])
VIEW_SESSION = env VIEW_DIR='$(VIEW_DIR)' VIEW_STEP=$(1) LIB_CORNERS='$(2)' $(LAYOUT) flow/views.tcl \
	> $(VIEW_DIR)/log_$(or $(3),$(1)).txt 2>&1 || { tail -20 $(VIEW_DIR)/log_$(or $(3),$(1)).txt; exit 1; }

# Each Liberty model gets the block's variation and budget reference from its session's
# measurements (scripts/model_variation.py), and is then read in the Liberty boundary
# wrapper once, so that any port edge that still reads better than the block is trimmed.
# $(call MODEL_TRIM,corner)
define MODEL_TRIM
env MODEL_LIB=$(VIEW_DIR)/$(DESIGN)_$(1).lib MODEL_CORNER=$(1) BOUNDARY_DIR=$(VIEW_DIR)/trim_$(1) \
	  PORT_SLACKS_OUT=$(VIEW_DIR)/$(DESIGN)_$(1).readings.txt $(TIMING_REPORT) scripts/liberty_boundary.tcl \
	  > $(VIEW_DIR)/log_trim_$(1).txt 2>&1 || { tail -20 $(VIEW_DIR)/log_trim_$(1).txt; exit 1; }
	python3 scripts/model_variation.py $(VIEW_DIR)/$(DESIGN)_$(1).lib $(VIEW_DIR)/$(DESIGN)_$(1).measured.txt \
	  --trim $(VIEW_DIR)/$(DESIGN)_$(1).readings.txt > $(VIEW_DIR)/trim_$(1).txt || { cat $(VIEW_DIR)/trim_$(1).txt; exit 1; }
	@head -1 $(VIEW_DIR)/trim_$(1).txt
endef
$(VIEW_DIR)/$(DESIGN)_SS.lib $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v &: $(VIEW_INPUTS) scripts/view_header.py scripts/model_variation.py scripts/liberty_boundary.tcl
	@mkdir -p $(VIEW_DIR)
	$(call VIEW_SESSION,slow,slow)
	python3 scripts/view_header.py $(VIEW_DIR)/$(DESIGN)_SS.lib --target views
	python3 scripts/model_variation.py $(VIEW_DIR)/$(DESIGN)_SS.lib $(VIEW_DIR)/$(DESIGN)_SS.measured.txt
	$(call MODEL_TRIM,SS)
	python3 scripts/view_header.py $(VIEW_DIR)/$(DESIGN).lef --target views

$(VIEW_DIR)/$(DESIGN)_FF.lib: $(VIEW_INPUTS) scripts/view_header.py scripts/model_variation.py scripts/liberty_boundary.tcl
	@mkdir -p $(VIEW_DIR)
	$(call VIEW_SESSION,fast,fast)
	python3 scripts/view_header.py $@ --target views
	python3 scripts/model_variation.py $@ $(VIEW_DIR)/$(DESIGN)_FF.measured.txt
	$(call MODEL_TRIM,FF)

# Hand-off constraints of each speed grade: the 1.5 GHz grade's from the flow's own
# constraints, the 1.41 GHz grade's from its file
$(VIEW_DIR)/$(DESIGN)_1500_func.sdc: $(VIEW_INPUTS) scripts/view_header.py
	@mkdir -p $(VIEW_DIR)
	env VIEW_SDC=$(FUNC_SDC) $(call VIEW_SESSION,func,slow)
	python3 scripts/view_header.py $@ --target views

$(VIEW_DIR)/$(DESIGN)_func.sdc: $(VIEW_INPUTS) $(FUNC_SDC_1410) scripts/view_header.py
	@mkdir -p $(VIEW_DIR)
	env VIEW_SDC=$(FUNC_SDC_1410) $(call VIEW_SESSION,func,slow,func_1410)
	python3 scripts/view_header.py $@ --target views

$(VIEW_DIR)/$(DESIGN)_shift.sdc: $(VIEW_INPUTS) scripts/view_header.py
	@mkdir -p $(VIEW_DIR)
	$(call VIEW_SESSION,shift,slow)
	python3 scripts/view_header.py $@ --target views

$(VIEW_DIR)/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(DESIGN).spef: $(BUILD)/final/$(DESIGN).def
	@mkdir -p $(VIEW_DIR)
	cp $(BUILD)/final/$(DESIGN).spef $@

# Committed views
# Sign-off's rebuilt check compares these copies with the views just built.
# The hand-off constraints of both speed grades and of shift go beside the abstract
# and the models.
RELEASE_VIEWS = $(DESIGN).lef $(DESIGN)_SS.lib $(DESIGN)_FF.lib $(DESIGN)_1500_func.sdc $(DESIGN)_func.sdc $(DESIGN)_shift.sdc

release-views: $(addprefix $(VIEW_DIR)/,$(RELEASE_VIEWS))
	@mkdir -p views
	cp $^ views/

FORCE:
