source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl

# the sorted instance pins of every signal and clock net
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# nets whose pins differ from before_pins or that reach a cell whose master or place differs from before
proc changed_nets {before_pins before} {
  set changed {}
  dict for {name pins} [net_pins] {
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} {
      dict set changed $name 1
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set changed [$net getName] 1
      }
    }
  }
  return [dict keys $changed]
}

# the extraction with the nets of the global route's file in place of its own; the global route's file gives
# capacitance in fF and resistance in kohm, the extraction in pF and ohm
proc merge_parasitics {extracted global merged} {
  set source [open $global]
  set names {}
  set nets {}
  set part ""
  while {[gets $source line] >= 0} {
    set fields [split [string trim $line]]
    if {[string match {[*]D_NET *} $line]} {
      lassign $fields keyword net total
      dict set names [string map {\\ {}} $net] 1
      lappend nets "*D_NET $net [expr {$total / 1000.0}]"
      set part ""
    } elseif {$line in {*CONN *CAP *RES}} {
      set part $line
      lappend nets $line
    } elseif {$line eq "*END"} {
      set part ""
      lappend nets $line ""
    } elseif {$part eq "*CONN"} {
      lappend nets $line
    } elseif {$part eq "*CAP" && [llength $fields] == 3} {
      lassign $fields index node value
      lappend nets "$index $node [expr {$value / 1000.0}]"
    } elseif {$part eq "*RES" && [llength $fields] == 4} {
      lassign $fields index first second value
      lappend nets "$index $first $second [expr {$value * 1000.0}]"
    } elseif {$part ne "" || ($line ne "" && [llength $nets])} {
      error "merge_parasitics: line not read in $global: $line"
    }
  }
  close $source
  set source [open $extracted]
  set sink [open $merged w]
  set mapped {}
  set skip 0
  set dropped 0
  while {[gets $source line] >= 0} {
    if {[string match {[*]D_NET *} $line]} {
      set net [lindex [split $line] 1]
      if {[dict exists $mapped $net]} {
        set net [dict get $mapped $net]
      }
      set skip [dict exists $names [string map {\\ {}} $net]]
      incr dropped $skip
    } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line match index name]} {
      dict set mapped $index $name
    }
    if {!$skip} {
      puts $sink $line
    }
    if {$line eq "*END"} {
      set skip 0
    }
  }
  close $source
  puts $sink [join $nets \n]
  close $sink
  puts "merge_parasitics: [dict size $names] nets of the global route, $dropped of them replaced in the extraction"
}

# two rounds: the first on the detailed route, the second on the first round's route, each with the extraction of its input
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
load_checkpoint $input $::tech(corners)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# the repair times the nets that it changes on the placement estimate; in the release run of 7f5532f its repair read
# +39.24 ps, the same netlist with its changed nets on their global route -11.51 ps, and their route -52.84 ps at the
# address pins of table 0, on nets of up to 24 loads and 145 um; so the estimate takes about the wire resistance and
# capacitance that the extraction gave those nets, 1.19 and 1.12 times the estimate's (medians)
set source [open $::env(TECH_DIR)/rc.tcl]
set rc [read $source]
close $source
if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc match resistance capacitance]} {
  error "eco: no signal wire resistance and capacitance in rc.tcl"
}
set_wire_rc -signal -resistance [expr {1.24 * $resistance}] -capacitance [expr {1.13 * $capacitance}]

# the extraction stage's parasitics; an extraction in this session would drop the router's patches, and
# the route that follows then read 929,463 faults on the untouched wires
estimate_parasitics -placement
foreach corner $::tech(corners) {
  read_spef -corner $corner $::build/$input.spef
}
puts "before the eco"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# the pins of every net and the master and place of every cell before the repair
set block [ord::get_db_block]
set before_pins [net_pins]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair on the extraction; the fillers go after the first round, since removing cells from the annotated
# design stops the repair (EST-0104)
lassign $::tech(signal_layers) bottom top
lassign $::tech(clock_layers) clock_bottom clock_top
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top
set_global_routing_layer_adjustment $bottom-$top $::tech(layer_adjustment)
set margins [dict get $::tech(margins) eco]

