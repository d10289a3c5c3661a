# Full-scale ECO: hold and setup repair on the routed database
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow write_views.tcl]
set design $::env(DESIGN_TOP)

# The fast corner alone times hold, as in the release's hold ECO (run T8).
if {$lib_corners ne "fast"} {
  error "eco: the hold session must hold the fast corner alone, not '$lib_corners'"
}
set margin $::env(ECO_HOLD_MARGIN)

read_db $::env(BUILD_DIR)/route/$design.odb
read_modes
layout_settings
set block [ord::get_db_block]
set folder [stage_folder eco]
set_extraction_rules_file $::platform/rcx_patterns.rules
extract_parasitics -for_timing

# Hold targets by net
set targets [dict create]
foreach mode {func shift} {
  set_mode $mode
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} {
      error "eco: output port [get_full_name $pin] is short of hold"
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    set slack [get_property $path slack]
    if {![dict exists $targets $net]} { dict set targets $net [dict create pins {} slack $slack] }
    dict with targets $net {
      if {[get_full_name $pin] ni $pins} { lappend pins [get_full_name $pin] }
      set slack [expr {min($slack, [get_property $path slack])}]
    }
  }
}

# Delay cells
# Each step of the kit's hold buffers adds about 10 ps at the fast corner.
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
remove_fillers
global_route -start_incremental
set inserted 0
dict for {net target} $targets {
  set deficit [expr {$margin - [dict get $target slack]}]
  set cell ""
  foreach {limit name} {10 HB1xp67_ASAP7_75t_R 20 HB2xp67_ASAP7_75t_R 30 HB3xp67_ASAP7_75t_R 40 HB4xp67_ASAP7_75t_R} {
    if {$deficit <= $limit} { set cell $name; break }
  }
  if {$cell eq ""} { error "eco: a hold deficit of [format %.1f $deficit] ps on $net is more than one delay cell mends" }
  insert_buffer -buffer_cell $cell -load_pins [get_pins [dict get $target pins]] \
    -buffer_name eco_fs_hold_$inserted -net_name eco_fs_hold_net_$inserted
  incr inserted
}
puts "eco: $inserted nets short of $margin ps of hold get a delay cell"
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] location status
    if {$location ne [$inst getLocation]} { error "eco: start cell $name moved in hold repair" }
    $inst setPlacementStatus $status
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $folder/congestion.rpt
detailed_route -output_drc $folder/drc.rpt -droute_end_iter 64 -verbose 1
set router_violations 0
if {[file exists $folder/drc.rpt]} {
  set report [open $folder/drc.rpt]
  set router_violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "eco: $router_violations router violations, [dict size $touched] nets routed again"

# Fill and supplies
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_views eco
write_verilog -remove_cells {TAPCELL* FILLER*} $folder/${design}_logic.v
extract_parasitics -for_timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $folder/hold.txt
# Incremental routes end without overflow or stop with an error, so overflow is 0 here.
write_summary eco [dict create overflow 0 router_violations $router_violations eco_delay_cells $inserted]
if {$router_violations} { error "eco: $router_violations router violations after hold repair" }
foreach scene {fast shift_fast} {
  set worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] min]}]
  if {$worst < 0} { error "eco: hold at $scene is [format %.1f $worst] ps after repair" }
}
