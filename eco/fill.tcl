# lirone_pri ECO fill

source flow/common.tcl
set eco_dir build/eco/stages
read_db $eco_dir/e6_route.odb
set block [ord::get_db_block]

# Rename each net that bears a cell's name, which a Verilog netlist cannot hold
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {[$block findNet ${name}_net] ne "NULL"} {
    error "cannot rename net $name: ${name}_net exists"
  }
  $net rename ${name}_net
  incr renamed
}
puts "Nets renamed apart from cells: $renamed"

# Fill every row again as release 1.0 did. The fill of untouched rows comes out as it was.
set fill {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
check_placement
global_connect

write_db $eco_dir/6_1_eco.odb
