source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/scan.tcl

load_checkpoint placed $::tech(corners)
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]
set db [ord::get_db]

# the SRAMs leave the tree, so that the builder balances registers only
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![is_macro $inst]} continue
  set pin [$inst findITerm clk]
  dict set sram_clocks $inst [$pin getNet]
  $pin disconnect
}

# M4 at 20 ohm/um, where the kit's clock estimate takes 51
set_wire_rc -clock -layer M4
# no dummy loads: the builder looks for an SLVT inverter without its LEF view (CTS-0118)
# obstruction-aware, with small clusters and short branches: routed, the longer branches of
# the stock tree detoured round the macros and ran up to 160 ps late
clock_tree_synthesis -root_buf $::tech(clock_root_buffer) -buf_list $::tech(clock_buffers) \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -obstruction_aware -balance_levels \
  -sink_clustering_max_diameter 30 -sink_clustering_size 16 \
  -distance_between_buffers 30 -branching_point_buffers_distance 20

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# a register that the builder leaves on a net that also feeds tree buffers sees the whole of
# that net: on a prediction queue trunk of 110 um that was 135 ps of clock slew at TT, so such
# registers move to the output of the nearest buffer on their net
set moved_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[lsearch -exact $::tech(clock_buffers) $master] >= 0} {
      lappend buffers [$iterm getInst]
    } elseif {[regexp {^(SDF|DFF|DLL)} $master]} {
      lappend registers $iterm
    }
  }
  if {![llength $buffers]} continue
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set shortest ""
    foreach buffer $buffers {
      lassign [$buffer getLocation] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$shortest eq "" || $distance < $shortest} {
        set shortest $distance
        set nearest $buffer
      }
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    incr moved_sinks
  }
}
puts "clock tree: $moved_sinks registers moved from nets that feed tree buffers"

# neighbours on a chain share a leaf, so shift paths need no hold buffers
scan_restitch 8
global_connect
estimate_parasitics -placement

proc rise_arrival {iterm corner {clock clk}} {
  # arrivals are read from the graph, so bring it up to date first
  sta::worst_slack_cmd max
  set pin [get_pins [$iterm getName /]]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

# register clock pins below a clock net, through the tree's buffers
proc leaf_pins {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $::tech(clock_buffers) $master] >= 0} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(SDF|DFF|DLL)} $master]} {
          lappend leaves $iterm
        }
      }
    }
    set nets $next
  }
  return $leaves
}

proc mean_leaf_arrival {net corner clock} {
  set times [lmap iterm [leaf_pins $net] {rise_arrival $iterm $corner $clock}]
  return [expr {[tcl::mathop::+ {*}$times] / max(1, [llength $times])}]
}

# a chain of buffers ahead of a clock pin, one at a time while the leaves stay short of the
# target by more than half the last buffer's delay
proc delay_clock {pins net corner clock target prefix} {
  set mean [mean_leaf_arrival $net $corner $clock]
  set added 0
  set step 0.0
  while {$added < 24 && $target - $mean > $step / 2} {
    set name ${prefix}_$added
    # one name at a time: a list of escaped names is quoted again on the way
    set load_pins [lmap pin $pins {get_pins [$pin getName /]}]
    insert_buffer -load_pins $load_pins -buffer_cell $::tech(sram_clock_buffer) \
      -buffer_name $name -net_name ${name}_clock
    # the command numbers the new net, so take it from the pin that the buffer now drives
    [[lindex $pins 0] getNet] setSigType CLOCK
    incr added
    set later [mean_leaf_arrival $net $corner $clock]
    set step [expr {$later - $mean}]
    set mean $later
  }
  return [list $added $mean]
}

# taps on the register tree: only buffers from the port, never behind a clock gate
proc tree_taps {port_net} {
  set taps {}
  set nets [list $port_net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[lsearch -exact $::tech(clock_buffers) [[$inst getMaster] getName]] < 0} continue
        set output [$inst findITerm Y]
        lappend taps $output
        lappend next [$output getNet]
      }
    }
    set nets $next
  }
  return $taps
}

# each SRAM about 50 ps ahead of the registers' mean, through its own buffer beside the pin:
# cycle A lends cycle B that time, and the macros' input hold gains it
set early 50.0
set mean [mean_clock_arrival clk slow]
set target [expr {$mean - $early}]
set buffer_delay 25.0
set wire_delay_per_um 0.5
# each um of branch costs half a ps: at 2 ps the SRAMs of the deeper tree were clocked
# at 387 to 418 ps, around the registers' mean of 412 ps
set distance_cost 0.5
set taps {}
foreach tap [tree_taps [$block findNet clk]] {
  lassign [$tap getAvgXY] found x y
  lappend taps [list $tap [rise_arrival $tap slow] $x $y]
}
puts [format "registers' mean clock arrival %.1f ps, SRAM target %.1f ps, %d taps" $mean $target [llength $taps]]

