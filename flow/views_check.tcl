source $::env(TECH_DIR)/tech.tcl
set views $::env(VIEWS_DIR)
set corners {SS TT FF}
set failures 0

proc verdict {passed name text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name $text"
  if {!$passed} {
    incr ::failures
  }
}

proc contents {file} {
  set source [open $file]
  set text [read $source]
  close $source
  return $text
}

proc digest {file} {
  return [lindex [exec sha256sum $file] 0]
}

# every view is there
set modes {}
set doubled {}
foreach entry $::env(VIEW_MODES) {
  lassign [split $entry =] mode sdc
  if {[dict exists $modes $mode]} {
    lappend doubled $mode
  }
  dict set modes $mode $sdc
}
verdict [expr {[dict size $modes] > 0 && [llength $doubled] == 0}] modes \
  "sign-off names the modes [dict keys $modes], with more than one SDC file: $doubled"
set expected [list itp.gds itp.lef itp.v]
foreach corner $corners {
  lappend expected itp_$corner.lib itp_$corner.spef
}
foreach mode [dict keys $modes] {
  lappend expected itp_$mode.sdc
}
set absent {}
foreach name $expected {
  if {![file isfile $views/$name] || [file size $views/$name] == 0} {
    lappend absent $name
  }
}
verdict [expr {[llength $absent] == 0}] present "[expr {[llength $expected] - [llength $absent]}] of [llength $expected] views, missing: $absent"
if {[llength $absent]} {
  puts "views: $failures failed"
  exit 1
}

# layout and constraints are the ones sign-off judged
set report $::env(SIGNOFF_DIR)/report.json
set recorded {}
if {[file readable $report] && [regexp {"inputs":\s*\{([^\}]*)\}} [contents $report] -> inputs]} {
  foreach {match path hash} [regexp -all -inline {"([^"]+)":\s*"([0-9a-f]{64})"} $inputs] {
    dict set recorded $path $hash
  }
}
verdict [expr {[dict size $recorded] > 0}] signoff_record "[dict size $recorded] input files hashed in $report"
foreach {label pattern file} [list gds *.gds $views/itp.gds database *.odb $::env(BUILD_DIR)/final.odb] {
  set keys [lsearch -all -inline -glob [dict keys $recorded] $pattern]
  set hash [digest $file]
  verdict [expr {[llength $keys] == 1 && [dict get $recorded [lindex $keys 0]] eq $hash}] signed_$label \
    "$file against sign-off's [lindex $keys 0]"
}
dict for {mode sdc} $modes {
  set hash [digest $views/itp_$mode.sdc]
  set same [expr {[file readable $sdc] && [digest $sdc] eq $hash}]
  set signed [expr {[dict exists $recorded $sdc] && [dict get $recorded $sdc] eq $hash}]
  verdict [expr {$same && $signed}] sdc_$mode "itp_$mode.sdc equal to $sdc: [expr {$same ? "yes" : "no"}], to the file sign-off read: [expr {$signed ? "yes" : "no"}]"
}

# netlist ports
suppress_message STA 1212
read_lef $::tech(tech_lef)
foreach lef [concat $::tech(stdcell_lefs) $::tech(macro_lefs)] {
  read_lef $lef
}
foreach lib $::tech(libs,typical) {
  read_liberty $lib
}
read_verilog $views/itp.v
link_design itp
set technology [ord::get_db_tech]
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [string toupper [get_property $port direction]]
}

# abstract: outline, pins, supplies and obstructions
set lef [contents $views/itp.lef]
set def [open $::env(BUILD_DIR)/final.def]
set die ""
set units 1000
while {[gets $def line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
    break
  }
}
close $def
set size ""
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef -> width height
if {[info exists width]} {
  set size [list [expr {double($width)}] [expr {double($height)}]]
}
verdict [expr {$die ne "" && $size eq $die}] lef_size "SIZE $size, die $die"

set pins {}
set supplies {}
set pin_layers {}
set name ""
foreach line [split $lef \n] {
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    set direction ""
    set use SIGNAL
    set layers {}
  } elseif {$name eq ""} {
    continue
  } elseif {$line eq "  END $name"} {
    if {$use in {POWER GROUND}} {
      dict set supplies $name [list $use [lsort -unique $layers]]
    } else {
      dict set pins $name $direction
      foreach layer [lsort -unique $layers] {
        dict incr pin_layers $layer
      }
    }
    set name ""
  } else {
    regexp {^\s+DIRECTION (\S+) ;} $line -> direction
    regexp {^\s+USE (\S+) ;} $line -> use
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      lappend layers $layer
    }
  }
}
set missing {}
set extra {}
set turned {}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    lappend missing $name
  } elseif {[dict get $pins $name] ne $direction} {
    lappend turned $name
  }
}
foreach name [dict keys $pins] {
  if {![dict exists $ports $name]} {
    lappend extra $name
  }
}
verdict [expr {[llength $missing] + [llength $extra] + [llength $turned] == 0}] lef_pins \
  "[dict size $pins] signal pins against [dict size $ports] netlist ports; missing [llength $missing] ([lrange $missing 0 4]), extra [llength $extra] ([lrange $extra 0 4]), other direction [llength $turned] ([lrange $turned 0 4])"

