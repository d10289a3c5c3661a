# Hand-off views of the routed block
source [file join [file dirname [info script]] setup.tcl]

set step $::env(VIEW_STEP)
set folder $::env(VIEW_DIR)
set design $::env(DESIGN_TOP)
file mkdir $folder

read_db $::env(BUILD_DIR)/final/$design.odb
layout_settings

# Constraints without the port drive
# The model is written from a copy of the constraints without set_driving_cell.
# Otherwise every input arc would count the kit buffer and the SoC's own driver.
set ::dropped_drives {}
proc undriven_constraints {sdc folder} {
  set copy_folder [file join $folder constraints]
  file mkdir $copy_folder
  foreach source [glob [file join [file dirname $sdc] *.sdc]] {
    set in [open $source]
    set out [open [file join $copy_folder [file tail $source]] w]
    set dropped 0
    foreach line [split [read $in] \n] {
      if {[regexp {^\s*set_driving_cell\M} $line]} {
        lappend ::dropped_drives $line
        incr dropped
        continue
      }
      puts $out $line
    }
    close $in
    close $out
    if {$dropped} {
      puts "views: [file tail $source] without $dropped set_driving_cell line(s)"
    }
  }
  return [file join $copy_folder [file tail $sdc]]
}

# Routed parasitics
# They are read before the constraints, as sign-off reads them. The port budgets count
# from the register nearest the mean clock arrival, which the constraints pick when
# they are read, so that register has to be picked on the tree with its wires.
read_spef $::env(BUILD_DIR)/final/$design.spef

set ::clock_tree_built 1
switch -- $step {
  slow -
  fast {
    read_sdc [undriven_constraints $::env(FUNC_SDC) $folder]
  }
  func {
    # The grade's constraints come in VIEW_SDC, so that the flow's FUNC_SDC stays
    # the implementation grade's.
    read_sdc [undriven_constraints $::env(VIEW_SDC) $folder]
  }
  shift {
    read_sdc [undriven_constraints $::env(SHIFT_SDC) $folder]
  }
  default {
    error "VIEW_STEP must be slow, fast, func or shift, not '$step'"
  }
}
set_propagated_clock [all_clocks]

set corners {}
foreach scene [sta::scenes] {
  if {[catch {$scene name} name]} {
    set name $scene
  }
  lappend corners $name
}
# Each Liberty model needs a session with its own corner alone. With both corners
# loaded the fast model takes the slow clock-to-output delays and hides hold misses.
if {$step in {slow fast} && $corners ne $step} {
  error "views: the session holds corners '$corners', not only '$step'"
}

# Port figures and reference registers for the model
# write_timing_model counts every arc from the clock pin at an ideal clock; its check
# arcs carry the block's derates but its clock-to-output arcs do not, and it gives the
# clock pin a clock tree path from the earliest to the latest register, which the SoC's
# timer takes off the optimistic way round. The block's port budgets count from one
# reference register instead (at_mean_arrival in the constraints), the block's timing
# credits the clock path that a path shares with that register, and its constraints
# drive the clock pins with the kit buffer. So this session measures, for every port,
# edge and check: the slack as the model is written, without the credit, with the
# clock pins driven, and with every input driven as in the block's constraints; at the
# outputs the arrival with the derates and without; and each reference register's
# early and late arrival. scripts/model_variation.py puts the differences into the
# model, and trims what a lumped pin load leaves (see there).
proc port_figures {kind} {
  set figures [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    if {$kind eq "arrival" && [get_property $port direction] ne "output"} {
      continue
    }
    foreach {check side} {setup max hold min} {
      foreach edge {rise fall} {
        set value [get_property $port ${kind}_${side}_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6} {
          dict set figures [list [get_full_name $port] $check $edge] $value
        }
      }
    }
  }
  return $figures
}

# The resets are bounded by a max delay from the pin that ignores the clock latency of
# the first synchronizer stage (the functional constraints, section Resets), while the
# model times them by a setup arc from the clock pin, against their clock's period and
# with that latency taken off. For each, the stage's early clock arrival and the
# period's excess over the bound are measured, so that the model charges both back.
set ::latency_free_inputs {rst_n presetn}

