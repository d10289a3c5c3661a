# Scan stitching by location
namespace eval scan {
  variable enable_port scan_en
  variable input_port scan_in
  variable output_port scan_out
  variable tie_name scan_tie_low
  variable lockup_cell DLLx1_ASAP7_75t_R
  variable buffer_cell BUFx4_ASAP7_75t_R
  variable buffer_fanout 32
  variable branch_cell BUFx8_ASAP7_75t_R
  variable branch_fanout 8
  variable root_cell BUFx12f_ASAP7_75t_R
  variable leaf_span 30.0
  variable inverter_cell INVx2_ASAP7_75t_R
  variable synchronizer_patterns {*u_sync_*/* *u_reset_*/*}
  variable chain_file $::env(BUILD_DIR)/scan/chains.txt
}

proc scan::plain {name} { string map {\\ {}} $name }

proc scan::center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan::signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Buffer, inverter or delay cell
proc scan::is_repeater {inst} {
  set master [$inst getMaster]
  expr {![$master isSequential] && ![$master isBlock] &&
        [llength [signal_pins $inst INPUT]] == 1 && [llength [signal_pins $inst OUTPUT]] == 1}
}

proc scan::driver {net} {
  if {$net eq "NULL"} { return NULL }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc scan::port_net {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# Clock root of a flop: the port reached back through repeaters and clock gates
proc scan::clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { break }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      if {$inversions % 2} {
        error "scan: [plain [$inst getName]] takes the falling edge of [[lindex $ports 0] getName]"
      }
      return [[lindex $ports 0] getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} { break }
    set cell [$source getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_repeater $cell]} {
      if {[string match INV* [[$cell getMaster] getName]]} { incr inversions }
      set net [[lindex [signal_pins $cell INPUT] 0] getNet]
    } else {
      break
    }
  }
  error "scan: the clock of [plain [$inst getName]] comes from no port"
}

# The flop whose output reaches this flop's D through repeaters alone
proc scan::data_source {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set source [driver $net]
    if {$source eq "NULL"} { return NULL }
    set cell [$source getInst]
    if {[string match SDFH* [[$cell getMaster] getName]]} { return $cell }
    if {![is_repeater $cell]} { return NULL }
    set net [[lindex [signal_pins $cell INPUT] 0] getNet]
  }
  return NULL
}

# Synchronizer units
# The stages of a synchronizer are kept together in stage order, so that every stage
# but the last feeds only the next one and no chain ends on a first stage.
proc scan::synchronizer_units {flops} {
  variable synchronizer_patterns
  set groups [dict create]
  foreach inst $flops {
    set name [plain [$inst getName]]
    foreach pattern $synchronizer_patterns {
      if {[string match $pattern $name]} {
        dict lappend groups [string range $name 0 [expr {[string last / $name] - 1}]] $inst
        break
      }
    }
  }

  set units {}
  dict for {group members} $groups {
    set next [dict create]
    set has_previous [dict create]
    foreach inst $members {
      set source [data_source $inst]
      if {$source ne "NULL" && $source in $members} {
        if {[dict exists $next $source]} {
          error "scan: synchronizer $group: [plain [$source getName]] feeds two stages"
        }
        dict set next $source $inst
        dict set has_previous $inst 1
      }
    }
    set covered 0
    foreach inst $members {
      if {[dict exists $has_previous $inst]} { continue }
      set unit [list $inst]
      while {[dict exists $next [lindex $unit end]]} {
        lappend unit [dict get $next [lindex $unit end]]
      }
      incr covered [llength $unit]
      if {[llength $unit] == 1} {
        puts "scan stitch: warning: [plain $inst] matches a synchronizer name but feeds no stage, so it is stitched as an ordinary flop"
        continue
      }
      lappend units $unit
    }
    if {$covered != [llength $members]} {
      error "scan: synchronizer $group has stages in a loop"
    }
  }
  return $units
}

# Position along a Hilbert curve of 2^order cells a side
proc scan::hilbert {order x y} {
  set side [expr {1 << $order}]
  set distance 0
  for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr distance [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $distance
}

# Drivers left without loads
proc scan::remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads} { return }
    set source [driver $net]
    if {$source eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set cell [$source getInst]
    set master [[$cell getMaster] getName]
    if {![string match TIE* $master] && ![is_repeater $cell]} {
      error "scan: [$net getName] is driven by [plain [$cell getName]] ($master), not by a constant"
    }
    set input_net NULL
    foreach iterm [signal_pins $cell INPUT] {
      set input_net [$iterm getNet]
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $input_net
  }
}

