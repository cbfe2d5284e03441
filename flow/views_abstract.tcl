source $::env(TECH_DIR)/tech.tcl
set views $::env(VIEWS_DIR)
file mkdir $views/work

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db] getDbuPerMicron]}]
}

read_db $::env(BUILD_DIR)/final.odb
set block [ord::get_db_block]
set technology [[ord::get_db] getTech]

# the tool's own abstract: pins and merged shapes on every layer
set raw $views/work/itp_raw.lef
write_abstract_lef $raw

# obstructions
# write_abstract_lef here takes only -bloat_factor and -bloat_occupied_layers. Its shapes leave gaps on M1 to M7 that a
# chip router would fill next to the block's own wires, and the bloated form covers M8 and M9 as well and stops 0.79 um
# short of the east edge. The signal layers are therefore blocked over the whole die, M8 keeps the tool's strap shapes,
# and M9 carries only the supply pins.
set top_signal [[$technology findLayer [lindex $::tech(signal_layers) 1]] getRoutingLevel]
set pin_layer [lindex $::tech(power_layers) end]
set pin_level [[$technology findLayer $pin_layer] getRoutingLevel]
set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]

set source [open $raw]
set lines [split [string trimright [read $source] \n] \n]
close $source
set start [lsearch -exact $lines "  OBS"]
set finish [lsearch -exact -start $start $lines "  END"]
if {$start < 0 || $finish < 0} {
  error "views: no OBS section in $raw"
}

set kept {}
set layer ""
foreach line [lrange $lines [expr {$start + 1}] [expr {$finish - 1}]] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    continue
  }
  set level [[$technology findLayer $layer] getRoutingLevel]
  if {$level > $top_signal && $level < $pin_level} {
    dict lappend kept $layer $line
  }
}

set obstructions [list "  OBS"]
foreach layer [$technology getLayers] {
  set level [$layer getRoutingLevel]
  if {$level == 0} continue
  set name [$layer getName]
  if {$level <= $top_signal} {
    lappend obstructions "    LAYER $name ;" "     RECT  $outline ;"
  } elseif {[dict exists $kept $name]} {
    lappend obstructions "    LAYER $name ;" {*}[dict get $kept $name]
  }
}
lappend obstructions "  END"

set target [open $views/itp.lef w]
puts $target [join [concat [lrange $lines 0 [expr {$start - 1}]] $obstructions [lrange $lines [expr {$finish + 1}] end]] \n]
close $target
puts "views: abstract written to $views/itp.lef, signal layers up to [lindex $::tech(signal_layers) 1] blocked over $outline"
