# Stage results and timing modes

# Both modes behind the tree
# Both modes are loaded so that hold repair also sees the shift paths (such as the
# resets straight from their pins). Reading mode func drops the session's earlier
# constraints.
proc library_names {corner} {
  concat [lmap library [get_libs *_${corner}_*] {get_name $library}] [lmap library [get_libs fake*] {get_name $library}]
}

proc read_modes {} {
  set ::clock_tree_built 1
  read_sdc -mode func $::env(FUNC_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  foreach corner $::lib_corners {
    define_scene shift_$corner -mode shift -liberty [library_names [dict get {slow SS fast FF} $corner]]
  }
  foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

proc stage_folder {stage} {
  set folder $::env(BUILD_DIR)/$stage
  file mkdir $folder
  return $folder
}

# Cell count and area
# Fill, decap and taps are left out of the count as sign-off counts them, but
# utilization takes taps and macros in, as the placer does.
proc design_size {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    switch -glob -- [$master getType] {
      BLOCK* { set macro_area [expr {$macro_area + $area}] }
      CORE_SPACER -
      CORE_ANTENNACELL { }
      CORE_WELLTAP { set tap_area [expr {$tap_area + $area}] }
      default {
        if {[string match DECAP* [$master getName]]} { continue }
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
        set cell_area [expr {$cell_area + $area}]
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  dict create cells $cells slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]] \
    cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area] \
    utilization_pct [format %.1f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
}

# Clock arrivals
# A pin's arrival is the middle of its early and late arrival, so the derates do not
# count as skew.
proc clock_sinks {} {
  set sinks [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == input"] {
      if {[sta::is_clock $pin]} { dict set sinks [get_full_name $pin] $pin }
    }
  }
  dict values $sinks
}

proc clock_figures {} {
  set figures [dict create]
  set sinks [clock_sinks]
  foreach corner $::lib_corners {
    foreach pin $sinks {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} { continue }
      set middle [expr {($early + $late) / 2}]
      set key [list $clock $corner]
      if {![dict exists $figures $key]} {
        dict set figures $key [dict create sinks 0 low $middle low_pin [get_full_name $pin] high $middle high_pin [get_full_name $pin] insertion $late]
      }
      set entry [dict get $figures $key]
      dict incr entry sinks
      if {$middle < [dict get $entry low]} { dict set entry low $middle; dict set entry low_pin [get_full_name $pin] }
      if {$middle > [dict get $entry high]} { dict set entry high $middle; dict set entry high_pin [get_full_name $pin] }
      if {$late > [dict get $entry insertion]} { dict set entry insertion $late }
      dict set figures $key $entry
    }
  }
  return $figures
}

proc write_clock_report {stage {name clock}} {
  set figures [clock_figures]
  set out [open [stage_folder $stage]/$name.txt w]
  puts $out [format "%-6s %-5s %6s %10s %8s %8s  %s" clock corner sinks insertion skew earliest "earliest and latest pins"]
  dict for {key entry} $figures {
    lassign $key clock corner
    dict set entry skew [expr {[dict get $entry high] - [dict get $entry low]}]
    dict set figures $key $entry
    puts $out [format "%-6s %-5s %6d %10.1f %8.1f %8.1f  %s %s" $clock $corner [dict get $entry sinks] \
      [dict get $entry insertion] [dict get $entry skew] [dict get $entry low] [dict get $entry low_pin] [dict get $entry high_pin]]
  }
  close $out
  return $figures
}

# Summary
proc write_summary {stage {extra {}} {name summary}} {
  set summary [dict create stage $stage]
  set scale 1e12
  set scenes [lmap scene [sta::scenes] {$scene name}]
  foreach {figure corner side} {setup_wns_ps slow max setup_wns_fast_ps fast max hold_wns_ps fast min hold_wns_slow_ps slow min
                                shift_hold_wns_ps shift_fast min shift_hold_wns_slow_ps shift_slow min} {
    if {$corner ni $scenes} { continue }
    dict set summary $figure [format %.1f [expr {$scale * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]]
  }
  foreach {figure corner side} {setup_tns_ps slow max hold_tns_ps fast min} {
    if {$corner ni $scenes} { continue }
    dict set summary $figure [format %.1f [expr {$scale * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]}]]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    dict for {key entry} [write_clock_report $stage [string map {summary clock} $name]] {
      lassign $key clock corner
      dict set summary ${clock}_insertion_${corner}_ps [format %.1f [dict get $entry insertion]]
      dict set summary ${clock}_skew_${corner}_ps [format %.1f [dict get $entry skew]]
    }
  }
  set summary [dict merge $summary [design_size] $extra]

  set out [open [stage_folder $stage]/$name.txt w]
  dict for {figure value} $summary {
    puts $out [format "%-26s %s" $figure $value]
  }
  close $out
  dict for {figure value} $summary {
    puts [format "summary: %-26s %s" $figure $value]
  }
}

# Cells added by the tree, repair and fill need their supply pins joined before the
# views are written.
proc write_views {stage} {
  global_connect
  set folder [stage_folder $stage]
  write_db $folder/$::env(DESIGN_TOP).odb
  write_def $folder/$::env(DESIGN_TOP).def
}
