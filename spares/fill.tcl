# lirone_pri spare stage: fill

source flow/common.tcl
set spare_dir build/spares/stages
read_db $spare_dir/s4_route.odb

# Fill every row again as the releases before did
set fill {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
check_placement
global_connect

write_db $spare_dir/6_1_eco.odb