proc scan::stitch {} {
  variable enable_port
  variable input_port
  variable output_port
  variable tie_name
  variable lockup_cell
  variable buffer_cell
  variable buffer_fanout
  variable chain_file
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Scan flops
  set tie_net [$block findNet $tie_name]
  if {$tie_net eq "NULL"} {
    error "scan: no net $tie_name: run the scan swap first"
  }
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[[$inst findITerm SI] getNet] ne $tie_net} {
        error "scan: [plain [$inst getName]] is stitched already"
      }
      if {![$inst isPlaced]} {
        error "scan: [plain [$inst getName]] is not placed"
      }
      lappend flops $inst
    }
  }
  set flop_count [llength $flops]

  set chain_count 0
  while {[$block findBTerm "$input_port\[$chain_count\]"] ne "NULL"} { incr chain_count }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[$block findBTerm "$output_port\[$chain\]"] eq "NULL"} {
      error "scan: $input_port\[$chain\] has no $output_port\[$chain\]"
    }
  }
  if {$chain_count == 0 || $flop_count < $chain_count} {
    error "scan: $flop_count scan flops for $chain_count chains"
  }

  # Units and their clock domains
  set units [synchronizer_units $flops]
  set stages 0
  foreach unit $units { incr stages [llength $unit] }
  puts "scan stitch: [llength $units] synchronizers of $stages flops keep their stages together"
  set in_units [dict create]
  foreach unit $units {
    foreach inst $unit { dict set in_units $inst 1 }
  }
  set synchronizer [dict create]
  foreach unit $units { dict set synchronizer $unit 1 }
  foreach inst $flops {
    if {![dict exists $in_units $inst]} { lappend units [list $inst] }
  }
  set domains [dict create]
  foreach unit $units {
    set roots {}
    foreach inst $unit {
      set root [clock_root $inst]
      if {$root ni $roots} { lappend roots $root }
    }
    if {[llength $roots] != 1} {
      error "scan: synchronizer [plain [[lindex $unit 0] getName]] spans the clocks $roots"
    }
    dict lappend domains [lindex $roots 0] $unit
  }

  # Order
  # Every other clock forms one block in the middle of a chain, so that all scan
  # ports stay on the main clock.
  set core [$block getCoreArea]
  set order 10
  set cell_size [expr {max([$core dx], [$core dy]) / double(1 << $order) + 1e-9}]
  set ordered [dict create]
  set sizes {}
  dict for {root members} $domains {
    set keyed {}
    set size 0
    foreach unit $members {
      lassign [center [lindex $unit 0]] x y
      set column [expr {min((1 << $order) - 1, max(0, int(($x - [$core xMin]) / $cell_size)))}]
      set row [expr {min((1 << $order) - 1, max(0, int(($y - [$core yMin]) / $cell_size)))}]
      lappend keyed [list [hilbert $order $column $row] [plain [[lindex $unit 0] getName]] $unit]
      incr size [llength $unit]
    }
    set units_in_order {}
    foreach item [lsort -index 0 -integer [lsort -index 1 $keyed]] {
      lappend units_in_order [list $root [lindex $item 2]]
    }
    dict set ordered $root $units_in_order
    lappend sizes [list $root $size]
  }
  set roots [lmap item [lsort -index 1 -integer -decreasing [lsort -index 0 $sizes]] {lindex $item 0}]
  set minors [lrange $roots 1 end]
  if {[llength $minors] >= $chain_count} {
    error "scan: [llength $roots] clocks for $chain_count chains"
  }
  set sequence [dict get $ordered [lindex $roots 0]]
  for {set rank [expr {[llength $minors] - 1}]} {$rank >= 0} {incr rank -1} {
    set root [lindex $minors $rank]
    set chain [expr {$chain_count - 1 - $rank}]
    set size [lindex [lsearch -index 0 -inline $sizes $root] 1]
    set first [expr {round($chain * double($flop_count) / $chain_count)}]
    set last [expr {round(($chain + 1) * double($flop_count) / $chain_count)}]
    set offset [expr {$first + max(0, ($last - $first - $size) / 2)}]
    set taken 0
    set position 0
    while {$position < [llength $sequence] && $taken < $offset} {
      incr taken [llength [lindex $sequence $position 1]]
      incr position
    }
    set sequence [linsert $sequence $position {*}[dict get $ordered $root]]
  }

  # Balanced cut
  # Chains end only between units, so a synchronizer can make one a stage longer.
  set chains {}
  set position 0
  set taken 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set target [expr {round(($chain + 1) * double($flop_count) / $chain_count)}]
    set members {}
    while {$position < [llength $sequence]} {
      set size [llength [lindex $sequence $position 1]]
      if {$chain < $chain_count - 1 && [llength $members] &&
          abs($taken + $size - $target) > abs($taken - $target)} {
        break
      }
      lappend members [lindex $sequence $position]
      incr taken $size
      incr position
    }
    lappend chains $members
  }

  # Segment starts
  # Each segment starts with an ordinary flop, so that no synchronizer follows a scan
  # input or a lockup latch directly.
  set reordered {}
  foreach members $chains {
    set previous ""
    for {set index 0} {$index < [llength $members]} {incr index} {
      lassign [lindex $members $index] root unit
      if {$root eq $previous} { continue }
      set previous $root
      if {![dict exists $synchronizer $unit]} { continue }
      for {set later [expr {$index + 1}]} {$later < [llength $members]} {incr later} {
        lassign [lindex $members $later] later_root later_unit
        if {$later_root ne $root} { break }
        if {![dict exists $synchronizer $later_unit]} {
          set item [lindex $members $later]
          set members [linsert [lreplace $members $later $later] $index $item]
          break
        }
      }
    }
    lappend reordered $members
  }
  set chains $reordered

  # Stitch
  # SDFH has only QN, so every flop inverts the bit it passes on. An element's
  # polarity is 1 where it holds the complement of the bit at the scan input.
  set lockup_master [$db findMaster $lockup_cell]
  if {$lockup_master eq "NULL"} {
    error "scan: no cell $lockup_cell"
  }
  file mkdir [file dirname $chain_file]
  set out [open $chain_file w]
  puts $out "# chain\tindex\tinstance\tpolarity\tclock\tkind"
  set lockups 0
  set enable_pins {}
  set lengths {}
  set wire 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [port_net $block "$input_port\[$chain\]"]
    set polarity 0
    set index 0
    set previous_root ""
    set previous_inst ""
    set length 0
    set segments {}
    foreach item [lindex $chains $chain] {
      lassign $item root unit
      foreach inst $unit {
        if {$previous_root ne "" && $root ne $previous_root} {
          set latch_name "scan_lockup_$lockups"
          set latch [odb::dbInst_create $block $lockup_master $latch_name]
          lassign [center $previous_inst] x0 y0
          lassign [center $inst] x1 y1
          $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
          $latch setPlacementStatus PLACED
          [$latch findITerm D] connect $net
          [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
          set net [odb::dbNet_create $block "${latch_name}_q"]
          [$latch findITerm Q] connect $net
          puts $out "$chain\t$index\t$latch_name\t$polarity\t$previous_root\tlockup"
          incr index
          incr lockups
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        if {$previous_inst ne ""} {
          lassign [center $previous_inst] x0 y0
          lassign [center $inst] x1 y1
          incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_${chain}_$index"]
          $output connect $net
        }
        set polarity [expr {1 - $polarity}]
        puts $out "$chain\t$index\t[plain [$inst getName]]\t$polarity\t$root\tflop"
        lappend enable_pins [$inst findITerm SE]
        if {$root ne $previous_root} {
          lappend segments $root 0
        }
        lset segments end [expr {[lindex $segments end] + 1}]
        incr index
        incr length
        set previous_root $root
        set previous_inst $inst
      }
    }

    set output_term [$block findBTerm "$output_port\[$chain\]"]
    set old_net [$output_term getNet]
    if {$old_net ne "NULL"} {
      $output_term disconnect
      remove_dead_driver $old_net
    }
    $output_term connect $net
    lappend lengths $length
    if {[llength $segments] > 2} {
      puts "scan stitch: chain $chain runs through [join [lmap {root count} $segments {list $count $root}] {, }] flops"
    }
  }
  close $out

  # Tie cell
  set tie_loads 0
  foreach iterm [$tie_net getITerms] {
    if {![$iterm isOutputSignal]} { incr tie_loads }
  }
  if {$tie_loads} {
    error "scan: $tie_loads scan inputs are still tied low"
  }
  odb::dbInst_destroy [$block findInst $tie_name]
  odb::dbNet_destroy $tie_net

  # Scan enable tree
  # Each clock gate joins the order after the first register of its gated clock, so
  # that it shares a leaf with its registers.
  set ::scan::removed_repeaters 0
  set enable_net [port_net $block $enable_port]
  set position [dict create]
  set index 0
  foreach iterm $enable_pins {
    dict set position [[$iterm getInst] getName] $index
    incr index
  }
  set after [dict create]
  set gates 0
  foreach iterm [unbuffered_loads $block $enable_net scan_en] {
    set cell [$iterm getInst]
    if {[dict exists $position [$cell getName]]} { continue }
    set at [llength $enable_pins]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      incr gates
      set gated [[lindex [signal_pins $cell OUTPUT] 0] getNet]
      if {$gated ne "NULL"} {
        foreach load [$gated getITerms] {
          set name [[$load getInst] getName]
          if {![$load isOutputSignal] && [dict exists $position $name]} {
            set at [expr {min($at, [dict get $position $name])}]
          }
        }
      }
    }
    dict lappend after $at $iterm
  }
  set sinks {}
  for {set index 0} {$index <= [llength $enable_pins]} {incr index} {
    if {$index < [llength $enable_pins]} {
      lappend sinks [lindex $enable_pins $index]
    }
    if {[dict exists $after $index]} {
      lappend sinks {*}[dict get $after $index]
    }
  }
  puts "scan stitch: $gates clock gate test enables join the scan enable tree"
  lassign [buffer_tree $block $enable_port $sinks scan_enable] buffers level

  set dbu [$block getDefUnits]
  puts "scan stitch: $flop_count flops in $chain_count chains of [lsort -integer -unique $lengths] flops ($lengths)"
  puts "scan stitch: $lockups lockup latches, $buffers scan enable buffers in $level levels, [format %.1f [expr {double($wire) / $dbu}]] um of chain wire between flops"
  puts "scan stitch: chain order in $chain_file"
}

