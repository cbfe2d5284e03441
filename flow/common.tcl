source $::env(TECH_DIR)/tech.tcl
source $::env(TECH_DIR)/margins.tcl
set_thread_count $::env(THREADS)
set ::build $::env(BUILD_DIR)
file mkdir $::build/reports

# the kit's Liberty has timing groups on some output pins
suppress_message STA 1212

proc load_liberty {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib $::tech(libs,$corner) {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib $::tech(libs,$corners) {
      read_liberty $lib
    }
  }
}

# after the design is linked; patterns for views that are not read match nothing
proc apply_dont_use {} {
  foreach pattern $::tech(dont_use) {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

proc load_checkpoint {name {corners slow}} {
  read_db $::build/$name.odb
  load_liberty $corners
  apply_dont_use
  source $::env(TECH_DIR)/rc.tcl
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db] getDbuPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db] getDbuPerMicron])}]
}

# parasitics of the global routes as annotations, so that repair in placement mode keeps them
# for every net that it leaves alone; repair in global-routing mode stalled for over 40 minutes
proc read_routed_parasitics {stage} {
  estimate_parasitics -global_routing -spef_file $::build/$stage.spef
  estimate_parasitics -placement
  foreach corner $::tech(corners) {
    read_spef -corner $corner $::build/${stage}_$corner.spef
  }
}

# parasitics of the routed wires by OpenRCX, with the set-up's via resistance on the cut layers, read for each corner
# on top of the placement estimate, which then stands only for nets that a later repair adds
proc read_extracted_parasitics {spef} {
  set source [open $::env(TECH_DIR)/rc.tcl]
  set lines [split [string trim [read $source]] \n]
  close $source
  foreach line $lines {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)$} $line -> cut kilohms]} {
      [[ord::get_db_tech] findLayer $cut] setResistance [expr {1000.0 * $kilohms}]
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::tech(rcx_rules)
  write_spef $spef
  estimate_parasitics -placement
  foreach corner $::tech(corners) {
    read_spef -corner $corner $spef
  }
}
