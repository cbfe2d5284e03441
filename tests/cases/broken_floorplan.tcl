# usage: DATABASE=... SETTINGS=... OUT=folder openroad -exit -no_init tests/cases/broken_floorplan.tcl
# writes two deliberately broken copies for the floorplan check: the database with one macro
# turned R180, and the technology settings with M8 as the top signal layer.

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
$turned setPlacementStatus PLACED
$turned setOrient R180
$turned setPlacementStatus $status
write_db $out/macro_r180.odb
puts "[$turned getName] turned R180 in $out/macro_r180.odb"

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
