source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl

load_checkpoint routed $::tech(corners)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

read_extracted_parasitics $::build/routed.spef
puts "before the eco"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# repair on the extraction; the fillers go after it, since removing cells from the annotated
# design stops the repair (EST-0104)
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
lassign $::tech(signal_layers) bottom top
lassign $::tech(clock_layers) clock_bottom clock_top
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top
set margins [dict get $::tech(margins) eco]
repair_design -slew_margin 10 -cap_margin 5
repair_timing -setup -setup_margin [dict get $margins setup]
repair_timing -hold -hold_margin [dict get $margins hold]
puts "after the repair"
report_worst_slack -max
report_worst_slack -min

# only new and resized cells move in legalisation
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# every net is routed again from new guides: the incremental router kept the detailed router's
# altered guides on untouched nets, and 3,920 of them broke (checkConnectivity)
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment $bottom-$top $::tech(layer_adjustment)
global_route -resistance_aware -congestion_report_file $::build/reports/eco_congestion.rpt -verbose

set fill_cells [concat $::tech(fill_cells) [string map {_ASAP7_75t_L _ASAP7_75t_SL} $::tech(fill_cells)]]
filler_placement $fill_cells
global_connect
check_placement -verbose

set_routing_layers -signal $bottom-$top
detailed_route -output_drc $::build/reports/eco_drc.rpt -verbose 1 -droute_end_iter 16

write_db $::build/eco.odb
