# Hold of the scan hops between clk and pclk
source [file join [file dirname [info script]] timing_session.tcl]

if {$corners ne "fast" && [llength $corners] != 1} {
  error "lockup hops: load one corner (LIB_CORNERS=fast), not $corners"
}
set chain_file $::env(SCAN_CHAINS)
if {![file isfile $chain_file]} {
  error "lockup hops: no chain file $chain_file"
}

# Hops from the chain order
set order {}
set chain_of {}
set file [open $chain_file]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lassign [split $line \t] chain index instance polarity clock kind
  lappend order [list $chain $index $instance $kind]
}
close $file

set hops {}
for {set i 0} {$i < [llength $order]} {incr i} {
  lassign [lindex $order $i] chain index instance kind
  if {$kind ne "lockup"} {
    continue
  }
  lassign [lindex $order [expr {$i - 1}]] before_chain before_index before
  lassign [lindex $order [expr {$i + 1}]] after_chain after_index after
  if {$before_chain ne $chain || $after_chain ne $chain} {
    error "lockup hops: $instance is not between two flops of chain $chain"
  }
  lappend hops [list $instance $before $after]
}
if {![llength $hops]} {
  error "lockup hops: the chain file names no lockup latch"
}

# Slack of each hop
# A hop with no timed hold path counts as a miss, because an exception that covers it
# would leave the shift unchecked there.
proc hold_path {from_pin to_pin} {
  set paths [find_timing_paths -path_delay min -from $from_pin -to $to_pin -group_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  return [expr {[get_property [lindex $paths 0] slack] / $::units_per_ps}]
}

set misses {}
puts [format "%-15s %-6s %-44s %-44s %10s" latch hop from to hold_ps]
foreach hop $hops {
  lassign $hop latch before after
  foreach {label from_pin to_pin} [list in "$before/CLK" "$latch/D" out "$latch/CLK" "$after/SI"] {
    set slack [hold_path [get_pins $from_pin] [get_pins $to_pin]]
    if {$slack eq ""} {
      puts [format "%-15s %-6s %-44s %-44s %10s" $latch $label $from_pin $to_pin untimed]
      lappend misses "$latch $label hop $from_pin -> $to_pin has no timed hold path"
      continue
    }
    puts [format "%-15s %-6s %-44s %-44s %10.1f" $latch $label $from_pin $to_pin $slack]
    if {$slack < 0} {
      lappend misses [format "%s %s hop has %.1f ps of hold slack" $latch $label $slack]
    }
  }
}

# Every other scan path between the clocks
set worst {}
foreach {from to} {pclk clk clk pclk} {
  foreach path [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port] || [lindex [split [get_full_name $pin] /] end] ne "SI"} {
      continue
    }
    set slack [expr {[get_property $path slack] / $units_per_ps}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $pin] $from $to]
    }
    if {$slack < 0} {
      lappend misses [format "scan input %s, %s to %s, has %.1f ps of hold slack" [get_full_name $pin] $from $to $slack]
    }
  }
}
if {$worst eq ""} {
  lappend misses "no scan path between the clocks is timed for hold"
} else {
  puts [format "worst scan input between the clocks: %.1f ps at %s (%s to %s)" {*}$worst]
}

foreach miss $misses {
  puts "lockup hops: $miss"
}
if {[llength $misses]} {
  puts "lockup hops FAILED"
  exit 1
}
puts "lockup hops passed: [llength $hops] lockup latches, every hop timed for hold at $corners and met"
