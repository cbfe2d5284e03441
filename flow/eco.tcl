source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl

load_checkpoint routed $::tech(corners)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]

# parasitics of the routed wires, with the set-up's via resistance on the cut layers
foreach line [split [string trim [read [open $::env(TECH_DIR)/rc.tcl]]] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)$} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {1000.0 * $kilohms}]
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::tech(rcx_rules)
write_spef $::build/routed.spef
estimate_parasitics -placement
foreach corner $::tech(corners) {
  read_spef -corner $corner $::build/routed.spef
}
puts "before the eco"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# every cell and net as it stands, to find what the repair touched
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getName /}]]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# repair on the extraction with the global router idle: with its incremental mode started,
# repair_timing asks it for routes that a routed database lacks (GRT-0703); the fillers go
# after the repair, since removing cells from the annotated design stops it (EST-0104)
lassign $::tech(signal_layers) bottom top
lassign $::tech(clock_layers) clock_bottom clock_top
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top
set margins [dict get $::tech(margins) route]
repair_design -slew_margin 10 -cap_margin 5
repair_timing -setup -setup_margin [dict get $margins setup]
repair_timing -hold -hold_margin [dict get $margins hold]

# only new and resized cells move in legalisation
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set fill_cells [concat $::tech(fill_cells) [string map {_ASAP7_75t_L _ASAP7_75t_SL} $::tech(fill_cells)]]
filler_placement $fill_cells
global_connect
check_placement -verbose

# the wires of every net whose pins changed, or that reaches a new, resized or moved cell, are
# routed afresh: the incremental router takes a net that is connected again after its start as changed
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
set_global_routing_layer_adjustment $bottom-$top $::tech(layer_adjustment)
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental

set_routing_layers -signal $bottom-$top
detailed_route -output_drc $::build/reports/eco_drc.rpt -verbose 1 -droute_end_iter 16

write_db $::build/eco.odb
