# Full-scale ECO: new cones into release 1.1's routed database, placed
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow write_views.tcl]
set design $::env(DESIGN_TOP)

read_db $::env(RELEASE_DB)
read_modes
layout_settings
set block [ord::get_db_block]
set db [ord::get_db]
set folder [stage_folder edit]

proc plain {name} { string map {\\ {}} $name }

# Register names as the database holds them
# Synthesis names are flat, so their slashes and brackets are escaped. An unescaped
# name would read as a hierarchical one in the DEF, and sign-off's extraction would
# then miss the nets on its pins.
proc escaped {name} { string map [list / {\/} \[ {\[} \] {\]}] $name }

proc net_word {name} { regsub -all {[^A-Za-z0-9_]} [plain $name] _ }

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Connections on dont_touch nets
# The scan enable tree is dont_touch against repair; a new pin joins it all the same.
proc join_net {iterm net} {
  set held [$net isDoNotTouch]
  if {$held} { $net setDoNotTouch 0 }
  $iterm connect $net
  if {$held} { $net setDoNotTouch 1 }
}

proc leave_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return }
  set held [$net isDoNotTouch]
  if {$held} { $net setDoNotTouch 0 }
  $iterm disconnect
  if {$held} { $net setDoNotTouch 1 }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name in the release database" }
  return $inst
}

# Nets that carry the same signal as a root net, through buffers and delay cells
# Clock trees and repair buffers fan a signal out; a new load takes the copy whose
# driver is nearest.
proc buffered_copies {root} {
  set copies [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {HB*} [[$inst getMaster] getName]]} { continue }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend copies [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $copies
}

proc net_source_point {net} {
  set source [driver $net]
  if {$source ne "NULL"} { return [center [$source getInst]] }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  error "eco: net [$net getName] has no driver"
}

