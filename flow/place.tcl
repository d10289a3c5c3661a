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

# Pins by a first placement
# The first placement ignores the pins so that the pins can follow their logic.
set density 0.68
global_placement -skip_io -density $density
source [file join [file dirname [info script]] pins.tcl]

# Timing-driven placement, both corners loaded
global_placement -timing_driven -density $density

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
