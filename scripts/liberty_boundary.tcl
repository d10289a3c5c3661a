# Port timing of the block's Liberty model in a one-cell wrapper, as the SoC times it

proc fail {message} {
  puts "liberty boundary FAILED: $message"
  exit 1
}

foreach name {PLATFORM_DIR LAYOUT_VT DESIGN_TOP MODEL_LIB MODEL_CORNER BOUNDARY_DIR FUNC_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
# The model is judged against the block's own port slack of the same corner, from
# make port-slack (BLOCK_SLACKS). The views step instead asks for the model's slack
# at every port and edge (PORT_SLACKS_OUT), to trim the model, and judges nothing.
set reading_only [expr {[info exists ::env(PORT_SLACKS_OUT)] && $::env(PORT_SLACKS_OUT) ne ""}]
if {!$reading_only && (![info exists ::env(BLOCK_SLACKS)] || $::env(BLOCK_SLACKS) eq "")} {
  fail "BLOCK_SLACKS is not set"
}
set design $::env(DESIGN_TOP)
set corner $::env(MODEL_CORNER)
set model $::env(MODEL_LIB)
if {$corner ni {SS FF}} {
  fail "MODEL_CORNER must be SS or FF, not '$corner'"
}
if {![file isfile $model] || [file size $model] == 0} {
  fail "no model at $model"
}

# Kit cells of the model's corner
set platform $::env(PLATFORM_DIR)
set kit_releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt $::env(LAYOUT_VT) {
  dict for {group release} $kit_releases {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}.lib*]
    if {[llength $files] != 1} {
      fail "no kit library ${group} ${vt}VT at $corner in $platform/lib/NLDM"
    }
    read_liberty [lindex $files 0]
  }
}

