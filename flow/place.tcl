# Placement
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] write_views.tcl]

read_db $::env(BUILD_DIR)/floorplan/$::env(DESIGN_TOP).odb
read_sdc $::env(FUNC_SDC)
layout_settings

# Taps
# Row pieces under 14 um beside a macro are removed because they would get no tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.16 -halo_width_y 2.16 -row_min_width 14
global_connect

# A first placement without the pins seeds the timing-driven one. The pins stand
# where the floorplan put them (pins.tcl).
set density 0.68
global_placement -skip_io -density $density

# Timing-driven placement, both corners loaded
global_placement -timing_driven -density $density

# Macro clock gates beside their clock pins
# Each macro clock pin has a gate of its own. Left to the placer, the lower banks'
# gates stood up to 28 um away in the corridor, so each gate is moved to the pin's
# side of the macro, just outside the halo, and legalized from there.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set gate_clearance [expr {round(2.7 * $dbu)}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} { continue }
  foreach iterm [$gated_net getITerms] {
    set macro [$iterm getInst]
    if {![[$macro getMaster] isBlock]} { continue }
    set pin [$iterm getBBox]
    set outline [$macro getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gate_width [[$inst getMaster] getWidth]
    if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
      set x [expr {[$outline xMin] - $gate_clearance - $gate_width}]
    } else {
      set x [expr {[$outline xMax] + $gate_clearance}]
    }
    $inst setLocation $x [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}

# Scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# Setup repair before the tree, with ideal clocks
repair_timing -setup

detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set folder [stage_folder place]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $folder/setup.txt
report_checks -path_delay min -group_path_count 5 > $folder/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/limits.txt
write_verilog $folder/$::env(DESIGN_TOP).v
write_summary place
write_views place
