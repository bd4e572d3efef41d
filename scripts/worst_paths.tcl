# lirone_pri worst paths of one mode and corner

source flow/common.tcl
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set final_db $::env(PATHS_DB)
set spef $::env(PATHS_SPEF)
set count 10
# Load one corner, as sign-off does
source scripts/one_corner.tcl
read_one_corner $corner $final_db $spef $mode

# List the worst endpoints of each check with their start
foreach {kind check} {max setup min hold} {
  puts "== $mode $corner $check, $count worst endpoints"
  report_checks -path_delay $kind -group_path_count $count -endpoint_path_count 1 -format summary -digits 1
}
