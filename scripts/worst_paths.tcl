# lirone_pri worst paths of one mode and corner

source flow/common.tcl
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set final_db $::env(PATHS_DB)
set spef $::env(PATHS_SPEF)
set count 10
foreach file [list $final_db $spef constraints/$mode.sdc] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

# Load one corner, as sign-off does
set tag [dict get {slow SS fast FF} $corner]
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach vt {LVT SLVT} {
  foreach file [lsort [glob $library_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
    read_liberty $file
  }
}
read_liberty $library_dir/fakeregfile_128x64.lib
read_liberty $library_dir/fakeregfile_64x64.lib
read_db $final_db
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# List the worst endpoints of each check with their start
foreach {kind check} {max setup min hold} {
  puts "== $mode $corner $check, $count worst endpoints"
  report_checks -path_delay $kind -group_path_count $count -endpoint_path_count 1 -format summary -digits 1
}
