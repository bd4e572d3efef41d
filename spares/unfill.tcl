# lirone_pri spare stage: fill removed

source flow/common.tcl
set spare_dir build/spares/stages
read_db build/eco/final/lirone_pri.odb
set block [ord::get_db_block]

# Take out the fill, so that its sites are free for spares
set before [llength [$block getInsts]]
remove_fillers
puts "Removed [expr {$before - [llength [$block getInsts]]}] fill cells, [llength [$block getInsts]] cells left"
write_db $spare_dir/s1_unfill.odb
