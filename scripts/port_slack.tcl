# Worst setup and hold slack of each port group of the routed block
source [file join [file dirname [info script]] timing_session.tcl]

if {[llength $corners] != 1} {
  error "port slack: load one corner (LIB_CORNERS), not $corners"
}
set corner [lindex $corners 0]

# Groups by interface: inputs, outputs and checks
# The resets are asynchronous and bounded by a max delay to their first stage, with
# hold dropped, so they have a setup figure only.
set groups {
  s_axis {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid} {s_axis_tready} {max min}
  m_axis {m_axis_tready} {m_axis_tdata* m_axis_tlast m_axis_tvalid} {max min}
  apb {psel penable pwrite paddr* pwdata*} {prdata* pready pslverr irq} {max min}
  scan {scan_in*} {scan_out*} {max min}
  rst_n {rst_n} {} {max}
  presetn {presetn} {} {max}
}

# A table for the Liberty boundary check: group, setup and hold slack (ps)
set table {}
set misses {}
puts [format "%-7s %-7s %10s %-50s %10s %-50s" group corner setup_ps "worst setup" hold_ps "worst hold"]
foreach {group inputs outputs delays} $groups {
  set row [list $group $corner]
  set figures [list $group]
  foreach delay {max min} {
    if {$delay ni $delays} {
      lappend row - -
      lappend figures -
      continue
    }
    set worst {}
    set where {}
    foreach {side patterns} [list from $inputs to $outputs] {
      if {![llength $patterns]} {
        continue
      }
      foreach path [find_timing_paths -$side [get_ports $patterns] -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] {
        set slack [expr {[get_property $path slack] / $units_per_ps}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set where "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
      }
    }
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    if {$worst eq ""} {
      lappend misses "$group has no $check path at $corner"
      lappend row - -
      continue
    }
    if {$worst < 0} {
      lappend misses [format "%s %s slack %.1f ps at %s" $group $check $worst $corner]
    }
    lappend row [format %.1f $worst] $where
    lappend figures [format %.3f $worst]
  }
  puts [format "%-7s %-7s %10s %-50s %10s %-50s" {*}$row]
  lappend table [join $figures]
}

foreach miss $misses {
  puts "port slack: $miss"
}
if {[info exists ::env(PORT_SLACK_TABLE)] && $::env(PORT_SLACK_TABLE) ne ""} {
  set out [open $::env(PORT_SLACK_TABLE) w]
  puts $out [join $table \n]
  close $out
}
if {[llength $misses]} {
  puts "port slack FAILED"
  exit 1
}
puts "port slack passed at $corner: every port group timed, no negative slack"
