source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/checks.tcl

load_checkpoint global_place
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# a buffer at every switching port, then slew, capacitance and fan-out
buffer_ports -inputs -outputs -buffer_cell $::tech(port_buffer)
repair_design
estimate_parasitics -placement

set margin [dict get $::tech(margins) place setup]
repair_timing -setup -setup_margin $margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"

# port buffers land at their pins, some above macros far from a free row
detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

write_db $::build/placed.odb
estimate_parasitics -placement
report_stage place
