source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/checks.tcl

load_checkpoint global_place
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# a buffer at every switching port, then slew, capacitance and fan-out
buffer_ports -inputs -outputs -buffer_cell $::tech(port_buffer)
# case analysis holds scan_en, so buffer_ports and repair_design both leave it alone: it is
# buffered by hand and released for the electrical repair, then held again for timing
insert_buffer -net scan_en -buffer_cell $::tech(port_buffer) -buffer_name scan_en_buffer -net_name scan_en_buffered
unset_case_analysis [get_ports scan_en]

# the scan outputs are constant under case analysis, so buffer_ports leaves them to the AND
# gates with scan_en; each gets a port buffer at its pin, kept from the repairs by dont_touch
set block [ord::get_db_block]
set scan_out_buffers {}
foreach port [$block getBTerms] {
  if {![string match scan_out* [$port getName]]} continue
  set net [$port getNet]
  insert_buffer -net [$net getName] -buffer_cell $::tech(port_buffer) -buffer_name scan_out_buffer \
    -net_name scan_out_gated
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set pin [$port getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  lappend scan_out_buffers [$buffer getName]
}
# global_connect skips cells marked dont_touch, so their supplies are joined first
global_connect
set_dont_touch [get_cells $scan_out_buffers]

# fan-out trees on the high-fan-out nets, since slew repair alone strings their loads on serial chains
# (up to 42 buffers in series at 94b67dd, from the retire queue's head pointer to the SRAM addresses)
set_max_fanout 24 [current_design]
repair_design
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

set margin [dict get $::tech(margins) place setup]
repair_timing -setup -setup_margin $margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"

# port buffers land at their pins, some above macros far from a free row
detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

write_db $::build/placed.odb
estimate_parasitics -placement
report_stage place
