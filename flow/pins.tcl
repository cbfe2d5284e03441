# ports by interface and edge: west and east on M4 and M6, north and south on M5 and M7
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc place_ports {} {
  set die [[ord::get_db_block] getDieArea]
  set third [expr {[um [$die dy]] / 3.0}]
  set bands [list \
    {fetch_*} "left:[expr {2 * $third}]-[expr {3 * $third}]" \
    {pred_* clk rst_n} "left:$third-[expr {2 * $third}]" \
    {resolve_*} "left:0-$third" \
    {retire_*} "bottom:*" \
    {h* scan_*} "top:*"]
  set constrained 0
  foreach {patterns region} $bands {
    set names [ports_matching $patterns]
    set_io_pin_constraint -pin_names $names -region $region
    incr constrained [llength $names]
  }
  set ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr ports
    }
  }
  if {$constrained != $ports} {
    error "[expr {$ports - $constrained}] ports have no edge"
  }
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
}
