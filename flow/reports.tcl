# figures that every stage from placement on writes to build/itp/reports/STAGE.txt

# the unit of an instance is the first level of its hierarchical name
proc unit_of {name} {
  set plain [string map {\\ ""} $name]
  set parts [split $plain .]
  if {[llength $parts] < 2} {
    return itp
  }
  return [lindex $parts 0]
}

proc cell_counts {} {
  set counts [dict create cells 0 slvt 0 buffers 0 flops 0 taps 0 fill 0 area 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    set type [$master getType]
    if {$type eq "CORE_WELLTAP"} {
      dict incr counts taps
    } elseif {$type eq "CORE_SPACER"} {
      dict incr counts fill
      continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    }
    if {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    }
    if {[regexp {^(DFF|SDF|DLL|DHL)} $name]} {
      dict incr counts flops
    }
  }
  return $counts
}

proc report_stage {stage {path_count 1000}} {
  file mkdir $::build/reports
  set out [open $::build/reports/$stage.txt w]
  set counts [cell_counts]
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_macro $inst]} {
      set box [$inst getBBox]
      set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
  }
  puts $out "stage $stage"
  puts $out [format "instances %d (cells %d, taps and endcaps %d), flops %d, buffers %d" \
    [expr {[dict get $counts cells] + 16}] [dict get $counts cells] [dict get $counts taps] \
    [dict get $counts flops] [dict get $counts buffers]]
  puts $out [format "SLVT %.1f%% of cells (limit %.0f%%)" \
    [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}] [expr {100 * $::tech(slvt_limit)}]]
  puts $out [format "cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" \
    [dict get $counts area] $macro_area [expr {100.0 * ([dict get $counts area] + $macro_area) / $core_area}]]
  puts $out [format "worst setup slack %.1f ps, total negative slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

  # worst paths by unit of their endpoint and startpoint
  set paths [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  set units {}
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    set end [unit_of [get_full_name [get_property $path endpoint]]]
    set start [unit_of [get_full_name [get_property $path startpoint]]]
    set key "$start -> $end"
    if {![dict exists $units $key]} {
      dict set units $key [list $slack 0 0]
    }
    lassign [dict get $units $key] worst count failing
    dict set units $key [list [expr {min($worst, $slack)}] [incr count] [expr {$failing + ($slack < 0)}]]
  }
  puts $out "\nworst $path_count endpoints by unit (start -> end): worst slack ps, endpoints, failing"
  foreach entry [lsort -real -index 1 [lmap {key value} $units {list $key [lindex $value 0] {*}[lrange $value 1 end]}]] {
    puts $out [format "  %-48s %8.1f %6d %6d" {*}$entry]
  }
  close $out
  puts [read [set in [open $::build/reports/$stage.txt]]][close $in]
}

# spread of the registers' clock arrivals, the tree's own view of skew; the clock pins of
# clock gates are left out, which report_clock_skew counts as sinks
proc report_clock_arrivals {corner} {
  set spread {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      # a session with one corner names it default
      set key [expr {[dict exists $corners $corner] ? $corner : [lindex [dict keys $corners] 0]}]
      lappend times [sta::time_sta_ui [dict get $corners $key]]
    }
    set times [lsort -real $times]
    set count [llength $times]
    if {!$count} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    lappend spread [format "%s: %d registers, clock arrival min %.1f, 5%% %.1f, mean %.1f, 95%% %.1f, max %.1f ps" \
      $clock $count [lindex $times 0] [lindex $times [expr {$count / 20}]] $mean \
      [lindex $times [expr {$count - 1 - $count / 20}]] [lindex $times end]]
  }
  return $spread
}
