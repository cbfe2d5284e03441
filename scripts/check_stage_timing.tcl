# usage: STAGE=clock_tree|final MODE=func|shift CORNER=SS|FF OUT=file.tsv openroad -exit -no_init scripts/check_stage_timing.tcl
# writes one line per constrained endpoint: side, endpoint pin, slack in ps
source $::env(FLOW_DIR)/common.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
set sdc constraints/itp_$mode.sdc
set roles {SS slow FF fast}

# sign-off times with its own copy of a view where it rewrote one (the clock gates' arcs
# lose their scan-enable condition, so gated registers stay clocked in shift)
proc load_signoff_liberty {corner} {
  foreach lib $::tech(libs,$corner) {
    set copy $::env(SIGNOFF_LIBERTY)$lib
    read_liberty [expr {[file exists $copy] ? $copy : $lib}]
  }
}

# the clock tree as its stage timed it: both corners, and the tree's global routes read
# back over the placement estimate; the SPEF files must hold only the nets that repair
# left alone, because an annotation on a rewired net times the old routes
if {$stage eq "clock_tree"} {
  load_checkpoint clock_tree $::tech(corners)
  set ::clock_tree_built 1
  read_sdc $sdc
  # the stage's own clock estimate, set in flow/clock_tree.tcl
  set_wire_rc -clock -layer M4
  estimate_parasitics -placement
  foreach corner $::tech(corners) {
    read_spef -corner $corner $::env(SPEF_$corner)
  }
  set sides [list max slow min fast]
} elseif {$stage eq "final"} {
  set corner [dict get $roles $::env(CORNER)]
  read_db $::build/final.odb
  load_signoff_liberty $corner
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc
  set sides [list [expr {$corner eq "slow" ? "max" : "min"}] {}]
} else {
  error "unknown stage $stage"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

set out [open $::env(OUT).part w]
foreach {side scene} $sides {
  set scenes [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  set paths [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
    -sort_by_slack {*}$scenes]
  foreach path $paths {
    puts $out [format "%s\t%s\t%.3f" $side [get_full_name [get_property $path endpoint]] \
      [sta::time_sta_ui [$path slack]]]
  }
  puts "$stage $mode $side: [llength $paths] endpoints, worst [sta::time_sta_ui [[lindex $paths 0] slack]] ps"
}
close $out
file rename -force $::env(OUT).part $::env(OUT)
