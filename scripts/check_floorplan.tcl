# usage: DATABASE=... SETTINGS=... SYNTH_STAT=... Openroad -exit -no_init scripts/check_floorplan.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting DATABASE build/itp/placed.odb]
set settings [setting SETTINGS build/tech/tech.tcl]
set synth_stat [setting SYNTH_STAT build/itp/synth_stat.txt]

set target_utilisation 56.0
set utilisation_tolerance 1.0
set narrowest_channel 14.0
set aspect_target 1.5
set aspect_tolerance 0.01
set chain_count 8
set chain_spread 0.05
set macro_orientations {R0 MY}
set macro_gap 0.048
set signal_layers {M2 M7}
set power_layers {M8 M9}
set pin_layers(west) {M4 M6}
set pin_layers(east) {M4 M6}
set pin_layers(north) {M5 M7}
set pin_layers(south) {M5 M7}

set failures 0
proc report {name passed text} {
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

foreach path [list $database $settings $synth_stat] {
  if {![file readable $path]} {
    report inputs 0 "$path cannot be read"
    exit 1
  }
}

read_db $database
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::units}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# utilisation at the floorplan
# the outline is sized from the synthesised cells and the macros' LEF area, before scan, taps and repair.
# ABC's buffers are removed at the floorplan, so they do not count.
set cell_area 0.0
set stat_file [open $synth_stat]
foreach line [split [read $stat_file] \n] {
  if {[regexp {^\s*\d+\s+([0-9.eE+]+)\s+(\S+_ASAP7_75t_\S+)\s*$} $line -> area name] && ![regexp {^(BUF|HB)} $name]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
close $stat_file
set macro_area 0.0
foreach macro $macros {
  set master [$macro getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {$core_width * $core_height}]
if {$cell_area == 0.0} {
  report utilisation 0 "no standard cell area found in $synth_stat"
} else {
  set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  report utilisation [expr {abs($utilisation - $target_utilisation) <= $utilisation_tolerance}] \
    [format "%.2f%% (%.0f um2 of cells and %.0f um2 of macros in %.0f um2), target %.0f%% within %.0f point" \
      $utilisation $cell_area $macro_area $core_area $target_utilisation $utilisation_tolerance]
}

# outline
set aspect [expr {$core_height / $core_width}]
report outline [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}] \
  [format "core %.2f um wide and %.2f um high, height over width %.3f (3:2, long edge west)" $core_width $core_height $aspect]

# macro orientation
set turned {}
foreach macro $macros {
  if {[$macro getOrient] ni $macro_orientations} {
    lappend turned "[$macro getName] [$macro getOrient]"
  }
}
report macro_orientation [expr {[llength $macros] > 0 && ![llength $turned]}] \
  [expr {[llength $macros] ? "[llength $macros] macros, [llength $turned] not R0 or MY[expr {[llength $turned] ? ": [some $turned]" : ""}]" : "no macro in the database"}]

# stacked macros
# the pins nearest a macro's top and bottom edges lie 0.048 um inside its M4 obstruction, and
# wide metal needs 0.072 um of M4 spacing, so macros stacked in a column need a gap.
set abutted {}
set stacked 0
foreach macro $macros {
  set box [$macro getBBox]
  foreach other $macros {
    set above [$other getBBox]
    if {$other eq $macro || [$above xMin] >= [$box xMax] || [$above xMax] <= [$box xMin] ||
        [$above yMin] < [$box yMax] || [$above yMin] > [$box yMax] + [expr {int(14.0 * $units)}]} {
      continue
    }
    incr stacked
    set gap [um [expr {[$above yMin] - [$box yMax]}]]
    if {$gap < $macro_gap - 1e-6} {
      lappend abutted [format "%s %.3f um below %s" [$macro getName] $gap [$other getName]]
    }
  }
}
report macro_gap [expr {$stacked > 0 && ![llength $abutted]}] \
  "$stacked stacked pairs, [llength $abutted] closer than $macro_gap um[expr {[llength $abutted] ? ": [some $abutted]" : ""}]"

# keep-outs
# a channel is the strip between two macros that face each other, or between a macro and the core edge.
# rows narrower than the limit get no tap, so such a channel must hold no cell.
set channels {}
proc add_channel {x1 y1 x2 y2} {
  set width [expr {min($x2 - $x1, $y2 - $y1)}]
  if {$x2 > $x1 && $y2 > $y1 && $width < $::narrowest_channel} {
    lappend ::channels [list $x1 $y1 $x2 $y2]
  }
}
set boxes {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x1 core_y1 core_x2 core_y2
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  add_channel $core_x1 $y1 $x1 $y2
  add_channel $x2 $y1 $core_x2 $y2
  add_channel $x1 $core_y1 $x2 $y1
  add_channel $x1 $y2 $x2 $core_y2
  foreach other $boxes {
    lassign $other u1 v1 u2 v2
    if {$u1 >= $x2 && min($y2, $v2) > max($y1, $v1)} {
      add_channel $x2 [expr {max($y1, $v1)}] $u1 [expr {min($y2, $v2)}]
    }
    if {$v1 >= $y2 && min($x2, $u2) > max($x1, $u1)} {
      add_channel [expr {max($x1, $u1)}] $y2 [expr {min($x2, $u2)}] $v1
    }
  }
}
set crowded {}
foreach cell $cells {
  if {![$cell isPlaced]} {
    continue
  }
  # by its centre, since global placement may still overlap a cell with the macros
  set box [$cell getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach channel $channels {
    lassign $channel u1 v1 u2 v2
    if {$x > $u1 && $x < $u2 && $y > $v1 && $y < $v2} {
      lappend crowded [$cell getName]
      break
    }
  }
}
report keep_outs [expr {![llength $crowded]}] \
  "[llength $channels] channels under $narrowest_channel um beside macros, [llength $crowded] cells in them[expr {[llength $crowded] ? ": [some $crowded]" : ""}]"

# pin sides and layers
proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
                [[$box getTechLayer] getName]]
    }
  }
  return {}
}
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_x1 die_y1 die_x2 die_y2
set third [expr {($die_y2 - $die_y1) / 3.0}]
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$bterm getName]
  set place [pin_place $bterm]
  if {$place eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign $place x y layer
  set distances [dict create west [expr {$x - $die_x1}] east [expr {$die_x2 - $x}] \
                   south [expr {$y - $die_y1}] north [expr {$die_y2 - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set band all
  switch -glob -- $name {
    clk - rst_n { set wanted west }
    fetch_* { set wanted west; set band north }
    pred_* { set wanted west; set band middle }
    resolve_* { set wanted west; set band south }
    retire_* { set wanted south }
    h* - scan_* { set wanted north }
    default { set wanted any }
  }
  if {[dict get $distances $edge] > 1.0} {
    lappend misplaced "$name off the edges"
  } elseif {$wanted eq "any"} {
    lappend misplaced "$name has no side"
  } elseif {$edge ne $wanted} {
    lappend misplaced "$name $edge, not $wanted"
  } elseif {$layer ni $pin_layers($edge)} {
    lappend misplaced "$name on $layer"
  } else {
    set position [expr {$y - $die_y1}]
    set inside [switch -- $band {
      north { expr {$position >= 2 * $third} }
      middle { expr {$position >= $third && $position <= 2 * $third} }
      south { expr {$position <= $third} }
      default { expr 1 }
    }]
    if {!$inside} {
      lappend misplaced "$name outside the $band third"
    }
  }
}
report pin_sides [expr {$pins > 0 && ![llength $misplaced]}] \
  "$pins signal pins, [llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [some $misplaced]" : ""}]"

# scan chains
# a chain runs from scan_in[k] through scan flops (SI in, QN out), lockup latches (D in, Q out) and
# any buffers or inverters that repair added, to the AND gate with scan_en that drives scan_out[k].
proc scan_steps {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
          lappend found [list flop [[$inst findITerm QN] getNet]]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
          lappend found [list latch [[$inst findITerm Q] getNet]]
        } elseif {[regexp {^(BUF|INV|HB)} $master] ||
                  ([string match scan_out_gate* [$inst getName]] && $pin eq "A")} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list [$bterm getName] NULL]
        }
      }
    }
    set nets $further
  }
  return $found
}

