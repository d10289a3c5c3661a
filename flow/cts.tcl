# Clock tree from the clock pins, with the macros on the register tree, then repair
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] write_views.tcl]

read_db $::env(BUILD_DIR)/place/$::env(DESIGN_TOP).odb
read_sdc $::env(FUNC_SDC)
layout_settings

# Tree
# LVT buffers only, and a skew bound, since the builder otherwise spends skew on
# timing. The bound leaves room for routing within the 60 ps target. The clock pin is
# at the west end of the corridor between the macro rows, so the trunk runs east
# along it.
# The macro clock pins stay connected. This builder balances each one, behind its
# own clock gate, with a leaf buffer of its own among the registers' leaves. Taking
# the pins off and hanging them on the nearest register leaf after the tree left the
# lower corner-turn macros 120 um from the few leaves of their gate, 175 ps late.
set tree_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $tree_buffers -max_skew 40
report_cts -out_file [stage_folder cts]/tree.txt

# Constraints again, both modes
# The port budgets follow the registers' mean clock arrival once the tree stands.
read_modes
estimate_parasitics -placement
write_clock_report cts clock_before_repair

# Repair at both corners
# Once the tree is built, the 5 % derates on the clock paths below the point where
# launch and capture part cost some 30 ps, and the repair gives area for them. It
# also prices leakage: without that it swapped a third of the cells to SLVT, near
# the 32 % cap, and with it 7 % for the same slack. The settings stay in the
# database for the repairs of the routing stage. Hold is repaired with 12 ps in
# hand, against the gap between these estimates and the extracted wires; most of
# the padding goes to scan inputs, which both modes time.
set_opt_config -area_per_period 10 -area_per_power 3 -close_reachable 1
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 12

detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [stage_folder cts]/setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [stage_folder cts]/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_folder cts]/limits.txt
write_summary cts
write_views cts