proc scan::find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan: no cell $name"
  }
  return $master
}

proc scan::group_center {group} {
  set x 0
  set y 0
  foreach iterm $group {
    lassign [center [$iterm getInst]] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
}

# Buffer for one group
proc scan::add_buffer {block master name group x y} {
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  set net [odb::dbNet_create $block $name]
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [lindex [signal_pins $buffer OUTPUT] 0] connect $net
  return [lindex [signal_pins $buffer INPUT] 0]
}

# Leaf groups
# A group also ends at leaf_span um of half perimeter, because where the order jumps
# across the die a group of 32 gave 0.340 ns of slew at SS (run T8).
proc scan::leaf_groups {block sinks fanout} {
  variable leaf_span
  set span [expr {round($leaf_span * [$block getDefUnits])}]
  set groups {}
  set group {}
  foreach iterm $sinks {
    lassign [center [$iterm getInst]] x y
    if {[llength $group]} {
      set wide [expr {max($x_max, $x) - min($x_min, $x) + max($y_max, $y) - min($y_min, $y)}]
      if {[llength $group] >= $fanout || $wide > $span} {
        lappend groups $group
        set group {}
      }
    }
    if {![llength $group]} {
      lassign [list $x $x $y $y] x_min x_max y_min y_max
    }
    lappend group $iterm
    lassign [list [expr {min($x_min, $x)}] [expr {max($x_max, $x)}] \
      [expr {min($y_min, $y)}] [expr {max($y_max, $y)}]] x_min x_max y_min y_max
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}

# Buffer tree from a port
proc scan::buffer_tree {block port_name sinks prefix {leaf_fanout 0}} {
  variable buffer_cell
  variable buffer_fanout
  variable branch_cell
  variable branch_fanout
  variable root_cell
  set port_net [port_net $block $port_name]
  set level 0
  set buffers 0
  set fanout [expr {$leaf_fanout ? $leaf_fanout : $buffer_fanout}]
  set master [find_master $buffer_cell]
  while {[llength $sinks] > $fanout} {
    if {$level == 0} {
      set groups [leaf_groups $block $sinks $fanout]
    } else {
      set groups {}
      for {set first 0} {$first < [llength $sinks]} {incr first $fanout} {
        lappend groups [lrange $sinks $first [expr {$first + $fanout - 1}]]
      }
    }
    set inputs {}
    set index 0
    foreach group $groups {
      set name "${prefix}_${level}_${index}"
      lassign [group_center $group] x y
      lappend inputs [add_buffer $block $master $name $group $x $y]
      incr buffers
      incr index
    }
    set sinks $inputs
    incr level
    set fanout $branch_fanout
    set master [find_master $branch_cell]
  }
  # The root is placed at the port so that the wire across the die hangs on a strong
  # buffer, not on the SoC's driver.
  set term [$block findBTerm $port_name]
  set box [$term getBBox]
  set root [add_buffer $block [find_master $root_cell] "${prefix}_root" $sinks \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  incr buffers
  incr level
  $root connect $port_net
  prune_repeaters $port_net
  # Mark the tree do-not-touch. The net is constant in every timed mode, so repair
  # would size it for its limits alone and power recovery would shrink it.
  $port_net setDoNotTouch 1
  foreach iterm [$port_net getITerms] {
    set cell [$iterm getInst]
    if {[string match "${prefix}_*" [$cell getName]]} {
      dont_touch_below $cell $prefix
    }
  }
  return [list $buffers $level]
}

proc scan::dont_touch_below {buffer prefix} {
  $buffer setDoNotTouch 1
  set net [[lindex [signal_pins $buffer OUTPUT] 0] getNet]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match "${prefix}_*" [$cell getName]]} {
      dont_touch_below $cell $prefix
    }
  }
}

