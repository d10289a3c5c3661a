# Synthesis of the chest block for gatesyn
set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# Libraries, slow corner
# Standard cells go first because the first library sets the units (ps, fF), and the
# macros last so that no cell of theirs shadows a kit cell.
set cell_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    lappend cell_libs [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${release}.lib*]
  }
}
read_liberty {*}$cell_libs
read_liberty {*}$::env(MACRO_LIBS)

# Cells kept out
# Every register must be a DFFHQN, because the scan step swaps it for an SDFH.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(CLOCK_GATE_CELL)

# Wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
read_lef {*}$::env(MACRO_LEFS)

# Sources
# The macros are black boxes, because the file list also brings their simulation
# models.
set boxes {}
foreach macro $::env(MACRO_NAMES) { lappend boxes -blackbox $macro }
read_rtl -top $top {*}$boxes {*}$::env(RTL_FILES)
set_flatten_separator /

# Register rules
# Registers keep their names, polarity and twins, so that sign-off's register
# matching and the equivalence check can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gates
set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits 4

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Instantiated clock gates
# Gates are kept even with a constant enable. Registers ($_DFF..) have no cell yet
# and are skipped.
set wrapped_gates {}
foreach cell [get_cells -hierarchical *] {
  if {[string match {*$_*} [get_full_name $cell]]} { continue }
  if {[get_property $cell ref_name] eq $::env(CLOCK_GATE_CELL)} { lappend wrapped_gates $cell }
}
puts "clock gates in the source: [llength $wrapped_gates]"
if {[llength $wrapped_gates]} { set_dont_touch $wrapped_gates }

# Reset bypass cells
# Each test bypass stays one cell, so that case analysis on test_mode cuts the reset
# pins off every register but the first stages.
set bypass_cells {}
foreach cell [get_cells -hierarchical *u_bypass] {
  if {[string match AOI22x1_ASAP7_75t_* [get_property $cell ref_name]]} { lappend bypass_cells $cell }
}
if {[llength $bypass_cells] != 2} { error "expected two reset bypass cells, found [llength $bypass_cells]" }
set_dont_touch $bypass_cells

# Leakage
# SLVT cells are priced a tenth larger than their RVT twins (4 % by default) to keep
# the netlist well under the 32 % SLVT cap and leave room for repair.
set_layout_estimate -figures [list leak_price $::env(LEAK_PRICE)]

synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

write_netlist $out/$top.v