# one SRAM a tap, near the macro, so that no trunk of the register tree carries a long macro branch
set used {}
set index 0
dict for {inst net} $sram_clocks {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach tap $taps {
    lassign $tap iterm arrival x y
    if {[dict exists $used $iterm]} continue
    set distance [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set cost [expr {abs($arrival + $buffer_delay + $wire_delay_per_um * $distance - $target) + $distance_cost * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $iterm]
    }
  }
  dict set used [lindex $best 1] 1
  set buffer [odb::dbInst_create $block [$db findMaster $::tech(sram_clock_buffer)] "sram_clock_buffer_$index"]
  set buffered [odb::dbNet_create $block "sram_clock_$index"]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect [[lindex $best 1] getNet]
  [$buffer findITerm Y] connect $buffered
  $pin connect $buffered
  set offset [expr {[$inst getOrient] eq "MY" ? [dbu 1.0] : -[dbu 2.0]}]
  $buffer setLocation [expr {$pin_x + $offset}] $pin_y
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement
dict for {inst net} $sram_clocks {
  puts [format "  %-44s clock at %.1f ps" [$inst getName] [rise_arrival [$inst findITerm clk] slow]]
}

# repair against the routed tree: its nets are routed and read back as annotations,
# and only the nets that repair changes fall back to the placement estimate; routing
# by resistance took the spread of clock arrivals at SS from 180 to 104 ps
lassign $::tech(signal_layers) bottom top
lassign $::tech(clock_layers) clock_bottom clock_top
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top
set_global_routing_layer_adjustment $bottom-$top $::tech(layer_adjustment)
global_route -resistance_aware
read_routed_parasitics clock_tree

# gated branches that the builder left early, such as the prediction queue's six gates at 355 to
# 361 ps against the registers' 398 ps, and the port registers on them: buffers ahead of the gate
set mean [mean_clock_arrival clk slow]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set before [mean_leaf_arrival $net slow clk]
  if {$before > $mean - 15.0} continue
  lassign [delay_clock [list [$inst findITerm CLK]] $net slow clk $mean "gate_delay_[$inst getId]"] added after
  puts [format "  %-44s leaves at %.1f ps, %d buffers ahead of the gate, now %.1f ps" \
    [$inst getName] $before $added $after]
}
set mean [mean_clock_arrival clk slow]

# the hclk tree to the clk tree's mean: the tester clocks both in phase during shift, and in
# func the AHB budgets are taken against the mean arrival, so the added latency costs nothing there
set hclk_net [[$block findBTerm hclk] getNet]
set hclk_loads [lmap iterm [$hclk_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set before [mean_clock_arrival hclk slow]
lassign [delay_clock $hclk_loads $hclk_net slow hclk $mean hclk_delay] added after
puts [format "hclk tree: leaves at %.1f ps, %d buffers at the root, now %.1f ps, clk at %.1f ps" \
  $before $added $after $mean]

# an SRAM whose clock the routed tree delivers late moves its buffer up the register tree, one
# buffer level (about 25 ps) at a time: on the estimate the taps were chosen about 40 ps too late
set target [expr {$mean - $early}]
dict for {inst net} $sram_clocks {
  set pin [$inst findITerm clk]
  set input ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
    }
  }
  set before [rise_arrival $pin slow]
  set arrival $before
  set levels 0
  while {$levels < 4 && $arrival > $target + 12.5} {
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [lsearch -exact $::tech(clock_buffers) [[$driver getMaster] getName]] < 0} break
    set parent [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $parent
    incr levels
    set arrival [rise_arrival $pin slow]
  }
  puts [format "  %-44s clock at %.1f ps, %d levels up, now %.1f ps (target %.1f ps)" \
    [$inst getName] $before $levels $arrival $target]
}
global_connect
detailed_placement

# the adjusted tree routed again, so that the repair times its own nets: the routes read above predate the buffers
# ahead of the gates and the moved SRAM taps, and in the release run of bafcda7 the stage ended at +8.0 ps of hold
# while its 1,468 nets changed since that route, timed on the placement estimate, read -26.6 ps
global_route -resistance_aware
read_routed_parasitics clock_tree

# setup and hold at both corners, with this stage's margins; slew and capacitance first with the margins of the
# global route, whose repair in that run buffered the stack entries' reset fan-out and moved their gate enables by
# up to 139 ps
set margins [dict get $::tech(margins) clock_tree]
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin [dict get $margins setup]
repair_timing -hold -hold_margin [dict get $margins hold] -max_buffer_percent 30
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# the parasitics that the next stages read are of the netlist that this stage writes
global_route -resistance_aware
read_routed_parasitics clock_tree
write_db $::build/clock_tree.odb
report_stage clock_tree
foreach corner $::tech(corners) {
  puts "$corner corner: [join [report_clock_arrivals $corner] "\n$corner corner: "]"
}
report_worst_slack -min
