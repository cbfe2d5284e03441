# a gate-level netlist of any stage's database, without taps and fill
source $::env(TECH_DIR)/tech.tcl
read_db $::env(DATABASE)
write_verilog -remove_cells [concat $::tech(fill_cells) $::tech(tap_cell)] $::env(NETLIST)
