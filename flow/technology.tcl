# cell classes come from the LEF views, so this runs inside openroad
set platform $::env(PLATFORM_DIR)
set out_dir $::env(TECH_DIR)
file mkdir $out_dir

# views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set lib_dir $platform/lib/NLDM

# flops and clock buffers come from the first flavour, repair may use the second
set flavours {{L LVT} {SL SLVT}}
set stdcell_lefs {}
foreach flavour $flavours {
  lappend stdcell_lefs $platform/lef/asap7sc7p5t_28_[lindex $flavour 0]_1x_220121a.lef
}

set macros $::env(MACROS)
set macro_lefs {}
set macro_libs {}
foreach macro $macros {
  lappend macro_lefs $platform/lef/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

read_lef $tech_lef
foreach lef $stdcell_lefs {
  read_lef $lef
}

# liberty by corner: the kit's SS, FF and TT views of each flavour
proc corner_libs {corner} {
  global lib_dir flavours flavour_suffix
  set libs {}
  foreach flavour $flavours {
    set vt [lindex $flavour 1]
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
      # the kit carries two dated SIMPLE views for some corners; take the older, which its flow reads
      lappend libs [lindex [lsort $found] 0]
    }
  }
  return $libs
}

set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    lappend masters $master
  }
}

proc masters_where {script} {
  global masters
  set names {}
  foreach master $masters {
    if {[uplevel 1 [list apply [list master $script] $master]]} {
      lappend names [$master getName]
    }
  }
  return [lsort $names]
}

set lvt_suffix _ASAP7_75t_L

# don't-use, on top of the kit's own list
set dont_use {}
# the kit's list: the smallest drives, which crowd the pins
lappend dont_use *x1p*_ASAP7* *xp*_ASAP7*
# the kit's list: scan flops and clock gates are placed by the flow and the RTL only
lappend dont_use SDF* ICG*
# no scan twin, so a flop mapped to it could not join a chain
lappend dont_use DFFHQx4_* DFFLQx4_*
# falling-edge flops have no scan twin of the same polarity in use here
lappend dont_use DFFLQN*
# RVT is not read at all; listed so that a stray view cannot bring it back
lappend dont_use *_ASAP7_75t_R

# clock tree cells, LVT only
set clock_buffers [masters_where {
  expr {[regexp {^BUFx(4|6f|8|10|12|12f|16f)_ASAP7_75t_L$} [$master getName]]}
}]
set clock_inverters [masters_where {
  expr {[regexp {^CKINVDCx[0-9p]+_ASAP7_75t_L$} [$master getName]]}
}]
set clock_gates [masters_where {
  expr {[regexp {^ICGx[0-9]+(DC)?_ASAP7_75t_L$} [$master getName]]}
}]
# the root buffer drives the whole trunk
set clock_root_buffer BUFx16f$lvt_suffix
set clock_tree_buffer BUFx12$lvt_suffix
# each SRAM's own clock buffer: small input load on the register tree, drives the 25 fF pin
set sram_clock_buffer BUFx4$lvt_suffix

# hold buffers: the smallest buffers that the don't-use list leaves
set hold_buffers [list BUFx2$lvt_suffix BUFx3$lvt_suffix]

# physical-only cells, found by their LEF class
set tap_cell [masters_where {
  expr {[$master getType] eq "CORE_WELLTAP" && [string match *$::lvt_suffix [$master getName]]
        && ![string match *FILLER* [$master getName]]}
}]
set tie_high [masters_where {
  expr {[$master getType] eq "CORE_TIEHIGH" && [string match *$::lvt_suffix [$master getName]]}
}]
set tie_low [masters_where {
  expr {[$master getType] eq "CORE_TIELOW" && [string match *$::lvt_suffix [$master getName]]}
}]
set fill_cells [masters_where {
  expr {[$master getType] eq "CORE_SPACER" && [string match *$::lvt_suffix [$master getName]]
        && ![string match DECAPx2b* [$master getName]]}
}]
set decap_cells [masters_where {
  expr {[$master getType] eq "CORE_SPACER" && [string match DECAP*$::lvt_suffix [$master getName]]
        && ![string match DECAPx2b* [$master getName]]}
}]
set site [[[lindex $masters 0] getSite] getName]

# scan flops by the functional flop that they replace
set scan_swap [dict create \
  DFFHQNx1$lvt_suffix SDFHx1$lvt_suffix \
  DFFHQNx2$lvt_suffix SDFHx2$lvt_suffix \
  DFFHQNx3$lvt_suffix SDFHx3$lvt_suffix]
set lockup_latch DLLx1$lvt_suffix
set port_buffer BUFx4$lvt_suffix

