# Clock insertion delay and skew
source [file join [file dirname [info script]] timing_session.tcl]

set max_insertion_ps 380
set max_skew_ps 60
set clocks {clk pclk}

if {$ideal_clocks} {
  error "the clock report needs propagated clocks, so IDEAL_CLOCKS must not be 1"
}

# Macro cells
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set macro_cells {}
foreach master $macro_masters {
  lappend macro_cells {*}[get_cells -hierarchical * -filter "ref_name == $master"]
}
set macros [lmap cell $macro_cells {get_full_name $cell}]

# Clock source arrivals
# The port's own arrival is taken off, which matters only if the constraints give the
# clock a source latency.
proc rising_arrivals {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set found {}
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    dict set found $clock [list [expr {$early / $::units_per_ps}] [expr {$late / $::units_per_ps}]]
  }
  return $found
}

foreach clock $clocks {
  set port [get_property [get_clocks $clock] sources]
  foreach corner $corners {
    set at_port [rising_arrivals $port $corner]
    if {![dict exists $at_port $clock]} {
      error "no rising arrival of $clock at its port [get_full_name $port] at $corner"
    }
    set source($clock,$corner) [dict get $at_port $clock]
  }
}

# Sinks
# Every macro input that carries a clock is added, because the register clock pins
# leave out the regfiles' write clocks, which have no timing check in their Liberty.
set sink_pins [all_registers -clock_pins]
foreach cell $macro_cells {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin] && $pin ni $sink_pins} {
      lappend sink_pins $pin
    }
  }
}

# Arrivals
# Skew is taken between the middles of each pin's early and late arrival, so the
# derates' spread does not count as skew.
set unclocked {}
set clocked_macros {}
foreach pin $sink_pins {
  set name [get_full_name $pin]
  set cell [get_full_name [get_cells -of_objects $pin]]
  set is_macro [expr {$cell in $macros}]
  set reached 0
  foreach corner $corners {
    dict for {clock arrival} [rising_arrivals $pin $corner] {
      if {$clock ni $clocks} {
        continue
      }
      set reached 1
      set key $clock,$corner
      lassign $arrival early late
      lassign $source($key) source_early source_late
      set late [expr {$late - $source_late}]
      set middle [expr {($early - $source_early + $late) / 2}]
      incr sinks($key)
      if {$is_macro} {
        incr macro_sinks($key)
        lappend clocked_macros $cell
      }
      if {![info exists insertion($key)] || $late > $insertion($key)} {
        set insertion($key) $late
        set insertion_pin($key) $name
      }
      if {![info exists latest($key)] || $middle > $latest($key)} {
        set latest($key) $middle
        set latest_pin($key) $name
      }
      if {![info exists earliest($key)] || $middle < $earliest($key)} {
        set earliest($key) $middle
        set earliest_pin($key) $name
      }
    }
  }
  if {!$reached} {
    lappend unclocked $name
  }
}

# Report
set misses {}
puts [format "%-6s %-6s %7s %10s %12s %11s %11s %8s" clock corner sinks macro_pins insertion_ps earliest_ps latest_ps skew_ps]
foreach clock $clocks {
  foreach corner $corners {
    set key $clock,$corner
    if {![info exists sinks($key)]} {
      lappend misses "$clock reaches no register at $corner"
      continue
    }
    if {![info exists macro_sinks($key)]} {
      set macro_sinks($key) 0
    }
    set skew [expr {$latest($key) - $earliest($key)}]
    puts [format "%-6s %-6s %7d %10d %12.1f %11.1f %11.1f %8.1f" $clock $corner $sinks($key) $macro_sinks($key) \
      $insertion($key) $earliest($key) $latest($key) $skew]
    puts "       insertion at $insertion_pin($key), skew from $earliest_pin($key) to $latest_pin($key)"
    if {$insertion($key) > $max_insertion_ps} {
      lappend misses [format "%s insertion delay %.1f ps at %s is above %d ps" $clock $insertion($key) $corner $max_insertion_ps]
    }
    if {$skew > $max_skew_ps} {
      lappend misses [format "%s skew %.1f ps at %s is above %d ps" $clock $skew $corner $max_skew_ps]
    }
  }
}

if {[llength $unclocked]} {
  lappend misses "[llength $unclocked] clock pins see neither clock, e.g. [lrange $unclocked 0 4]"
}
set missing {}
foreach cell $macros {
  if {$cell ni $clocked_macros} {
    lappend missing $cell
  }
}
if {[llength $missing]} {
  lappend misses "[llength $missing] of [llength $macros] macros get no clock: $missing"
}

foreach miss $misses {
  puts "clock report: $miss"
}
if {[llength $misses]} {
  puts "clock report FAILED"
  exit 1
}
puts "clock report passed: insertion delay at most $max_insertion_ps ps and skew at most $max_skew_ps ps"
