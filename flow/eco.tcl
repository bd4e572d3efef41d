# lirone_pri hold ECO on the routed design

source flow/common.tcl
source flow/report.tcl
source flow/hold_buffers.tcl
set start [clock seconds]
read_db $stage_dir/5_1_route.odb
read_corners
set block [ord::get_db_block]

# Time the routed design on its extracted parasitics. No estimate is made in this session,
# since the timer takes no mix of extracted and estimated nets (EST-0104).
read_spef -corner slow $stage_dir/5_1_route_slow.spef
read_spef -corner fast $stage_dir/5_1_route_fast.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
report_figures eco_extracted
foreach corner {slow fast} {
  if {[sta::worst_slack_scene $corner max] < 0} {
    error "setup fails at the $corner corner on the routed design, which a hold ECO cannot mend"
  }
}

# Record the placement before the changes
set before {}
foreach inst [$block getInsts] {
  dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Buffer every hold endpoint below 2 ps. Sign-off reads the same extraction, and the routing
# stage has already buffered to 10 ps on its estimates.
remove_fillers
global_route -start_incremental
set added [insert_hold_buffers 2.0 0 eco_hold]
puts "FIGURE eco hold buffers $added"
if {!$added} {
  puts "Nothing to mend: the routed database passes on as it is"
  file copy -force $stage_dir/5_1_route.odb $stage_dir/6_1_eco.odb
  puts [format "FIGURE eco runtime %d s" [expr {[clock seconds] - $start}]]
  exit
}

# Legalize with every unchanged cell locked, so that only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before $inst] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $before $inst] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins were added or moved, and route them again
set touched {}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst] || [dict get $before $inst] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net 1
      }
    }
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Nets routed again: [dict size $touched]"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route \
  -output_drc $report_dir/eco_drc.rpt \
  -droute_end_iter 20 \
  -verbose 1
set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type} [exec cat $report_dir/eco_drc.rpt]]
}
puts "FIGURE eco droute violations $violations"
check_antennas

# Fill every row again
set fill {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
check_placement
global_connect

puts [format "FIGURE eco runtime %d s" [expr {[clock seconds] - $start}]]
write_db $stage_dir/6_1_eco.odb
