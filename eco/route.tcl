# Full-scale ECO: incremental global and detailed routing of the touched nets
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow write_views.tcl]
set design $::env(DESIGN_TOP)

read_db $::env(BUILD_DIR)/place/$design.odb
read_modes
layout_settings
set block [ord::get_db_block]
set folder [stage_folder route]

# Same adjustments as the release's routing and hold ECO
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.15

# Touched nets
# The edit was made in another session, so each touched net loses its wires and has
# one pin joined again inside this one; the incremental route then takes it in.
set touched_file [open $::env(BUILD_DIR)/edit/touched.txt]
set names [lsearch -all -inline -not [split [read $touched_file] \n] {}]
close $touched_file
global_route -start_incremental
set rejoined 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: touched net $name is not in the database" }
  set held [$net isDoNotTouch]
  if {$held} { $net setDoNotTouch 0 }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set pin ""
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isDoNotTouch]} { set pin $iterm }
  }
  if {$pin eq ""} { error "eco: touched net $name has only dont_touch pins" }
  $pin disconnect
  $pin connect $net
  incr rejoined
  if {$held} { $net setDoNotTouch 1 }
}
puts "eco: [llength $names] nets to route, $rejoined pins joined again"
global_route -end_incremental -congestion_report_file $folder/congestion.rpt

detailed_route -output_drc $folder/drc.rpt -droute_end_iter 64 -verbose 1
set router_violations 0
if {[file exists $folder/drc.rpt]} {
  set report [open $folder/drc.rpt]
  set router_violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "eco: $router_violations router violations"
write_stage route
if {$router_violations} { error "eco: $router_violations router violations after the incremental route" }