proc nearest_net {nets x y} {
  set best ""
  set best_distance 1e30
  foreach net $nets {
    lassign [net_source_point $net] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Edit list
set edit_file [open $::env(CONE_FILE)]
set registers {}
set changes {}
set cells {}
set leaves [dict create]
foreach line [split [read $edit_file] \n] {
  if {$line eq "" || [string match #* $line]} { continue }
  switch -- [lindex $line 0] {
    register { lappend registers [lrange $line 1 end] }
    change { lappend changes [lrange $line 1 end] }
    cell { lappend cells [lrange $line 1 end] }
    leaf { dict set leaves [lindex $line 1] [lrange $line 2 end] }
    default { error "eco: unread line in the edit list: $line" }
  }
}
close $edit_file
puts "eco: [llength $registers] new registers, [llength $changes] changed, [llength $cells] gates, [dict size $leaves] leaves"

# Start state
# Every start cell is held during legalization and released after it.
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
remove_fillers

# Leaf roots
# Every port keeps its input buffer as its only load, so a port's leaf is one of the
# buffered copies behind it, never the port's own net.
set roots [dict create]
set port_leaves [dict create]
dict for {net leaf} $leaves {
  if {[lindex $leaf 0] eq "port"} {
    set term [$block findBTerm [lindex $leaf 1]]
    if {$term eq "NULL"} { error "eco: no port [lindex $leaf 1]" }
    set root [$term getNet]
    dict set port_leaves $net 1
  } else {
    lassign $leaf kind name pin
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
    set root [$iterm getNet]
    if {$root eq "NULL"} {
      set root [odb::dbNet_create $block eco_fs_[net_word $name]_$pin]
      join_net $iterm $root
    }
  }
  dict set roots $net $root
}

# New instances
set new_cells [dict create]
set created 0
foreach entry $cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no cell $master_name" }
  set inst [odb::dbInst_create $block $master eco_fs_[string trim $name _]]
  dict set new_cells $inst $pins
  incr created
}
set new_registers [dict create]
foreach entry $registers {
  lassign $entry name master_name pins source
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    error "eco: register $name is a $master_name, which has no scan twin"
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set inst [odb::dbInst_create $block $master [escaped $name]]
  dict set new_cells $inst $pins
  dict set new_registers $inst $source
  incr created
}

# Nets inside the cones
set internal [dict create]
dict for {inst pins} $new_cells {
  foreach {pin net} $pins {
    if {[dict exists $roots $net]} { continue }
    if {![dict exists $internal $net]} {
      dict set internal $net [odb::dbNet_create $block eco_fs_net_[string trim $net _]]
    }
  }
}

# First places
# Each new cell sits at the mean of the pins it joins, with the leaves and changed
# registers fixed, found by a few rounds of averaging.
set anchors [dict create]
dict for {net root} $roots {
  dict set anchors $net [list [net_source_point $root]]
}
foreach entry $changes {
  lassign $entry name pins
  set point [center [find_inst $name]]
  foreach {pin net} $pins { dict lappend anchors $net $point }
}
set core [$block getCoreArea]
set places [dict create]
dict for {inst pins} $new_cells {
  dict set places $inst [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
}
set members [dict create]
dict for {inst pins} $new_cells {
  foreach {pin net} $pins { dict lappend members $net $inst }
}
for {set round 0} {$round < 60} {incr round} {
  dict for {inst pins} $new_cells {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach {pin net} $pins {
      if {[dict exists $anchors $net]} {
        foreach point [dict get $anchors $net] {
          set sx [expr {$sx + [lindex $point 0]}]
          set sy [expr {$sy + [lindex $point 1]}]
          incr count
        }
      }
      foreach other [dict get $members $net] {
        if {$other eq $inst} { continue }
        lassign [dict get $places $other] ox oy
        set sx [expr {$sx + $ox}]
        set sy [expr {$sy + $oy}]
        incr count
      }
    }
    if {$count} { dict set places $inst [list [expr {$sx / $count}] [expr {$sy / $count}]] }
  }
}

# Connections
# A pin on a leaf signal takes the nearest buffered copy of it.
set copies [dict create]
dict for {net root} $roots {
  set nets [buffered_copies $root]
  if {[dict exists $port_leaves $net]} {
    set nets [lrange $nets 1 end]
    if {![llength $nets]} { error "eco: port of $net has no input buffer" }
  }
  dict set copies $net $nets
}
dict for {inst pins} $new_cells {
  lassign [dict get $places $inst] x y
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    if {[dict exists $internal $net]} {
      join_net $iterm [dict get $internal $net]
    } elseif {[$iterm isOutputSignal]} {
      error "eco: [$inst getName]/$pin would drive the existing net of $net"
    } else {
      join_net $iterm [nearest_net [dict get $copies $net] $x $y]
    }
  }
}

# Changed registers
# The old data net loses its load, and what then drives nothing goes.
set removed {}
set lost_loads {}
proc remove_dead {net} {
  upvar removed removed lost_loads lost_loads
  set stack [list $net]
  set gone [dict create]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $gone $net]} { continue }
    lappend lost_loads [$net getName]
    if {[$net getBTermCount] || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} { continue }
    set source [driver $net]
    if {$source ne "NULL"} {
      set inst [$source getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} { continue }
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
          leave_net $iterm
          lappend stack $input
        }
      }
      lappend removed [plain [$inst getName]]
      odb::dbInst_destroy $inst
    }
    dict set gone $net 1
    odb::dbNet_destroy $net
  }
}
set rewired {}
foreach entry $changes {
  lassign $entry name pins
  set inst [find_inst $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    leave_net $iterm
    if {[dict exists $internal $net]} {
      join_net $iterm [dict get $internal $net]
    } else {
      join_net $iterm [nearest_net [dict get $copies $net] {*}[center $inst]]
    }
    lappend rewired [$iterm getNet]
    if {$old ne "NULL"} { remove_dead $old }
  }
}
puts "eco: [llength $removed] cells removed as dead: $removed"

# New registers: clock, scan enable and chain
# A new register is clocked from the tree that clocks its sibling in the patched
# synthesis, at the leaf nearest to it.
proc clock_root_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {[$net getBTermCount]} { return $net }
    set source [driver $net]
    if {$source eq "NULL"} { error "eco: the clock of [$inst getName] has no driver" }
    set cell [$source getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} { return $net }
    if {![string match BUF* [[$cell getMaster] getName]]} {
      error "eco: the clock of [$inst getName] passes [[$cell getMaster] getName]"
    }
    set net [[$cell findITerm A] getNet]
  }
}

# Chains
set chain_lines {}
set chain_in [open $::env(SCAN_CHAINS)]
foreach line [split [read $chain_in] \n] {
  if {$line eq "" || [string match #* $line]} { continue }
  lappend chain_lines [split $line \t]
}
close $chain_in

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $new_registers $inst]} {
    lappend flops $inst
  }
}