# each round times the changed nets on their global route, and the repair goes on while that misses the aim of 30 ps
# above the stage margin
# no buffer removal, because the release run of 03563b0 lost the port buffer of scan_in[4] in this repair
set route_allowance 30
set setup_aim [expr {[dict get $margins setup] + $route_allowance}]
set detoured {}
foreach round {1 2 3} {
  repair_design -slew_margin 10 -cap_margin 5
  repair_timing -setup -setup_margin $setup_aim -skip_buffer_removal
  repair_timing -hold -hold_margin [dict get $margins hold]
  puts "after the repair of round $round"
  report_worst_slack -max
  report_worst_slack -min

  # nets that still break the slew or capacitance limit
  # repair_design buffers on its own wire estimate, so it leaves nets whose route wanders far from their pins
  # as it found them (release run of 03563b0: pred_meta[4] with 47 fF and 10 kohm between pins 43 um apart)
  with_output_to_variable violators {report_check_types -max_slew -max_capacitance -violators}
  foreach line [split $violators \n] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line match instance pin]} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} $instance]]
    if {$inst eq "NULL"} {
      error "eco: no instance $instance in the slew report"
    }
    set net [[$inst findITerm $pin] getNet]
    dict set detoured [$net getName] 1
  }
  puts "eco: [dict size $detoured] nets over the slew or capacitance limit lose their wires"

  # a buffer or inverter that drives such a net with less than six times the unit drive takes the six-times cell of
  # its threshold voltage; the scan enables of three clock gates of the prediction queue, 120 um from the rest of
  # their net, stayed at 358 ps on a BUFx2 through this repair and its route (release run of 862602e)
  foreach name [dict keys $detoured] {
    foreach iterm [[$block findNet $name] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV)x([0-9]+)f?_ASAP7_75t_(L|SL|R)$} $master match kind drive threshold] || $drive >= 6} continue
      set stronger [expr {$kind eq "BUF" ? "BUFx6f" : "INVx6"}]_ASAP7_75t_$threshold
      $inst swapMaster [[ord::get_db] findMaster $stronger]
      puts "eco: [$inst getName] from $master to $stronger"
    }
  }

  # only new and resized cells move in legalisation
  if {$round == 1} {
    remove_fillers
  }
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

  # the wires of every net whose pins changed, or that reaches a new, resized or moved cell, go; every
  # other net keeps the first route's wires, so that the repair holds on them
  set changed [lsort -unique [concat [changed_nets $before_pins $before] [dict keys $detoured]]]
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco nets [llength $changed]"

  # new guides for every net without wires, since the incremental mode of the global router stopped the repair on a
  # routed database (GRT-0703); the detailed router routes the nets without wires and mends the rest
  global_route -resistance_aware -congestion_report_file $::build/reports/eco_congestion.rpt -verbose

  # the changed nets on their global route and every other net on the extraction, read as one file for each corner
  estimate_parasitics -global_routing -spef_file $::build/${output}_global.spef
  estimate_parasitics -placement
  foreach corner $::tech(corners) {
    merge_parasitics $::build/$input.spef $::build/${output}_global_$corner.spef $::build/${output}_merged_$corner.spef
    read_spef -corner $corner $::build/${output}_merged_$corner.spef
  }
  puts "on the global route of round $round"
  report_worst_slack -max
  report_worst_slack -min
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $setup_aim &&
      [sta::time_sta_ui [sta::worst_slack_cmd min]] >= [dict get $margins hold]} {
    break
  }
}
global_connect
check_placement -verbose

set fill_cells [concat $::tech(fill_cells) [string map {_ASAP7_75t_L _ASAP7_75t_SL} $::tech(fill_cells)]]
filler_placement $fill_cells
global_connect
check_placement -verbose

# the route runs in sessions of its own (flow/route_changed.tcl)
file delete -force $::build/${output}_pins.txt
write_db $::build/${output}_unrouted.odb
