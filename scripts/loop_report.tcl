# Despread accumulator loop slack
source [file join [file dirname [info script]] timing_session.tcl]

# Loop registers
# The pattern matches the flat names of synthesis (u_despread/acc_i[0][0][0][3]$_DFF_P_)
# and hierarchical ones (u_despread.acc_).
set pattern {^u_despread[/.]acc_}
if {[info exists ::env(LOOP_REGISTERS)] && $::env(LOOP_REGISTERS) ne ""} {
  set pattern $::env(LOOP_REGISTERS)
}
set registers {}
foreach cell [all_registers -cells] {
  if {[regexp $pattern [get_full_name $cell]]} {
    lappend registers $cell
  }
}
if {![llength $registers]} {
  error "no register name matches $pattern"
}
set data_pins [get_pins -of_objects $registers -filter "lib_pin_name == D"]
if {[llength $data_pins] != [llength $registers]} {
  error "[llength $registers] loop registers have [llength $data_pins] data pins named D"
}
puts "loop report: [llength $registers] registers match $pattern"

# Worst paths
# The loop rows take only paths that start at a loop register, which is the loop
# itself.
proc worst_path {corner delay args} {
  set worst {}
  foreach end [find_timing_paths {*}$args -path_delay $delay -scenes $corner -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

set misses {}
puts [format "%-6s %-6s %-6s %10s  %s" corner check paths slack_ps "worst path"]
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    foreach {paths arguments} [list into [list -to $data_pins] loop [list -from $registers -to $data_pins]] {
      set worst [worst_path $corner $delay {*}$arguments]
      if {$worst eq ""} {
        lappend misses "no $check path $paths the loop registers at $corner"
        continue
      }
      lassign $worst slack from to
      set slack_ps [expr {$slack / $units_per_ps}]
      puts [format "%-6s %-6s %-6s %10.1f  %s -> %s" $corner $check $paths $slack_ps $from $to]
      if {$slack_ps < 0} {
        lappend misses [format "%s slack %s the loop registers is %.1f ps at %s" $check $paths $slack_ps $corner]
      }
    }
  }
}

foreach miss $misses {
  puts "loop report: $miss"
}
if {[llength $misses]} {
  puts "loop report FAILED"
  exit 1
}
puts "loop report passed: no negative setup or hold slack at the loop registers"
