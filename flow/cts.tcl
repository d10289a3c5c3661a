# Clock tree and repair
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] write_views.tcl]

read_db $::env(BUILD_DIR)/place/$::env(DESIGN_TOP).odb
read_sdc $::env(FUNC_SDC)
layout_settings

# Tree
# We bound the skew because the builder otherwise spends it on timing, and 40 ps
# leaves room for routing within the 60 ps target.
# The macro clock pins stay on the tree. Hanging them on the nearest register leaf
# afterwards left the lower corner-turn macros 175 ps late.
set tree_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $tree_buffers -max_skew 40
report_cts -out_file [stage_folder cts]/tree.txt

# test_mode leaves after the tree
# The tree builder moves clock gates toward their sinks, away from the test_mode
# leaves that the stitch built at placement, and one leaf then reached 0.334 ns of
# slew at SS on the gates' test enables (run T21). A gate that stands more than
# 20 um from its leaf buffer gets a buffer of its own beside it, fed from the
# leaf's branch. Like the rest of that tree it is left alone by repair.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set test_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set test_reach [expr {20 * $dbu}]
set test_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set enable [$inst findITerm SE]
  set leaf [$enable getNet]
  if {$leaf eq "NULL" || ![string match test_mode_tree_0_* [$leaf getName]]} { continue }
  set leaf_buffer ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
  }
  set gate_box [$inst getBBox]
  set buffer_box [$leaf_buffer getBBox]
  if {abs([$gate_box xMin] - [$buffer_box xMin]) + abs([$gate_box yMin] - [$buffer_box yMin]) <= $test_reach} { continue }
  set branch [[$leaf_buffer findITerm A] getNet]
  set name test_mode_tree_gate_$test_buffers
  set buffer [odb::dbInst_create $block $test_buffer ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $buffer setLocation [$gate_box xMin] [$gate_box yMax]
  $buffer setPlacementStatus PLACED
  $branch setDoNotTouch 0
  $leaf setDoNotTouch 0
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $enable disconnect
  $enable connect $net
  $branch setDoNotTouch 1
  $leaf setDoNotTouch 1
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  incr test_buffers
}
puts "test_mode: $test_buffers clock gates got a leaf buffer of their own"

# Constraints again, both modes
# The constraints are read again because the port budgets follow the mean clock
# arrival of the built tree.
read_modes
estimate_parasitics -placement
write_clock_report cts clock_before_repair

# Repair at both corners
# Repair prices leakage. Without it a third of the cells went to SLVT, near the
# 32 % cap. These settings stay in the database for the routing stage.
# Hold gets a 12 ps margin to cover the gap between estimated and extracted wires.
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
