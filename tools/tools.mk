# Tool invocations of the flow

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
THREADS ?= 8
MACRO_NAMES ?= fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64

# Synthesis
SYNTH_VT ?= L R SL
LEAK_PRICE ?= 0.1
CLOCK_GATE_CELL ?= ICGx2_ASAP7_75t_R
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG*
MACRO_LIBS ?= $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
MACRO_LEFS ?= $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)

# $(call synthesis_command,RTL files,output folder)
synthesis_command = env DESIGN_TOP='$(DESIGN)' RTL_FILES='$(1)' SDC_FILE='$(FUNC_SDC)' \
	SYNTH_DIR='$(2)' PLATFORM_DIR='$(PLATFORM_DIR)' THREADS='$(THREADS)' \
	SYNTH_VT='$(SYNTH_VT)' LEAK_PRICE='$(LEAK_PRICE)' CLOCK_GATE_CELL='$(CLOCK_GATE_CELL)' \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' MACRO_NAMES='$(MACRO_NAMES)' MACRO_LIBS='$(MACRO_LIBS)' MACRO_LEFS='$(MACRO_LEFS)' \
	gatesyn --run-record $(2)/record.json tools/synth.tcl
SYNTHESIS = $(call synthesis_command,$(RTL_FILES),$(BUILD)/synth)

# Layout
# Hold repair gets the kit's delay cells back, because the bar on the smallest sizes
# would take them away.
LAYOUT_VT ?= L R SL
LAYOUT_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL*
HOLD_CELLS ?= HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

LAYOUT = env DESIGN_TOP='$(DESIGN)' PLATFORM_DIR='$(PLATFORM_DIR)' BUILD_DIR='$(BUILD)' \
	NETLIST='$(BUILD)/synth/$(DESIGN).v' FUNC_SDC='$(FUNC_SDC)' SHIFT_SDC='$(SHIFT_SDC)' MACRO_NAMES='$(MACRO_NAMES)' \
	LAYOUT_VT='$(LAYOUT_VT)' LAYOUT_DONT_USE='$(LAYOUT_DONT_USE)' HOLD_CELLS='$(HOLD_CELLS)' \
	laypnr -threads $(THREADS) -exit

# Routed-result check
CHECK_ROUTE = env DESIGN_TOP='$(DESIGN)' PLATFORM_DIR='$(PLATFORM_DIR)' FUNC_SDC='$(FUNC_SDC)' SHIFT_SDC='$(SHIFT_SDC)' MACRO_NAMES='$(MACRO_NAMES)' \
	LAYOUT_VT='$(LAYOUT_VT)' LAYOUT_DONT_USE='$(LAYOUT_DONT_USE)' HOLD_CELLS='$(HOLD_CELLS)' \
	CHECK_DB='$(ROUTED)/$(DESIGN).odb' CHECK_ITEMS='$(ROUTED)/check_items.txt' \
	laypnr -threads $(THREADS) -exit

# Scan shift simulation
SCAN_SIMULATOR = poppy sim -nospecify --threads $(THREADS) -f {files} --top {top}

# GDS by KLayout's Python module
# The macros stay empty cells, because the kit has no layout for them.
PYTHON_EXE ?= /opt/eda/bin/python3
GDS_ALLOW_EMPTY ?= fake(ram|regfile)_.*
STREAM = $(PYTHON_EXE) scripts/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	$(foreach lef,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(LAYOUT_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS),--lef $(lef)) \
	$(foreach vt,$(LAYOUT_VT),--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	--allow-empty '$(GDS_ALLOW_EMPTY)'

# Layout picture
# OpenROAD draws the picture, because laypnr draws nothing.
PICTURE = env QT_QPA_PLATFORM=offscreen PLATFORM_DIR='$(PLATFORM_DIR)' LAYOUT_VT='$(LAYOUT_VT)' MACRO_NAMES='$(MACRO_NAMES)' \
	openroad -exit -no_init

# Equivalence of a netlist with the RTL
# The run needs about half a minute. Its budget and the time-out behind it keep a
# run that finds no answer under ten minutes.
EQUIV_CLOCKS ?= clk pclk
EQUIV_CONSTANTS ?= test_mode=0 scan_en=0
EQUIV_REMOVED_PORTS ?= scan_out
EQUIV_BUDGET_S ?= 480
EQUIV_TIME_OUT_S ?= 570
EQUIV_LIB_GROUPS ?= AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123
EQUIV_LIBS = $(foreach vt,$(sort $(SYNTH_VT) $(LAYOUT_VT)),$(foreach group,$(EQUIV_LIB_GROUPS),\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst _,_$(vt)VT_SS_nldm_,$(group)).lib*))) $(MACRO_LIBS)

EQUIV_REFERENCE = gatesyn ref --top $(DESIGN) --threads $(THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	$(addprefix --blackbox ,$(MACRO_NAMES)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS))

EQUIV_JOB = python3 tools/equiv_job.py job --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) \
	$(addprefix --clock ,$(EQUIV_CLOCKS)) $(addprefix --constant ,$(EQUIV_CONSTANTS)) \
	$(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --threads $(THREADS) --budget $(EQUIV_BUDGET_S)

EQUIV_CHECK = timeout -k 10 $(EQUIV_TIME_OUT_S) eqcheck --config job.yaml

EQUIV_RESULT = python3 tools/equiv_job.py result

# Project checks
SIMULATOR ?= poppy sim -nospecify --threads $(THREADS) -f {files} --top {top}
CHECK_TIMEOUT ?= 1800
TIMING_REPORT = env DESIGN_TOP='$(DESIGN)' PLATFORM_DIR='$(PLATFORM_DIR)' MACRO_NAMES='$(MACRO_NAMES)' \
	LAYOUT_VT='$(LAYOUT_VT)' LAYOUT_DONT_USE='$(LAYOUT_DONT_USE)' HOLD_CELLS='$(HOLD_CELLS)' \
	FUNC_SDC='$(CHECK_SDC)' timeout $(CHECK_TIMEOUT) laypnr -threads $(THREADS) -exit