# Repeaters left without loads
proc scan::prune_repeaters {net} {
  set pruned 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set cell [$iterm getInst]
    if {![is_repeater $cell] || ![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} { continue }
    set output_net [[lindex [signal_pins $cell OUTPUT] 0] getNet]
    if {$output_net ne "NULL"} {
      if {[llength [$output_net getBTerms]]} { continue }
      incr pruned [prune_repeaters $output_net]
      set loads 0
      foreach load [$output_net getITerms] {
        if {![$load isOutputSignal]} { incr loads }
      }
      if {$loads} { continue }
      odb::dbNet_destroy $output_net
    }
    odb::dbInst_destroy $cell
    incr pruned
  }
  return $pruned
}

# Loads behind repair's repeaters
# Repair's repeaters are removed so that the tree sees every load. On test_mode they
# sit behind the inverter that feeds the reset bypasses, so each load keeps the
# parity of the inverters in front of it, and odd loads get one inverter of their own.
proc scan::repeater_loads {net parity} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {[is_repeater $cell] && [regexp {^(BUF|INV|HB)} $master]} {
      set output_net [[lindex [signal_pins $cell OUTPUT] 0] getNet]
      if {$output_net ne "NULL" && [llength [$output_net getBTerms]] == 0} {
        set next [expr {[string match INV* $master] ? 1 - $parity : $parity}]
        lappend loads {*}[repeater_loads $output_net $next]
        foreach load [$output_net getITerms] {
          if {![$load isOutputSignal]} { $load disconnect }
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output_net
        incr ::scan::removed_repeaters
        continue
      }
    }
    lappend loads [list $iterm $parity]
  }
  return $loads
}

