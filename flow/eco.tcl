# Hold ECO on the routed block
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] write_views.tcl]

# Load the fast corner alone, as sign-off times it. With both corners loaded the port
# budgets follow a register 8 ps off the fast mean arrival, and input hold reads 8 ps
# better than sign-off reads it (run T8).
if {$lib_corners ne "fast"} {
  error "eco: the session must hold the fast corner alone, not '$lib_corners'"
}
set design $::env(DESIGN_TOP)
# Hold margin in ps
set margin $::env(ECO_HOLD_MARGIN)

read_db $::env(BUILD_DIR)/route/$design.odb
read_modes
layout_settings
set folder [stage_folder eco]
set block [ord::get_db_block]
set_extraction_rules_file $::platform/rcx_patterns.rules

# Data pins short of the margin, by net
proc eco_targets {margin} {
  set targets [dict create]
  set ports 0
  foreach mode {func shift} {
    set_mode $mode
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set slack [get_property $path slack]
      if {[$pin is_top_level_port]} {
        incr ports
        puts "eco: output port [get_full_name $pin] has [format %.1f $slack] ps of hold slack"
        continue
      }
      set net [get_full_name [get_nets -of_objects $pin]]
      set name [get_full_name $pin]
      if {![dict exists $targets $net]} {
        dict set targets $net [dict create pins {} slack $slack]
      }
      dict with targets $net {
        if {$name ni $pins} { lappend pins $name }
        set slack [expr {min($slack, [get_property $path slack])}]
      }
    }
  }
  if {$ports} {
    error "eco: $ports output ports are short of hold; a delay cell in front of a port is not made here"
  }
  return $targets
}

# Delay cell for a deficit
# Each step of the kit's hold buffers adds about 10 ps at the fast corner (HB1 gave
# 11.8 ps at a light load in run T8).
proc eco_delay_cell {deficit} {
  foreach {limit cell} {10 HB1xp67_ASAP7_75t_R 20 HB2xp67_ASAP7_75t_R 30 HB3xp67_ASAP7_75t_R 40 HB4xp67_ASAP7_75t_R} {
    if {$deficit <= $limit} { return $cell }
  }
  error "eco: a hold deficit of [format %.1f $deficit] ps is more than one delay cell mends"
}

# Edits
# We extract and pick targets once only, because new nets have no wires until they
# are routed. Fill is removed to make room for the new cells and goes back after
# routing.
extract_parasitics -for_timing
set targets [eco_targets $margin]
remove_fillers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.15
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
set inserted 0
set cells_used [dict create]
dict for {net target} $targets {
  set cell [eco_delay_cell [expr {$margin - [dict get $target slack]}]]
  insert_buffer -buffer_cell $cell -load_pins [get_pins [dict get $target pins]] \
    -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
  dict incr cells_used $cell
  incr inserted
}
puts "eco: $inserted nets short of $margin ps of hold get a delay cell ($cells_used)"
detailed_placement
check_placement -verbose

# Moved and new cells lose their nets' wires so that the router joins them anew.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $inserted delay cells, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $folder/congestion.rpt

detailed_route -output_drc $folder/drc.rpt -droute_end_iter 64 -verbose 1
set router_violations 0
if {[file exists $folder/drc.rpt]} {
  set report [open $folder/drc.rpt]
  set router_violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "eco: $router_violations router violations"

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Views
write_views eco
write_verilog $folder/$design.v
write_verilog -remove_cells {TAPCELL* FILLER*} $folder/${design}_logic.v

# Hold and summary
# Overflow comes from the routing stage.
extract_parasitics -for_timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $folder/hold.txt
set routed [dict create]
set summary [open $::env(BUILD_DIR)/route/summary.txt]
foreach line [split [read $summary] \n] {
  if {[llength $line] == 2} { dict set routed {*}$line }
}
close $summary
write_summary eco [dict create overflow [dict get $routed overflow] router_violations $router_violations \
  eco_delay_cells $inserted]
foreach scene {fast shift_fast} {
  set worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] min]}]
  if {$worst < 0} {
    error "eco: hold at $scene is [format %.1f $worst] ps after the ECO; see $folder/hold.txt"
  }
}
