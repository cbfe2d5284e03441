source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl

load_checkpoint eco $::tech(corners)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# database and DEF before extraction, which drops the router's patches
write_db $::build/final.odb
write_def $::build/final.def
set fill_cells [concat $::tech(fill_cells) [string map {_ASAP7_75t_L _ASAP7_75t_SL} $::tech(fill_cells)]]
write_verilog -remove_cells [concat $fill_cells $::tech(tap_cell)] $::build/final.v
write_sdc -no_timestamp $::build/final.sdc

read_extracted_parasitics $::build/final.spef
report_stage final
