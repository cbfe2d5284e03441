source $::env(FLOW_DIR)/common.tcl

# the detailed route of the nets that an ECO or fix stage changed, from the database that the stage wrote before it;
# every attempt starts from that database, because a route stopped by DRT-1231 leaves its partial work behind (release
# run of c3af454: the third attempt in the same session started from 4,148 faults of the second and ended on them)
set output $::env(ROUTE_OUTPUT)
read_db $::build/${output}_unrouted.odb
set block [ord::get_db_block]

# pins without an access point in an earlier attempt; their nets lose the old wires, which the router can't reach past
set pins_file $::build/${output}_pins.txt
set pins {}
if {[file exists $pins_file]} {
  set source [open $pins_file]
  set pins [split [string trim [read $source]] \n]
  close $source
}
foreach name $pins {
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  set iterm NULL
  if {$inst ne "NULL"} {
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "route: no net on the pin $name, so no wires removed for it"
    continue
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "route: wires of [$net getName] removed for the pin $name"
}

# exit code 2 asks for another attempt, with the new pins
lassign $::tech(signal_layers) bottom top
set_routing_layers -signal $bottom-$top
if {[catch {detailed_route -output_drc $::build/reports/${output}_drc.rpt -verbose 1 -droute_end_iter 16} message]} {
  flush stdout
  set source [open $::env(ROUTE_LOG)]
  set found [regexp -all -inline {Pin (\S+) does not have access point} [read $source]]
  close $source
  set new {}
  foreach {line name} $found {
    if {$name ni $pins && $name ni $new} {
      lappend new $name
    }
  }
  if {![llength $new]} {
    error "route: detailed routing stopped: $message"
  }
  set sink [open $pins_file a]
  puts $sink [join $new \n]
  close $sink
  puts "route: stopped on [llength $new] pins without an access point, to start again from ${output}_unrouted.odb"
  exit 2
}

write_db $::build/$output.odb
