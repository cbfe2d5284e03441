source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl

# the last misses of the ECO's route, mended on its extraction: a buffer at the driver of every net still over
# the slew or capacitance limit, and the port buffer of every port that meets logic without one
load_checkpoint eco $::tech(corners)
set ::clock_tree_built 1
estimate_parasitics -placement
foreach corner $::tech(corners) {
  read_spef -corner $corner $::build/eco.spef
}

# the port budgets count from a register that the SDC picks on the parasitics read before it; read before the
# extraction, it picked one at 223.0 ps at FF where the sign-off's sits at 206.0 ps, and the sign-off found 21 port
# paths under hold at FF that this stage read at +10 ps (release run of fe3e6cf)
read_sdc $::env(SDC_FUNC)
puts "before the fixes"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]

# nets over the slew or capacitance limit
# the ECO's own repair left no such net on the estimate of its changes, but their route can still wander (release
# run of bafcda7: the QN of u_retire.head_banks[5], a one-times scan flop, reached six loads at 347 ps)
with_output_to_variable violators {report_check_types -max_slew -max_capacitance -violators}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set nets {}
foreach line [split $violators \n] {
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line match instance pin]} continue
  set inst [$block findInst [string map {[ \\[ ] \\]} $instance]]
  if {$inst eq "NULL"} {
    error "last fixes: no instance $instance in the slew report"
  }
  dict set nets [[[$inst findITerm $pin] getNet] getName] 1
}
set index 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "last fixes: net $name over the limit has no cell driver"
  }
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -net $name -buffer_cell $::tech(port_buffer) -location [list [um $x] [um $y]] \
    -buffer_name slew_buffer_$index -net_name slew_buffered_$index
  puts "last fixes: a buffer after [[$driver getInst] getName]/[[$driver getMTerm] getName] on $name"
  incr index
}

# ports that meet logic without a port buffer
# placement buffers every port, but a later repair removed the buffer of scan_in[4] in two release runs (03563b0 and
# bafcda7); the scan enable and the scan outputs have buffers of their own names
set index 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
  set iterms [$net getITerms]
  if {![llength $iterms] || ([llength $iterms] == 1 && [regexp {^(BUF|INV)} [[[[lindex $iterms 0] getInst] getMaster] getName]])} continue
  set box [$port getBBox]
  insert_buffer -net [$net getName] -buffer_cell $::tech(port_buffer) \
    -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name port_buffer_$index -net_name port_buffered_$index
  puts "last fixes: a port buffer on [$port getName]"
  incr index
}

# hold on the paths behind the new buffers, whose loads now switch sooner (release run of bafcda7: -1.0 ps at FF)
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
puts "last fixes: [dict size $moved] new or resized cells, [dict size $changed] nets changed"

# with nothing new the ECO's route stands as it is
file delete -force $::build/fixed_unrouted.odb $::build/fixed_pins.txt
if {![dict size $moved]} {
  write_db $::build/fixed.odb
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
puts "after the fixes"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# the changed nets lose their wires and every other net keeps its own; new guides for every net, as in the ECO stage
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
global_route -resistance_aware -congestion_report_file $::build/reports/fix_congestion.rpt -verbose

set fill_cells [concat $::tech(fill_cells) [string map {_ASAP7_75t_L _ASAP7_75t_SL} $::tech(fill_cells)]]
filler_placement $fill_cells
global_connect
check_placement -verbose

# the route runs in sessions of its own (flow/route_changed.tcl)
write_db $::build/fixed_unrouted.odb
