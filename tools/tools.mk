# Tool invocations of the flow; flow/flow.mk includes this file.

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
THREADS ?= 4
MACRO_NAMES ?= fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64

# Synthesis
SYNTH_VT ?= L R SL
LEAK_PRICE ?= 0.1
CLOCK_GATE_CELL ?= ICGx2_ASAP7_75t_R
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG*
MACRO_LIBS ?= $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
MACRO_LEFS ?= $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)

SYNTHESIS = env DESIGN_TOP='$(DESIGN)' RTL_FILES='$(RTL_FILES)' SDC_FILE='$(FUNC_SDC)' \
	SYNTH_DIR='$(BUILD)/synth' PLATFORM_DIR='$(PLATFORM_DIR)' THREADS='$(THREADS)' \
	SYNTH_VT='$(SYNTH_VT)' LEAK_PRICE='$(LEAK_PRICE)' CLOCK_GATE_CELL='$(CLOCK_GATE_CELL)' \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' MACRO_NAMES='$(MACRO_NAMES)' MACRO_LIBS='$(MACRO_LIBS)' MACRO_LEFS='$(MACRO_LEFS)' \
	gatesyn --run-record $(BUILD)/synth/record.json tools/synth.tcl

# Layout
# Repair keeps to the cells that synthesis may use, but hold repair also gets the
# kit's delay cells, which the bar on the smallest sizes would take away.
LAYOUT_VT ?= L R SL
LAYOUT_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL*
HOLD_CELLS ?= HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

LAYOUT = env DESIGN_TOP='$(DESIGN)' PLATFORM_DIR='$(PLATFORM_DIR)' BUILD_DIR='$(BUILD)' \
	NETLIST='$(BUILD)/synth/$(DESIGN).v' FUNC_SDC='$(FUNC_SDC)' MACRO_NAMES='$(MACRO_NAMES)' \
	LAYOUT_VT='$(LAYOUT_VT)' LAYOUT_DONT_USE='$(LAYOUT_DONT_USE)' HOLD_CELLS='$(HOLD_CELLS)' \
	laypnr -threads $(THREADS) -exit
