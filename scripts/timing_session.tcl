# Timing session of the project's reports
source [file join [file dirname [info script]] .. flow setup.tcl]

# Constraints of another mode
if {[info exists ::env(TIMING_SDC)] && $::env(TIMING_SDC) ne ""} {
  set ::env(FUNC_SDC) $::env(TIMING_SDC)
}
foreach name {LAYOUT_FILE FUNC_SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "$name must name a file"
  }
}

# Layout
set layout $::env(LAYOUT_FILE)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}

set ideal_clocks [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS) eq "1"}]
layout_settings

# Parasitics
# An extraction is written out and read back, because only one of the two layout
# tools hands its extraction to the timer directly.
set spef_files [expr {[info exists ::env(SPEF_FILES)] ? $::env(SPEF_FILES) : ""}]
set extracted_spef [expr {[info exists ::env(EXTRACTED_SPEF)] ? $::env(EXTRACTED_SPEF) : ""}]
if {$extracted_spef ne ""} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $extracted_spef
  read_spef $extracted_spef
  set parasitics "extracted into $extracted_spef"
} elseif {[llength $spef_files] == 0} {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
} elseif {[llength $spef_files] == 1} {
  read_spef [lindex $spef_files 0]
  set parasitics "read from [lindex $spef_files 0]"
} elseif {[llength $spef_files] % 2 == 0} {
  foreach {corner spef} $spef_files {
    read_spef -corner $corner $spef
  }
  set parasitics "read from $spef_files"
} else {
  error "SPEF_FILES must hold one file or pairs of corner and file, not '$spef_files'"
}

# Clocks and constraints
# The constraints are read once the wires are in, as sign-off reads them. Their port
# budgets count from the register nearest the mean clock arrival, which the
# constraints pick when they are read; read on a tree without wires, they picked
# another register, and the 1.5 GHz grade's west-edge budget then read 6 ps worse
# than sign-off's (run T25).
set ::clock_tree_built [expr {!$ideal_clocks}]
read_sdc $::env(FUNC_SDC)
if {!$ideal_clocks} {
  set_propagated_clock [all_clocks]
}

# Corners
# The timer returns scene objects in one tool and plain names in the other.
set corners {}
foreach scene [sta::scenes] {
  if {[catch {$scene name} name]} {
    set name $scene
  }
  lappend corners $name
}

set units_per_ps [sta::time_sta_ui 1e-12]
puts "layout $layout, parasitics $parasitics, clocks [expr {$ideal_clocks ? "ideal" : "propagated"}], corners $corners"
