# scan by odb: swap before global placement, stitch by location after it

# the launching clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set next [$inst findITerm $input]
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::tech(scan_swap) $master]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $::tech(scan_swap) $master]] $name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
}

# a register fed from a register of the other clock, directly or through one gate,
# since synthesis folds the synchroniser's reset into a gate ahead of D
proc is_synchroniser_first_stage {inst domains} {
  set clock [dict get $domains $inst]
  set nets [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 2} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[dict exists $domains $driver]} {
          if {[dict get $domains $driver] ne $clock} {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

proc scan_stitch {chains} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set die [$block getDieArea]

  # scan flops by clock, each in a serpentine over strips that run north and south
  set domains {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set domains $inst [clock_port [$inst findITerm CLK]]
    }
  }
  set strips [expr {2 * $chains}]
  set strip_width [expr {double([$die dx]) / $strips}]
  set order {}
  foreach clock [lsort -unique [dict values $domains]] {
    set keyed {}
    dict for {inst domain} $domains {
      if {$domain ne $clock} continue
      lassign [$inst getLocation] x y
      set strip [expr {min($strips - 1, int($x / $strip_width))}]
      set key [expr {$strip % 2 ? $y : -$y}]
      lappend keyed [list $strip $key $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
    puts "scan: [llength $keyed] flops on clock '$clock'"
  }

  # equal lengths, and no chain ends on a synchroniser's first stage
  set total [llength $order]
  set lockups 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members [lrange $order $first $last]
    for {set index [expr {[llength $members] - 1}]} {$index > 0} {incr index -1} {
      if {![is_synchroniser_first_stage [lindex $members $index] $domains]} break
    }
    if {$index != [llength $members] - 1} {
      set tail [lindex $members $index]
      set members [linsert [lreplace $members $index $index] end $tail]
    }

    set previous [$block findNet "scan_in\[$chain\]"]
    if {$previous eq "NULL"} {
      error "scan: no port scan_in\[$chain\]"
    }
    set previous_inst ""
    foreach inst $members {
      if {$previous_inst ne "" && [dict get $domains $inst] ne [dict get $domains $previous_inst]} {
        # the latch holds the launching flop's bit through its clock's high phase
        set latch [odb::dbInst_create $block [$db findMaster $::tech(lockup_latch)] "scan_lockup_$lockups"]
        set latched [odb::dbNet_create $block "scan_latched_$lockups"]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm Q] connect $latched
        lassign [$previous_inst getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        set previous $latched
        incr lockups
      }
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength $members]_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
      set previous_inst $inst
    }

    # the scan output loses its tie and is driven from the chain's last flop, gated by scan_en
    # so that it holds still in functional mode
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$driver getITerms] {
          if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $driver
        }
      }
    }
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [$block findNet scan_en]
    [$gate findITerm Y] connect $port_net
    lassign [$previous_inst getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "scan: chain $chain has [llength $members] flops"
  }
  puts "scan: $chains chains of [expr {$total / $chains}] to [expr {($total + $chains - 1) / $chains}] flops, $lockups lockup latches"
}

# the chain of scan_in[k] as a list of scan flops, with its lockup latches
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [$block findNet "scan_in\[$chain\]"]
  set flops {}
  set latches {}
  for {set step 0} {$step < 100000} {incr step} {
    set next ""
    set pending [list $net]
    # through any buffers that repair put on the chain
    while {[llength $pending] && $next eq ""} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          set next [list flop $inst]
        } elseif {$master eq $::tech(lockup_latch) && $pin eq "D"} {
          set next [list latch $inst]
        } elseif {[string match scan_out_gate* [$inst getName]] && $pin eq "A"} {
          return [list $flops $latches $inst]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} {
      error "scan: chain $chain is broken after [llength $flops] flops"
    }
    lassign $next kind inst
    if {$kind eq "flop"} {
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    } else {
      lappend latches $inst
      set net [[$inst findITerm Q] getNet]
    }
  }
}

# drop buffers that only fed scan inputs
proc remove_dangling_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# after the tree: the same flops a chain, reordered so that neighbours share a leaf of the tree
proc scan_restitch {chains} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set strip_width [expr {double([$die dx]) / (2 * $chains)}]
  set moved 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [trace_chain $chain] flops latches out_gate
    set domains {}
    foreach inst $flops {
      dict set domains $inst [clock_port [$inst findITerm CLK]]
    }
    # keep the clocks in their order along the chain
    set clocks {}
    foreach inst $flops {
      if {[lsearch -exact $clocks [dict get $domains $inst]] < 0} {
        lappend clocks [dict get $domains $inst]
      }
    }
    set order {}
    foreach clock $clocks {
      set groups {}
      foreach inst $flops {
        if {[dict get $domains $inst] ne $clock} continue
        set leaf [[$inst findITerm CLK] getNet]
        dict lappend groups $leaf $inst
      }
      # leaves in a serpentine by their registers' centre, registers by position inside a leaf
      set keyed {}
      dict for {leaf members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
          lassign [$inst getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        set strip [expr {int($x / $strip_width)}]
        set sorted [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [$inst getLocation] 1]}]]
        if {$strip % 2 == 0} {
          set sorted [lreverse $sorted]
        }
        lappend keyed [list $strip [expr {$strip % 2 ? $y : -$y}] [lmap entry $sorted {lindex $entry 0}]]
      }
      foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order {*}[lindex $entry 2]
      }
    }
    # no chain ends on a synchroniser's first stage
    for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
      if {![is_synchroniser_first_stage [lindex $order $index] $domains]} break
    }
    if {$index != [llength $order] - 1} {
      set tail [lindex $order $index]
      set order [linsert [lreplace $order $index $index] end $tail]
    }

    foreach inst $flops {
      [$inst findITerm SI] disconnect
    }
    foreach latch $latches {
      [$latch findITerm D] disconnect
    }
    [$out_gate findITerm A] disconnect

    set previous [$block findNet "scan_in\[$chain\]"]
    set previous_inst ""
    set latch_index 0
    foreach inst $order {
      if {$previous_inst ne "" && [dict get $domains $inst] ne [dict get $domains $previous_inst]} {
        set latch [lindex $latches $latch_index]
        incr latch_index
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] disconnect
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        # beside its new clock leaf: left where it was, its clock wire took 185 ps
        lassign [$previous_inst getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        set previous [[$latch findITerm Q] getNet]
      }
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      set previous_inst $inst
    }
    [$out_gate findITerm A] connect $previous
    incr moved [llength $order]
  }
  puts "scan: $moved flops restitched by clock leaf, [remove_dangling_buffers] buffers removed"
}
