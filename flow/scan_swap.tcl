# Scan flop swap
namespace eval scan {
  variable enable_port scan_en
  variable tie_cell TIELOx1_ASAP7_75t_R
  variable tie_name scan_tie_low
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

proc scan::swap {} {
  variable enable_port
  variable tie_cell
  variable tie_name
  set block [ord::get_db_block]
  set db [ord::get_db]

  if {[$block findInst $tie_name] ne "NULL"} {
    error "scan: $tie_name exists, so the flops were swapped already"
  }
  set enable_net [port_net $block $enable_port]

  # Low tie for all scan inputs
  # This tie is temporary. Stitching gives every scan input its own driver after
  # global placement and then removes it.
  set tie_master [$db findMaster $tie_cell]
  if {$tie_master eq "NULL"} {
    error "scan: no cell $tie_cell"
  }
  set tie_inst [odb::dbInst_create $block $tie_master $tie_name]
  set tie_net [odb::dbNet_create $block $tie_name]
  foreach iterm [$tie_inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
  }

  # Candidates
  set flops {}
  set others {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx\d+_ASAP7_75t_\w+$} $name]} {
      lappend flops $inst
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]} {
      lappend others "[string map {\\ {}} [$inst getName]] ($name)"
    }
  }
  if {[llength $others]} {
    error "scan: [llength $others] registers have no scan twin: [lrange $others 0 9]"
  }

  # Swap
  # The SDFH has more pins, so the instance is made anew under its old name rather
  # than given a new master.
  set counts [dict create]
  foreach inst $flops {
    set old_master [[$inst getMaster] getName]
    regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $old_master -> drive vt
    set new_name SDFHx${drive}_ASAP7_75t_$vt
    set new_master [$db findMaster $new_name]
    if {$new_master eq "NULL"} {
      error "scan: no scan twin $new_name for $old_master"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set dont_touch [$inst isDoNotTouch]
    set group [$inst getGroup]
    set region [$inst getRegion]

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect $tie_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
    }
    if {$dont_touch} { $inst setDoNotTouch 1 }
    if {$group ne "NULL"} { $group addInst $inst }
    if {$region ne "NULL"} { $region addInst $inst }
    dict incr counts "$old_master -> $new_name"
  }

  # Clock gate test enables
  # Synthesis ties these low, so their registers would get no clock in shift. We use
  # scan_en, not test_mode, because test_mode would load the registers on every clock
  # in test mode and change the function there.
  set opened 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL"} {
      set source NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set source $iterm }
      }
      if {$source eq "NULL" || ![string match TIELO* [[[$source getInst] getMaster] getName]]} { continue }
      $test_enable disconnect
      if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
        odb::dbInst_destroy [$source getInst]
        odb::dbNet_destroy $net
      }
    }
    $test_enable connect $enable_net
    incr opened
  }
  dict for {pair count} $counts {
    puts [format "scan swap: %6d  %s" $count $pair]
  }
  puts "scan swap: [llength $flops] flops, scan enable on $enable_port, scan inputs low through $tie_name"
  puts "scan swap: $opened clock gates had their test enable tied low and now take $enable_port"
}

scan::swap
