# Worst setup and hold slack of each port group of the routed block
source [file join [file dirname [info script]] timing_session.tcl]

if {[llength $corners] != 1} {
  error "port slack: load one corner (LIB_CORNERS), not $corners"
}
set corner [lindex $corners 0]

# Groups by interface: inputs, then outputs
set groups {
  s_axis {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid} {s_axis_tready}
  m_axis {m_axis_tready} {m_axis_tdata* m_axis_tlast m_axis_tvalid}
  apb {psel penable pwrite paddr* pwdata*} {prdata* pready pslverr irq}
  scan {scan_in*} {scan_out*}
}

set misses {}
puts [format "%-7s %-7s %10s %-50s %10s %-50s" group corner setup_ps "worst setup" hold_ps "worst hold"]
foreach {group inputs outputs} $groups {
  set row [list $group $corner]
  foreach delay {max min} {
    set worst {}
    set where {}
    foreach {side patterns} [list from $inputs to $outputs] {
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
  }
  puts [format "%-7s %-7s %10s %-50s %10s %-50s" {*}$row]
}

foreach miss $misses {
  puts "port slack: $miss"
}
if {[llength $misses]} {
  puts "port slack FAILED"
  exit 1
}
puts "port slack passed at $corner: every port group timed, no negative slack"
