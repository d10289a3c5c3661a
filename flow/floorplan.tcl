# Floorplan
source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)

# Scan flops
# The swap comes first so that the utilization counts the larger scan flops.
source [file join [file dirname [info script]] scan_swap.tcl]
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# Outline, fixed at RTL freeze
# The core gave 62 % utilization at the freeze of the recovered RTL and stays fixed
# from then on. Later netlists only report their utilization here. Release 1.0 had
# a core of 154.494 x 250.020 um.
set core_width 146.178
set core_height 236.520
set margin 2.16
set site ""
foreach library [[ord::get_db] getLibs] {
  if {$site eq ""} { set site [$library findSite asap7sc7p5t] }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Outline this netlist would get at freeze
# The core holds cells and macros at 62 %, and the die stands 1.6:1 on its short edge.
# Width rounds up to sites and height to rows, so the utilization comes out just under.
set sized_area [expr {($cell_area + $macro_area) / 0.62}]
set sized_width [expr {(-1.2 * $margin + sqrt(1.44 * $margin * $margin + 6.4 * $sized_area)) / 3.2}]
set sized_width [snap $sized_width $site_width]
set sized_height [snap [expr {1.6 * ($sized_width + 2 * $margin) - 2 * $margin}] $row_height]
puts [format "sized outline at 62 %%: core %.3f x %.3f um, die %.3f x %.3f um (%.3f:1), utilization %.1f %%" \
  $sized_width $sized_height [expr {$sized_width + 2 * $margin}] [expr {$sized_height + 2 * $margin}] \
  [expr {($sized_height + 2 * $margin) / ($sized_width + 2 * $margin)}] \
  [expr {100 * ($cell_area + $macro_area) / ($sized_width * $sized_height)}]]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um (%.3f:1), utilization %.1f %%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_height / $die_width}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
layout_settings

# Macros by master and instance path
# The database escapes the separators of flattened names, so paths are matched
# without the backslashes.
proc plain_name {inst} { string map {\\ {}} [$inst getName] }
proc find_macros {master_name path_pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $path_pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} $found]
}

set buffer_macros [dict create]
foreach inst [find_macros fakeram_256x128 u_buffer/*] {
  regexp {\d+} [string range [plain_name $inst] [string length u_buffer/] end] bank
  dict set buffer_macros $bank $inst
}
if {[lsort [dict keys $buffer_macros]] ne {0 1 2 3}} {
  error "expected buffer macros 0 to 3 under u_buffer, found [dict keys $buffer_macros]"
}

set lane_macros [dict create]
foreach master {fakeregfile_128x64 fakeregfile_64x64} {
  foreach inst [find_macros $master *lane*] {
    regexp {lane\D{0,2}(\d+)} [plain_name $inst] -> lane
    dict lappend lane_macros $lane $inst
  }
}
set lanes [lsort -integer [dict keys $lane_macros]]
if {[llength $lanes] == 0 || [llength $lanes] > 2} {
  error "expected one or two lanes of regfiles, found lanes {$lanes}"
}
foreach lane $lanes {
  if {$lane > 1 || [llength [dict get $lane_macros $lane]] != 3} {
    error "expected three regfiles in lane $lane"
  }
}

# Corner-turn array
# The west column is mirrored so that every bank turns its pins into the central
# channel, where the port multiplexers and the despread unit sit.
set halo 2.16
set corridor 21.6
set channel [snap [expr {max(20.0, 0.24 * $core_width)}] [expr {2 * $site_width}]]
set core_bottom $margin
set middle [expr {$margin + [snap [expr {$core_width / 2}] $site_width]}]

set bank_master [[dict get $buffer_macros 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set west_column [expr {$middle - $channel / 2 - $bank_width}]
set east_column [expr {$middle + $channel / 2}]
set lower_row $core_bottom
set upper_row [expr {$core_bottom + $bank_height + $corridor}]

foreach {bank x y orientation} [list \
    0 $west_column $upper_row MY \
    1 $east_column $upper_row R0 \
    2 $west_column $lower_row MY \
    3 $east_column $lower_row R0] {
  place_macro -macro_name [[dict get $buffer_macros $bank] getName] -location [list $x $y] -orientation $orientation
}

# Lane stores
# Neighbours are placed two halos apart to avoid a row too short for a tap. The
# stores also keep release 1.0's offset of 0.066 um to the 0.144 um period of the
# M3, M4 and M5 tracks, and move away from the banks to reach it. At an offset of
# 0.102 um the router could not reach their M4 pins and left 240 violations there.
proc track_offset {x} {
  set period 0.144
  set wanted 0.066
  set offset [expr {fmod($x - $wanted, $period)}]
  if {$offset < 0} { set offset [expr {$offset + $period}] }
  return $offset
}
foreach lane $lanes {
  set orientation [expr {$lane == 0 ? "R0" : "MY"}]
  set y $upper_row
  foreach inst [dict get $lane_macros $lane] {
    set master [$inst getMaster]
    set width [um [$master getWidth]]
    set x [expr {$lane == 0 ? $west_column - 2 * $halo - $width : $east_column + $bank_width + 2 * $halo}]
    if {$lane == 0} { set x [expr {$x - [track_offset $x]}] }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set y [expr {$y + [um [$master getHeight]] + 2 * $halo}]
  }
}

# Halos and rows
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBox_create $inst [expr {-$halo_dbu}] [expr {-$halo_dbu}] $halo_dbu $halo_dbu
  puts [format "macro %-48s %-20s %4s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# Pins
# The clock pin is placed at the corridor's height, where the trunk starts.
place_pin -pin_name clk -layer M4 -location [list 0 [expr {$lower_row + $bank_height + $corridor / 2}]] -force_to_die_boundary
source [file join [file dirname [info script]] pins.tcl]

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

write_stage floorplan