set pin_layer [lindex $::tech(power_layers) end]
set uses [lsort [lmap {name entry} $supplies {lindex $entry 0}]]
set supply_layers [lsort -unique [concat {*}[lmap {name entry} $supplies {lindex $entry 1}]]]
verdict [expr {$uses eq {GROUND POWER} && $supply_layers eq [list $pin_layer]}] lef_supplies \
  "[dict keys $supplies] ($uses) on $supply_layers, wanted one power and one ground pin on $pin_layer"
verdict [expr {[dict size $pin_layers] > 0 && [lsearch -exact [dict keys $pin_layers] $pin_layer] < 0}] lef_pin_layers \
  "signal pins on [dict keys $pin_layers]"

set shapes {}
set covered {}
set layer ""
set inside 0
foreach line [split $lef \n] {
  if {$line eq "  OBS"} {
    set inside 1
  } elseif {$inside && $line eq "  END"} {
    set inside 0
  }
  if {!$inside} continue
  if {[regexp {LAYER (\S+) ;} $line -> layer]} continue
  if {![regexp {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1]} continue
  dict incr shapes $layer
  if {$x0 <= 0 && $y0 <= 0 && $x1 >= [lindex $size 0] && $y1 >= [lindex $size 1]} {
    lappend covered $layer
  }
}
set top_signal [[$technology findLayer [lindex $::tech(signal_layers) 1]] getRoutingLevel]
set pin_level [[$technology findLayer $pin_layer] getRoutingLevel]
set open {}
set bare {}
foreach layer [$technology getLayers] {
  set level [$layer getRoutingLevel]
  set name [$layer getName]
  if {$level == 0} continue
  if {$level <= $top_signal && $name ni $covered} {
    lappend open $name
  } elseif {$level > $top_signal && $level < $pin_level && ![dict exists $shapes $name]} {
    lappend bare $name
  }
}
verdict [expr {[llength $open] == 0}] lef_blocked "layers not blocked over the whole outline up to [lindex $::tech(signal_layers) 1]: $open"
verdict [expr {[llength $bare] == 0}] lef_straps "layers between the signal layers and $pin_layer without the straps' shapes: $bare"
verdict [expr {![dict exists $shapes $pin_layer]}] lef_pin_layer_open "$pin_layer obstructed by [expr {[dict exists $shapes $pin_layer] ? [dict get $shapes $pin_layer] : 0}] shapes"

# models: clock-to-output falls from SS to FF on every output
proc clock_to_output {file} {
  set found {}
  set pin ""
  set edge 0
  set wanted 0
  set source [open $file]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set edge 0
      set wanted 0
    } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
      set edge [expr {$type eq "rising_edge"}]
    } elseif {$edge && [regexp {^\s*cell_(rise|fall)} $line]} {
      set wanted 1
    } elseif {$wanted && [regexp {values\("([-0-9.]+)} $line -> delay]} {
      set wanted 0
      if {![dict exists $found $pin] || $delay > [dict get $found $pin]} {
        dict set found $pin $delay
      }
    }
  }
  close $source
  return $found
}

set delays {}
foreach corner $corners {
  dict set delays $corner [clock_to_output $views/itp_$corner.lib]
}
set outputs [dict keys [dict get $delays SS]]
set unordered {}
foreach pin $outputs {
  set times [lmap corner $corners {
    expr {[dict exists $delays $corner $pin] ? [dict get $delays $corner $pin] : "none"}
  }]
  lassign $times slow typical fast
  if {"none" in $times || !($slow > $typical && $typical > $fast)} {
    lappend unordered "$pin $times"
  }
}
verdict [expr {[llength $outputs] > 0 && [llength $unordered] == 0}] model_order \
  "[llength $outputs] outputs with a clock-to-output arc, [llength $unordered] not slower at SS than TT and at TT than FF: [lrange $unordered 0 2]"

puts "views: $failures failed"
exit [expr {$failures > 0}]
