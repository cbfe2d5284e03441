# a gate-level netlist of any stage's database, without taps and fill
source $::env(TECH_DIR)/tech.tcl
read_db $::env(DATABASE)
set fill_cells [concat $::tech(fill_cells) [string map {_ASAP7_75t_L _ASAP7_75t_SL} $::tech(fill_cells)]]
write_verilog -remove_cells [concat $fill_cells $::tech(tap_cell)] $::env(NETLIST)
