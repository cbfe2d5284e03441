# usage: DATABASE=build/itp/final.odb openroad -exit -no_init scripts/check_slvt.tcl
# SLVT cells may be at most 32% of the standard cells; taps, fill and decap are not counted.

set limit 32.0
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/itp/final.odb"}]
if {![file readable $database]} {
  puts "FAIL slvt_share $database cannot be read"
  exit 1
}
read_db $database

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "FAIL slvt_share no standard cell in $database"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set passed [expr {$share <= $limit}]
puts [format "%s slvt_share %.1f%% (%d of %d cells), at most %.0f%%" [expr {$passed ? "PASS" : "FAIL"}] $share $slvt $cells $limit]
exit [expr {!$passed}]