# Block model
if {[catch {read_liberty $model} message]} {
  fail "the timer cannot read $model: $message"
}
set library ${design}_$corner
if {[llength [get_libs -quiet $library]] == 0} {
  fail "$model holds no library $library, so it is not the $corner model of $design"
}
set model_pins [get_lib_pins -quiet $library/$design/*]
if {[llength $model_pins] == 0} {
  fail "library $library has no cell $design with pins"
}

# Wrapper netlist
# Some timers list a bus beside its bits, so the buses are rebuilt from the bits.
set scalars {}
set buses [dict create]
set pin_names {}
foreach pin $model_pins {
  if {[$pin is_bus]} {
    continue
  }
  set name [get_name $pin]
  set direction [get_property $pin direction]
  lappend pin_names $name
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    if {[dict exists $buses $bus]} {
      lassign [dict get $buses $bus] direction low high
      set low [expr {min($low, $bit)}]
      set high [expr {max($high, $bit)}]
    } else {
      set low $bit
      set high $bit
    }
    dict set buses $bus [list $direction $low $high]
  } else {
    lappend scalars [list $name $direction]
  }
}

set declarations {}
set connections {}
foreach scalar $scalars {
  lassign $scalar name direction
  lappend declarations "  $direction $name;"
  lappend connections ".$name\($name\)"
}
dict for {bus range} $buses {
  lassign $range direction low high
  lappend declarations "  $direction \[$high:$low\] $bus;"
  lappend connections ".$bus\($bus\)"
}
set port_names [concat [lmap scalar $scalars {lindex $scalar 0}] [dict keys $buses]]

file mkdir $::env(BOUNDARY_DIR)
set wrapper [file join $::env(BOUNDARY_DIR) ${design}_boundary_$corner.v]
set out [open $wrapper w]
puts $out "module ${design}_boundary ([join $port_names {, }]);"
puts $out [join $declarations \n]
puts $out "  $design u_$design ([join $connections {, }]);"
puts $out "endmodule"
close $out

read_verilog $wrapper
link_design ${design}_boundary
puts "liberty boundary: $model as $library, [llength $pin_names] pins, in $wrapper"

# Clocks at the wrapper
# The clocks stay ideal. The model's arcs count from its clock pins with the tree
# inside, and the timer takes the model's clock tree path off again at the pin: the
# shortest where the block captures for setup or launches for hold, the longest where
# it captures for hold or launches for setup. The model gives both as the arrival of
# the register that the port budgets count from, so the block's registers sit where
# the budgets put them against the neighbours' registers at the ideal edge.
# The core period is the grade's, read from its functional constraints, and the
# budgets below follow it as those constraints derive them.
set grade_file [open $::env(FUNC_SDC)]
set grade_text [read $grade_file]
close $grade_file
if {![regexp -line {^set core_period_ps (\d+)$} $grade_text -> core_period_ps]} {
  fail "$::env(FUNC_SDC) sets no core_period_ps"
}
set west_budget_ps [expr {int(ceil($core_period_ps * 0.4513))}]
set east_budget_ps [expr {int(ceil($core_period_ps * 0.4019))}]
set scan_budget_ps [expr {$core_period_ps / 2}]
puts "liberty boundary: core period $core_period_ps ps from $::env(FUNC_SDC), budgets $west_budget_ps, $east_budget_ps and $scan_budget_ps ps"
create_clock -name clk -period $core_period_ps [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_groups -asynchronous -group clk -group pclk

proc model_tree_paths {clock} {
  with_output_to_variable text [list report_clock_latency -include_internal_latency -clock $clock]
  set rise [string range $text 0 [string first "fall ->" $text]]
  if {![regexp {([-0-9.]+)\s+([-0-9.]+) latency} $rise -> shortest longest]} {
    fail "the model gives no clock tree path for $clock"
  }
  list $shortest $longest
}

foreach clock {clk pclk} {
  lassign [model_tree_paths $clock] shortest longest
  puts [format "liberty boundary: %s clock tree path in the model %.1f to %.1f ps, spread %.1f ps" \
    $clock $shortest $longest [expr {$longest - $shortest}]]
}

# Test controls
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drive, load and variation
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The model carries the block's own variation, so the block's cell is not derated again.
set_timing_derate -early 1.0 -cell_delay [get_lib_cells $library/$design]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells $library/$design]

# Port budgets by interface (ps)
# The scan ports carry nothing in functional mode and get half a core period, as in
# the block's functional constraints. The resets are asynchronous and have a setup
# arc only, so they are timed for setup alone, with the pin changing at the clock edge.
set groups [subst -nocommands {
  s_axis  clk   $west_budget_ps   {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}  {s_axis_tready}                       {setup hold}
  m_axis  clk   $east_budget_ps   {m_axis_tready}                                         {m_axis_tdata* m_axis_tlast m_axis_tvalid} {setup hold}
  apb     pclk  2500  {psel penable pwrite paddr* pwdata*}                      {prdata* pready pslverr irq}           {setup hold}
  scan    clk   $scan_budget_ps   {scan_in*}                                              {scan_out*}                            {setup hold}
  rst_n   clk   0     {rst_n}                                                 {}                                     {setup}
  presetn pclk  0     {presetn}                                               {}                                     {setup}
}]
proc matching_ports {patterns} {
  set names {}
  foreach name $::pin_names {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    return {}
  }
  get_ports $names
}

set grouped [list clk pclk test_mode scan_en]
foreach {group clock budget inputs outputs checks} $groups {
  set input_ports [matching_ports $inputs]
  set output_ports [matching_ports $outputs]
  if {[llength $input_ports]} {
    set_input_delay -clock $clock -max $budget $input_ports
    set_input_delay -clock $clock -min 0 $input_ports
  }
  if {[llength $output_ports]} {
    set_output_delay -clock $clock -max $budget $output_ports
    set_output_delay -clock $clock -min 0 $output_ports
  }
  foreach port [concat $input_ports $output_ports] {
    lappend grouped [get_name $port]
  }
}

set ungrouped {}
foreach name $pin_names {
  if {$name ni $grouped} {
    lappend ungrouped $name
  }
}

# Worst slack by interface
# An input is found at the start of its paths and an output at their end.
set units_per_ps [sta::time_sta_ui 1e-12]
proc port_slacks {ports side delay} {
  set slacks [dict create]
  if {![llength $ports]} {
    return $slacks
  }
  set paths [find_timing_paths -$side $ports -path_delay $delay \
    -group_path_count [expr {4 * [llength $ports]}] -endpoint_path_count 1]
  foreach path $paths {
    set point [expr {$side eq "from" ? "startpoint" : "endpoint"}]
    set port [get_full_name [get_property $path $point]]
    set slack [expr {[get_property $path slack] / $::units_per_ps}]
    if {![dict exists $slacks $port] || $slack < [dict get $slacks $port]} {
      dict set slacks $port $slack
    }
  }
  return $slacks
}

# Slack of every port and edge, for the views step
if {$reading_only} {
  set out [open $::env(PORT_SLACKS_OUT) w]
  set lines 0
  foreach name $pin_names {
    if {$name in {clk pclk test_mode scan_en}} {
      continue
    }
    set port [get_ports $name]
    foreach {check side} {setup max hold min} {
      foreach edge {rise fall} {
        set slack [get_property $port slack_${side}_$edge]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
          puts $out [format "%s %s %s %.3f" $name $check $edge $slack]
          incr lines
        }
      }
    }
  }
  close $out
  puts "liberty boundary: $lines port slacks in $::env(PORT_SLACKS_OUT)"
  exit 0
}

# The block's own worst slack by interface
set block_file $::env(BLOCK_SLACKS)
if {![file isfile $block_file] || [file size $block_file] == 0} {
  fail "no block port slack at $block_file"
}
set block_slacks [dict create]
set in [open $block_file]
foreach line [split [string trim [read $in]] \n] {
  if {[llength $line] != 3} {
    close $in
    fail "unparsed line in $block_file: '$line'"
  }
  lassign $line group setup hold
  foreach value [list $setup $hold] {
    if {$value ne "-" && ![string is double -strict $value]} {
      close $in
      fail "unreadable slack in $block_file: '$line'"
    }
  }
  dict set block_slacks $group [dict create setup $setup hold $hold]
}
close $in

# The check that counts at each corner: setup at SS, hold at FF
set judged [dict get {SS setup FF hold} $corner]
set optimism_limit 2.0

set misses {}
set comparison {}
if {[llength $ungrouped]} {
  lappend misses "[llength $ungrouped] model pins belong to no interface, e.g. [lrange $ungrouped 0 4]"
}
puts [format "%-8s %-5s %5s %6s %9s %-22s %6s %9s %-22s" \
  group clock ports timed setup_ps "worst setup" timed hold_ps "worst hold"]
foreach {group clock budget inputs outputs checks} $groups {
  set input_ports [matching_ports $inputs]
  set output_ports [matching_ports $outputs]
  set names [lmap port [concat $input_ports $output_ports] {get_name $port}]
  if {![llength $names]} {
    lappend misses "$group: no wrapper port matches [concat $inputs $outputs]"
    continue
  }
  set columns {}
  foreach {check delay} {setup max hold min} {
    if {$check ni $checks} {
      lappend columns - - -
      continue
    }
    set slacks [dict merge [port_slacks $input_ports from $delay] [port_slacks $output_ports to $delay]]
    set untimed {}
    foreach name $names {
      if {![dict exists $slacks $name]} {
        lappend untimed $name
      }
    }
    if {[llength $untimed]} {
      lappend misses "$group: [llength $untimed] of [llength $names] ports have no $check path, e.g. [lrange $untimed 0 4]"
    }
    if {![dict size $slacks]} {
      lappend columns 0 - -
      continue
    }
    lassign [lsort -real -stride 2 -index 1 $slacks] worst_port worst
    lappend columns [dict size $slacks] [format %.1f $worst] $worst_port
    if {$worst < 0} {
      lappend misses [format "%s: %s slack %.1f ps at %s" $group $check $worst $worst_port]
    }
    if {$check eq $judged} {
      if {![dict exists $block_slacks $group] || [dict get $block_slacks $group $check] eq "-"} {
        lappend misses "$group: the block's port slack gives no $check figure"
      } else {
        set block_worst [dict get $block_slacks $group $check]
        set better [expr {$worst - $block_worst}]
        lappend comparison [format "%-8s %-6s %9.1f %9.1f %8.1f" $group $check $worst $block_worst $better]
        if {$better > $optimism_limit} {
          lappend misses [format "%s: the model reads %s %.1f ps better than the block (%.1f against %.1f ps), more than %.1f" \
            $group $check $better $worst $block_worst $optimism_limit]
        }
      }
    }
  }
  puts [format "%-8s %-5s %5d %6s %9s %-22s %6s %9s %-22s" $group $clock [llength $names] {*}$columns]
}

puts [format "%-8s %-6s %9s %9s %8s" group check model_ps block_ps better]
puts [join $comparison \n]
foreach miss $misses {
  puts "liberty boundary: $miss"
}
if {[llength $misses]} {
  fail "[llength $misses] of the checks above at $corner"
}
puts "liberty boundary passed at $corner: every port of every interface timed, no negative slack, no interface more than $optimism_limit ps better in $judged than the block"
