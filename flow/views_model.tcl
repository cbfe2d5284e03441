source $::env(TECH_DIR)/tech.tcl
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
file mkdir $views/work

# the kit's Liberty has timing groups on some output pins
suppress_message STA 1212

# one corner a session, because with several loaded the fast model takes the slow clock-to-output
foreach lib $::tech(libs,$role) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/final.odb
read_spef $::env(SIGNOFF_DIR)/parasitics/$corner.spef

# functional constraints without the input driver
# write_timing_model counts the driving cell into every arc from an input, the clock port included, and the chip's own
# drivers come on top. On the release build it made every clock-to-output arc 20 to 22 ps longer at FF, which a chip
# would read as hold margin, so the driver lines are dropped from a working copy.
set source [open $::env(SDC_FUNC)]
set lines [split [read $source] \n]
close $source
set undriven [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set dropped [expr {[llength $lines] - [llength $undriven]}]
if {$dropped == 0} {
  error "views: $::env(SDC_FUNC) sets no driving cell by set_driving_cell, so the model's inputs cannot be freed of it"
}
set sdc $views/work/itp_func_undriven_$corner.sdc
set target [open $sdc w]
puts -nonewline $target [join $undriven \n]
close $target

set ::clock_tree_built 1
source $sdc

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name itp_$corner -cell_name itp $views/itp_$corner.lib
puts "views: model at $corner written to $views/itp_$corner.lib, $dropped driver lines left out"
