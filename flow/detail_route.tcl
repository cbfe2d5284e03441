source $::env(FLOW_DIR)/common.tcl

load_checkpoint global_route

# fill before routing: decap cells added after it can break spacing to the wires; the placer
# fills beside SLVT cells only with SLVT fill (DPL-0050)
set fill_cells [concat $::tech(fill_cells) [string map {_ASAP7_75t_L _ASAP7_75t_SL} $::tech(fill_cells)]]
filler_placement $fill_cells
global_connect
check_placement -verbose

lassign $::tech(signal_layers) bottom top
set_routing_layers -signal $bottom-$top
# the whole route, whose extraction the ECO stage repairs on and whose wires it keeps on every net that
# the repair leaves alone; the second route of the release run of 1c2af35 ended without faults in nine passes
detailed_route -output_drc $::build/reports/route_drc.rpt -verbose 1 -droute_end_iter 16

write_db $::build/routed.odb
