source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/checks.tcl

load_checkpoint shift_hold $::tech(corners)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

lassign $::tech(signal_layers) bottom top
lassign $::tech(clock_layers) clock_bottom clock_top
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top
set_global_routing_layer_adjustment $bottom-$top $::tech(layer_adjustment)
global_route -resistance_aware -congestion_report_file $::build/reports/congestion.rpt -verbose

# repair on the routed parasitics, then every net again by resistance: the incremental router put moved clock nets
# on detours of up to 245 ps, and the worst setup slack fell from -17 to -379 ps; slew and capacitance with margin,
# because the release run's extraction found 536 pins over the slew limit that the global-route estimate had passed,
# on long nets of big repair buffers across the macro columns
# two rounds, since in the release run of bafcda7 one round repaired to +10.6 ps and its route read -54.6 ps, which
# left 367 endpoints to the ECO stage, and the ECO's changes took 258 of the 1,000 worst paths beyond 5% of this
# stage's estimate
set margins [dict get $::tech(margins) route]
foreach round {first second} {
  read_routed_parasitics global_route
  repair_design -slew_margin 15 -cap_margin 10
  repair_timing -setup -setup_margin [dict get $margins setup]
  repair_timing -hold -hold_margin [dict get $margins hold]
  detailed_placement
  global_connect
  global_route -resistance_aware -congestion_report_file $::build/reports/congestion_${round}_repair.rpt
}

# the kit's LEF has no antenna rules, so this finds nothing on ASAP7
check_antennas
check_placement -verbose
check_supplies

write_db $::build/global_route.odb
estimate_parasitics -global_routing
report_stage global_route
foreach corner $::tech(corners) {
  puts "$corner corner: [join [report_clock_arrivals $corner] "\n$corner corner: "]"
}
report_worst_slack -min
