# values are in ps and fF, the units of the ASAP7 Liberty files that every session reads first.

# shift clock
# the tester drives clk and hclk from one 100 MHz source in phase, so one clock covers both ports and the chains cross between the domains as ordinary synchronous paths.
create_clock -name shift_clk -period 10000 [get_ports {clk hclk}]
set_clock_uncertainty -setup 75 [get_clocks shift_clk]
set_clock_uncertainty -hold 10 [get_clocks shift_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM macros have a typical view only, so they take a wider derate at every corner.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_128x64}]
if {[llength $sram_cells]} {
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# test mode
# the tester holds scan enable high for the whole shift, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# both resets are held inactive during shift, because a reset would clear the chains under the tester.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival shift_clk]

# scan ports
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports
# the core and fabric ports stay at the tester's budget too, so that their paths into the flops and macros are timed at the shift clock.
set functional_inputs [get_ports {fetch_valid fetch_thread fetch_kind* fetch_pc* pred_ready resolve_valid resolve_thread resolve_flush resolve_kind* resolve_ckpt* resolve_pc* resolve_target* retire_valid retire_thread retire_kind* retire_mispredict retire_target* retire_meta* hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$outside -max 4000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set functional_outputs [get_ports {fetch_ready* pred_valid pred_thread pred_hit pred_target* pred_ckpt* pred_meta* resolve_ready retire_ready hreadyout hrdata* hresp}]
set_output_delay {*}$outside -max 4000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
