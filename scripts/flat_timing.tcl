# Flat timing of the block
source [file join [file dirname [info script]] timing_session.tcl]

# Partitions
# The block is one flat level, so its flat timing is its own timing unless a hardened
# block other than an SRAM is found.
set block [ord::get_db_block]
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fake* [$master getName]]} {
    incr partitions
    puts "flat timing: [get_full_name [get_cells [$inst getName]]] is a hardened block ([$master getName])"
  }
}
if {$partitions} {
  puts "flat timing FAILED: the layout holds $partitions hardened blocks, whose timing views this report does not join"
  exit 1
}
puts "flat timing: one level, [$block getName], with no partitions; its macros are SRAMs with their own timing views"
puts "flat timing: constraints $::env(FUNC_SDC)"

set misses {}
set endpoints [sta::endpoint_count]
if {$endpoints == 0} {
  puts "flat timing FAILED: no timing endpoint"
  exit 1
}
puts [format "%-6s %-6s %10s %12s  %s" corner check wns_ps tns_ps "worst path"]
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      lappend misses "no $check path at $corner"
      continue
    }
    set worst [lindex $paths 0]
    set slack_ps [expr {[get_property $worst slack] / $units_per_ps}]
    set tns_ps 0.0
    foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max 0] {
      set tns_ps [expr {$tns_ps + [get_property $end slack] / $units_per_ps}]
    }
    puts [format "%-6s %-6s %10.1f %12.1f  %s -> %s" $corner $check $slack_ps $tns_ps \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    if {$slack_ps < 0} {
      lappend misses [format "%s slack %.1f ps at %s" $check $slack_ps $corner]
    }
  }
}

foreach miss $misses {
  puts "flat timing: $miss"
}
if {[llength $misses]} {
  puts "flat timing FAILED"
  exit 1
}
puts "flat timing passed: no negative slack at [join $corners {, }] over $endpoints endpoints"
