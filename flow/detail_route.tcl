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
# the release run's violations stopped falling after pass 8 (14 left), and the router then
# spent 57 more passes and two hours on them
detailed_route -output_drc $::build/reports/route_drc.rpt -save_guide_updates -verbose 1 \
  -droute_end_iter 16

write_db $::build/routed.odb