proc capture_figures {} {
  set figures [dict create]
  foreach name $::latency_free_inputs {
    foreach edge {rise fall} {
      set path [find_timing_paths -${edge}_from [get_ports $name] -path_delay max -group_path_count 1]
      if {[llength $path] != 1} {
        error "views: no setup path from $name at $edge"
      }
      set pin [get_property $path endpoint_clock_pin]
      set clock [get_property [get_property $path endpoint_clock] name]
      with_output_to_variable text {report_arrival -digits 3 $pin}
      if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "views: no rising arrival at [get_full_name $pin]: $text"
      }
      with_output_to_variable text {report_checks -${edge}_from [get_ports $name] -path_delay max -digits 3}
      if {![regexp {\n\s*([-0-9.]+)\s+[-0-9.]+\s+max_delay\s*\n} $text -> bound]} {
        error "views: the setup path from $name at $edge is not bounded by a max delay"
      }
      set period [get_property [get_clocks $clock] period]
      dict set figures [list $name setup $edge] [list $early $period $bound]
    }
  }
  return $figures
}

# The reference register is the one named by the budgets' -reference_pin.
proc reference_arrival {clock words} {
  set at [lsearch $words -reference_pin]
  if {[lindex $words 1] ne $clock || $at < 0} {
    error "views: the budgets of $clock name no reference register: '$words'"
  }
  set pin [lindex $words [expr {$at + 1}]]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "views: no rising arrival at [get_full_name $pin]: $text"
  }
  list [get_full_name $pin] $early $late
}

proc write_model_measurements {path common_sdc} {
  foreach name {core_clock apb_clock} {
    if {![info exists ::$name]} {
      error "views: the functional constraints set no $name"
    }
  }
  if {[llength $::dropped_drives] != 1 || ![regexp {\-lib_cell\s+(\S+).*\-pin\s+(\S+)} [lindex $::dropped_drives 0] -> drive_cell drive_pin]} {
    error "views: expected one set_driving_cell line with -lib_cell and -pin, not '$::dropped_drives'"
  }
  set references [list clk [reference_arrival clk $::core_clock] pclk [reference_arrival pclk $::apb_clock]]
  set slack [port_figures slack]
  set captures [capture_figures]
  set ::sta_crpr_enabled 0
  set uncredited [port_figures slack]
  set ::sta_crpr_enabled 1
  set derated [port_figures arrival]
  unset_timing_derate
  set nominal [port_figures arrival]
  # The derates again, from the constraints' own file, then the clock pins driven
  source $common_sdc
  set_driving_cell -lib_cell $drive_cell -pin $drive_pin [get_ports {clk pclk}]
  set driven [port_figures slack]
  # And every input driven, as in the block's own constraints
  set_driving_cell -lib_cell $drive_cell -pin $drive_pin [all_inputs]
  set constrained [port_figures slack]

  set out [open $path w]
  foreach {clock reference} $references {
    lassign $reference pin early late
    puts $out [format "reference %s %s %.3f %.3f" $clock $pin $early $late]
  }
  dict for {key value} $slack {
    foreach table {uncredited driven constrained} {
      if {![dict exists [set $table] $key]} {
        error "views: [join $key] has a slack as written but none $table"
      }
    }
    puts $out [format "slack %s %.3f %.3f %.3f %.3f" [join $key] $value [dict get $uncredited $key] [dict get $driven $key] [dict get $constrained $key]]
  }
  dict for {key value} $derated {
    if {![dict exists $nominal $key]} {
      error "views: [join $key] has a derated arrival but no nominal one"
    }
    puts $out [format "arrival %s %.3f %.3f" [join $key] $value [dict get $nominal $key]]
  }
  dict for {key value} $captures {
    if {![dict exists $slack $key]} {
      error "views: [join $key] has a capture arrival but no slack"
    }
    puts $out [format "capture %s %.3f %.3f %.3f" [join $key] {*}$value]
  }
  close $out
  puts "views: $path, [dict size $slack] port slacks, [dict size $derated] output arrivals, [dict size $captures] reset captures"
}

switch -- $step {
  slow -
  fast {
    set kit_corner [dict get {slow SS fast FF} $step]
    write_timing_model -library_name ${design}_$kit_corner -cell_name $design \
      $folder/${design}_$kit_corner.lib
    puts "views: $folder/${design}_$kit_corner.lib"
    if {$step eq "slow"} {
      write_abstract_lef -bloat_occupied_layers $folder/$design.lef
      write_verilog $folder/$design.v
      puts "views: $folder/$design.lef, $folder/$design.v"
    }
    write_model_measurements $folder/${design}_$kit_corner.measured.txt [file join $folder constraints ${design}_common.sdc]
  }
  func {
    # Each speed grade's functional constraints, as the timer reads them, under the
    # name of the grade's source file
    set grade_sdc $folder/[file tail $::env(VIEW_SDC)]
    write_sdc -digits 4 $grade_sdc
    puts "views: $grade_sdc"
  }
  shift {
    write_sdc -digits 4 $folder/${design}_shift.sdc
    puts "views: $folder/${design}_shift.sdc"
  }
}
