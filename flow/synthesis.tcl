yosys -import
source $::env(TECH_DIR)/tech.tcl

set out_dir $::env(BUILD_DIR)
set top itp
set libs $::tech(libs,slow)

# standard cells and macros as black boxes, so the wrappers' instances resolve
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list -D SYNTHESIS --top $top --ignore-assertions --compat=vcs -j $::env(THREADS)]
foreach macro $::tech(macros) {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# coarse and fine passes, flat; the kit's adder map gives slow FAx1 and HAxp5 chains
synth -top $top -flatten -noabc
opt -purge

# registers keep their RTL names through mapping, one bit each
splitnets
yosys rename -wire

set dont_use_args {}
foreach pattern $::tech(dont_use) {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $::tech(dff_lib) {*}$dont_use_args
opt
setundef -zero

# LVT first, so that ties and buffers come from it; ABC may take SLVT where it pays
set liberty_args {}
set macro_args {}
foreach lib $libs {
  if {[file rootname [file tail $lib]] in $::tech(macros)} {
    lappend macro_args -liberty $lib
  } else {
    lappend liberty_args -liberty $lib
  }
}
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $::tech(port_buffer)"
puts $constraints "set_load 10.0"
close $constraints
set period_ps [expr {round($::env(SYNTH_PERIOD_NS) * 1000)}]
abc -D $period_ps -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $out_dir/abc.constr

splitnets
opt_clean -purge
hilomap -singleton -hicell $::tech(tie_high) H -locell $::tech(tie_low) L
# ports that are bare aliases of a net (the tied scan outputs) get their own buffer
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

check -assert -mapped
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args {*}$macro_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
