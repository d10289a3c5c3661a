# Macro clock gates: enable setup, distance to the clock pin, clocked pins
source [file join [file dirname [info script]] timing_session.tcl]

if {[llength $corners] != 1} {
  error "macro gates: load one corner (LIB_CORNERS=slow), not $corners"
}
set max_distance_um 10.0
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Every clock pin of every macro, with the gate that drives it
set rows {}
set misses {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set pin_name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    if {$net eq "NULL"} {
      lappend misses "$pin_name is not connected"
      continue
    }
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      lappend misses "$pin_name is not driven by a clock gate"
      continue
    }
    set pin_box [$iterm getBBox]
    set gate_box [$gate getBBox]
    set distance [expr {(abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - ([$gate_box xMin] + [$gate_box xMax]) / 2)
                         + abs(([$pin_box yMin] + [$pin_box yMax]) / 2 - ([$gate_box yMin] + [$gate_box yMax]) / 2)) / double($dbu)}]
    set sta_gate [string map {\\ {}} [$gate getName]]
    set paths [find_timing_paths -path_delay max -to [get_pins $sta_gate/ENA] -group_path_count 1]
    if {![llength $paths]} {
      lappend misses "$sta_gate/ENA has no timed setup path"
      set slack untimed
    } else {
      set slack [format %.1f [expr {[get_property [lindex $paths 0] slack] / $units_per_ps}]]
      if {$slack < 0} {
        lappend misses "$sta_gate/ENA misses setup by [expr {-$slack}] ps"
      }
    }
    if {$distance > $max_distance_um} {
      lappend misses [format "%s stands %.1f um from %s" $sta_gate $distance $pin_name]
    }
    lappend rows [list $pin_name $sta_gate $distance $slack]
  }
}

puts [format "%-52s %-52s %11s %12s" "macro clock pin" gate distance_um enable_setup_ps]
foreach row $rows {
  lassign $row pin gate distance slack
  puts [format "%-52s %-52s %11.1f %12s" $pin $gate $distance $slack]
}
if {[llength $rows] != 10} {
  lappend misses "found [llength $rows] macro clock pins, not 10"
}
if {[llength $misses]} {
  foreach miss $misses {
    puts "MISS $miss"
  }
  error "macro gates: [llength $misses] misses"
}
puts "macro gates passed: [llength $rows] clock pins, each behind its own gate within $max_distance_um um, every enable meets setup"
