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
# a route for the extraction that the ECO stage repairs on, which then routes every net again:
# two passes took 39 minutes of the release run's 93 and left 5,381 faults, mostly local shorts
detailed_route -output_drc $::build/reports/route_drc.rpt -verbose 1 -droute_end_iter 2

write_db $::build/routed.odb
