# Final views and extracted timing
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] write_views.tcl]

read_db $::env(BUILD_DIR)/eco/$::env(DESIGN_TOP).odb
read_modes
layout_settings
set folder [stage_folder final]

# Views
write_views final
write_verilog $folder/$::env(DESIGN_TOP).v
write_verilog -remove_cells {TAPCELL* FILLER*} $folder/$::env(DESIGN_TOP)_logic.v

# Parasitics
set_extraction_rules_file $::platform/rcx_patterns.rules
extract_parasitics
write_spef $folder/$::env(DESIGN_TOP).spef
read_spef $folder/$::env(DESIGN_TOP).spef

# Reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $folder/setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $folder/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/limits.txt
report_wire_length -summary > $folder/wire_length.txt

# Summary
# Nothing is routed here, so overflow and router violations are copied from the
# ECO summary.
set routed [dict create]
set summary [open $::env(BUILD_DIR)/eco/summary.txt]
foreach line [split [read $summary] \n] {
  if {[llength $line] == 2} { dict set routed {*}$line }
}
close $summary
write_summary final [dict filter $routed key overflow router_violations]