# routing
set tech [[ord::get_db] getTech]
set signal_layers {M2 M7}
# the kit's clock floor: M2 and M3 are too resistive for the trunk
set clock_layers {M4 M7}
# M8 and M9 carry the supply mesh only
set power_layers {M8 M9}
# the kit's global-route derating on every signal layer
set layer_adjustment 0.25

# per-layer RC from the kit's correlation set, then this block's own factors
set rc_lines {}
set source [open $platform/setRC.tcl]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_(layer|wire)_rc} $line]} {
    lappend rc_lines [string trim $line]
  }
}
close $source
# per-layer factors on R and C from OpenRCX on the routed signal nets of the release build of
# commit bd28596 (correlation record, per-layer RC): C is raised where the kit's value read low
# and nothing is lowered, so M2 and M3 keep a resistance above the extraction's
set rc_factors [dict create \
  M3 {1.0 1.111} M4 {1.0 1.025} M5 {1.0 1.114} M6 {1.003 1.0} M7 {1.006 1.244} signal {1.0 1.027}]
set rc_lines [lmap line $rc_lines {
  if {[regexp {^set_(?:layer_rc -layer |wire_rc -)(\S+) -resistance (\S+) -capacitance (\S+)$} $line -> layer r c] &&
      [dict exists $rc_factors $layer]} {
    lassign [dict get $rc_factors $layer] r_factor c_factor
    set line [regsub { -resistance \S+ -capacitance \S+$} $line \
      [format " -resistance %.6g -capacitance %.6g" [expr {$r * $r_factor}] [expr {$c * $c_factor}]]]
  }
  set line
}]
# the kit gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021)
lappend rc_lines "set_layer_rc -layer M8 -resistance 8.4e-3"
lappend rc_lines "set_layer_rc -layer M9 -resistance 8.9e-3"

# margins by stage in ps, added to the SDC's own uncertainty
set margins [dict create \
  place [dict create setup 30 hold 0] \
  clock_tree [dict create setup 20 hold 8] \
  route [dict create setup 10 hold 10] \
  eco [dict create setup 10 hold 10]]
# placement: the ideal clock hides skew and the wires are estimated
# clock tree: about 20 ps of setup were lost from tree to route on ASAP7 blocks,
#   and hold inside a flat block reads 4 to 6 ps worse at sign-off; a wider hold margin
#   buffers every scan input, whose clock-to-output at FF is 28 ps
# route: left for the extraction against the estimate, which the ECO stage repairs on
# eco: left for the second route against the first, which differ in detours only
set slvt_limit 0.32

set tech_file [open $out_dir/tech.tcl w]
puts $tech_file "set ::tech(platform) [list $platform]"
puts $tech_file "set ::tech(tech_lef) [list $tech_lef]"
puts $tech_file "set ::tech(stdcell_lefs) [list $stdcell_lefs]"
puts $tech_file "set ::tech(macro_lefs) [list $macro_lefs]"
puts $tech_file "set ::tech(macros) [list $macros]"
foreach {corner kit_corner} {slow SS fast FF typical TT} {
  puts $tech_file "set ::tech(libs,$corner) [list [concat [corner_libs $kit_corner] $macro_libs]]"
}
puts $tech_file "set ::tech(dff_lib) [list [lindex [corner_libs SS] 4]]"
puts $tech_file "set ::tech(corners) {slow fast}"
foreach name {dont_use clock_buffers clock_inverters clock_gates clock_root_buffer clock_tree_buffer sram_clock_buffer
              hold_buffers tap_cell tie_high tie_low fill_cells decap_cells site scan_swap
              lockup_latch port_buffer signal_layers clock_layers power_layers layer_adjustment
              slvt_limit} {
  puts $tech_file "set ::tech($name) [list [set $name]]"
}
set gds {}
foreach flavour $flavours {
  lappend gds $platform/gds/asap7sc7p5t_28_[lindex $flavour 0]_220121a.gds
}
puts $tech_file "set ::tech(gds) [list $gds]"
puts $tech_file "set ::tech(layer_map) [list $platform/KLayout/asap7.lyt]"
puts $tech_file "set ::tech(make_tracks) [list $platform/openRoad/make_tracks.tcl]"
puts $tech_file "set ::tech(rcx_rules) [list $platform/rcx_patterns.rules]"
close $tech_file

# margins apart, so that a change to them reruns only the stages that repair
set margins_file [open $out_dir/margins.tcl w]
puts $margins_file "set ::tech(margins) [list $margins]"
close $margins_file

set rc_file [open $out_dir/rc.tcl w]
puts $rc_file [join $rc_lines \n]
close $rc_file

puts "technology set-up written to $out_dir"
