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
proc undriven_constraints {sdc folder} {
  set copy_folder [file join $folder constraints]
  file mkdir $copy_folder
  foreach source [glob [file join [file dirname $sdc] *.sdc]] {
    set in [open $source]
    set out [open [file join $copy_folder [file tail $source]] w]
    set dropped 0
    foreach line [split [read $in] \n] {
      if {[regexp {^\s*set_driving_cell\M} $line]} {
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

set ::clock_tree_built 1
switch -- $step {
  slow -
  fast {
    read_sdc [undriven_constraints $::env(FUNC_SDC) $folder]
  }
  shift {
    read_sdc [undriven_constraints $::env(SHIFT_SDC) $folder]
  }
  default {
    error "VIEW_STEP must be slow, fast or shift, not '$step'"
  }
}
set_propagated_clock [all_clocks]

# Routed parasitics
read_spef $::env(BUILD_DIR)/final/$design.spef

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
      write_sdc -digits 4 $folder/${design}_func.sdc
      puts "views: $folder/$design.lef, $folder/$design.v, $folder/${design}_func.sdc"
    }
  }
  shift {
    write_sdc -digits 4 $folder/${design}_shift.sdc
    puts "views: $folder/${design}_shift.sdc"
  }
}
