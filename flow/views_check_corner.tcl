source $::env(TECH_DIR)/tech.tcl
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set failures 0
file mkdir $views/work

proc verdict {passed name text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name $text"
  if {!$passed} {
    incr ::failures
  }
}

proc nominal {file} {
  set source [open $file]
  set text [read $source 20000]
  close $source
  set found {}
  foreach key {nom_voltage nom_temperature} {
    if {[regexp "$key\\s*:\\s*(\[-0-9.\]+)" $text -> value]} {
      lappend found [expr {double($value)}]
    } else {
      lappend found none
    }
  }
  return $found
}

suppress_msg 1212

# netlist at this corner
foreach lib $::tech(libs,$role) {
  read_liberty $lib
}
read_verilog $views/itp.v
set linked [expr {![catch {link_design itp} message]}]
verdict $linked netlist_$corner [expr {$linked ? "links against the kit's $corner Liberty" : "does not link: $message"}]
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}

# parasitics: every driver with a load is annotated
set spef $views/itp_$corner.spef
set source [open $spef]
set header [read $source 2000]
close $source
verdict [regexp {\*DESIGN\s+"itp"} $header] spef_design_$corner "$spef names the design itp"
if {[catch {read_spef $spef} message]} {
  verdict 0 spef_$corner "$spef does not read: $message"
} else {
  set listing $views/work/unannotated_$corner.txt
  report_parasitic_annotation -report_unannotated > $listing
  set source [open $listing]
  set names [split [read $source] \n]
  close $source
  set drivers 0
  set loaded {}
  foreach line $names {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    incr drivers
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net eq ""} continue
    set loads 0
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load direction] eq "input"} {
        incr loads
      }
    }
    foreach load [get_ports -quiet -of_objects $net] {
      if {[get_property $load direction] eq "output"} {
        incr loads
      }
    }
    if {$loads} {
      lappend loaded $name
    }
  }
  verdict [expr {[llength $loaded] == 0}] spef_$corner \
    "[llength $loaded] drivers with a load have no parasitics ([lrange $loaded 0 4]); $drivers unloaded or unread drivers left out"
}

# timing model: reads, same pins and directions as the netlist, this corner's conditions
set model $views/itp_$corner.lib
set library itp_$corner
if {[catch {read_liberty $model} message] || [get_lib_cells -quiet $library/itp] eq ""} {
  verdict 0 model_$corner "$model does not read as library $library with cell itp: $message"
} else {
  set pins {}
  foreach pin [get_lib_pins $library/itp/*] {
    dict set pins [get_name $pin] [get_property $pin direction]
  }
  # bus pins come with their bits
  foreach name [dict keys $pins] {
    if {[llength [dict filter $pins key "$name\\\[*"]]} {
      dict unset pins $name
    }
  }
  # write_timing_model keeps the supply ports as inputs without arcs, which the netlist leaves out
  set source [open $views/itp.lef]
  set text [read $source]
  close $source
  set supplies {}
  foreach {match name} [regexp -all -inline {PIN (\S+)\s+DIRECTION \S+ ;\s+USE (?:POWER|GROUND) ;} $text] {
    lappend supplies $name
    dict unset pins $name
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
  verdict [expr {[llength $missing] + [llength $extra] + [llength $turned] == 0}] model_pins_$corner \
    "[dict size $pins] model pins besides the supplies ($supplies) against [dict size $ports] ports; missing [llength $missing] ([lrange $missing 0 4]), extra [llength $extra] ([lrange $extra 0 4]), other direction [llength $turned] ([lrange $turned 0 4])"

  set kit [lsearch -inline -glob $::tech(libs,$role) *SEQ_LVT*]
  set expected [nominal $kit]
  set found [nominal $model]
  verdict [expr {$found eq $expected}] model_corner_$corner "voltage and temperature $found, the kit's $corner flops $expected"
}

puts "views: $corner checked, $failures failed"
exit [expr {$failures > 0}]
