# lirone_pri: load one corner of a final database for a report, as sign-off does (one corner a
# session). Sourced after flow/common.tcl by scripts/worst_paths.tcl and scripts/clock_arrivals.tcl.

proc read_one_corner {corner final_db spef mode} {
  global platform library_dir
  set sdc_files [list constraints/$mode.sdc constraints/regfile_checks.sdc]
  foreach file [list $final_db $spef {*}$sdc_files] {
    if {![file exists $file]} {
      error "missing $file"
    }
  }
  set tag [dict get {slow SS typical TT fast FF} $corner]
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
  foreach file $sdc_files {
    read_sdc $file
  }
}
