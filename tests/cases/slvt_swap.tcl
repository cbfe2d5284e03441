# usage: DATABASE=... OUT=file.odb openroad -exit -no_init tests/cases/slvt_swap.tcl
# deliberately broken copy for the SLVT check: every LVT cell with an SLVT twin is swapped to it.

read_db $::env(DATABASE)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![string match *_ASAP7_75t_L $name]} {
    continue
  }
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
if {$swapped == 0} {
  puts "no cell could be swapped to SLVT"
  exit 1
}
write_db $::env(OUT)
puts "$swapped cells swapped to SLVT in $::env(OUT)"
