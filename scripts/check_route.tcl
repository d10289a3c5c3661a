# Routed-database findings for the CI check
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow write_views.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set items [open $::env(CHECK_ITEMS) w]
proc item {check name detail} {
  puts $::items "$check\t$name\t$detail"
}

# Constraints of both modes
# The timing graph is built before the markers, so that the libraries' own warnings
# stay outside them.
layout_settings
report_worst_slack -max
puts "check: constraints begin"
read_modes
puts "check: constraints end"

# Unconstrained endpoints and unclocked registers
foreach mode {func shift} {
  set_mode $mode
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.+?)\.?$} $line -> heading]} {
      set kind [expr {[string match *unconstrained* $heading] ? "unconstrained" : "no_clock"}]
    } elseif {$kind ne "" && [regexp {^\s+(\S+)} $line -> pin]} {
      item constrained $kind/$mode/$pin $heading
    } else {
      set kind ""
    }
  }
}
set_mode func

# Macros
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    item macros $name/status "placement status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    item macros $name/outside "outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    item macros $name/grid [format "origin %.4f %.4f off the %.4f um grid" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($grid) / $dbu}]]
  }
  if {[$inst getOrient] ni {R0 MY}} {
    item macros $name/orientation "orientation [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] [$inst getName]] < 0} { continue }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      item macros $name/overlap "overlaps [string map {\\ {}} [$other getName]]"
    }
  }
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      item grid [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] "supply pin not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  if {[catch {check_power_grid -net [$net getName]} message]} {
    item grid [$net getName] [string map {\n { }} $message]
  }
}

# Unrouted nets
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    item routing opens/[string map {\\ {}} [$net getName]] "$pins pins and no wire"
  }
}

# Router rules
# A checker that stops (on a pin that it cannot reach, for example) is a finding too.
set drc_file [file rootname $::env(CHECK_ITEMS)].drc.rpt
file delete $drc_file
if {[catch {detailed_route -check_only -output_drc $drc_file -verbose 0} message]} {
  item routing checker "the checker stopped ([lindex [split $message \n] 0]), see the log"
} elseif {[file exists $drc_file]} {
  set report [open $drc_file]
  set counts [dict create]
  set type ""
  foreach line [split [read $report] \n] {
    if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> type]} { continue }
    if {$type ne "" && [regexp {on Layer (\S+)} $line -> layer]} {
      dict incr counts "[string map {{ } _} $type]/$layer"
      set type ""
    }
  }
  close $report
  dict for {rule count} $counts {
    item routing rules/$rule "$count markers"
  }
}

# Slack on extracted wires
set_extraction_rules_file $::platform/rcx_patterns.rules
extract_parasitics -for_timing
foreach scene [sta::scenes] {
  set mode [sta::scene_mode_name $scene]
  set corner [string map {shift_ {}} [$scene name]]
  foreach {side check} {max setup min hold} {
    set slack [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
    if {$slack < 0} {
      item slack $check/$mode/$corner [format "worst slack %.1f ps" $slack]
    }
  }
}

# Clock targets
set insertion_limit 380.0
set skew_limit 60.0
dict for {key entry} [clock_figures] {
  lassign $key clock corner
  set insertion [dict get $entry insertion]
  set skew [expr {[dict get $entry high] - [dict get $entry low]}]
  if {$insertion > $insertion_limit} {
    item clocks insertion/$clock/$corner [format "insertion delay %.1f ps over %.0f ps" $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    item clocks skew/$clock/$corner [format "skew %.1f ps over %.0f ps, %s to %s" $skew $skew_limit \
      [dict get $entry low_pin] [dict get $entry high_pin]]
  }
}

puts $items "complete"
close $items
