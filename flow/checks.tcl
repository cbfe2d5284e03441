# legality checks shared by the floorplan and the CI run

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set track [dbu 0.048]
  set failures {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![is_macro $inst]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend failures "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "$name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend failures "$name is off the manufacturing grid"
    }
    if {[$box yMin] % $track} {
      lappend failures "$name is off the M4 track grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend failures "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach failure $failures {
    puts "macro check: $failure"
  }
  if {[llength $failures]} {
    error "[llength $failures] illegal macro placements"
  }
  puts "macro check: [llength $boxes] macros legal"
}

# before legalisation, cells are not yet on the rails
proc check_supplies {{stage placed}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply check: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr open
      }
    }
  }
  if {$open} {
    error "$open unconnected supply pins"
  }
  # each macro's M4 supply pins reach the M5 straps through V4 cuts
  foreach inst [$block getInsts] {
    if {![is_macro $inst]} continue
    set box [$inst getBBox]
    foreach net {VDD VSS} {
      set cuts 0
      foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
          if {![$shape isVia] || [$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax] ||
              [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} continue
          set via [$shape getBlockVia]
          if {$via eq "NULL"} {
            set via [$shape getTechVia]
          }
          if {[[$via getBottomLayer] getName] eq "M4"} {
            incr cuts
          }
        }
      }
      if {!$cuts} {
        puts "supply check: [$inst getName] has no $net via from M4 to M5"
        incr open
      }
    }
  }
  if {$open} {
    error "$open macro supplies unconnected"
  }
  foreach net {VDD VSS} {
    set options [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
    if {![check_power_grid -net $net {*}$options]} {
      error "power grid check failed on $net"
    }
  }
  puts "supply check: every supply pin connected, VDD and VSS grids whole"
}
