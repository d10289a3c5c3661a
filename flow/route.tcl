# Routing
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] write_views.tcl]

read_db $::env(BUILD_DIR)/cts/$::env(DESIGN_TOP).odb
read_modes
layout_settings
set folder [stage_folder route]

# Layer capacity
# M2 to M4 keep more in reserve for detailed routing, because they carry the pin
# access and the dense channel, and M4 is blocked over the macros.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.15

# Clock rule
# Leaf nets keep the default rule so that they can reach the flops' pins. Wider
# clock wires would gain nothing, since the router keeps the least width where the
# cuts below would have to be as wide.
create_ndr -name clock_double -spacing {M4:M7 *2}
set clock_rule_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match *leaf* [$net getName]]} { continue }
  assign_ndr -ndr clock_double -net [$net getName]
  incr clock_rule_nets
}
puts "route: clock_double on $clock_rule_nets clock nets"

# Global route
# Edges over the adjusted capacity that still have free tracks are counted but pass,
# because the adjustment is our own reserve.
set congestion $folder/congestion.rpt
if {[catch {tee -variable routing_log [list global_route -congestion_report_file $congestion -verbose]} message]} {
  error "route: global route ends with overflow ($message); the crowded places are in $congestion"
}
set overflow 0
set over_adjusted 0
foreach line [split $routing_log \n] {
  if {[regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $line -> edges tracks]} {
    if {![string match "*all have free tracks*" $line]} {
      error "route: global route leaves $tracks tracks of overflow on $edges gcell edges; the crowded places are in $congestion"
    }
    set over_adjusted $tracks
  }
}
puts "route: no overflow, $over_adjusted tracks over the adjusted capacity"

# Repair on global-route wires
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $folder/congestion_incremental.rpt
estimate_parasitics -global_routing
write_summary route [dict create overflow $overflow over_adjusted_tracks $over_adjusted] summary_global_route

# Antennas
# The kit's technology LEF has no antenna rules yet. The check stays so that a rule
# change shows.
set antenna_nets [check_antennas -report_file $folder/antenna.rpt]
if {$antenna_nets} {
  error "route: $antenna_nets nets break antenna rules, and the kit has no diode cell"
}

# Detailed route
detailed_route -output_drc $folder/drc.rpt -droute_end_iter 64 -verbose 1
set router_violations 0
if {[file exists $folder/drc.rpt]} {
  set report [open $folder/drc.rpt]
  set router_violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "route: $router_violations router violations"

# Fill
# Every threshold voltage has its own fill, since the implant layers must continue
# along a row.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Views
write_views route
write_verilog $folder/$::env(DESIGN_TOP).v
write_verilog -remove_cells {TAPCELL* FILLER*} $folder/$::env(DESIGN_TOP)_logic.v

# Timing on extracted wires
set_extraction_rules_file $::platform/rcx_patterns.rules
extract_parasitics -for_timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $folder/setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $folder/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/limits.txt
report_wire_length -summary > $folder/wire_length.txt
write_summary route [dict create overflow $overflow over_adjusted_tracks $over_adjusted router_violations $router_violations]