proc scan::unbuffered_loads {block net name} {
  variable inverter_cell
  set loads {}
  set inverted {}
  foreach entry [repeater_loads $net 0] {
    lassign $entry iterm parity
    if {$parity} {
      lappend inverted $iterm
    } else {
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
      lappend loads $iterm
    }
  }
  if {[llength $inverted]} {
    set master [[ord::get_db] findMaster $inverter_cell]
    if {$master eq "NULL"} {
      error "scan: no cell $inverter_cell"
    }
    set inverter [odb::dbInst_create $block $master ${name}_inverter]
    set inverted_net [odb::dbNet_create $block ${name}_inverted]
    set x 0
    set y 0
    foreach iterm $inverted {
      lassign [center [$iterm getInst]] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      $iterm connect $inverted_net
    }
    $inverter setLocation [expr {$x / [llength $inverted]}] [expr {$y / [llength $inverted]}]
    $inverter setPlacementStatus PLACED
    [lindex [signal_pins $inverter OUTPUT] 0] connect $inverted_net
    set input [lindex [signal_pins $inverter INPUT] 0]
    $input connect $net
    lappend loads $input
  }
  puts "scan stitch: $name had $::scan::removed_repeaters repeaters, [llength $inverted] inverted loads"
  return $loads
}

# Test mode tree
# test_mode gets a tree like scan_en, because repair sizes a constant net last and
# for fanout alone.
proc scan::test_mode_tree {} {
  set block [ord::get_db_block]
  set net [port_net $block test_mode]
  set die [$block getDieArea]
  set order 6
  set side [expr {1 << $order}]
  set keyed {}
  set ::scan::removed_repeaters 0
  set loads [unbuffered_loads $block $net test_mode]
  foreach iterm $loads {
    lassign [center [$iterm getInst]] x y
    set column [expr {min($side - 1, ($x - [$die xMin]) * $side / max(1, [$die dx]))}]
    set row [expr {min($side - 1, ($y - [$die yMin]) * $side / max(1, [$die dy]))}]
    lappend keyed [list [hilbert $order $column $row] $iterm]
  }
  set sinks [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  # Use leaves of eight because the clock gates are spread over the die. Leaves of
  # 32 gave 0.344 ns of routed slew at SS (run T6).
  lassign [buffer_tree $block test_mode $sinks test_mode_tree 8] buffers level
  puts "scan stitch: [llength $sinks] test_mode loads, $buffers buffers in $level levels"
}

scan::stitch
scan::test_mode_tree
