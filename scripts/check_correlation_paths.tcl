# usage: ROLE=estimate|extracted PATHS=file.tsv [SPEF=...] openroad -exit -no_init scripts/check_correlation_paths.tcl
# estimate writes the worst setup paths at SS in func, extracted times the same start and end pins
source $::env(FLOW_DIR)/common.tcl

set role $::env(ROLE)
set sdc constraints/itp_func.sdc
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 1000}]

# data path delay: from the startpoint (clock pin or port) to the endpoint
proc path_delay {path_end} {
  set points [get_property $path_end points]
  set first [lindex $points 0]
  set last [lindex $points end]
  return [list [get_full_name [$first pin]] [get_full_name [$last pin]] \
    [sta::time_sta_ui [expr {[$last arrival] - [$first arrival]}]]]
}

# sign-off times with its own copy of a view where it rewrote one (the clock gates' arcs
# lose their scan-enable condition, so gated registers stay clocked in shift)
proc load_signoff_liberty {corner} {
  foreach lib $::tech(libs,$corner) {
    set copy $::env(SIGNOFF_LIBERTY)$lib
    read_liberty [expr {[file exists $copy] ? $copy : $lib}]
  }
}

proc pin_or_port {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  return [get_pins $name]
}

# the global route as its stage timed it: both corners, every net on the routed estimate
if {$role eq "estimate"} {
  load_checkpoint global_route $::tech(corners)
  set ::clock_tree_built 1
  read_sdc $sdc
  lassign $::tech(signal_layers) bottom top
  lassign $::tech(clock_layers) clock_bottom clock_top
  set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top
  set_global_routing_layer_adjustment $bottom-$top $::tech(layer_adjustment)
  global_route -resistance_aware
  estimate_parasitics -global_routing
  puts "estimate: worst setup slack [sta::time_sta_ui [sta::worst_slack_cmd max]] ps"

  set out [open $::env(PATHS).part w]
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack -scenes slow]
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    puts $out [join [concat [path_delay $path] [sta::time_sta_ui [$path slack]]] \t]
  }
  close $out
  file rename -force $::env(PATHS).part $::env(PATHS)
  puts "estimate: [llength $paths] paths"
  exit
}

# sign-off's view: the routed block with its SPEF at SS, one corner loaded
if {$role ne "extracted"} {
  error "unknown role $role"
}
read_db $::build/final.odb
load_signoff_liberty slow
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
puts "extracted: worst setup slack [sta::time_sta_ui [sta::worst_slack_cmd max]] ps"

set in [open $::env(PATHS)]
set out [open $::env(OUT).part w]
while {[gets $in line] >= 0} {
  lassign [split $line \t] from to
  set found [find_timing_paths -path_delay max -from [pin_or_port $from] -to [pin_or_port $to] \
    -group_path_count 1]
  # a startpoint inside a path delay exception is no timing startpoint, so go through it
  if {[llength $found] == 0} {
    set found [find_timing_paths -path_delay max -through [pin_or_port $from] -to [pin_or_port $to] \
      -group_path_count 1]
  }
  if {[llength $found] == 0} {
    puts $out [join [list $from $to none] \t]
    continue
  }
  puts $out [join [path_delay [lindex $found 0]] \t]
}
close $in
close $out
file rename -force $::env(OUT).part $::env(OUT)
