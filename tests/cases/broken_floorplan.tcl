# usage: DATABASE=... SETTINGS=... OUT=folder openroad -exit -no_init tests/cases/broken_floorplan.tcl
# writes three deliberately broken copies for the floorplan check: the database with one macro
# turned R180, the database with one macro moved down onto the macro below it, and the technology
# settings with M8 as the top signal layer.

set out $::env(OUT)
file mkdir $out

read_db $::env(DATABASE)
set block [ord::get_db_block]
set turned ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set turned $inst
    break
  }
}
if {$turned eq ""} {
  puts "no macro to turn in $::env(DATABASE)"
  exit 1
}
set status [$turned getPlacementStatus]
set orient [$turned getOrient]
$turned setPlacementStatus PLACED
$turned setOrient R180
$turned setPlacementStatus $status
write_db $out/macro_r180.odb
puts "[$turned getName] turned R180 in $out/macro_r180.odb"
$turned setPlacementStatus PLACED
$turned setOrient $orient
$turned setPlacementStatus $status

set lowered ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} continue
    set below [$other getBBox]
    if {[$below xMin] == [$box xMin] && [$below yMax] < [$box yMin] && [$box yMin] - [$below yMax] < 1000} {
      set lowered [list $inst [$below yMax]]
    }
  }
}
if {$lowered eq ""} {
  puts "no stacked macros in $::env(DATABASE)"
  exit 1
}
lassign $lowered inst top
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [[$inst getBBox] xMin] $top
$inst setPlacementStatus $status
write_db $out/macro_abutted.odb
puts "[$inst getName] moved onto the macro below in $out/macro_abutted.odb"

set source [open $::env(SETTINGS)]
set text [read $source]
close $source
set broken [regsub -line {^set ::tech\(signal_layers\) .*$} $text {set ::tech(signal_layers) {M2 M8}}]
if {$broken eq $text} {
  puts "no signal_layers line in $::env(SETTINGS)"
  exit 1
}
set copy [open $out/tech_m8.tcl w]
puts -nonewline $copy $broken
close $copy
puts "top signal layer set to M8 in $out/tech_m8.tcl"
