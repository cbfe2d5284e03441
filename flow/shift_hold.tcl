source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/checks.tcl

# a session of its own, since the shift constraints replace the func clocks and case analysis
load_checkpoint clock_tree $::tech(corners)
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)

# the tree's routed parasitics from the clock tree stage, the placement estimate elsewhere
estimate_parasitics -placement
foreach corner $::tech(corners) {
  read_spef -corner $corner $::build/clock_tree_$corner.spef
}
report_worst_slack -min

# the chains and the crossings between the two trees, timed at the tester clock; func hold was
# repaired at the clock tree, and these paths are asynchronous or untimed there
set margins [dict get $::tech(margins) clock_tree]
repair_timing -hold -hold_margin [dict get $margins hold] -max_buffer_percent 10
detailed_placement
global_connect
check_placement -verbose

write_db $::build/shift_hold.odb
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end
