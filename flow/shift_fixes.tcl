source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl

# hold in mode shift on the ECO's extraction, after the fixes in mode func; the shift constraints replace the func
# clocks and case analysis, so the mode runs in a session of its own (release run of fe3e6cf: scan_in[3] to the SI pin
# of pred_target[30] at -6.6 ps at FF, which mode func does not time)
set input fixed
if {[file exists $::build/fixed_unrouted.odb]} {
  set input fixed_unrouted
}
load_checkpoint $input $::tech(corners)
set ::clock_tree_built 1
estimate_parasitics -placement
foreach corner $::tech(corners) {
  read_spef -corner $corner $::build/eco.spef
}
read_sdc $::env(SDC_SHIFT)
puts "before the shift fixes"
report_worst_slack -min

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set margins [dict get $::tech(margins) eco]
repair_timing -hold -hold_margin [dict get $margins hold]

# the new and resized cells and every net that reaches them
set moved {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  dict set moved $inst 1
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
      dict set changed [[$pin getNet] getName] 1
    }
  }
}
puts "shift fixes: [dict size $moved] new or resized cells, [dict size $changed] nets changed"
if {![dict size $moved]} {
  exit
}

# only the new and resized cells move in legalisation
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved $inst]} {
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
puts "after the shift fixes"
report_worst_slack -min

# the changed nets lose their wires, as in the func fixes
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
lassign $::tech(signal_layers) bottom top
lassign $::tech(clock_layers) clock_bottom clock_top
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top
set_global_routing_layer_adjustment $bottom-$top $::tech(layer_adjustment)
global_route -resistance_aware -congestion_report_file $::build/reports/shift_fix_congestion.rpt -verbose

set fill_cells [concat $::tech(fill_cells) [string map {_ASAP7_75t_L _ASAP7_75t_SL} $::tech(fill_cells)]]
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $::build/fixed_unrouted.odb
