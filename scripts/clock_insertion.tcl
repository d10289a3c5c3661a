# Mean and spread of the clock arrival at the registers, the reference of the port budgets
source [file join [file dirname [info script]] timing_session.tcl]

if {$ideal_clocks} {
  error "the arrivals need propagated clocks, so IDEAL_CLOCKS must not be 1"
}

# Arrivals
# Each register counts with the middle of its early and late arrival of the rising
# edge, less the port's own arrival, as the port budgets take it. Macros and clock
# gates are left out, as there.
proc rising_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  list [expr {$early / $::units_per_ps}] [expr {$late / $::units_per_ps}]
}

set misses {}
puts [format "%-6s %-6s %7s %9s %11s %11s %8s %12s" clock corner sinks mean_ps earliest_ps latest_ps skew_ps insertion_ps]
foreach clock {clk pclk} {
  set port [get_property [get_clocks $clock] sources]
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend registers $pin
    }
  }

  foreach corner $corners {
    set source [rising_arrival $port $clock $corner]
    if {$source eq ""} {
      lappend misses "no rising arrival of $clock at its port at $corner"
      continue
    }
    lassign $source source_early source_late
    set middles {}
    set insertion {}
    foreach pin $registers {
      set arrival [rising_arrival $pin $clock $corner]
      if {$arrival eq ""} {
        continue
      }
      lassign $arrival early late
      lappend middles [expr {($early - $source_early + $late - $source_late) / 2}]
      set late [expr {$late - $source_late}]
      if {$insertion eq "" || $late > $insertion} {
        set insertion $late
      }
    }
    if {![llength $middles]} {
      lappend misses "$clock reaches no register at $corner"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set earliest [tcl::mathfunc::min {*}$middles]
    set latest [tcl::mathfunc::max {*}$middles]
    puts [format "%-6s %-6s %7d %9.1f %11.1f %11.1f %8.1f %12.1f" $clock $corner [llength $middles] \
      $mean $earliest $latest [expr {$latest - $earliest}] $insertion]
  }
}

foreach miss $misses {
  puts "clock insertion: $miss"
}
if {[llength $misses]} {
  puts "clock insertion FAILED"
  exit 1
}