dict for {inst source} $new_registers {
  lassign [dict get $places $inst] x y
  lassign $source kind sibling_name
  if {$kind ne "sibling"} { error "eco: unread clock source $source" }
  set sibling [find_inst $sibling_name]
  set root [clock_root_net $sibling]

  # The nearest flop on the same tree gives the clock leaf, the scan enable leaf and
  # the chain place.
  set best ""
  set best_distance 1e30
  foreach flop $flops {
    if {[clock_root_net $flop] ne $root} { continue }
    lassign [center $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} { set best $flop; set best_distance $distance }
  }
  if {$best eq ""} { error "eco: no scan flop on the clock of $sibling_name" }
  join_net [$inst findITerm CLK] [[$best findITerm CLK] getNet]
  join_net [$inst findITerm SE] [[$best findITerm SE] getNet]

  # The new flop follows its neighbour in the chain, and every later element of that
  # chain changes polarity, since SDFH passes the complement on.
  set neighbour [plain [$best getName]]
  set index [lsearch -exact -index 2 $chain_lines $neighbour]
  if {$index < 0} { error "eco: $neighbour is on no chain" }
  lassign [lindex $chain_lines $index] chain position name polarity clock kind
  set following [lindex $chain_lines [expr {$index + 1}]]
  set new_net [odb::dbNet_create $block eco_fs_scan_[net_word [$inst getName]]]
  if {[llength $following] && [lindex $following 0] eq $chain} {
    set next [find_inst [lindex $following 2]]
    set next_pin [expr {[lindex $following 5] eq "lockup" ? "D" : "SI"}]
    set scan_input [$next findITerm $next_pin]
    set through [$scan_input getNet]
    leave_net $scan_input
    join_net [$inst findITerm SI] $through
    if {[[$inst findITerm QN] getNet] eq "NULL"} { join_net [$inst findITerm QN] $new_net }
    join_net $scan_input [[$inst findITerm QN] getNet]
  } else {
    set term [$block findBTerm "scan_out\[$chain\]"]
    set through [$term getNet]
    error "eco: $neighbour ends chain $chain; a new last flop is not handled"
  }
  if {[$new_net getITermCount] == 0} { odb::dbNet_destroy $new_net }
  set new_polarity [expr {1 - $polarity}]
  set chain_lines [linsert $chain_lines [expr {$index + 1}] [list $chain [expr {$position + 1}] [plain [$inst getName]] $new_polarity $clock flop]]
  for {set later [expr {$index + 2}]} {$later < [llength $chain_lines]} {incr later} {
    set row [lindex $chain_lines $later]
    if {[lindex $row 0] ne $chain} { break }
    lset chain_lines $later 1 [expr {[lindex $row 1] + 1}]
    lset chain_lines $later 3 [expr {1 - [lindex $row 3]}]
  }
  puts "eco: [plain [$inst getName]] on [[[$inst findITerm CLK] getNet] getName], chain $chain after $neighbour"
}

set chain_out [open $folder/chains.txt w]
puts $chain_out "# chain\tindex\tinstance\tpolarity\tclock\tkind"
foreach row $chain_lines { puts $chain_out [join $row \t] }
close $chain_out

# Supplies of the new cells
global_connect

# Placement
# Start cells are locked, so only new cells move.
dict for {inst pins} $new_cells {
  lassign [dict get $places $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells $inst]} { continue }
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
write_db $folder/$design.odb
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [lindex [dict get $start_places $name] 1] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Moved and touched
# Every net with a new or changed pin is listed for the incremental route.
set moved 0
set displacement 0.0
set dbu [$block getDefUnits]
dict for {inst pins} $new_cells {
  lassign [dict get $places $inst] x y
  lassign [center $inst] cx cy
  set displacement [expr {$displacement + (abs($cx - $x) + abs($cy - $y)) / $dbu}]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [lindex [dict get $start_places $name] 0] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} { error "eco: $moved start cells moved in legalization" }
set touched [dict create]
foreach inst [dict keys $new_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}
foreach net $rewired { dict set touched [$net getName] 1 }
foreach name $lost_loads {
  if {[$block findNet $name] ne "NULL"} { dict set touched $name 1 }
}
set out [open $folder/touched.txt w]
puts $out [join [dict keys $touched] \n]
close $out
set out [open $folder/removed.txt w]
puts $out [join $removed \n]
close $out

file mkdir [file dirname $folder]/place
write_db [file dirname $folder]/place/$design.odb
write_def [file dirname $folder]/place/$design.def
write_verilog -remove_cells {TAPCELL* FILLER*} [file dirname $folder]/place/${design}_logic.v
puts "eco: $created cells added, [llength $removed] removed, [dict size $touched] nets to route"
puts [format "eco: new cells moved %.1f um in legalization, %.2f um each" $displacement [expr {$displacement / max(1, [dict size $new_cells])}]]
