# lirone_pri ECO fill

source flow/common.tcl
set eco_dir build/eco/stages
read_db $eco_dir/e6_route.odb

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
