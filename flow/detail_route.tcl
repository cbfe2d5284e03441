source $::env(FLOW_DIR)/common.tcl

load_checkpoint global_route

# fill before routing: decap cells added after it can break spacing to the wires
filler_placement $::tech(fill_cells)
global_connect
check_placement -verbose

lassign $::tech(signal_layers) bottom top
set_routing_layers -signal $bottom-$top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::build/reports/route_drc.rpt -save_guide_updates -verbose 1

write_db $::build/routed.odb