proc trace_chain {start} {
  set net [[$::block findBTerm $start] getNet]
  set flops 0
  set visited {}
  while {$net ne "NULL"} {
    if {[dict exists $visited [$net getName]]} {
      return [list $flops "loops at [$net getName]"]
    }
    dict set visited [$net getName] 1
    set steps [scan_steps $net]
    if {[llength $steps] == 0} {
      return [list $flops "is broken after $flops flops at [$net getName]"]
    }
    if {[llength $steps] > 1} {
      return [list $flops "forks after $flops flops at [$net getName]"]
    }
    lassign [lindex $steps 0] kind net
    if {$kind eq "flop"} {
      incr flops
    } elseif {$kind ne "latch"} {
      return [list $flops $kind]
    }
  }
  return [list $flops "ends on an unconnected output after $flops flops"]
}

set scan_flops 0
foreach cell $cells {
  if {[string match SDF* [[$cell getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set problems {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[$block findBTerm "scan_in\[$chain\]"] eq "NULL"} {
    lappend problems "scan_in\[$chain\] missing"
    continue
  }
  lassign [trace_chain "scan_in\[$chain\]"] flops end
  lappend lengths $flops
  if {[string match scan_out* $end] && $end ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain ends at $end"
  } elseif {![string match scan_out* $end]} {
    lappend problems "chain $chain $end"
  }
}
if {[llength $lengths] && [tcl::mathfunc::min {*}$lengths] > 0} {
  set spread [expr {double([tcl::mathfunc::max {*}$lengths]) / [tcl::mathfunc::min {*}$lengths] - 1.0}]
  if {$spread > $chain_spread} {
    lappend problems [format "lengths differ by %.1f%%" [expr {100 * $spread}]]
  }
} else {
  lappend problems "no chain is stitched"
}
set on_chains [tcl::mathop::+ 0 {*}$lengths]
if {$on_chains != $scan_flops} {
  lappend problems "$on_chains of $scan_flops scan flops on the chains"
}
report scan_chains [expr {![llength $problems]}] \
  "lengths [join $lengths /] for $scan_flops scan flops[expr {[llength $problems] ? ": [some $problems]" : ""}]"

# routing layers
set settings_reader [interp create -safe]
set settings_file [open $settings]
set settings_text [read $settings_file]
close $settings_file
if {[catch {$settings_reader eval $settings_text} message]} {
  report routing_layers 0 "$settings cannot be read: $message"
} else {
  set given_signal [$settings_reader eval {expr {[info exists ::tech(signal_layers)] ? $::tech(signal_layers) : ""}}]
  set given_power [$settings_reader eval {expr {[info exists ::tech(power_layers)] ? $::tech(power_layers) : ""}}]
  report routing_layers [expr {$given_signal eq $signal_layers && $given_power eq $power_layers}] \
    "signals on [join $given_signal { to }], supply only on [join $given_power { and }] (wanted [join $signal_layers { to }], [join $power_layers { and }])"
}
interp delete $settings_reader

if {$failures} {
  puts "$failures floorplan checks failed"
  exit 1
}
puts "every floorplan check passed"
